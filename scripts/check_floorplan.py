#!/usr/bin/env python3
"""Holds the floorplan, the placed design and the flow's settings to the specification's floorplan and scan targets.

Run with 'openroad -python -exit scripts/check_floorplan.py --floorplan 2_floorplan.odb --placed 3_3_place_gp.odb
--config flow/config.mk'. Every finding is printed; the exit status is 1 if any target is missed.
"""
import argparse
import re
import sys

import odb

SRAM_ROLES = {
    "fifo1": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "*fifo1*"),
    "fifo0": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "*fifo0*"),
    "converged": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "*conv*"),
    "last_good": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "*good*"),
}
TRACEBACK = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SPARE = re.compile(r"^(u_error\.c11_spare|u_apb_regs\.(apb|cfg)_spare|spare_\d+_\d+)_")
SPARE_GROUPS = 27
PIN_HALO_UM = 40.0
SIDE_HALO_UM = 20.0
SCAN_TWINS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfbbp_1"}

failures = []


def check(condition, words):
    print(f"{'ok  ' if condition else 'FAIL'} {words}")
    if not condition:
        failures.append(words)


def settings(path):
    found = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                found[match[1]] = match[2]
    return found


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name.replace("\\", "")) is not None


def box(item):
    rect = item if isinstance(item, odb.Rect) else item.getBBox()
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def overlap(one, other):
    return max(0, min(one[2], other[2]) - max(one[0], other[0])) * max(0, min(one[3], other[3]) - max(one[1], other[1]))


