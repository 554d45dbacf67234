"""Free row area round groups of registers on a placed database, fillers counted as free."""

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--group", nargs="+", required=True, help="register name prefixes, one group each")
parser.add_argument("--radius", type=float, nargs="+", default=[20.0, 50.0], help="um beyond the group's registers")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ROWS AND CELLS
# Rows as plain tuples; their Rect objects have no destructor in the Python binding
rows = []
for row in block.getRows():
    x, y = row.getOrigin()
    site = row.getSite()
    rows.append((x, y, x + site.getWidth() * row.getSiteCount(), y + site.getHeight()))
if not rows:
    sys.exit("free_sites: the database has no rows")
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_SPACER" or not inst.isPlaced():
        continue
    box = inst.getBBox()
    cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(box, x1, y1, x2, y2):
    return max(0, min(box[2], x2) - max(box[0], x1)) * max(0, min(box[3], y2) - max(box[1], y1))


print(f"{'group':<16} {'registers':>9} {'spread um':>11} {'radius um':>9} {'free um2 each':>13} {'free % min':>10} "
      f"{'free % mean':>11}")
for prefix in args.group:
    registers = [inst for inst in block.getInsts()
                 if inst.getName().replace("\\", "").startswith(prefix) and inst.getMaster().isSequential()]
    if not registers:
        sys.exit(f"free_sites: no register starts with {prefix}")
    boxes = [inst.getBBox() for inst in registers]
    boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]
    spread = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) / dbu, \
        (max(box[3] for box in boxes) - min(box[1] for box in boxes)) / dbu
    for radius in args.radius:
        reach = int(radius * dbu)
        shares = []
        free = []
        for box in boxes:
            window = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
            nearby = [cell for cell in cells if cell[2] > window[0] and cell[0] < window[2]
                      and cell[3] > window[1] and cell[1] < window[3]]
            row_area = sum(overlap(row, *window) for row in rows)
            free_area = row_area - sum(overlap(cell, *window) for cell in nearby)
            free.append(free_area / dbu / dbu)
            shares.append(100 * free_area / row_area)
        print(f"{prefix:<16} {len(registers):>9} {spread[0]:>5.0f}x{spread[1]:<5.0f} {radius:>9.0f} "
              f"{sum(free) / len(free):>13.0f} {min(shares):>10.1f} {sum(shares) / len(shares):>11.1f}")
