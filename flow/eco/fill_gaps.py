"""Puts fillers back on the sites that held cells in the base revision and are empty in the ECO's database.

The ECO places its fillers itself so that they go back exactly where the patch displaced them. Each of the
base's fillers whose sites are all still empty returns under its own name, and new ones fill the rest. The base's
own empty sites (halos and blockages round the SRAMs, where the flow put no fillers) stay empty, and the result
does not depend on the placer. Run alone, it checks that no such site is left empty.
"""

import bisect
import os
import sys

import odb


def occupancy(block):
    """Maps each row's name to one byte a site: 1 where a placed instance covers it."""
    rows = list(block.getRows())
    if not rows:
        sys.exit("fill_gaps: the database has no rows")
    by_y = {}
    for row in rows:
        if row.getDirection() != "HORIZONTAL" or row.getSpacing() != row.getSite().getWidth():
            sys.exit(f"fill_gaps: row {row.getName()} is not a plain horizontal row")
        by_y.setdefault(row.getBBox().yMin(), []).append(row)
    ys = sorted(by_y)
    tallest = max(row.getBBox().dy() for row in rows)
    sites = {row.getName(): bytearray(row.getSiteCount()) for row in rows}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        for y in ys[bisect.bisect_right(ys, box.yMin() - tallest):bisect.bisect_left(ys, box.yMax())]:
            for row in by_y[y]:
                if row.getBBox().yMax() <= box.yMin():
                    continue
                origin = row.getBBox().xMin()
                width = row.getSite().getWidth()
                first = max(0, (box.xMin() - origin) // width)
                last = min(row.getSiteCount(), -(-(box.xMax() - origin) // width))
                if first < last:
                    sites[row.getName()][first:last] = b"\x01" * (last - first)
    return sites


def runs_to_fill(block, reference):
    """Yields (row, first site, site count) for each run of sites empty in block and covered in reference."""
    here = occupancy(block)
    there = occupancy(reference)
    for row in block.getRows():
        name = row.getName()
        if name not in there or len(there[name]) != len(here[name]):
            sys.exit(f"fill_gaps: row {name} differs from the reference's")
        empty = [not here[name][index] and there[name][index] for index in range(len(here[name]))]
        index = 0
        while index < len(empty):
            if not empty[index]:
                index += 1
                continue
            start = index
            while index < len(empty) and empty[index]:
                index += 1
            yield row, start, index - start


def fill_gaps(block, reference, master_names, prefix):
    """Restores the base's fillers whose sites are all empty, under their own names, then fills what is left,
    widest first, with new ones; returns (fillers restored, fillers added, sites filled)."""
    database = block.getDb()
    masters = []
    for name in master_names:
        master = database.findMaster(name)
        if master is None:
            sys.exit(f"fill_gaps: no master {name}")
        masters.append(master)
    masters.sort(key=lambda master: -master.getWidth())
    sites_filled = sum(count for _, _, count in runs_to_fill(block, reference))

    # The base's own fillers first, each where it stood if none of its sites is taken
    here = occupancy(block)
    rows = {}
    for row in block.getRows():
        rows.setdefault(row.getBBox().yMin(), []).append(row)
    restore = []
    for inst in reference.getInsts():
        if inst.getMaster().getType() != "CORE_SPACER" or block.findInst(inst.getName()) is not None:
            continue
        box = inst.getBBox()
        row = next((row for row in rows.get(box.yMin(), []) if row.getBBox().xMin() <= box.xMin()
                    and box.xMax() <= row.getBBox().xMax()), None)
        if row is None:
            sys.exit(f"fill_gaps: the base's filler {inst.getName()} stands on no row here")
        width = row.getSite().getWidth()
        first = (box.xMin() - row.getBBox().xMin()) // width
        last = first + inst.getMaster().getWidth() // width
        if not any(here[row.getName()][first:last]):
            restore.append((inst.getName(), inst.getMaster().getName(), box.xMin(), box.yMin(), inst.getOrient()))
    created = []
    for name, master_name, _, _, _ in restore:
        inst = odb.dbInst_create(block, database.findMaster(master_name), name)
        if inst is None:
            sys.exit(f"fill_gaps: could not restore {name}")
        created.append(inst)
    for inst, (_, _, x, y, orient) in zip(created, restore):
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")

    # New fillers on the rest
    places = []
    for row, start, count in list(runs_to_fill(block, reference)):
        width = row.getSite().getWidth()
        x = row.getBBox().xMin() + start * width
        left = count * width
        for master in masters:
            while master.getWidth() <= left:
                places.append((master, x, row.getBBox().yMin(), row.getOrient()))
                x += master.getWidth()
                left -= master.getWidth()
        if left:
            sys.exit(f"fill_gaps: {left} dbu left unfilled in row {row.getName()}")
    # A later round's fillers take the numbers that no instance uses yet
    fillers = []
    number = 0
    for master, _, _, _ in places:
        while block.findInst(f"{prefix}{number}") is not None:
            number += 1
        inst = odb.dbInst_create(block, master, f"{prefix}{number}")
        if inst is None:
            sys.exit(f"fill_gaps: could not create {prefix}{number}")
        fillers.append(inst)
    for inst, (_, x, y, orient) in zip(fillers, places):
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    return len(created), len(fillers), sites_filled


if __name__ == "__main__":
    # fill_gaps.py ECO.odb BASE.odb: fails if a site that the base covers is empty in the ECO's database
    if len(sys.argv) != 3:
        sys.exit("usage: fill_gaps.py ECO.odb BASE.odb")
    blocks = []
    for path in sys.argv[1:]:
        database = odb.dbDatabase.create()
        if not os.path.isfile(path):
            sys.exit(f"fill_gaps: no database {path}")
        odb.read_db(database, path)
        blocks.append(database.getChip().getBlock())
    runs = list(runs_to_fill(*blocks))
    print(f"fill_gaps: {len(runs)} runs, {sum(count for _, _, count in runs)} sites covered in the base "
          "and empty in the ECO")
    for row, start, count in runs[:10]:
        print(f"fill_gaps: {row.getName()} from site {start}, {count} sites")
    sys.exit(1 if runs else 0)
