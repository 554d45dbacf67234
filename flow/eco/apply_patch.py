"""Inserts the mapped ECO patch into the routed base database and places its cells.

The patch (eco/margin_patch.v, mapped by flow/eco/map_patch.ys) gives new next-state functions of existing
registers and the next states of the new ones. Its ports are tied to the base netlist by register name
below. New flops are scan flops on an existing leaf of their own gated clock, each inserted into the scan
chain right after a flop of that leaf. Every base cell is locked while the new cells are legalized.
"""

import json
import os
import sys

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

# Liberty comes before the database, or the timer finds no cells
tcl("define_corners slow fast")
for corner, sram_corner in (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m55C")):
    cell_corner = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}[corner]
    tcl(f"read_liberty -corner {corner} {os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cell_corner}.lib")
    for sram in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"):
        tcl(f"read_liberty -corner {corner} {os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_{sram_corner}.lib")
design.readDb(os.environ["ECO_BASE_ODB"])
block = design.getBlock()
database = block.getDb()
dbu = block.getDbUnitsPerMicron()

with open(f"{work}/margin_patch.json") as handle:
    patch = json.load(handle)["modules"]["margin_patch"]

# REGISTERS OF THE BASE NETLIST
registers = base_registers(block)


def register(name):
    return checked_register(registers, name, "apply_patch")


# New registers: name in the resynthesised ECO netlist, and the registers whose leaves they join (for the frame
# copy, every register on the clock tree of the one named)
NEW = {
    "margin": ("u_apb_regs.margin", "$_DFFE_PN0P_", ["u_apb_regs.good_limit", "u_apb_regs.ctrl_adapt"]),
    "cfg_margin": ("u_apb_regs.cfg_margin", "$_DFF_PN0_", ["u_apb_regs.cfg_good_limit", "u_apb_regs.cfg_adapt"]),
    "margin_frame": ("u_error.margin_frame", "$_DFFE_PN0P_", ["u_error.c11_update"]),
}

touched = set()
new_cells = []


def connect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


# NEW FLOPS AND THEIR LEAVES
flop_master = database.findMaster("sg13g2_sdfrbpq_1")
leaf_load = {}


def sinks(net):
    return sum(1 for iterm in net.getITerms() if iterm.getSigType() == "CLOCK")


# The reset and scan-enable nets of the leaves are buffered to the Liberty's fanout limit of 8, so a new
# flop takes them from a reference whose nets have a free place where there is one. Where there is none, it
# takes another leaf of the same tree within 100 um with a free place, or a new buffer one level up.
FANOUT_LIMIT = 8
pin_load = {}


def loads(net):
    return pin_load.get(net.getName(), sum(1 for iterm in net.getITerms() if iterm.isInputSignal()))


def distance(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


tap_targets = {}
TAP_REACH = 100


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf")


def tree_nets(net):
    """The nets of the buffer tree that net belongs to, each with its depth below the tree's root net."""
    root = net
    while driver_of(root) is not None and is_buffer(driver_of(root).getInst()):
        root = driver_of(root).getInst().findITerm("A").getNet()
    found = []
    pending = [(root, 0)]
    while pending:
        here, depth = pending.pop()
        found.append((here, depth))
        for iterm in here.getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst()):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    pending.append((output, depth + 1))
    return found


def tap(net, near):
    """A net of the same buffer tree and depth as net with a free place within reach of near: net itself,
    another leaf, or the output of a new buffer on the nearest net one level up with a free place."""
    if loads(net) < FANOUT_LIMIT:
        return net
    nets = tree_nets(net)
    depth = next(level for candidate, level in nets if candidate.getName() == net.getName())

    def place(candidate):
        driver = driver_of(candidate)
        return driver.getInst().getLocation() if driver is not None else near

    reach = TAP_REACH * dbu
    leaves = [candidate for candidate, level in nets if level == depth and loads(candidate) < FANOUT_LIMIT
              and distance(place(candidate), near) <= reach]
    if leaves:
        return min(leaves, key=lambda candidate: (distance(place(candidate), near), candidate.getName()))
    parents = [candidate for candidate, level in nets if level == depth - 1 and loads(candidate) < FANOUT_LIMIT]
    if not parents:
        sys.exit(f"apply_patch: the tree of {net.getName()} has no free place for a new leaf")
    feed = min(parents, key=lambda candidate: (distance(place(candidate), near), candidate.getName()))
    number = len(tap_targets)
    buffer = odb.dbInst_create(block, driver_of(net).getInst().getMaster(), f"eco_tap_{number}")
    output = odb.dbNet_create(block, f"eco_tap_net_{number}")
    pin_load[feed.getName()] = loads(feed) + 1
    pin_load[output.getName()] = 0
    connect(buffer.findITerm("A"), feed)
    connect(buffer.findITerm("X"), output)
    new_cells.append(buffer)
    tap_targets[buffer.getName()] = near
    return output


