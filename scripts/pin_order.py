"""Writes the block's signal pins by edge and order along it, with layer and position, from a final database."""

import argparse
import csv
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="the final database")
parser.add_argument("--out", required=True, help="the pin order table (CSV)")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
die = block.getDieArea()
units = block.getDbUnitsPerMicron()
rows = []
failures = []

# PIN SHAPES
# Supply pins are the TopMetal1 straps of the abstract LEF and stand on no edge, so they are left out
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    shapes = [(bpin, box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not shapes:
        failures.append(f"{name} has no pin shape")
        continue
    for bpin, box in shapes:
        if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
            failures.append(f"{name} is not placed")
            continue
        edges = [edge for edge, touches in (("W", box.xMin() == die.xMin()), ("E", box.xMax() == die.xMax()),
                                            ("S", box.yMin() == die.yMin()), ("N", box.yMax() == die.yMax()))
                 if touches]
        if len(edges) != 1:
            failures.append(f"{name} at ({box.xMin() / units:.3f}, {box.yMin() / units:.3f}) um lies on "
                            f"{'no edge' if not edges else 'a corner'}")
            continue
        rows.append({"pin": name, "direction": bterm.getIoType(), "edge": edges[0], "layer": box.getTechLayer().getName(),
                     "x_um": (box.xMin() + box.xMax()) / 2 / units, "y_um": (box.yMin() + box.yMax()) / 2 / units})

for failure in failures:
    print(f"FAIL {failure}")
if failures or not rows:
    sys.exit(f"pin order not written: {len(failures)} of {len(failures) + len(rows)} pin shapes unplaced or off the edges")

# ORDER ALONG EACH EDGE
# North and south pins count from west to east, east and west pins from south to north
rows.sort(key=lambda row: (row["edge"], row["x_um"] if row["edge"] in "NS" else row["y_um"]))
counts = {}
for row in rows:
    counts[row["edge"]] = counts.get(row["edge"], 0) + 1
    row["order"] = counts[row["edge"]]

with open(args.out, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um"])
    for row in rows:
        writer.writerow([row["pin"], row["direction"], row["edge"], row["order"], row["layer"],
                         f"{row['x_um']:.3f}", f"{row['y_um']:.3f}"])
print(f"{len(rows)} pins: " + ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in "NESW") + f" in {args.out}")
