import json
import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_nets import clock_nets  # noqa: E402
from patch_ports import (BIT_OFFSET, CHANGED, REGISTER_INPUTS, SINGLE_INPUTS, base_registers,  # noqa: E402
                         bit_name, checked_register)

work = os.environ["ECO_WORK"]
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
design.readDb(os.environ["ECO_BASE_ODB"])
block = design.getBlock()
database = block.getDb()
dbu = block.getDbUnitsPerMicron()

with open(f"{work}/margin_patch.json") as handle:
    patch = json.load(handle)["modules"]["margin_patch"]

registers = base_registers(block)


def register(name):
    return checked_register(registers, name, "assign_spares")


def distance(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# SPARES
# Named group_type_number by flow/spares.tcl; a spare is free while every input is on one of the pool's ties
SPARE = re.compile(r"^(?P<group>u_error\.c11_spare|u_apb_regs\.(?:apb|cfg)_spare|spare_\d+_\d+)_(?P<kind>.+)_(?P<number>\d+)$")
GENERAL = re.compile(r"^spare_\d+_\d+$")


def is_spare_tie(net):
    if net is None:
        return False
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is None:
        return False
    match = SPARE.match(driver.getInst().getName())
    return match is not None and match["kind"] == "tie"


spares = {}
for inst in block.getInsts():
    match = SPARE.match(inst.getName())
    if match is None or match["kind"] == "tie":
        continue
    kind = "sg13g2_sdfrbpq_1" if match["kind"] == "flop" else f"sg13g2_{match['kind']}"
    if inst.getMaster().getName() != kind and not (match["kind"] == "flop" and
                                                   inst.getMaster().getName().startswith("sg13g2_sdfrbpq")):
        sys.exit(f"assign_spares: spare {inst.getName()} is a {inst.getMaster().getName()}, not a {kind}")
    tied = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() not in
            ("CLK", "RESET_B", "SCE", "SCD")]
    if not all(is_spare_tie(iterm.getNet()) for iterm in tied):
        continue
    spares[inst.getName()] = (match["group"], "flop" if match["kind"] == "flop" else kind, inst)
pool = Counter((group, kind) for group, kind, _ in spares.values())
print(f"assign_spares: {len(spares)} free spares in {len(set(group for group, _ in pool))} groups")