# The marginal-decision check is placed at C11's enable register, which its output drives
anchor = register("u_error.c11_update").getLocation()


def anchor_distance(inst):
    x, y = inst.getLocation()
    return abs(x - anchor[0]) + abs(y - anchor[1])


new_flops = {}
for port, (base, suffix, groups) in NEW.items():
    width = len(patch["ports"][f"{port}_next"]["bits"])
    if port == "margin_frame":
        # Every register leaf of the buffer tree below C11's clock gate carries the frame copy's clock
        tree = set(net.getName() for net, _ in tree_nets(register(groups[0]).findITerm("CLK").getNet()))
        candidates = [inst for inst in registers.values() if inst.findITerm("CLK").getNet().getName() in tree]
    else:
        candidates = [inst for name, inst in registers.items() if any(name.startswith(group) for group in groups)]
    for index in range(width):
        leaves = {}
        for spare_only in (True, False):
            for inst in candidates:
                net = inst.findITerm("CLK").getNet()
                load = leaf_load.get(net.getName(), sinks(net))
                if spare_only and any(loads(inst.findITerm(pin).getNet()) >= FANOUT_LIMIT for pin in ("RESET_B", "SCE")):
                    continue
                # The dummy loads that clock tree synthesis left on some leaves count against the fanout limit too
                if load < 8 and loads(net) < FANOUT_LIMIT:
                    leaves.setdefault(net.getName(), []).append(inst)
            if leaves:
                break
        if not leaves:
            sys.exit(f"apply_patch: no leaf of {groups} has a free place for {base}")
        if port == "margin_frame":
            # The frame copy feeds the compare in front of C11's enable, so it takes the free leaves nearest to it
            for leaf in leaves:
                leaves[leaf] = min(leaves[leaf], key=anchor_distance)
            name = min(leaves, key=lambda leaf: (anchor_distance(leaves[leaf]), leaf))
        else:
            for leaf in leaves:
                leaves[leaf] = leaves[leaf][0]
            name = min(leaves, key=lambda leaf: (leaf_load.get(leaf, sinks(block.findNet(leaf))), leaf))
        reference = leaves[name]
        # Names in the database escape the brackets of a bit select
        escaped = bit_name(base, width, index).replace("[", "\\[").replace("]", "\\]")
        flop = odb.dbInst_create(block, flop_master, escaped + suffix)
        for pin in ("CLK", "RESET_B", "SCE"):
            net = reference.findITerm(pin).getNet()
            if pin != "CLK":
                net = tap(net, reference.getLocation())
                pin_load[net.getName()] = loads(net) + 1
            connect(flop.findITerm(pin), net)
        leaf_load[name] = leaf_load.get(name, sinks(block.findNet(name))) + 1
        flop.setLocation(*reference.getLocation())
        new_flops[(port, index)] = (flop, reference)
        new_cells.append(flop)

# SCAN CHAINS
# Each new flop follows its reference flop: the reference's chain successor now takes the new flop's Q
BUFFERS = ("sg13g2_buf", "sg13g2_dly")


def chain_flops(chain):
    """Flop names of a chain in shift order, walked back from its scan output through buffers."""
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_out is None:
        sys.exit(f"apply_patch: no port scan_out[{chain}]")
    net = scan_out.getNet()
    names = []
    seen = set()
    while net is not None and net.getName() not in seen:
        if any(bterm.getName() == f"scan_in[{chain}]" for bterm in net.getBTerms()):
            return names[::-1]
        seen.add(net.getName())
        driver = driver_of(net)
        if driver is None:
            break
        inst = driver.getInst()
        if inst.findITerm("SCD") is not None:
            names.append(inst.getName())
            net = inst.findITerm("SCD").getNet()
        elif inst.getMaster().getName().startswith(BUFFERS):
            net = inst.findITerm("A").getNet()
        else:
            break
    sys.exit(f"apply_patch: chain {chain} has no path back to scan_in[{chain}] from {names[-1:]}")


