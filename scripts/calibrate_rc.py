#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance for the flow's estimates, fitted to sign-off's extraction.

Reads the routed DEF of a finished run and the SPEFs that the sign-off command extracted from it at the slow and
fast corners, fits each routing layer's resistance and capacitance per micron over the routed nets by least
squares, and writes the Tcl file that the flow sources as LAYER_PARASITICS_FILE, with the values of each corner.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# Sign-off's cut resistances in ohms, as its extraction sets them
CUTS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+) (?:\d+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")


def routed_lengths(path):
    """Length in microns on each layer of every routed net."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    lengths = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", body, re.S):
        per_layer = {}
        for segment in SEGMENT.finditer(match[2]):
            layer, x1, y1, x2, y2 = segment.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            span = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
            per_layer[layer] = per_layer.get(layer, 0.0) + span / units
        if per_layer:
            lengths[match[1].replace("\\", "")] = per_layer
    return lengths


def extracted(path):
    """Total capacitance in pF and summed resistance in ohms of every net in a SPEF."""
    names = {}
    found = {}
    scale = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and net is None and section is None:
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                net = names.get(key, key)
                found[net] = [float(total) * scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                net = None
                section = "done"
            elif section == "res" and net is not None and line.strip():
                found[net][1] += float(line.split()[3])
    return found


def fit(lengths, parasitics, min_length):
    rows, caps, resistances = [], [], []
    for net, per_layer in lengths.items():
        if net not in parasitics or sum(per_layer.values()) < min_length:
            continue
        rows.append([per_layer.get(layer, 0.0) for layer in LAYERS])
        caps.append(parasitics[net][0])
        resistances.append(parasitics[net][1])
    if len(rows) < 1000:
        sys.exit(f"calibrate_rc: only {len(rows)} nets matched between the DEF and the SPEF")
    matrix = numpy.array(rows)
    capacitance = numpy.linalg.lstsq(matrix, numpy.array(caps), rcond=None)[0]
    resistance = numpy.linalg.lstsq(matrix, numpy.array(resistances), rcond=None)[0]
    for layer, cap, res in zip(LAYERS, capacitance, resistance):
        if cap <= 0 or res <= 0:
            sys.exit(f"calibrate_rc: no positive fit for {layer} ({cap:.3g} pF/um, {res:.3g} ohm/um)")
    error = numpy.abs(matrix @ capacitance - numpy.array(caps)) / numpy.array(caps)
    usage = matrix.sum(axis=0) / matrix.sum()
    return capacitance, resistance, usage, len(rows), float(numpy.median(error))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF (6_final.def)")
    parser.add_argument("--spef", nargs=2, action="append", required=True, metavar=("CORNER", "SPEF"),
                        help="the flow's corner name and sign-off's SPEF of the same layout at that corner")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("--min-length", type=float, default=100.0, help="shortest net that enters the fit, in um")
    parser.add_argument("--note", default="", help="which layout the DEF is, for the file's header")
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    lines = []
    for corner, path in args.spef:
        capacitance, resistance, usage, count, error = fit(lengths, extracted(path), args.min_length)
        lines.append(f"# {corner}: {count} nets of {path.split('/')[-1]}, median error of the fitted net "
                     f"capacitance {100 * error:.1f}%\n")
        lines.append(f"set_layer_rc -corner {corner} -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10\n")
        for layer, cap, res in zip(LAYERS, capacitance, resistance):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {res / 1000:.5E} "
                         f"-capacitance {cap:.5E}\n")
        for cut, ohms in CUTS.items():
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {ohms / 1000:.4E}\n")

        # Placement has no layers, so its wire takes the fitted values weighted by the routed length on each layer
        signal_r = float(usage @ resistance) / 1000
        signal_c = float(usage @ capacitance)
        lines.append(f"set_wire_rc -corner {corner} -signal -resistance {signal_r:.5E} -capacitance {signal_c:.5E}\n")
        lines.append(f"set_wire_rc -corner {corner} -clock -resistance {signal_r:.5E} -capacitance {signal_c:.5E}\n")
        for layer, cap, res, share in zip(LAYERS, capacitance, resistance, usage):
            print(f"{corner:5s} {layer:10s} {1000 * cap:.4f} fF/um {res:.3f} ohm/um ({100 * share:.1f}% of the length)")
        print(f"{corner:5s} {count} nets, median capacitance error {100 * error:.1f}%")
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/calibrate_rc.py from {args.def_file.split('/')[-1]} and sign-off's "
                  f"extraction; do not edit.\n")
        if args.note:
            out.write(f"# Layout: {args.note}\n")
        out.writelines(lines)


if __name__ == "__main__":
    main()
