"""Routes only the nets that an ECO changed, with every other net's wiring held as fixed shapes.

Runs in a scratch session read from DEF, since the conversion below is not safe on the database itself.
Each held net is turned into a special net whose shapes are special wires, so the router treats them as
obstructions and can neither move nor reroute them. The routed nets' wires are then copied into the
patched database.
"""

import argparse
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

work = os.environ.get("ECO_WORK", ".")
# The hold repair's delay cells are routed by a second run of this script on the repaired database
stage = {"patch": ("scratch.def", "changed_nets.txt", "new_cells.txt", "patched.odb", "routed.odb"),
         "repair": ("repaired.def", "repair_nets.txt", "repair_cells.txt", "repaired.odb", "routed_repair.odb")}
files = stage[os.environ.get("ECO_ROUTE", "patch")]
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default=f"{work}/{files[0]}", help="design to route, without placement blockages")
parser.add_argument("--changed", default=f"{work}/{files[1]}", help="nets whose pins changed, one a line")
parser.add_argument("--new-cells", default=f"{work}/{files[2]}", help="instances that the ECO added or moved, one a line")
parser.add_argument("--clock-nets", default=f"{work}/clock_nets.txt", help="clock nets, released only as a last resort (see below)")
parser.add_argument("--odb", default=f"{work}/{files[3]}", help="database into which the routes are copied")
parser.add_argument("--out", default=f"{work}/{files[4]}", help="routed database")
parser.add_argument("--passes", type=int, nargs=2,
                    default=[int(os.environ.get("ECO_PASS", "1")), int(os.environ.get("ECO_PASSES", "7"))],
                    metavar=("PASS", "LAST"), help="this pass and the last, which runs the router to the end")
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

# Nets that an earlier pass found in or near its violations. Each pass is a session of its own, since a
# second detailed_route in one session left the nets whose wires had been destroyed unrouted.
release_file = os.path.splitext(args.out)[0] + "_release.txt"
retry_file = os.path.splitext(args.out)[0] + "_retry"
earlier = set(lines(release_file)) if os.path.exists(release_file) else set()
if any(block.findNet(name) is None for name in earlier):
    sys.exit("route_changed: a net released by an earlier pass is missing from the DEF")
released |= earlier - clock_nets
# A clock net is released only from the third pass on, when a violation that names it has outlasted two passes
# of released signal nets; check_eco_frozen.py accepts new wiring on the clock nets listed here, and on no other
clock_release_file = os.path.splitext(args.out)[0] + "_clock_release.txt"
earlier_clocks = set(lines(clock_release_file)) if os.path.exists(clock_release_file) else set()
if any(name not in clock_nets or block.findNet(name) is None for name in earlier_clocks):
    sys.exit("route_changed: a clock net released by an earlier pass is missing from the DEF or is no clock net")
released |= earlier_clocks
print(f"route_changed: pass {args.passes[0]} of {args.passes[1]}, {len(earlier)} nets released by earlier passes, "
      f"{len(earlier_clocks)} clock nets")
routed = changed | released

# PATCHES
# A routed wire's minimum-area patches (RECT in the DEF) are not among the shapes that the path iterator
# gives, and Python cannot read them from the wire, so they are read from the DEF's NETS section. Without
# them the router took the held nets' patches for free space and left spacing faults and shorts there.
def def_patches(path):
    found = {}
    with open(path) as handle:
        text = handle.read()
    start_at = re.search(r"^NETS \d+ ;", text, re.M)
    end_at = re.search(r"^END NETS", text, re.M)
    if start_at is None or end_at is None:
        sys.exit(f"route_changed: no NETS section in {path}")
    for statement in text[start_at.end():end_at.start()].split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name, layer, point, index = tokens[1], None, None, 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer, point = tokens[index + 1], None
                index += 2
            elif token == "(" and layer is not None:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    sys.exit(f"route_changed: cannot read a patch of {name} in {path}")
                x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:index + 6])
                found.setdefault(name, []).append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                index += 7
            else:
                index += 1
    return found


def patch_count(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            return count
        count += code == odb.dbWireDecoder.RECT


patches = def_patches(args.def_file)

# HELD NETS
start = time.time()
held = 0
held_patches = 0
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
    net_patches = patches.get(net.getName(), [])
    if len(net_patches) != patch_count(wire):
        sys.exit(f"route_changed: {net.getName()} has {patch_count(wire)} patches, the DEF {len(net_patches)}")
    for layer_name, x1, y1, x2, y2 in net_patches:
        odb.dbSBox_create(special, block.getDb().getTech().findLayer(layer_name), x1, y1, x2, y2, "NONE")
    held_patches += len(net_patches)
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"route_changed: {held} nets held as special wiring with {held_patches} patches ({time.time() - start:.0f} s)")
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
tcl("global_route -verbose")
# A metal-only change can add no diode, so long new nets over the antenna ratio hop layers near their gates
# instead; the global routes' jumpers guide the detailed router
if os.environ.get("ECO_JUMPERS") == "1":
    tcl("repair_antennas -jumper_only -iterations 3")
final = args.passes[0] == args.passes[1]
# Left violations stopped falling after about six iterations, so the passes are kept short
tcl(f"detailed_route -droute_end_iter {24 if final else 10} -verbose 1 -output_drc {report}")
with open(report) as handle:
    text = handle.read()
named = set()
boxes = []
for line in text.splitlines():
    line = line.strip()
    if line.startswith("srcs:"):
        named.update(word[4:] for word in line.split() if word.startswith("net:"))
    match = re.match(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)", line)
    if match:
        boxes.append([int(float(value) * dbu) for value in match.groups()])
violations = len(boxes)
if violations != text.count("violation type"):
    sys.exit(f"route_changed: {report} has a violation without a box")
print(f"route_changed: pass {args.passes[0]}, {violations} violations")

# The router cannot move held wiring, so a violation that it cannot clear is hemmed in by held nets. The
# held signal nets named in a violation or with wiring within 1 um of one are released for the next pass.
if violations:
    odb.write_db(block.getDb(), os.path.splitext(args.out)[0] + "_scratch.odb")
    reach = 1 * dbu
    blocking = set()
    for net in block.getNets():
        name = net.getName()
        if not net.isSpecial() or net.getSigType() != "SIGNAL" or name in clock_nets:
            continue
        if name in named or any(box.xMax() > x1 - reach and box.xMin() < x2 + reach and box.yMax() > y1 - reach
                                and box.yMin() < y2 + reach
                                for swire in net.getSWires() for box in swire.getWires() for x1, y1, x2, y2 in boxes):
            blocking.add(name)
    print(f"route_changed: {len(blocking)} held nets in or near violations")
    held_clock_named = sorted(name for name in named if name in clock_nets and name not in routed)
    clock_blocking = set(held_clock_named) if args.passes[0] >= 2 else set()
    if held_clock_named:
        print(f"route_changed: held clock nets in violations: {held_clock_named}"
              + (", released for the next pass" if clock_blocking and not final else ""))
    if (blocking or clock_blocking) and not final:
        with open(release_file, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(earlier | blocking)))
        with open(clock_release_file, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(earlier_clocks | clock_blocking)))
        open(retry_file, "w").close()
        sys.exit(f"route_changed: {violations} routing violations left, see {report}")
    # The last pass keeps its routes with the violations left, so that the revision is built to the end and
    # the sign-off command judges it; make eco records the count
    print(f"route_changed: {violations} routing violations left after the last pass, see {report}")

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