def source_net(net):
    """The net that drives a net through buffers, as the port buffers put them in front of scan_en."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return net
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return net


def clock_port(net):
    """The clock port behind a clock pin, through clock gates, buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if "lgcp" in master else "A" if re.match(r"sg13g2_(buf|inv|dlygate)", master) else None
        if pin is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def pin_face(inst):
    """The edge of the SRAM that holds its pins: all pins lie on the bottom edge of the unturned master."""
    return {"R0": "south", "MY": "south", "MX": "north", "R180": "north"}.get(inst.getOrient(), "side")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--floorplan", required=True, help="database after the floorplan (2_floorplan.odb)")
    parser.add_argument("--placed", required=True, help="database after global placement (3_3_place_gp.odb)")
    parser.add_argument("--config", required=True, help="the flow's settings (flow/config.mk)")
    args = parser.parse_args()
    config = settings(args.config)

    # UTILIZATION AND OUTLINE
    database, block = load(args.floorplan)
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    width, height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu ** 2
    utilization = 100.0 * area / (width * height)
    target = float(config.get("CORE_UTILIZATION", "52"))
    check(abs(utilization - target) <= 1.0, f"utilization at floorplan {utilization:.2f}% (target {target:g}% within a point)")
    aspect = height / width
    check(abs(aspect - float(config.get("CORE_ASPECT_RATIO", "0.625"))) <= 0.02 and width > height,
          f"core {width:.1f} x {height:.1f} um, height over width {aspect:.3f}, long side east-west")

    # SRAMS
    database, block = load(args.placed)
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    role = {}
    for name, (master, pattern) in SRAM_ROLES.items():
        hits = [inst for inst in macros if inst.getMaster().getName() == master and glob(pattern, inst.getName())]
        check(len(hits) == 1, f"one SRAM for {name} ({pattern}): {len(hits)}")
        if hits:
            role[name] = hits[0]
    banks = sorted((inst for inst in macros if inst.getMaster().getName() == TRACEBACK), key=lambda inst: -box(inst)[1])
    check(len(banks) == 4, f"four traceback banks: {len(banks)}")
    middle_y = (core[1] + core[3]) / 2

    def at(inst, edges):
        left, bottom, right, top = box(inst)
        spots = {"west": left == core[0], "east": right == core[2], "south": bottom == core[1], "north": top == core[3]}
        return all(spots[edge] for edge in edges)

    plan = {"fifo1": (("north", "west"), "R0"), "fifo0": (("south", "west"), "MX")}
    for name, (edges, orientation) in plan.items():
        if name in role:
            inst = role[name]
            check(at(inst, edges) and inst.getOrient() == orientation,
                  f"{name} {inst.getName()} against the {' and '.join(edges)} edge, {inst.getOrient()} (plan {orientation})")
    for name, fifo, orientation in (("converged", "fifo1", "MX"), ("last_good", "fifo0", "R0")):
        if name in role and fifo in role:
            bank, partner = box(role[name]), box(role[fifo])
            gap = (partner[1] - bank[3] if orientation == "MX" else bank[1] - partner[3]) / dbu
            check(role[name].getOrient() == orientation and abs(bank[2] - partner[2]) <= 0.5 * dbu
                  and 2 * PIN_HALO_UM <= gap <= 2 * PIN_HALO_UM + 60,
                  f"{name} {role[name].getOrient()} faces the {fifo} across a {gap:.1f} um pin channel, "
                  f"east ends {abs(bank[2] - partner[2]) / dbu:.2f} um apart (plan {orientation})")
    if len(banks) == 4:
        top, upper, lower, bottom = banks
        check(at(top, ("east",)) and at(bottom, ("east",)), "corner traceback banks against the east edge")
        passage = (core[2] - max(box(upper)[2], box(lower)[2])) / dbu
        check(box(upper)[0] == box(lower)[0] and 50.0 <= passage <= 150.0,
              f"middle traceback pair {passage:.1f} um off the east edge, its banks aligned")
        check(at(top, ("north",)) and pin_face(top) == "south", f"north-east traceback bank, pins face {pin_face(top)}")
        check(at(bottom, ("south",)) and pin_face(bottom) == "north", f"south-east traceback bank, pins face {pin_face(bottom)}")
        check(pin_face(upper) == "north" and pin_face(lower) == "south" and box(lower)[3] < middle_y < box(upper)[1] + 0.5 * (box(upper)[3] - box(upper)[1]),
              f"middle traceback pair back to back across the middle: pins face {pin_face(upper)} and {pin_face(lower)}")

    # No SRAM's pins may face the back of another across a narrow channel
    for one in macros:
        for other in macros:
            a, b = box(one), box(other)
            if one is other or min(a[2], b[2]) <= max(a[0], b[0]) or b[1] < a[3]:
                continue
            gap = (b[1] - a[3]) / dbu
            facing = (pin_face(one) == "north", pin_face(other) == "south")
            if gap < 2 * PIN_HALO_UM + 40:
                check(facing[0] == facing[1], f"{one.getName()} and {other.getName()} {gap:.1f} um apart: "
                      f"{'pins face pins' if all(facing) else 'back to back' if not any(facing) else 'pins face a back'}")

    # KEEP-OUTS
    blockages = [blockage for blockage in block.getBlockages()]
    hard = [box(blockage) for blockage in blockages if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    for inst in macros:
        left, bottom, right, top = box(inst)
        pin_side = pin_face(inst)
        reach = {}
        for edge, sign in (("west", -1), ("east", 1), ("south", -1), ("north", 1)):
            wanted = PIN_HALO_UM if edge == pin_side else SIDE_HALO_UM
            limit = {"west": core[0], "east": core[2], "south": core[1], "north": core[3]}[edge]
            probe = {"west": left, "east": right, "south": bottom, "north": top}[edge] + sign * int((wanted - 1) * dbu)
            probe = max(core[0], min(core[2], probe)) if edge in ("west", "east") else max(core[1], min(core[3], probe))
            point = (probe, (bottom + top) // 2) if edge in ("west", "east") else ((left + right) // 2, probe)
            covered = any(b[0] <= point[0] <= b[2] and b[1] <= point[1] <= b[3] for b in hard)
            abutting = any(other is not inst and overlap(box(other), (point[0] - 1, point[1] - 1, point[0] + 1, point[1] + 1))
                           for other in macros)
            reach[edge] = covered or abutting or probe == limit
        check(all(reach.values()), f"keep-out around {inst.getName()}: "
              + ", ".join(f"{edge} {'ok' if done else 'missing'}" for edge, done in reach.items()))

    # PINS
    die = box(block.getDieArea())
    spans = {edge: [] for edge in ("north", "south", "east", "west")}
    for inst in macros:
        left, bottom, right, top = box(inst)
        for edge, touching in (("north", top == core[3]), ("south", bottom == core[1]), ("west", left == core[0]), ("east", right == core[2])):
            if touching:
                spans[edge].append((bottom, top) if edge in ("east", "west") else (left, right))

    def edge_of(bterm):
        left, bottom, right, top = box(bterm)
        return {left <= die[0]: "west", right >= die[2]: "east", bottom <= die[1]: "south", top >= die[3]: "north"}.get(True, "inside")

    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins[bterm.getName()] = (edge_of(bterm), *box(bterm))
    groups = {
        "branch 0 stream": (r"s0_axis_.*", "west", lambda p: p[2] < middle_y),
        "branch 1 stream": (r"s1_axis_.*", "west", lambda p: p[2] > middle_y),
        "decision stream": (r"m_axis_.*", "east",
                            lambda p: len(banks) < 4 or box(banks[1])[3] < p[2] and p[4] < box(banks[0])[1]),
        "APB and sideband": (r"p(addr|sel|enable|write|wdata|rdata|ready|slverr).*|sb_.*", "north",
                             lambda p: "fifo1" not in role or len(banks) < 4
                             or box(role["fifo1"])[2] <= p[1] and p[3] <= box(banks[0])[0]),
        "clocks and resets": (r"clk|rst_n|pclk|presetn", "north",
                              lambda p: "fifo1" not in role or len(banks) < 4
                              or box(role["fifo1"])[2] <= p[1] and p[3] <= box(banks[0])[0]),
        "scan": (r"scan_.*|test_mode", "south", lambda p: True),
    }
    for group, (pattern, edge, placed) in groups.items():
        members = {name: pin for name, pin in pins.items() if re.fullmatch(pattern, name)}
        wrong = sorted(name for name, pin in members.items() if pin[0] != edge or not placed(pin))
        check(members and not wrong, f"{group} pins on the {edge} edge as planned ({len(members)} pins)"
              + (f", misplaced: {', '.join(wrong[:6])}" if wrong else ""))
    blocked = sorted(name for name, pin in pins.items() if any(
        low <= (pin[1] + pin[3]) // 2 <= high if pin[0] in ("north", "south") else low <= (pin[2] + pin[4]) // 2 <= high
        for low, high in spans.get(pin[0], [])))
    check(not blocked, "no pin over an SRAM that stands against its edge" + (f": {', '.join(blocked[:6])}" if blocked else ""))

    # ROUTING LAYERS
    tech = database.getTech()
    low, high = config.get("MIN_ROUTING_LAYER", "?"), config.get("MAX_ROUTING_LAYER", "?")
    order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    check(low in order and high == "TopMetal1" and order.index(low) <= order.index("Metal2"),
          f"signal routing {low} to {high} (Metal1 to TopMetal1, TopMetal2 for the chip)")
    database_layers = (tech.findRoutingLayer(block.getMinRoutingLayer()), tech.findRoutingLayer(block.getMaxRoutingLayer()))
    names = [layer.getName() if layer else "?" for layer in database_layers]
    check(names[1] == "TopMetal1", f"database routing layers {names[0]} to {names[1]}")
    top_metal2 = sum(1 for net in block.getNets() for wire in net.getSWires() for shape in wire.getWires()
                     if shape.getTechLayer() and shape.getTechLayer().getName() == "TopMetal2")
    top_metal2 += sum(1 for bterm in block.getBTerms() for bpin in bterm.getBPins() for shape in bpin.getBoxes()
                      if shape.getTechLayer().getName() == "TopMetal2")
    check(top_metal2 == 0, f"nothing on TopMetal2 ({top_metal2} shapes)")

    # DENSITY BUDGETS
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    free_core = (core[2] - core[0]) * (core[3] - core[1]) - sum(overlap(box(inst), core) for inst in macros)
    average = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / free_core
    print(f"     core average cell density {average:.3f} of the area that SRAMs leave free")
    budgets = [prop for prop in odb.dbProperty.getProperties(block) if prop.getName().startswith("density_budget ")]
    check(len(budgets) >= 4, f"{len(budgets)} density budgets in the floorplan")
    for prop in budgets:
        name = prop.getName().split()[1]
        x1, y1, x2, y2, budget = odb.dbStringProperty.find(block, prop.getName()).getValue().split()
        region = (int(x1), int(y1), int(x2), int(y2))
        budget = float(budget)
        taken = sum(overlap(box(inst), region) for inst in macros)
        free = (region[2] - region[0]) * (region[3] - region[1]) - taken
        used = sum(overlap(box(inst), region) for inst in cells)
        density = used / free if free else 0.0
        words = f"region {name}: cell density {density:.3f}, budget {budget:.2f}"
        if name in ("c11", "apb_decode"):
            # The ECO areas' room is what the spare cells stand in, so the budget holds the other cells
            spare = sum(overlap(box(inst), region) for inst in cells if SPARE.match(inst.getName()))
            density = (used - spare) / free if free else 0.0
            words = f"region {name}: cell density {density:.3f} without the spares' {spare / free:.3f}, budget {budget:.2f}"
            check(density <= budget and density < average, words + f", below the core average {average:.3f}")
        else:
            check(density <= budget, words)

    # SPARE CELLS
    spares = [inst for inst in cells if SPARE.match(inst.getName())]
    groups = set(SPARE.match(inst.getName()).group(1) for inst in spares)
    spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares)
    logic_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) - spare_area
    check(len(groups) == SPARE_GROUPS, f"{len(groups)} spare groups with {len(spares)} cells (planned {SPARE_GROUPS})")
    loose = sorted(inst.getName() for inst in spares if inst.getPlacementStatus() != "FIRM")
    check(spares and not loose, "every spare placed firm" + (f", not: {', '.join(loose[:6])}" if loose else ""))
    share = spare_area / logic_area if logic_area else 1.0
    check(share <= 0.022, f"spares take {share:.2%} of the other cells' area (about 2% planned)")

    # SCAN
    scan_enable = block.findBTerm("scan_en")
    enable_net = scan_enable.getNet() if scan_enable else None
    plain = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in SCAN_TWINS)
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in SCAN_FLOPS]
    check(not plain, f"every flop is a scan flop: {len(flops)} scan flops, {len(plain)} plain" + (f" ({', '.join(plain[:4])})" if plain else ""))
    loose = sorted(inst.getName() for inst in flops
                   if source_net(inst.findITerm("SCE").getNet()) != enable_net or inst.findITerm("SCD").getNet() is None)
    check(enable_net is not None and not loose, f"scan flops take scan_en and have scan data ({len(loose)} do not)")
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1"]
    ungated = sorted(inst.getName() for inst in gates if source_net(inst.findITerm("SCE").getNet()) != enable_net)
    check(not ungated, f"clock gates open in shift: {len(gates) - len(ungated)} of {len(gates)} take scan_en"
          + (f", not: {', '.join(ungated[:4])}" if ungated else ""))

    # Chains from scan_in[c] to scan_out[c], each within one clock domain, none ending on a synchronizer's
    # first stage; chains 0 to 6 hold the core clock's flops and chain 7 the APB clock's
    on_chain = set()
    for chain in range(8):
        wanted = "pclk" if chain == 7 else "clk"
        port_in, port_out = block.findBTerm(f"scan_in[{chain}]"), block.findBTerm(f"scan_out[{chain}]")
        out_net = source_net(port_out.getNet()) if port_out else None
        members, net = [], port_in.getNet() if port_in else None
        while net is not None and net != out_net and len(members) <= len(flops):
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            step = [iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            buffers = [iterm.getInst() for iterm in loads if iterm.getInst().getMaster().getName().startswith("sg13g2_buf_")]
            if len(step) == 1:
                members.append(step[0])
                net = step[0].findITerm("Q").getNet()
            elif not step and len(buffers) == 1:
                net = buffers[0].findITerm("X").getNet()
            else:
                net = None
        closed = net is not None and net == out_net and members
        clocks = {clock_port(inst.findITerm("CLK").getNet()) for inst in members}
        last = members[-1].getName() if members else "none"
        ends_well = "stage1" not in last and not last.startswith("u_reset_")
        check(closed and clocks == {wanted} and ends_well,
              f"scan chain {chain}: {len(members)} flops on {', '.join(sorted(c or '?' for c in clocks)) or 'no clock'}"
              f" (planned {wanted}), {'closed' if closed else 'open'} to scan_out, last {last}")
        on_chain.update(inst.getName() for inst in members)
    missing = sorted(inst.getName() for inst in flops if inst.getName() not in on_chain)
    check(not missing, f"every scan flop is on a chain ({len(missing)} are not)" + (f": {', '.join(missing[:4])}" if missing else ""))

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} floorplan and scan targets missed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
