"""Adds each signal pin's gate and diffusion area, summed from the cell pins on its net, to the abstract LEF."""

import argparse
import csv
import os
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="the final database")
parser.add_argument("--lef", required=True, help="the abstract LEF as OpenROAD writes it")
parser.add_argument("--out-lef", required=True, help="the abstract LEF with the pins' antenna areas")
parser.add_argument("--table", required=True, help="the same areas as a table (CSV)")
parser.add_argument("--config", required=True, help="the sign-off configuration, whose allowed unread inputs may reach no cell")
args = parser.parse_args()

with open(args.config, "rb") as config:
    unread = {name for allow in tomllib.load(config).get("allow", []) if allow["what"] == "unread_input"
              for name in allow["names"]}

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
failures = []


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())


def diff_area(mterm):
    return sum(area for area, _ in mterm.getDiffArea())


# AREAS FROM THE CELL PINS
# The kit's cells give ANTENNAGATEAREA on inputs and ANTENNADIFFAREA on outputs and on the antenna diode's pin.
# A cell pin with neither would make the sum too small, so it fails the pin rather than count as zero.
areas = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    direction = bterm.getIoType()
    cell_pins = [iterm for iterm in bterm.getNet().getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    gate = sum(gate_area(iterm.getMTerm()) for iterm in cell_pins)
    diff = sum(diff_area(iterm.getMTerm()) for iterm in cell_pins)
    masters = sorted({f"{iterm.getMTerm().getMaster().getName()}/{iterm.getMTerm().getName()}" for iterm in cell_pins})
    bare = sorted({f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in cell_pins
                   if gate_area(iterm.getMTerm()) == 0 and diff_area(iterm.getMTerm()) == 0})
    note = ""
    if not cell_pins and name in unread:
        note = "unread"
    elif not cell_pins:
        failures.append(f"{name} ({direction}) reaches no cell pin")
    elif bare:
        failures.append(f"{name} reaches {len(bare)} cell pins without antenna data: {', '.join(bare[:3])}")
    elif direction == "INPUT" and gate == 0:
        failures.append(f"{name} reaches no gate")
    elif direction == "OUTPUT" and diff == 0:
        failures.append(f"{name} has no driver with a diffusion area")
    areas[name] = {"direction": direction, "gate": gate, "diff": diff, "cell_pins": len(cell_pins),
                   "masters": " ".join(masters), "note": note}

# PIN BLOCKS OF THE ABSTRACT
# The areas go after each PIN's USE line, where the kit's cells carry theirs
with open(args.lef) as lef:
    lines = lef.read().splitlines()
written = []
seen = set()
pin = None
for line in lines:
    written.append(line)
    match = re.match(r"\s*PIN\s+(\S+)", line)
    if match:
        pin = match[1].replace("\\", "")
        continue
    if pin is not None and re.match(r"\s*USE\s", line):
        if pin in areas:
            seen.add(pin)
            if areas[pin]["diff"] > 0:
                written.append(f"    ANTENNADIFFAREA {areas[pin]['diff']:.4f} ;")
            if areas[pin]["gate"] > 0:
                written.append("    ANTENNAMODEL OXIDE1 ;")
                written.append(f"    ANTENNAGATEAREA {areas[pin]['gate']:.4f} ;")
        pin = None
for name in sorted(set(areas) - seen):
    failures.append(f"{name} has no PIN block with a USE line in {args.lef}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"antenna areas not written: {len(failures)} pins failed")

with open(args.out_lef + ".new", "w") as out:
    out.write("\n".join(written) + "\n")

# READ BACK
# The new LEF is read into the same database, so that its areas are checked as a tool will read them
library = odb.read_lef(database, args.out_lef + ".new")
master = library.findMaster(block.getName()) if library else None
if master is None:
    sys.exit(f"{args.out_lef}.new does not read back as macro {block.getName()}")
for name, area in areas.items():
    mterm = master.findMTerm(name)
    if mterm is None or abs(gate_area(mterm) - area["gate"]) > 1e-3 or abs(diff_area(mterm) - area["diff"]) > 1e-3:
        failures.append(f"{name} reads back with other areas")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"{args.out_lef}.new failed its read-back")
os.replace(args.out_lef + ".new", args.out_lef)

with open(args.table, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["pin", "direction", "gate_area_um2", "diff_area_um2", "cell_pins", "cells", "note"])
    for name, area in sorted(areas.items()):
        writer.writerow([name, area["direction"], f"{area['gate']:.4f}", f"{area['diff']:.4f}", area["cell_pins"],
                         area["masters"], area["note"]])
print(f"{len(areas)} pins in {args.out_lef} and {args.table}, "
      f"{sum(1 for area in areas.values() if area['note'])} unread inputs without areas")
