"""Makes the edits that repair_changed.py wrote for one mode, on the database as read, and puts the fillers back.

Each hold edit puts a delay cell ahead of a pin, on a net of its own; each diode edit puts an antenna diode on
a net beside a gate pin. The new cells are legalized with every other cell locked, the nets they touch lose
their wires (route_changed.py routes them again), and the base's displaced fillers return (fill_gaps.py).
The session reads no parasitics, so the routed wires and their patches stay as they are.
"""

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill_gaps  # noqa: E402

work = os.environ.get("ECO_WORK", ".")
source = f"{work}/{os.environ.get('ECO_IN', 'routed.odb')}"
mode = os.environ.get("ECO_MODE")
base = os.environ.get("ECO_BASE_ODB")
out = f"{work}/repaired.odb"
if mode is None or base is None:
    sys.exit("apply_repair: give the mode and the base's database (ECO_MODE, ECO_BASE_ODB)")
edits_file = f"{work}/repair_edits_{mode}.txt"
if not os.path.exists(edits_file):
    sys.exit(f"apply_repair: no {edits_file}: repair_changed.py comes first")

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
design.readDb(source)
block = design.getBlock()
database = block.getDb()
dbu = block.getDbUnitsPerMicron()


def pin(name):
    inst_name, term_name = name.rsplit("/", 1)
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(term_name) if inst is not None else None
    if iterm is None:
        sys.exit(f"apply_repair: no pin {name}")
    return iterm


def create(master_name, name):
    cell = odb.dbInst_create(block, database.findMaster(master_name), name)
    if cell is None:
        sys.exit(f"apply_repair: could not create {name}")
    return cell


# EDITS
new_cells = []
changed = set()
with open(edits_file) as handle:
    edits = [line.split() for line in handle if line.strip()]
for edit in edits:
    if edit[0] == "hold" and len(edit) == 3:
        _, name, pin_name = edit
        iterm = pin(pin_name)
        net = iterm.getNet()
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        cell = create("sg13g2_dlygate4sd3_1", name)
        new_net = odb.dbNet_create(block, name.replace(f"eco_hold_{mode}_", f"eco_hold_{mode}_net_"))
        iterm.disconnect()
        iterm.connect(new_net)
        cell.findITerm("A").connect(net)
        cell.findITerm("X").connect(new_net)
        changed.update((net.getName(), new_net.getName()))
    elif edit[0] == "diode" and len(edit) == 4:
        _, name, pin_name, net_name = edit
        iterm = pin(pin_name)
        net = block.findNet(net_name)
        if net is None or iterm.getNet() is None or iterm.getNet().getName() != net_name:
            sys.exit(f"apply_repair: {pin_name} is not on {net_name}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        cell = create("sg13g2_antennanp", name)
        cell.findITerm("A").connect(net)
        changed.add(net_name)
    else:
        sys.exit(f"apply_repair: cannot read the edit {' '.join(edit)}")
    cell.setLocation(*iterm.getInst().getLocation())
    cell.setPlacementStatus("PLACED")
    new_cells.append(cell)

# PLACEMENT
# The fillers within 10 um of each new cell make room; every other cell is locked while the new ones are
# legalized. The locked list is made after the fillers are gone, so that no destroyed instance is touched.
window = 10 * dbu
new_set = set(cell.getName() for cell in new_cells)
doomed = set()
for inst in block.getInsts():
    if inst.getMaster().getType() != "CORE_SPACER":
        continue
    box = inst.getBBox()
    for cell in new_cells:
        x, y = cell.getLocation()
        if box.xMax() > x - window and box.xMin() < x + window and box.yMax() > y - window and box.yMin() < y + window:
            doomed.add(inst.getId())
            break
for inst in [inst for inst in block.getInsts() if inst.getId() in doomed]:
    odb.dbInst_destroy(inst)
locked = []
for inst in block.getInsts():
    if inst.getName() not in new_set and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
if new_cells:
    tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")

# Tcl errors do not stop this session, so the new cells' legality is checked here
rows = {}
for row in block.getRows():
    origin = row.getOrigin()
    rows.setdefault(origin[1], []).append((origin[0], origin[0] + row.getSite().getWidth() * row.getSiteCount(),
                                           row.getSite().getWidth()))
illegal = [cell.getName() for cell in new_cells
           if not any(start <= cell.getLocation()[0] and cell.getLocation()[0] + cell.getMaster().getWidth() <= end
                      and (cell.getLocation()[0] - start) % width == 0
                      for start, end, width in rows.get(cell.getLocation()[1], ()))]
if illegal:
    sys.exit(f"apply_repair: {len(illegal)} new cells are not on a row's sites, e.g. {illegal[:5]}")

# FILLERS
reference = odb.dbDatabase.create()
odb.read_db(reference, base)
restored, added, sites = fill_gaps.fill_gaps(block, reference.getChip().getBlock(), os.environ["FILL_CELLS"].split(),
                                             f"ECO_FILLER_{mode}_")
tcl("global_connect")
print(f"apply_repair: {mode}: {len(new_cells)} cells added, {len(changed)} nets to route again; "
      f"{restored} of the base's fillers restored and {added} added, on {sites} sites")

# A second session (the other mode) adds to the lists of the first
with open(f"{work}/repair_nets.txt", "a") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(changed)))
with open(f"{work}/repair_cells.txt", "a") as handle:
    handle.write("".join(f"{cell.getName()}\n" for cell in new_cells))
odb.write_db(database, out)

# The routing session reads DEF, which cannot carry the base's soft partial placement blockages; routing
# needs none, and the database above keeps them
for blockage in list(block.getBlockages()):
    odb.dbBlockage_destroy(blockage)
tcl(f"write_def {os.path.splitext(out)[0]}.def")
