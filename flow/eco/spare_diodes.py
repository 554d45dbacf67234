import os
import re
import shutil
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_nets import clock_nets  # noqa: E402

work = os.environ["ECO_WORK"]
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
source = os.environ.get("ECO_IN", "routed.odb")
design.readDb(f"{work}/{source}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ANTENNA CHECK
# The report names each net, then each of its gate pins; a rule broken at a pin is marked VIOLATED under it
report = f"{work}/antenna_routed.rpt"
if os.path.exists(report):
    os.remove(report)
count = tcl(f"check_antennas -report_file {report}")
if not os.path.exists(report):
    sys.exit(f"spare_diodes: check_antennas wrote no report ({count!r})")
violations = []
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
                sys.exit(f"spare_diodes: a violation before any net or pin in {report}")
            if (net_name, pin) not in violations:
                violations.append((net_name, pin))
print(f"spare_diodes: {len(violations)} gate pins over the antenna rules")

# FREE SPARE DIODES
# A diode of the pool is free while its pin is on one of the pool's ties; one under clock wiring is not used
SPARE = re.compile(r"^(u_error\.c11_spare|u_apb_regs\.(?:apb|cfg)_spare|spare_\d+_\d+)_(?P<kind>.+)_\d+$")


def is_spare_tie(net):
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None
    match = SPARE.match(driver.getInst().getName()) if driver else None
    return match is not None and match["kind"] == "tie"


clock_set = clock_nets(block)
diodes = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_antennanp"
          and SPARE.match(inst.getName()) and is_spare_tie(inst.findITerm("A").getNet())]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Each violating pin takes the nearest free spare diode, which joins its net; the net is routed again
touched = set()
used = []
for net_name, pin in violations:
    inst_name, pin_name = pin.rsplit("/", 1)
    inst = block.findInst(inst_name.replace("\\", "")) or block.findInst(inst_name)
    net = block.findNet(net_name)
    if inst is None or net is None:
        sys.exit(f"spare_diodes: {pin} on {net_name} is not in the database")
    if any(diode.findITerm("A").getNet() is net for diode in used):
        continue
    if not diodes:
        sys.exit(f"spare_diodes: no free spare diode left for {pin}")
    where = centre(inst)
    diode = min(diodes, key=lambda candidate: (abs(centre(candidate)[0] - where[0]) + abs(centre(candidate)[1] - where[1]),
                                               candidate.getName()))
    diodes.remove(diode)
    used.append(diode)
    diode.setDoNotTouch(False)
    iterm = diode.findITerm("A")
    touched.add(iterm.getNet().getName())
    iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())
    far = abs(centre(diode)[0] - where[0]) + abs(centre(diode)[1] - where[1])
    print(f"spare_diodes: {diode.getName()} joins {net_name} for {pin}, {far / dbu:.1f} um from it")
if used:
    with open(f"{os.environ['REPORTS_DIR']}/spares_used.txt", "a") as handle:
        handle.write(f"\n# antenna round on {source}: {len(used)} spare diodes more\n")
        handle.write("".join(f"{diode.getName()} {diode.findITerm('A').getNet().getName()}\n" for diode in used))
if touched & clock_set:
    sys.exit(f"spare_diodes: a diode would join clock nets {sorted(touched & clock_set)}")

# REPAIR ROUTING INPUTS
# Written in the shape that route_changed.py reads for its repair stage; with nothing to mend the database
# goes on as it is
with open(f"{work}/repair_nets.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(touched)))
with open(f"{work}/repair_cells.txt", "w") as handle:
    handle.write("".join(f"{inst.getName()}\n" for inst in used))
if not used:
    if source != "routed_repair.odb":
        shutil.copy(f"{work}/{source}", f"{work}/routed_repair.odb")
    sys.exit(0)
for name in sorted(touched):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
odb.write_db(block.getDb(), f"{work}/repaired.odb")
for blockage in list(block.getBlockages()):
    odb.dbBlockage_destroy(blockage)
tcl(f"write_def {work}/repaired.def")
print(f"spare_diodes: {len(used)} spare diodes used, {len(touched)} nets to route again")
