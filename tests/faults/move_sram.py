"""Writes a copy of a database with one SRAM moved by one site, for the frozen check's negative test."""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
sram = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
x, y = sram.getLocation()
sram.setPlacementStatus("PLACED")
sram.setLocation(x + 480, y)
odb.write_db(database, sys.argv[2])
print(f"moved {sram.getName()} by one site")
