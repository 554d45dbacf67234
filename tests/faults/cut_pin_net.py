"""Writes a copy of a database with the input psel cut from its buffer, for the pin antenna table's negative test."""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
net = block.findBTerm("psel").getNet()
cut = list(net.getITerms())
for iterm in cut:
    iterm.disconnect()
odb.write_db(database, sys.argv[2])
print(f"cut psel from {len(cut)} cell pins")
