"""Routes only the nets that an ECO changed, with every other net's wiring held as fixed shapes.

Runs in a scratch session read from DEF, since the conversion below is not safe on the database itself.
Each held net is turned into a special net whose shapes are special wires, so the router treats them as
obstructions and can neither move nor reroute them. The routed nets' wires are then copied into the
patched database.
"""

import argparse
import os
import sys
import time

import odb
from openroad import Design, Tech

work = os.environ.get("ECO_WORK", ".")
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default=f"{work}/scratch.def", help="patched design without placement blockages")
parser.add_argument("--changed", default=f"{work}/changed_nets.txt", help="nets whose pins changed, one a line")
parser.add_argument("--new-cells", default=f"{work}/new_cells.txt", help="instances that the ECO added or moved, one a line")
parser.add_argument("--clock-nets", default=f"{work}/clock_nets.txt", help="clock nets, which are never released")
parser.add_argument("--odb", default=f"{work}/patched.odb", help="patched database, into which the routes are copied")
parser.add_argument("--out", default=f"{work}/routed.odb", help="routed database")
parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_CORES", "4")))
args = parser.parse_args()

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

# LIBRARIES AND DESIGN
tcl(f"read_lef {os.environ['TECH_LEF']}")
tcl(f"read_lef {os.environ['SC_LEF']}")
for lef in os.environ["ADDITIONAL_LEFS"].split():
    tcl(f"read_lef {lef}")
tcl(f"read_def {args.def_file}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


changed = set(lines(args.changed))
clock_nets = set(lines(args.clock_nets))
new_cells = [block.findInst(name) for name in lines(args.new_cells)]
if None in new_cells:
    sys.exit("route_changed: a new cell is missing from the DEF")


def shapes(wire):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            yield path_shape.shape


# RELEASED NETS
# A held wire on Metal1 or Metal2 over a new cell's pin blocks its access, so such a net is rerouted too.
# Clock nets are never released: the router must reach those pins elsewhere on their shapes.
pin_layers = {"Metal1", "Metal2", "Via1"}
margin = int(0.3 * dbu)
areas = []
for inst in new_cells:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        areas.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))

# Pin areas sorted into 20 um buckets, so each wire shape is compared with the few near it
bucket = 20 * dbu
buckets = {}
for index, (x1, y1, x2, y2) in enumerate(areas):
    for column in range(x1 // bucket, x2 // bucket + 1):
        for row in range(y1 // bucket, y2 // bucket + 1):
            buckets.setdefault((column, row), []).append(index)

released = set()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in changed:
        continue
    for shape in shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            layer = via.getBottomLayer().getName()
        else:
            layer = shape.getTechLayer().getName()
        if layer not in pin_layers:
            continue
        box = shape.getBox()
        nearby = set()
        for column in range(box.xMin() // bucket, box.xMax() // bucket + 1):
            for row in range(box.yMin() // bucket, box.yMax() // bucket + 1):
                nearby.update(buckets.get((column, row), ()))
        if any(box.xMax() > x1 and box.xMin() < x2 and box.yMax() > y1 and box.yMin() < y2
               for x1, y1, x2, y2 in (areas[index] for index in nearby)):
            released.add(net.getName())
            break

held_clocks = sorted(released & clock_nets)
released -= clock_nets
if held_clocks:
    print(f"route_changed: {len(held_clocks)} clock nets pass over new pins and stay held: {held_clocks}")
print(f"route_changed: {len(changed)} changed nets, {len(released)} more released over new cells")
routed = changed | released

# HELD NETS
start = time.time()
held = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or net.getName() in routed:
        continue
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes(wire):
        if shape.isVia():
            x, y = shape.getViaXY()
            odb.dbSBox_create(special, shape.getTechVia() or shape.getVia(), x, y, "NONE")
        else:
            box = shape.getBox()
            odb.dbSBox_create(special, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"route_changed: {held} nets held as special wiring ({time.time() - start:.0f} s)")
for name in routed:
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# ROUTING
tcl(f"set_thread_count {args.threads}")
tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
tcl("set_global_routing_layer_adjustment Metal2 0.65")
tcl("set_global_routing_layer_adjustment Metal3 0.5")
tcl(f"set_global_routing_layer_adjustment Metal4-{os.environ['MAX_ROUTING_LAYER']} 0.15")
report = os.path.splitext(args.out)[0] + "_drc.rpt"


def route(iterations):
    tcl("global_route -verbose")
    tcl(f"detailed_route -droute_end_iter {iterations} -verbose 1 -output_drc {report}")
    with open(report) as handle:
        text = handle.read()
    nets = set()
    for line in text.splitlines():
        if line.strip().startswith("srcs:"):
            nets.update(word[4:] for word in line.split() if word.startswith("net:"))
    return text.count("violation type"), nets


# A short first pass shows which held nets block the new pins. Those that are not clock nets are
# released and routed with the rest; the last pass runs to the end.
passes = 0
final = False
while True:
    passes += 1
    violations, nets = route(64 if final else 8)
    print(f"route_changed: pass {passes}, {violations} violations")
    blocking = set()
    for name in nets:
        net = block.findNet(name)
        if net is not None and net.isSpecial() and net.getSigType() == "SIGNAL" and name not in clock_nets:
            blocking.add(net)
    if violations == 0 or final:
        break
    for net in blocking:
        net.destroySWires()
        net.clearSpecial()
        released.add(net.getName())
    print(f"route_changed: {len(blocking)} held nets in violations released")
    final = not blocking or passes == 2
routed = changed | released
if violations:
    sys.exit(f"route_changed: {violations} routing violations left, see {report}")

# ROUTES INTO THE PATCHED DATABASE
# The patched database keeps the base's own wiring of every held net; only the routed nets' wires are copied
target = odb.dbDatabase.create()
odb.read_db(target, args.odb)
target_block = target.getChip().getBlock()


def shape_list(wire):
    found = []
    for shape in shapes(wire):
        box = shape.getBox()
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            found.append(("via", via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        else:
            found.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


unrouted = []
for name in sorted(routed):
    net = block.findNet(name)
    target_net = target_block.findNet(name)
    if net is None or target_net is None:
        sys.exit(f"route_changed: net {name} is missing from one of the databases")
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    wire = net.getWire()
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            unrouted.append(name)
        continue
    copy = odb.dbWire_create(target_net)
    copy.append(wire)
    if shape_list(copy) != shape_list(wire):
        sys.exit(f"route_changed: the copied wiring of {name} differs from the routed one")
if unrouted:
    sys.exit(f"route_changed: nets left unrouted: {unrouted}")

odb.write_db(target, args.out)
with open(os.path.splitext(args.out)[0] + "_nets.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(routed)))
print(f"route_changed: {len(routed)} nets routed and copied into {args.out} ({len(released)} released over new cells)")
