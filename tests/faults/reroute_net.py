"""Writes a copy of an ECO's database in which one held net has lost its wiring, for the frozen check's
negative tests: a clock leaf that is not on the router's release lists, or a signal net that the ECO did not route."""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "eco"))
from clock_nets import clock_nets  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("out")
parser.add_argument("--kind", choices=["clock", "signal"], required=True)
parser.add_argument("--routed", nargs="+", required=True, help="nets that the ECO routed or released, one a line")
args = parser.parse_args()

routed = set()
for path in args.routed:
    if os.path.exists(path):
        with open(path) as handle:
            routed.update(line.strip() for line in handle if line.strip())
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
clocks = clock_nets(block)
candidates = sorted(net.getName() for net in block.getNets()
                    if not net.isSpecial() and net.getWire() is not None and net.getName() not in routed
                    and (net.getName() in clocks) == (args.kind == "clock") and net.getITermCount() > 2)
if not candidates:
    sys.exit(f"reroute_net: no held {args.kind} net with wiring")
net = block.findNet(candidates[0])
odb.dbWire_destroy(net.getWire())
odb.write_db(database, args.out)
print(f"reroute_net: wiring of {args.kind} net {net.getName()} removed")
