"""Writes a copy of a database with one signal pin moved 10 um in from its edge, for the pin order's negative test."""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
bterm = block.findBTerm("m_axis_tvalid")
bpin = bterm.getBPins()[0]
box = bpin.getBoxes()[0]
layer = box.getTechLayer()
x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
odb.dbBPin.destroy(bpin)

shift = -10 * block.getDbUnitsPerMicron()
moved = odb.dbBPin.create(bterm)
odb.dbBox.create(moved, layer, x1 + shift, y1, x2 + shift, y2)
moved.setPlacementStatus("PLACED")
odb.write_db(database, sys.argv[2])
print(f"moved {bterm.getName()} 10 um west, off the east edge")
