#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of a netlist with one scan chain broken, which scripts/scan_shift.py must fail.

swap: two flops in the middle of a chain exchange their scan inputs, so part of the chain is cut out into a loop.
enable: one flop in the middle of a chain has its scan enable tied low, so it captures D while the chain shifts.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def statement(text, name):
    """Span of the instance statement called name."""
    found = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
    if not found:
        sys.exit(f"instance {name} not found")
    return found.start(), text.index(");", found.start()) + 2


def set_pin(text, name, pin, net):
    start, end = statement(text, name)
    # An escaped name ends at white space
    connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    body, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", lambda match: connection, text[start:end])
    if count != 1:
        sys.exit(f"{name} has no single pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kind", choices=["swap", "enable"], default="swap")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    cells = scan_shift.read_liberty(scan_shift.STDCELL_LIB)
    _, ports, instances, aliases = scan_shift.read_netlist(args.netlist)
    design = scan_shift.Design(cells, ports, instances, aliases)
    flops, _ = design.trace(args.chain)
    with open(args.netlist) as source:
        text = source.read()

    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    if args.kind == "swap":
        first_net = instances[first][1]["SCD"]
        second_net = instances[second][1]["SCD"]
        text = set_pin(text, first, "SCD", second_net)
        text = set_pin(text, second, "SCD", first_net)
        print(f"chain {args.chain}: scan inputs of {first} and {second} swapped")
    else:
        text = set_pin(text, first, "SCE", "1'b0")
        print(f"chain {args.chain}: scan enable of {first} tied low")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