# Base chains from the flow's report, each checked against the database
base_report = os.environ["ECO_BASE_CHAINS"]
if not os.path.isfile(base_report):
    sys.exit(f"apply_patch: no base chain report {base_report}")
chains = {}
with open(base_report) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "chain":
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"apply_patch: unreadable line in {base_report}: {line.strip()}")
        chain, clock, length, first, last = fields
        names = chain_flops(chain)
        ends = (names[0], names[-1]) if names else ("-", "-")
        if (len(names), *ends) != (int(length), first, last):
            sys.exit(f"apply_patch: chain {chain} holds {len(names)} flops from {ends[0]} to {ends[1]} in the "
                     f"base database, not {length} from {first} to {last} as in {base_report}")
        chains[chain] = (clock, int(length), names)
if not chains:
    sys.exit(f"apply_patch: {base_report} lists no chain")
chain_of = {name: chain for chain, (_, _, names) in chains.items() for name in names}

for (port, index), (flop, reference) in new_flops.items():
    if reference.getName() not in chain_of:
        sys.exit(f"apply_patch: {reference.getName()} is on no chain of {base_report}")
    pending = [reference.findITerm("Q").getNet()]
    successor = None
    while pending and successor is None:
        net = pending.pop()
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SCD" and iterm.getInst() not in (reference, flop):
                successor = iterm
                break
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(BUFFERS):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    if successor is None:
        for bterm in reference.findITerm("Q").getNet().getBTerms():
            successor = bterm
    if successor is None:
        sys.exit(f"apply_patch: no scan successor after {reference.getName()}")
    q_net = odb.dbNet_create(block, f"eco_{flop.getName().split('$')[0]}_q")
    connect(flop.findITerm("Q"), q_net)
    if isinstance(successor, odb.dbBTerm):
        sys.exit(f"apply_patch: {reference.getName()} ends a chain, pick another reference")
    connect(flop.findITerm("SCD"), successor.getNet())
    connect(successor, q_net)
    names = chains[chain_of[reference.getName()]][2]
    names.insert(names.index(reference.getName()) + 1, flop.getName())

# ECO chain report, in the base's format
with open(f"{os.environ['REPORTS_DIR']}/scan_chains.txt", "w") as handle:
    handle.write("# Generated by flow/eco/apply_patch.py\n")
    handle.write(f"{'chain':<5} {'clock':<5} {'length':>6}  {'first flop':<48} last flop\n")
    for chain, (clock, length, names) in chains.items():
        handle.write(f"{chain:<5} {clock:<5} {len(names):>6}  {names[0]:<48} {names[-1]}\n")
        print(f"apply_patch: scan chain {chain} on {clock}: {len(names)} flops, {len(names) - length} new")

# PORT NETS
bit_nets = {}


def net_for_bit(bit):
    if bit not in bit_nets:
        bit_nets[bit] = odb.dbNet_create(block, f"eco_patch_net_{bit}")
    return bit_nets[bit]


# The base next states are read before the registers' D pins are moved to the patch
ports = patch["ports"]
for port, info in sorted(ports.items(), key=lambda item: item[0].endswith("_next")):
    bits = info["bits"]
    width = len(bits)
    for index, bit in enumerate(bits):
        if isinstance(bit, str):
            sys.exit(f"apply_patch: port bit {port}[{index}] is the constant {bit}")
        if port in REGISTER_INPUTS:
            net = register(bit_name(REGISTER_INPUTS[port], width, index + BIT_OFFSET.get(port, 0))).findITerm("Q").getNet()
        elif port in SINGLE_INPUTS:
            net = register(SINGLE_INPUTS[port]).findITerm("Q").getNet()
        elif port.endswith("_base"):
            net = register(bit_name(CHANGED[port[:-5]], width, index)).findITerm("D").getNet()
        elif port in NEW:
            net = new_flops[(port, index)][0].findITerm("Q").getNet()
        elif port.endswith("_next"):
            # A next state that equals an input of the patch is that input's net itself
            if port[:-5] in CHANGED:
                target = register(bit_name(CHANGED[port[:-5]], width, index)).findITerm("D")
            elif port[:-5] in NEW:
                target = new_flops[(port[:-5], index)][0].findITerm("D")
            else:
                sys.exit(f"apply_patch: port {port} has no place in the base netlist")
            net = bit_nets.get(bit) or odb.dbNet_create(block, f"eco_{target.getInst().getName().split('$')[0]}_d")
            connect(target, net)
        else:
            sys.exit(f"apply_patch: port {port} has no place in the base netlist")
        if bit in bit_nets and bit_nets[bit] is not net:
            sys.exit(f"apply_patch: bit {bit} of {port} is already bound to another net")
        bit_nets[bit] = net

