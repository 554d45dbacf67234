"""Checks the timing of the nets that the ECO routed, at one corner and one mode a session.

A data pin on those nets within the setup or hold margin fails the session. With --antenna check, the antenna
rules are checked on the whole database as well, and any violation fails. A metal-only change can add no cell,
so nothing is repaired here: flow/eco/spare_diodes.py mends antennas with spare diodes.

This session writes no database: extraction rewrites the wires of the database that it reads.
"""

import argparse
import os
import sys

from openroad import Design, Tech, Timing

work = os.environ.get("ECO_WORK", ".")
parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=f"{work}/{os.environ.get('ECO_IN', 'routed.odb')}")
parser.add_argument("--nets", nargs="+", default=[f"{work}/routed_nets.txt", f"{work}/repair_nets.txt"],
                    help="nets that the ECO routed or repaired, one a line; missing files are read as empty")
parser.add_argument("--corner", choices=["slow", "fast"], default=os.environ.get("ECO_CORNER"))
parser.add_argument("--sdc", default=os.environ.get("ECO_SDC"))
parser.add_argument("--antenna", choices=["check"], default=os.environ.get("ECO_ANTENNA") or None,
                    help="check the antenna rules of the whole database")
args = parser.parse_args()
if args.corner is None or args.sdc is None:
    sys.exit("repair_changed: give the corner and the SDC (ECO_CORNER, ECO_SDC)")

# Margins over the flow's extraction, which sign-off scales to each corner
SETUP_MARGIN = 0.5
HOLD_MARGIN = 0.05

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

# TIMING AT ONE CORNER
cell_corner = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}[args.corner]
sram_corner = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}[args.corner]
tcl(f"read_liberty {os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cell_corner}.lib")
for sram in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"):
    tcl(f"read_liberty {os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_{sram_corner}.lib")
design.readDb(args.odb)
block = design.getBlock()


# ANTENNAS
# Checked before extraction, which rewrites the wires. The report names each net, then each of its gate
# pins, then the layers; a rule broken at a pin is marked VIOLATED under it
def antenna_violations():
    report = f"{work}/antenna_{args.corner}_{os.path.splitext(os.path.basename(args.sdc))[0].split('_')[-1]}.rpt"
    if os.path.exists(report):
        os.remove(report)
    count = tcl(f"check_antennas -report_file {report}")
    if not os.path.exists(report):
        sys.exit(f"repair_changed: check_antennas wrote no report ({count!r})")
    found = []
    net_name = pin = None
    with open(report) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("Net:"):
                net_name, pin = text.split(None, 1)[1], None
            elif text.startswith("Pin:"):
                pin = text.split()[1]
            elif "VIOLATED" in text:
                if net_name is None or pin is None:
                    sys.exit(f"repair_changed: a violation before any net or pin in {report}")
                if (net_name, pin) not in found:
                    found.append((net_name, pin))
    if len(set(name for name, _ in found)) != int(count or 0):
        sys.exit(f"repair_changed: check_antennas gave {count!r} violating nets, the report {len(found)} pins")
    return found


antenna_pins = antenna_violations() if args.antenna else []
if args.antenna:
    print(f"repair_changed: {len(antenna_pins)} gate pins break the antenna rules")
    for net_name, pin in antenna_pins[:10]:
        print(f"repair_changed: antenna at {pin} on {net_name}")


# TIMING
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {args.sdc}")
spef = f"{work}/repair_{args.corner}.spef"
tcl("extract_parasitics -ext_model_file $::env(RCX_RULES)")
tcl(f"write_spef {spef}")
tcl(f"read_spef {spef}")
timing = Timing(design)
corner = timing.getCorners()[0]

names = []
for path in args.nets:
    if path.endswith("repair_nets.txt") and not os.path.exists(path):
        continue
    with open(path) as handle:
        names.extend(line.strip() for line in handle if line.strip())
names = sorted(set(names))
endpoints = []
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"repair_changed: net {name} is not in the database")
    endpoints.extend(iterm for iterm in net.getITerms() if iterm.isInputSignal() and timing.isEndpoint(iterm))
if not endpoints:
    sys.exit("repair_changed: the routed nets reach no timing endpoint")


# The Timing object gives seconds; an unconstrained pin reads as infinite
def slack(iterm, min_max):
    value = min(timing.getPinSlack(iterm, edge, min_max) for edge in (timing.Rise, timing.Fall))
    return float("inf") if timing.isTimeInf(value) else value * 1e9


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def misses():
    setup = [(slack(iterm, timing.Max), iterm) for iterm in endpoints]
    hold = [(slack(iterm, timing.Min), iterm) for iterm in endpoints]
    return ([item for item in setup if item[0] < SETUP_MARGIN], [item for item in hold if item[0] < HOLD_MARGIN],
            min(value for value, _ in setup), min(value for value, _ in hold))


setup_misses, hold_misses, worst_setup, worst_hold = misses()
print(f"repair_changed: {args.corner} {os.path.basename(args.sdc)}: {len(endpoints)} endpoints, "
      f"worst setup {worst_setup:.3f} ns, worst hold {worst_hold:.3f} ns")
for value, iterm in sorted(setup_misses, key=lambda item: item[0])[:10]:
    print(f"repair_changed: setup {value:.3f} ns at {pin_name(iterm)}")
for value, iterm in sorted(hold_misses, key=lambda item: item[0])[:10]:
    print(f"repair_changed: hold {value:.3f} ns at {pin_name(iterm)}")


if setup_misses or hold_misses or antenna_pins:
    sys.exit(f"repair_changed: {len(setup_misses)} setup and {len(hold_misses)} hold misses within the margins, "
             f"{len(antenna_pins)} antenna violations")
