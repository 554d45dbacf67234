#!/usr/bin/env python3
"""Clock-tree power of a database in the 256-QAM workload at the typical corner, by cell kind.

The workload runs on the database's own netlist (as in scripts/idle_power.py), so every tree buffer, gate and dummy
load has its own activity. Parasitics are the final extraction where one is given, else the placement estimate with
the flow's fitted layer values at nominal capacitance (the mean of its slow and fast values, which are 1.12 and 0.88
times nominal). This is a report for comparing trees after the clock tree stage; sign-off's power_mw is the figure
that counts.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from idle_power import RUNS, SCOPE, SRAM_LIBS, SRAMS, bench_run, build_bench, rename_scopes  # noqa: E402
from scan_shift import ROOT, STDCELL_LIB, CheckError, cell_models, netlist_from_odb, run  # noqa: E402

MIN_ANNOTATED_PCT = 95.0

# The tree's cells: every instance whose output drives a clock net (buffers, inverters, gates), and every
# instance whose only signal pin is on a clock net (the tree builder's dummy loads)
TREE_LIST = """
set tree {{}}
foreach cell [get_cells *] {{
    set inst [sta::sta_to_db_inst $cell]
    if {{[[$inst getMaster] isBlock]}} {{
        continue
    }}
    set drives_clock 0
    set inputs_on_clock 0
    set signals 0
    foreach iterm [$inst getITerms] {{
        if {{[[$iterm getMTerm] getSigType] in {{POWER GROUND}}}} {{
            continue
        }}
        set net [$iterm getNet]
        if {{$net eq "NULL"}} {{
            continue
        }}
        incr signals
        if {{[$net getSigType] eq "CLOCK"}} {{
            if {{[$iterm isOutputSignal]}} {{
                set drives_clock 1
            }} else {{
                incr inputs_on_clock
            }}
        }}
    }}
    if {{$drives_clock || ($signals == 1 && $inputs_on_clock == 1)}} {{
        lappend tree $cell
        puts "TREE [get_full_name $cell] [[$inst getMaster] getName]"
    }}
}}
"""

SESSION = """
foreach lib {{{libraries}}} {{
    read_liberty $lib
}}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}
{parasitics}
read_vcd -scope {scope} {vcd}
puts "POWER annotation begin"
report_activity_annotation
puts "POWER annotation end"
puts "POWER report begin"
report_power -digits 6
puts "POWER report end"
""" + TREE_LIST + """
puts "POWER tree begin"
report_power -instances $tree -digits 6
puts "POWER tree end"
"""

LIST_SESSION = """
foreach lib {{{libraries}}} {{
    read_liberty $lib
}}
read_db {odb}
""" + TREE_LIST


def nominal_rc(layer_rc):
    """The fitted slow and fast values of flow/layer_rc.tcl at nominal capacitance, for a one-corner session."""
    values = collections.defaultdict(dict)
    with open(layer_rc) as text:
        for line in text:
            fields = line.split()
            if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            tokens = iter(fields[1:])
            for token in tokens:
                options[token] = True if token in ("-signal", "-clock") else next(tokens)
            if fields[0] == "set_wire_rc":
                key = ("wire", "-clock" if "-clock" in options else "-signal")
            else:
                key = ("layer", options["-layer"]) if "-layer" in options else ("via", options["-via"])
            values[key][options["-corner"]] = options
    if not values:
        raise CheckError(f"no set_layer_rc lines in {layer_rc}")
    lines = []
    for (kind, name), corners in sorted(values.items()):
        if set(corners) != {"slow", "fast"}:
            raise CheckError(f"{layer_rc}: {kind} {name} lacks a slow or fast value")
        slow, fast = corners["slow"], corners["fast"]
        if kind == "via":
            lines.append(f"set_layer_rc -via {name} -resistance {slow['-resistance']}")
            continue
        cap = (float(slow["-capacitance"]) + float(fast["-capacitance"])) / 2
        if kind == "wire":
            lines.append(f"set_wire_rc {name} -resistance {slow['-resistance']} -capacitance {cap:.6g}")
        else:
            lines.append(f"set_layer_rc -layer {name} -resistance {slow['-resistance']} -capacitance {cap:.6g}")
    return "\n".join(lines)


def parse_power(report):
    groups = {}
    section = re.search(r"POWER report begin(.*)POWER report end", report, re.S)
    for line in (section.group(1) if section else "").splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4])
    if "Total" not in groups:
        raise CheckError("no power report")
    counts = {}
    section = re.search(r"POWER annotation begin(.*)POWER annotation end", report, re.S)
    for line in (section.group(1) if section else "").splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    total = sum(counts.values())
    annotated = 100.0 * counts.get("vcd", 0) / total if total else 0.0
    # The power report escapes brackets in instance names and get_full_name does not
    masters = {name.replace("\\", ""): master for name, master in re.findall(r"^TREE (\S+) (\S+)$", report, re.M)}
    section = re.search(r"POWER tree begin(.*)POWER tree end", report, re.S)
    if not section:
        raise CheckError("no tree power report")
    tree = {}
    for line in section.group(1).splitlines():
        fields = line.split()
        name = fields[4].replace("\\", "") if len(fields) == 5 else None
        if name in masters:
            try:
                tree[name] = [float(value) for value in fields[:4]]
            except ValueError:
                continue
    if len(tree) != len(masters):
        raise CheckError(f"tree power for {len(tree)} of {len(masters)} tree cells")
    return groups, annotated, masters, tree


def kind_of(name, master):
    if "slgcp" in master or "lgcp" in master:
        return "clock gates"
    if "antenna" in master:
        return "antenna diodes"
    if name.startswith("clkload"):
        return "dummy loads"
    if name.startswith("delaybuf"):
        return "delay buffers"
    return master


def print_kinds(tree, masters):
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, values in tree.items():
        entry = kinds[kind_of(name, masters[name])]
        entry[0] += 1
        entry[1] += values[0]
        entry[2] += values[1]
        entry[3] += values[3]
    print(f"{'kind':<22}{'cells':>7}{'internal':>10}{'switching':>11}{'total mW':>10}")
    for kind in sorted(kinds, key=lambda k: -kinds[k][3]):
        count, internal, switching, total = kinds[kind]
        print(f"{kind:<22}{count:>7}{internal * 1e3:>10.3f}{switching * 1e3:>11.3f}{total * 1e3:>10.3f}")
    tree_total = sum(entry[3] for entry in kinds.values())
    print(f"{'tree':<22}{sum(e[0] for e in kinds.values()):>7}{sum(e[1] for e in kinds.values()) * 1e3:>10.3f}"
          f"{sum(e[2] for e in kinds.values()) * 1e3:>11.3f}{tree_total * 1e3:>10.3f}")
    return tree_total


def from_instances(odb, table, work):
    libraries = [STDCELL_LIB] + [os.path.join(SRAM_LIBS, f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS]
    script = os.path.join(work, "tree_list.tcl")
    with open(script, "w") as out:
        out.write(LIST_SESSION.format(libraries=" ".join(libraries), odb=odb))
    log = os.path.join(work, "tree_list.log")
    run(["openroad", "-no_init", "-exit", script], log)
    with open(log) as text:
        masters = {name.replace("\\", ""): master
                   for name, master in re.findall(r"^TREE (\S+) (\S+)$", text.read(), re.M)}
    if not masters:
        raise CheckError(f"no tree cells listed in {log}")
    if not os.path.isfile(table):
        raise CheckError(f"no instance power table {table}")
    tree = {}
    total = 0.0
    with open(table) as text:
        header = [field.strip() for field in text.readline().split("\t")]
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"unexpected header in {table}: {' '.join(header)}")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"unreadable line in {table}: {line.strip()}")
            values = [float(value) for value in fields[2:]]
            total += values[3]
            name = fields[0].replace("\\", "")
            if name in masters:
                tree[name] = values
    if len(tree) != len(masters):
        missing = sorted(set(masters) - set(tree))[:3]
        raise CheckError(f"sign-off's table has {len(tree)} of {len(masters)} tree cells (missing {missing})")
    print(f"database {odb}")
    print(f"power of each instance from {table}")
    tree_total = print_kinds(tree, masters)
    print(f"FIGURE total_mw {total * 1e3:.3f}")
    print(f"FIGURE tree_mw {tree_total * 1e3:.3f}")
    print("TREE POWER DONE")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", help="extraction of the database (default: placement estimate)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--vcd", help="workload VCD of this database's netlist from an earlier run")
    parser.add_argument("--instances", help="sign-off's power of each instance (power/instances.tsv of its run)")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    odb = os.path.abspath(args.odb)
    try:
        if args.instances:
            return from_instances(odb, os.path.abspath(args.instances), work)
        if args.vcd:
            vcd = os.path.abspath(args.vcd)
        else:
            netlist = netlist_from_odb(odb, work)
            models = cell_models(STDCELL_LIB, work, netlist)
            os.chdir(ROOT)
            binary = build_bench(netlist, models, work)
            figures = bench_run(binary, "workload", work)
            start, end = RUNS["workload"]
            if start not in figures or end not in figures:
                raise CheckError(f"the workload run printed no FIGURE {start} and {end}")
            bench_run(binary, "workload", work, (figures[start], figures[end]))
            vcd = os.path.join(work, "workload.vcd")
            rename_scopes(os.path.join(work, "workload.raw.vcd"), vcd)
        libraries = [STDCELL_LIB] + [os.path.join(SRAM_LIBS, f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS]
        if args.spef:
            parasitics = f"read_spef {os.path.abspath(args.spef)}"
        else:
            parasitics = nominal_rc(os.path.join(ROOT, "flow", "layer_rc.tcl")) + "\nestimate_parasitics -placement"
        script = os.path.join(work, "tree_power.tcl")
        with open(script, "w") as out:
            out.write(SESSION.format(libraries=" ".join(libraries), odb=odb, parasitics=parasitics,
                                     sdc=os.path.join(ROOT, "flow", "gakyid_cmb_func.sdc"), scope=SCOPE, vcd=vcd))
        log = os.path.join(work, "tree_power.log")
        run(["openroad", "-no_init", "-exit", script], log)
        with open(log) as text:
            groups, annotated, masters, tree = parse_power(text.read())
    except CheckError as error:
        print(f"error: {error}")
        print("TREE POWER FAIL: the report could not be made")
        return 1

    print(f"database {odb}")
    print(f"parasitics {args.spef or 'placement estimate, flow/layer_rc.tcl at nominal capacitance'}")
    print(f"activity: workload on this netlist, {annotated:.1f}% of pins from the VCD")
    tree_total = print_kinds(tree, masters)
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        print(f"FIGURE {group.lower()}_mw {groups.get(group, 0.0) * 1e3:.3f}")
    print(f"FIGURE tree_mw {tree_total * 1e3:.3f}")
    if annotated < MIN_ANNOTATED_PCT:
        print(f"error: only {annotated:.1f}% of pins have activity from the VCD")
        print("TREE POWER FAIL")
        return 1
    print("TREE POWER DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