# GATES
for number, (name, cell) in enumerate(sorted(patch["cells"].items())):
    master = database.findMaster(cell["type"])
    if master is None:
        sys.exit(f"apply_patch: cell type {cell['type']} is not in the library")
    inst = odb.dbInst_create(block, master, f"eco_patch_{number}")
    new_cells.append(inst)
    for pin, bits in cell["connections"].items():
        if len(bits) != 1 or isinstance(bits[0], str):
            sys.exit(f"apply_patch: {cell['type']} pin {pin} is tied to {bits}")
        connect(inst.findITerm(pin), net_for_bit(bits[0]))

# PLACEMENT TARGETS
# A cell goes to the middle of the base pins that it reaches, a cell with none to the middle of its neighbours
# New flops stay beside the flop whose leaf they join, and the cone of C11's new enable goes to that register.
# Reset and scan-enable nets reach the whole die and do not count.
new_set = set(inst.getName() for inst in new_cells)
targets = {flop.getName(): reference.getLocation() for flop, reference in new_flops.values()}
targets.update(tap_targets)
def is_output(cell, pin):
    return database.findMaster(cell["type"]).findMTerm(pin).getIoType() == "OUTPUT"


drivers = {}
for number, (name, cell) in enumerate(sorted(patch["cells"].items())):
    for pin, bits in cell["connections"].items():
        if is_output(cell, pin):
            drivers[bits[0]] = (f"eco_patch_{number}", cell)
cone = set()
pending = list(patch["ports"]["c11_update_next"]["bits"])
while pending:
    bit = pending.pop()
    if bit not in drivers or drivers[bit][0] in cone:
        continue
    name, cell = drivers[bit]
    cone.add(name)
    pending.extend(bits[0] for pin, bits in cell["connections"].items() if not is_output(cell, pin))
for name in cone:
    targets[name] = anchor
