"""Holds the metal-only ECO's final database to the base's where the sign-off command's [frozen] does not judge:
the supply wiring, and the wiring of every net that the ECO's router did not route, clock nets among them.

Only the nets that the ECO's router lists as routed (--routed) may differ. A clock net may differ only where the
router released it because a routing violation named it after two passes (the lists that flow/eco/route_changed.py
writes, given with --released); the sign-off command then times the new wiring. Cells, their places and the
clock tree's sinks are left to the sign-off command's base_layers and clock_tree.
"""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco"))
from clock_nets import clock_nets  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the base's final database")
parser.add_argument("--eco", required=True, help="the ECO's final database")
parser.add_argument("--released", nargs="*", default=[],
                    help="lists of clock nets that the ECO's router released, one a line; a missing file is empty")
parser.add_argument("--routed", nargs="+", required=True, help="lists of the nets that the ECO's router routed, one a line")
args = parser.parse_args()


def names_in(paths, missing_ok):
    found = set()
    for path in paths:
        if not os.path.exists(path):
            if missing_ok:
                continue
            sys.exit(f"check_eco_frozen: no list {path}")
        with open(path) as handle:
            found.update(line.strip() for line in handle if line.strip())
    return found


released = names_in(args.released, True)
routed = names_in(args.routed, False)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


base = load(args.base)
eco = load(args.eco)
failures = []


def check(ok, text):
    print(("ok   " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def special_shapes(net):
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                found.append(("via", via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            layer = (shape.getTechVia() or shape.getVia()).getName() if shape.isVia() else shape.getTechLayer().getName()
            found.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


# POWER GRID
supplies = [net for net in base.getNets() if net.isSpecial() and net.getSigType() in ("POWER", "GROUND")]
check(len(supplies) > 0, f"{len(supplies)} supply nets in the base")
for net in supplies:
    other = eco.findNet(net.getName())
    shapes = special_shapes(net)
    check(other is not None and special_shapes(other) == shapes,
          f"special wiring of {net.getName()} unchanged ({len(shapes)} shapes)")

# CLOCK NETS
base_clocks = clock_nets(base)
check(len(base_clocks) > 0, f"{len(base_clocks)} clock nets in the base")
rerouted = []
for name in sorted(base_clocks):
    net = base.findNet(name)
    other = eco.findNet(name)
    if other is None:
        check(False, f"clock net {name} is missing from the ECO")
        continue
    before = set(iterm.getInst().getName() for iterm in net.getITerms())
    after = set(iterm.getInst().getName() for iterm in other.getITerms())
    if before != after:
        check(False, f"clock net {name} changed its pins: lost {sorted(before - after)}, gained {sorted(after - before)}")
    elif wire_shapes(net) != wire_shapes(other):
        check(name in released, f"wiring of clock net {name} changed"
              + (", released by the ECO's router" if name in released else ""))
        if name in released:
            rerouted.append(name)
check(not released - base_clocks, f"released nets are clock nets of the base: {sorted(released - base_clocks)}")
check(True, f"{len(base_clocks) - len(rerouted)} clock nets keep their wiring, {len(rerouted)} rerouted by the ECO's "
      f"router")

# SIGNAL NETS
check(len(routed) > 0, f"{len(routed)} nets routed by the ECO")
held = 0
for net in base.getNets():
    name = net.getName()
    if net.isSpecial() or name in base_clocks or name in routed:
        continue
    other = eco.findNet(name)
    if other is None or wire_shapes(net) != wire_shapes(other):
        check(False, f"wiring of held net {name} changed")
    held += 1
check(held > 0, f"{held} held signal nets compared")
check(not (routed & base_clocks) - released,
      f"clock nets routed without being listed: {sorted((routed & base_clocks) - released)}")

if failures:
    print(f"ECO FROZEN FAIL: {len(failures)} differences")
    sys.exit(1)
print("ECO FROZEN PASS")