# HELD WIRING OVER SPARE PINS
# The router reaches a pin under another net's Metal1 or Metal2 wiring only by rerouting that net, which it may
# do for a signal net but never for a clock net. A spare with a pin under clock wiring is not used, and one under
# signal wiring only where no clear spare of its type is near.
pin_layers = {"Metal1", "Metal2", "Via1"}
clock_set = clock_nets(block)
bucket = 10 * dbu
held = {}
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    kind = "clock" if net.getName() in clock_set else "signal"
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            layer = (shape.getTechVia() or shape.getVia()).getBottomLayer() if shape.isVia() else shape.getTechLayer()
            if layer.getName() not in pin_layers:
                continue
            box = shape.getBox()
            for column in range(box.xMin() // bucket, box.xMax() // bucket + 1):
                for row in range(box.yMin() // bucket, box.yMax() // bucket + 1):
                    held.setdefault((column, row), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                                               kind, net.getName()))

CLEARANCE = int(0.3 * dbu)


def covered(inst):
    """The kinds of other nets' wiring over the inst's signal pins."""
    found = set()
    own = set(iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None)
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        box = iterm.getBBox()
        x1, y1, x2, y2 = box.xMin() - CLEARANCE, box.yMin() - CLEARANCE, box.xMax() + CLEARANCE, box.yMax() + CLEARANCE
        for column in range(x1 // bucket, x2 // bucket + 1):
            for row in range(y1 // bucket, y2 // bucket + 1):
                for a1, b1, a2, b2, kind, name in held.get((column, row), ()):
                    if a2 > x1 and a1 < x2 and b2 > y1 and b1 < y2 and name not in own:
                        found.add(kind)
    return found


under = {name: covered(inst) for name, (_, _, inst) in spares.items()}
blocked = sorted(name for name, kinds in under.items() if "clock" in kinds)
print(f"assign_spares: {len(blocked)} spares under clock wiring are not used, "
      f"{sum(1 for kinds in under.values() if kinds == {'signal'})} under signal wiring only")
for name in blocked:
    del spares[name]
pool = Counter((group, kind) for group, kind, _ in spares.values())
# A spare under signal wiring counts as this much further away
SIGNAL_PENALTY = 30 * dbu

# PATCH CELLS
# Each cell of the mapped patch, and each new register bit as a flop, with its pins' bits. The cones of C11's
# enable and of the frame copy go to the C11 group, everything else to the APB group.
cells = {}
for name, cell in sorted(patch["cells"].items()):
    master = database.findMaster(cell["type"])
    if master is None:
        sys.exit(f"assign_spares: cell type {cell['type']} is not in the library")
    pins = {}
    for pin, bits in cell["connections"].items():
        if len(bits) != 1 or isinstance(bits[0], str):
            sys.exit(f"assign_spares: {cell['type']} pin {pin} is tied to {bits}")
        pins[pin] = (bits[0], master.findMTerm(pin).getIoType() == "OUTPUT")
    cells[name] = {"kind": cell["type"], "pins": pins}

ports = patch["ports"]
NEW = {"margin": "u_apb_regs.apb_spare", "cfg_margin": "u_apb_regs.cfg_spare", "margin_frame": "u_error.c11_spare"}
for port, group in NEW.items():
    for index, (q_bit, d_bit) in enumerate(zip(ports[port]["bits"], ports[f"{port}_next"]["bits"])):
        cells[f"{port}[{index}]"] = {"kind": "flop", "group": group, "pins": {"D": (d_bit, False), "Q": (q_bit, True)}}

drivers = {bit: name for name, cell in cells.items() for pin, (bit, output) in cell["pins"].items() if output}
for start, group in (("c11_update_next", "u_error.c11_spare"), ("margin_frame_next", "u_error.c11_spare")):
    pending = list(ports[start]["bits"])
    while pending:
        name = drivers.get(pending.pop())
        if name is None or "group" in cells[name]:
            continue
        cells[name]["group"] = group
        pending.extend(bit for bit, output in cells[name]["pins"].values() if not output)
for cell in cells.values():
    cell.setdefault("group", "u_apb_regs.apb_spare")
# A gate of the APB cone whose group has no usable spare of its type left takes the nearest one of the general
# groups, which its pclk paths can afford; the C11 cones stay in their group
APB_GROUP = "u_apb_regs.apb_spare"
general = Counter(kind for group, kind in pool.elements() if group.startswith("spare_"))
need = Counter((cell["group"], cell["kind"] if cell["kind"] == "flop" else cell["kind"]) for cell in cells.values())
short = {key: count - pool[key] for key, count in need.items() if count > pool[key]}
borrowed = {key: count for key, count in short.items() if key[0] == APB_GROUP and key[1] != "flop"}
short = {key: count for key, count in short.items()
         if key not in borrowed or count > general[key[1]]}
if short:
    sys.exit(f"assign_spares: the groups lack usable spares: {short}")
if borrowed:
    print(f"assign_spares: the APB group takes from the general groups: {borrowed}")

# PORT BITS ON THE BASE NETLIST
# An input port's bit is an existing net, a next state's bit a register's data pin that moves to the patch
existing = {}
targets = {}
for port, info in ports.items():
    bits = info["bits"]
    width = len(bits)
    for index, bit in enumerate(bits):
        if isinstance(bit, str):
            sys.exit(f"assign_spares: port bit {port}[{index}] is the constant {bit}")
        if port in REGISTER_INPUTS:
            net = register(bit_name(REGISTER_INPUTS[port], width, index + BIT_OFFSET.get(port, 0))).findITerm("Q").getNet()
        elif port in SINGLE_INPUTS:
            net = register(SINGLE_INPUTS[port]).findITerm("Q").getNet()
        elif port.endswith("_base"):
            net = register(bit_name(CHANGED[port[:-5]], width, index)).findITerm("D").getNet()
        elif port in NEW or port[:-5] in NEW:
            continue
        elif port.endswith("_next") and port[:-5] in CHANGED:
            targets.setdefault(bit, []).append(register(bit_name(CHANGED[port[:-5]], width, index)).findITerm("D"))
            continue
        else:
            sys.exit(f"assign_spares: port {port} has no place in the base netlist")
        if bit in existing and existing[bit].getName() != net.getName():
            sys.exit(f"assign_spares: bit {bit} of {port} is already bound to another net")
        existing[bit] = net

# ASSIGNMENT
# Cells are taken in turn, the one with most placed neighbours first, each to the free spare of its type in its
# group nearest to the middle of those neighbours. An existing net counts at its driver.
group_centres = {}
for name, (group, kind, inst) in spares.items():
    group_centres.setdefault(group, []).append(centre(inst))
group_centres = {group: (sum(x for x, _ in found) // len(found), sum(y for _, y in found) // len(found))
                 for group, found in group_centres.items()}


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


# An input bit on a buffered net is taken from the net of its buffer tree whose driver is nearest to the group
# that reads it
def tree(net):
    found = [net]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_buf_") \
                and iterm.getInst().getName() not in spares:
            output = iterm.getInst().findITerm("X").getNet()
            if output is not None:
                found.extend(tree(output))
    return found


# A net with no room under the fanout limit of 8 is passed over, and one whose room takes every new load is
# preferred, so that no buffer is needed for the fanout. Failing that, one with room for the buffers that the
# new loads need (8 loads a buffer) comes before a nearer one.
FANOUT_LIMIT = 8
reader_groups = {}
reader_count = Counter()
for cell in cells.values():
    for bit, output in cell["pins"].values():
        if not output:
            reader_groups.setdefault(bit, set()).add(cell["group"])
            reader_count[bit] += 1


def load_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


points = {}
for bit, net in sorted(existing.items(), key=lambda item: str(item[0])):
    if bit in reader_groups and len(reader_groups[bit]) == 1:
        reader = group_centres[next(iter(reader_groups[bit]))]
        candidates = [candidate for candidate in tree(net)
                      if driver_of(candidate) is not None and load_count(candidate) < FANOUT_LIMIT]
        if candidates:
            existing[bit] = min(candidates, key=lambda candidate: (
                load_count(candidate) + reader_count[bit] > FANOUT_LIMIT,
                load_count(candidate) + -(-reader_count[bit] // FANOUT_LIMIT) > FANOUT_LIMIT,
                distance(centre(driver_of(candidate).getInst()), reader), candidate.getName()))
    driver = driver_of(existing[bit])
    if driver is not None:
        points[bit] = [centre(driver.getInst())]
for bit, pins in targets.items():
    points.setdefault(bit, []).extend(centre(iterm.getInst()) for iterm in pins)

free = {}
for name, (group, kind, inst) in spares.items():
    free.setdefault((group, kind), []).append(name)

assigned = {}
left = set(cells)
while left:
    def known(name):
        return sum(len(points.get(bit, ())) for bit, _ in cells[name]["pins"].values())
    name = max(sorted(left), key=known)
    cell = cells[name]
    near = [point for bit, _ in cell["pins"].values() for point in points.get(bit, ())]
    if near:
        target = (sum(x for x, _ in near) // len(near), sum(y for _, y in near) // len(near))
    else:
        target = group_centres[cell["group"]]
    options = free.get((cell["group"], cell["kind"]), [])
    if not options and cell["group"] == APB_GROUP:
        options = [spare for (group, kind), names in free.items() if group.startswith("spare_") and
                   kind == cell["kind"] for spare in names]
    choice = min(options, key=lambda spare: (distance(centre(spares[spare][2]), target)
                                             + (SIGNAL_PENALTY if under[spare] else 0), spare))
    free[(spares[choice][0], cell["kind"])].remove(choice)
    assigned[name] = choice
    left.remove(name)
    for bit, _ in cell["pins"].values():
        points.setdefault(bit, []).append(centre(spares[choice][2]))

# CONNECTIONS
touched = set()
new_nets = {}


def connect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


def net_of(bit):
    if bit in existing:
        return existing[bit]
    if bit in drivers and cells[drivers[bit]]["kind"] == "flop":
        return spares[assigned[drivers[bit]]][2].findITerm("Q").getNet()
    if bit not in new_nets:
        new_nets[bit] = odb.dbNet_create(block, f"eco_net_{bit}")
    return new_nets[bit]


used = []
for name, spare in sorted(assigned.items()):
    inst = spares[spare][2]
    inst.setDoNotTouch(False)
    used.append(inst)
    for pin, (bit, output) in cells[name]["pins"].items():
        if cells[name]["kind"] == "flop" and pin == "Q":
            continue
        connect(inst.findITerm(pin), net_of(bit))
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and is_spare_tie(iterm.getNet()):
            sys.exit(f"assign_spares: {spare} pin {iterm.getMTerm().getName()} is still tied")
for bit, pins in targets.items():
    for iterm in pins:
        connect(iterm, net_of(bit))
# FANOUT
# A touched net over the Liberty's limit of 8 hands its new loads, 8 at a time and in order of place, to spare
# buffers of the loads' group beside them. The base's loads stay on the net.
spare_names = set(spare for spare in assigned.values())
splits = 0
for name in sorted(touched):
    net = block.findNet(name)
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) <= FANOUT_LIMIT:
        continue
    own = sorted((iterm for iterm in loads if iterm.getInst().getName() in spare_names),
                 key=lambda iterm: centre(iterm.getInst()))
    kept = len(loads) - len(own)
    count = 1
    while kept + count + max(0, len(own) - FANOUT_LIMIT * count) > FANOUT_LIMIT:
        count += 1
        if count > FANOUT_LIMIT:
            sys.exit(f"assign_spares: {name} keeps {kept} base loads, too many for one level of buffers")
    direct = max(0, len(own) - FANOUT_LIMIT * count)
    rest = own[direct:]
    for chunk in (rest[start:start + FANOUT_LIMIT] for start in range(0, len(rest), FANOUT_LIMIT)):
        middle = (sum(centre(iterm.getInst())[0] for iterm in chunk) // len(chunk),
                  sum(centre(iterm.getInst())[1] for iterm in chunk) // len(chunk))
        group = spares[chunk[0].getInst().getName()][0]
        options = [spare for kind in ("sg13g2_buf_2", "sg13g2_buf_4") for spare in free.get((group, kind), ())]
        if not options:
            sys.exit(f"assign_spares: no free buffer in {group} for the fanout of {name}")
        choice = min(options, key=lambda spare: (distance(centre(spares[spare][2]), middle), spare))
        free[(group, spares[choice][1])].remove(choice)
        inst = spares[choice][2]
        inst.setDoNotTouch(False)
        used.append(inst)
        branch = odb.dbNet_create(block, f"eco_fanout_{splits}")
        connect(inst.findITerm("A"), net)
        connect(inst.findITerm("X"), branch)
        for iterm in chunk:
            connect(iterm, branch)
        splits += 1
print(f"assign_spares: {splits} spare buffers for the fanout limit")

# ISOLATING BUFFERS
# A new load more than 300 um from its net's driver goes behind a spare buffer at the driver: one of the
# driver's own group where the driver is a spare, else one within 300 um of a base driver, so that the base
# driver's own loads do not see the new branch. A net that finds no free buffer keeps its branch.
LONG = 300 * dbu
moved = set(iterm.getInst().getName() for pins in targets.values() for iterm in pins)
used_names = set(inst.getName() for inst in used)
isolated = 0
for name in sorted(touched):
    net = block.findNet(name)
    driver = driver_of(net)
    if driver is None:
        continue
    origin = centre(driver.getInst())
    far = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getName() in used_names | moved
           and distance(centre(iterm.getInst()), origin) > LONG]
    if not far:
        continue
    source = driver.getInst().getName()
    if source in spares:
        options = [spare for kind in ("sg13g2_buf_4", "sg13g2_buf_2") for spare in free.get((spares[source][0], kind), ())]
    else:
        options = [spare for (group, kind), names in free.items() if kind in ("sg13g2_buf_4", "sg13g2_buf_2")
                   for spare in names if distance(centre(spares[spare][2]), origin) <= LONG]
    if not options:
        print(f"assign_spares: no free buffer for the {len(far)} far loads of {name}")
        continue
    choice = min(options, key=lambda spare: (spares[spare][1] != "sg13g2_buf_4",
                                             distance(centre(spares[spare][2]), origin), spare))
    free[(spares[choice][0], spares[choice][1])].remove(choice)
    inst = spares[choice][2]
    inst.setDoNotTouch(False)
    used.append(inst)
    branch = odb.dbNet_create(block, f"eco_branch_{isolated}")
    connect(inst.findITerm("A"), net)
    connect(inst.findITerm("X"), branch)
    for iterm in far:
        connect(iterm, branch)
    isolated += 1
    print(f"assign_spares: {choice} takes {len(far)} loads of {name} more than 300 um from its driver")
print(f"assign_spares: {isolated} isolating buffers")
over = [name for name in sorted(touched)
        if sum(1 for iterm in block.findNet(name).getITerms() if iterm.isInputSignal()) > FANOUT_LIMIT]
if over:
    sys.exit(f"assign_spares: nets over the fanout limit of {FANOUT_LIMIT}: {over}")
touched_clocks = sorted(touched & clock_set)
if touched_clocks:
    sys.exit(f"assign_spares: the change touches clock nets {touched_clocks}")

# REPORTS
kinds = Counter(inst.getMaster().getName() for inst in used)
total = Counter(inst.getMaster().getName() for inst in block.getInsts() if SPARE.match(inst.getName())
                and not inst.getName().split("_")[-2] == "tie")
with open(f"{os.environ['REPORTS_DIR']}/spares_used.txt", "w") as handle:
    handle.write("# Generated by flow/eco/assign_spares.py\n")
    handle.write(f"{'type':<22} {'used':>5} {'pool':>5}\n")
    for kind in sorted(total):
        handle.write(f"{kind:<22} {kinds[kind]:>5} {total[kind]:>5}\n")
    handle.write(f"{'all':<22} {sum(kinds.values()):>5} {sum(total.values()):>5}\n")
    handle.write("\n# cell or register bit, spare\n")
    for name, spare in sorted(assigned.items()):
        handle.write(f"{name} {spare}\n")
print(f"assign_spares: {len(used)} spares used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

# CHANGED NETS
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
with open(f"{work}/changed_nets.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(touched)))
with open(f"{work}/new_cells.txt", "w") as handle:
    handle.write("".join(f"{inst.getName()}\n" for inst in used))
odb.write_db(database, f"{work}/patched.odb")

# The scratch session reads DEF, which cannot carry soft partial placement blockages; routing needs none
for blockage in list(block.getBlockages()):
    odb.dbBlockage_destroy(blockage)
tcl(f"write_def {work}/scratch.def")