print(f"apply_patch: {len(cone)} cells in the cone of the C11 enable")
GLOBAL_NET_PINS = 30
for inst in new_cells:
    if inst.getName() in targets:
        continue
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or iterm.getSigType() == "CLOCK" or net.getITermCount() > GLOBAL_NET_PINS:
            continue
        for other in net.getITerms():
            if other.getInst().getName() not in new_set:
                points.append(other.getInst().getLocation())
    if points:
        targets[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
for _ in range(4):
    for inst in new_cells:
        if inst.getName() in targets and (not inst.getName().startswith("eco_patch_") or inst.getName() in cone):
            continue
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or iterm.getSigType() == "CLOCK" or net.getITermCount() > GLOBAL_NET_PINS:
                continue
            for other in net.getITerms():
                name = other.getInst().getName()
                if name != inst.getName():
                    if name in new_set and name in targets:
                        points.append(targets[name])
                    elif name not in new_set:
                        points.append(other.getInst().getLocation())
        if points:
            targets[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
missing = [inst.getName() for inst in new_cells if inst.getName() not in targets]
if missing:
    sys.exit(f"apply_patch: no placement target for {missing[:5]}")

# PLACEMENT
window = 40 * dbu
removed_fillers = 0
spacers = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
for inst in spacers:
    box = inst.getBBox()
    for x, y in targets.values():
        if box.xMax() > x - window and box.xMin() < x + window and box.yMax() > y - window and box.yMin() < y + window:
            odb.dbInst_destroy(inst)
            removed_fillers += 1
            break
for inst in new_cells:
    inst.setLocation(*targets[inst.getName()])
    inst.setPlacementStatus("PLACED")
# Held clock wires on Metal1 and Metal2 would cover new pins, which the router then cannot reach, so the
# sites under them are blocked while the new cells are legalized
clock_blockages = []
pin_layers = ("Metal1", "Metal2")
for name in clock_nets(block) - touched:
    wire = block.findNet(name).getWire()
    if wire is None:
        continue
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
            if any(box.xMax() > x - window and box.xMin() < x + window and box.yMax() > y - window
                   and box.yMin() < y + window for x, y in targets.values()):
                clock_blockages.append(odb.dbBlockage_create(block, box.xMin() - 300, box.yMin() - 300,
                                                             box.xMax() + 300, box.yMax() + 300))
locked = []
for inst in block.getInsts():
    if inst.getName() not in new_set and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
# A free site beside each new cell leaves its pins a second access track, since many new cells would
# otherwise abut one another's pins under held wiring
with open(f"{work}/new_cells.txt", "w") as handle:
    handle.write("".join(f"{inst.getName()}\n" for inst in new_cells))
tcl(f"""
set block [ord::get_db_block]
set handle [open {work}/new_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {{
    dpl::set_padding_inst [$block findInst $name] 1 1
}}
close $handle
""")
tcl("detailed_placement")

# SETUP REPAIR
# The patch is timed where it was legalized, with the flow's wire model, and only its cells and the nets that the ECO
# changed may be sized or buffered: every other cell and net is do-not-touch meanwhile. The compare spans the
# C10 error registers, which lie far apart, so its long nets need buffers.
SETUP_MARGIN = 1.0
clock_set = clock_nets(block)
untouchable_insts = [inst for inst in block.getInsts() if inst.getName() not in new_set]
untouchable_nets = [net for net in block.getNets()
                    if net.getName() not in touched or net.getName() in clock_set or net.isSpecial()]
for inst in untouchable_insts:
    inst.setDoNotTouch(True)
for net in untouchable_nets:
    net.setDoNotTouch(True)
before = set(inst.getName() for inst in block.getInsts())

# FANOUT
# A net with more pins than the Liberty's limit of 8 gets the fewest buffers that bring it within the limit,
# each driving up to 8 of the ECO's own loads in order of place; the base's loads stay on the net. repair_design would stop at the first net with a base
# load (RSZ-3006: a do-not-touch load pin).
split_buffer = database.findMaster("sg13g2_buf_2")
splits = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is None or net.isSpecial() or name in clock_set:
        continue
    sinks_here = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(sinks_here) <= FANOUT_LIMIT:
        continue
    origin = driver_of(net).getInst().getLocation()
    own = sorted((iterm for iterm in sinks_here if iterm.getInst().getName() in new_set),
                 key=lambda iterm: (distance(iterm.getInst().getLocation(), origin), iterm.getInst().getName()))
    kept = len(sinks_here) - len(own)
    # The fewest buffers that leave the driver within the limit; the loads nearest the driver stay on it
    count = 1
    while kept + count + max(0, len(own) - FANOUT_LIMIT * count) > FANOUT_LIMIT:
        count += 1
        if count > FANOUT_LIMIT:
            sys.exit(f"apply_patch: {name} keeps {kept} base loads, too many for one level of buffers")
    direct = max(0, len(own) - FANOUT_LIMIT * count)
    rest = sorted(own[direct:], key=lambda iterm: (iterm.getInst().getLocation(), iterm.getInst().getName()))
    groups = [rest[start:start + FANOUT_LIMIT] for start in range(0, len(rest), FANOUT_LIMIT)]
    for group in groups:
        buffer = odb.dbInst_create(block, split_buffer, f"eco_fanout_{splits}")
        output = odb.dbNet_create(block, f"eco_fanout_net_{splits}")
        for iterm in group:
            iterm.disconnect()
            iterm.connect(output)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(output)
        touched.add(output.getName())
        points = [iterm.getInst().getLocation() for iterm in group]
        buffer.setLocation(sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        buffer.setPlacementStatus("PLACED")
        splits += 1
print(f"apply_patch: {splits} buffers for the fanout limit")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'gakyid_cmb_func.sdc')}")
tcl(f"source {os.environ['LAYER_PARASITICS_FILE']}")
tcl("estimate_parasitics -placement")
# Sign-off holds every net to the Liberty's fanout limit, which repair_design takes only from the SDC. A Tcl
# error does not stop this session, so the command's own result is read.
tcl(f"set_max_fanout {FANOUT_LIMIT} [current_design]")
result = tcl("if {[catch {repair_design} message]} {set message} else {set message OK}")
if result != "OK":
    sys.exit(f"apply_patch: repair_design failed: {result}")
tcl(f"repair_timing -setup -setup_margin {SETUP_MARGIN}")
for inst in untouchable_insts:
    inst.setDoNotTouch(False)
for net in untouchable_nets:
    net.setDoNotTouch(False)
repair_cells = [inst for inst in block.getInsts() if inst.getName() not in before]
for inst in repair_cells:
    new_cells.append(inst)
    new_set.add(inst.getName())
for inst in new_cells:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            touched.add(iterm.getNet().getName())
# The repair's buffers stand where the resizer put them, so the fillers round them make room too. They
# leave the list of locked cells first: setting the status of a destroyed instance writes into the freed
# slot, and the database's next new instances then overwrite live ones.
destroyed = set()
for inst in [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]:
    box = inst.getBBox()
    for cell in repair_cells:
        x, y = cell.getLocation()
        if box.xMax() > x - window and box.xMin() < x + window and box.yMax() > y - window and box.yMin() < y + window:
            destroyed.add(inst.getId())
            break
locked = [inst for inst in locked if inst.getId() not in destroyed]
for inst in [inst for inst in block.getInsts() if inst.getId() in destroyed]:
    odb.dbInst_destroy(inst)
    removed_fillers += 1
print(f"apply_patch: setup repair added {len(repair_cells)} cells")
print(tcl("report_checks -path_delay max -to [get_pins u_error.c11_update*/D] -format end"))

# The repair's buffers are legalized before the pins are cleared
tcl("detailed_placement")

# PINS CLEAR OF HELD WIRING
# A new pin under another net's wiring on Metal1 or Metal2 makes the router reroute that whole net, and a long
# net rerouted so can meet pins at its far end that it can no longer reach. A cell with such a pin is moved
# along its row, or to a row nearby, to the nearest free sites where its pins are clear.
PIN_CLEARANCE = int(0.3 * dbu)
bucket = 10 * dbu
held_shapes = {}
held_clock_shapes = {}
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial() or net.getName() in touched:
        continue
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
            rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for column in range(rectangle[0] // bucket, rectangle[2] // bucket + 1):
                for row in range(rectangle[1] // bucket, rectangle[3] // bucket + 1):
                    held_shapes.setdefault((column, row), []).append(rectangle)
                    if net.getName() in clock_set:
                        held_clock_shapes.setdefault((column, row), []).append(rectangle)


def pins_covered(inst, shapes=held_shapes):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        box = iterm.getBBox()
        x1, y1 = box.xMin() - PIN_CLEARANCE, box.yMin() - PIN_CLEARANCE
        x2, y2 = box.xMax() + PIN_CLEARANCE, box.yMax() + PIN_CLEARANCE
        for column in range(x1 // bucket, x2 // bucket + 1):
            for row in range(y1 // bucket, y2 // bucket + 1):
                for a1, b1, a2, b2 in shapes.get((column, row), ()):
                    if a2 > x1 and a1 < x2 and b2 > y1 and b1 < y2:
                        return True
    return False


# Rows are split round the SRAMs, so each height keeps its segments
rows = {}
for row in block.getRows():
    origin = row.getOrigin()
    site = row.getSite()
    rows.setdefault(origin[1], []).append((origin[0], origin[0] + site.getWidth() * row.getSiteCount(), row.getOrient()))
site_width = block.getRows()[0].getSite().getWidth()
row_height = block.getRows()[0].getSite().getHeight()
occupied = {}
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for y in range(box.yMin() - box.yMin() % row_height, box.yMax(), row_height):
        occupied.setdefault(y, []).append([box.xMin(), box.xMax(), inst.getName()])


def free(y, x1, x2, name):
    return all(right <= x1 or left >= x2 or owner == name for left, right, owner in occupied.get(y, ()))


# A cell left under held clock wiring is searched for again, further off and clear of clock wires alone: the
# router releases a held signal net over a new pin, but never a clock net (make signoff run 11: a new a21oi's pin
# under an APB register leaf shorted to it after all seven routing passes)
NEAR = ((0, 1, -1, 2, -2, 3, -3), 60, held_shapes)
FAR = (tuple(step for row in range(1, 13) for step in (row, -row)), 250, held_clock_shapes)
nudged = 0
stuck = []
for inst in new_cells:
    if not pins_covered(inst):
        continue
    start_x, start_y = inst.getLocation()
    start_orient = inst.getOrient()
    width = inst.getMaster().getWidth()
    search = [NEAR] if not pins_covered(inst, held_clock_shapes) else [NEAR, ((0,) + FAR[0], FAR[1], FAR[2])]
    placed = False
    for row_steps, site_steps, shapes in search:
        if placed:
            break
        candidates = []
        for row_step in row_steps:
            y = start_y + row_step * row_height
            if y not in rows or inst.getMaster().getHeight() != row_height:
                continue
            for site_step in range(-site_steps, site_steps + 1):
                x = start_x + site_step * site_width
                for row_start, row_end, orient in rows[y]:
                    if x >= row_start + site_width and x + width <= row_end - site_width:
                        candidates.append((abs(site_step) * site_width + abs(row_step) * row_height, x, y, orient))
        candidates.sort()
        for _, x, y, orient in candidates:
            if not free(y, x - site_width, x + width + site_width, inst.getName()):
                continue
            inst.setLocation(x, y)
            inst.setOrient(orient)
            if pins_covered(inst, shapes):
                continue
            for entry in occupied.get(start_y, []):
                if entry[2] == inst.getName():
                    entry[0], entry[1] = x, x + width
                    occupied[start_y].remove(entry)
                    occupied.setdefault(y, []).append(entry)
                    break
            placed = True
            nudged += 1
            if shapes is held_clock_shapes:
                print(f"apply_patch: {inst.getName()} moved clear of held clock wiring, "
                      f"{(abs(x - start_x) + abs(y - start_y)) / dbu:.1f} um")
            break
    if not placed:
        inst.setLocation(start_x, start_y)
        inst.setOrient(start_orient)
        stuck.append(inst.getName())
print(f"apply_patch: {nudged} new cells moved clear of held wiring, {len(stuck)} left under it")
under_clock = [name for name in stuck if pins_covered(block.findInst(name), held_clock_shapes)]
print(f"apply_patch: {len(under_clock)} new cells left under held clock wiring {under_clock}")

tcl(f"""
set block [ord::get_db_block]
set handle [open {work}/new_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {{
    dpl::set_padding_inst [$block findInst $name] 0 0
}}
close $handle
""")
# The placer keeps its own copy of the rows, which the moves above left stale
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
for blockage in clock_blockages:
    odb.dbBlockage_destroy(blockage)
# Fillers go back after routing, in the first repair session (fill_gaps.py)
tcl("global_connect")
tcl("check_placement")

# Tcl errors do not stop this session, so the new cells' legality is checked here as well
row_origins = {}
for row in block.getRows():
    origin = row.getOrigin()
    row_origins.setdefault(origin[1], []).append((origin[0], origin[0] + row.getSite().getWidth() * row.getSiteCount()))
illegal = []
for inst in new_cells:
    x, y = inst.getLocation()
    if not any(start <= x and x + inst.getMaster().getWidth() <= end and (x - start) % site_width == 0
               for start, end in row_origins.get(y, ())):
        illegal.append(inst.getName())
if illegal:
    sys.exit(f"apply_patch: {len(illegal)} new cells are not on a row's sites, e.g. {illegal[:5]}")
print(f"apply_patch: {len(new_cells)} cells added ({len(new_flops)} flops), {removed_fillers} fillers made room, "
      f"{len(clock_blockages)} clock wire shapes kept clear")

# CHANGED NETS
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
with open(f"{work}/changed_nets.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(touched)))
with open(f"{work}/new_cells.txt", "w") as handle:
    handle.write("".join(f"{inst.getName()}\n" for inst in new_cells))
odb.write_db(database, f"{work}/patched.odb")

# The scratch session reads DEF, which cannot carry soft partial placement blockages; routing needs none
for blockage in list(block.getBlockages()):
    odb.dbBlockage_destroy(blockage)
tcl(f"write_def {work}/scratch.def")
