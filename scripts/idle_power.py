#!/usr/bin/env python3
"""Standard-cell power of the idle run as a share of the 256-QAM workload's, from the netlist's own activity."""
import argparse
import concurrent.futures
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (ROOT, RESULTS, STDCELL_LIB, THREADS, CheckError, cell_models, netlist_from_odb,  # noqa: E402
                        run, verilator_sources)

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_LIBS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
PERIOD_NS = 7.042
SCOPE = "gakyid_cmb_tb/dut"
MIN_ANNOTATED_PCT = 95.0
RUNS = {"workload": ("window_start_ns", "window_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


# BENCH ON THE NETLIST
def build_bench(netlist, models, work):
    with open(os.path.join(ROOT, "design.json")) as text:
        bench = json.load(text)["bench"]
    build = os.path.join(work, "verilator")
    sources = verilator_sources(netlist, models) + [os.path.join(ROOT, name) for name in bench["files"]]
    sources.append(os.path.join(ROOT, "tb", "power_dump.sv"))
    # Yosys names its nets with a leading underscore, which Verilator leaves out of the trace unless told
    run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTITOP", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", build,
         "--build-jobs", str(THREADS), "-o", "bench"] + sources, os.path.join(work, "verilator.log"))
    return os.path.join(build, "bench")


def bench_run(binary, test, work, window=None):
    """Runs the bench once; returns its FIGURE lines. With a window, dumps it and stops at its end."""
    command = [binary, f"+test={test}", f"+period_ns={PERIOD_NS}"]
    log = os.path.join(work, f"{test}.log")
    if window:
        vcd = os.path.join(work, f"{test}.raw.vcd")
        command += [f"+power_vcd={vcd}", f"+power_from_ns={window[0]}", f"+power_to_ns={window[1]}"]
        log = os.path.join(work, f"{test}.dump.log")
    run(command, log, cwd=ROOT)
    # Verilator's own report lines start with a dash
    with open(log) as text:
        lines = [line for line in text.read().splitlines() if not line.startswith("- ")]
    if window:
        if not any(line.startswith("POWER DUMP") for line in lines):
            raise CheckError(f"the {test} run ended before its window, see {log}")
        return {}
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        raise CheckError(f"the {test} run does not pass on the netlist, see {log}")
    return {fields[1]: int(fields[2]) for fields in (line.split() for line in lines) if fields[:1] == ["FIGURE"]}


# VCD NAMES
# Verilator writes instance scopes unescaped, the database keeps bus brackets in instance names escaped.
# OpenSTA's VCD reader takes a real variable's value change whose identifier starts with '#' for a timestamp and
# stops (std::stoll), so the real variables, which are testbench parameters outside the block, are left out.
def rename_scopes(raw, vcd):
    with open(raw) as source, open(vcd, "w") as out:
        for line in source:
            if line.startswith("$enddefinitions"):
                out.write(line)
                break
            if line.lstrip().startswith("$scope"):
                fields = line.split()
                fields[2] = fields[2].replace("[", "\\[").replace("]", "\\]")
                line = line[:len(line) - len(line.lstrip())] + " ".join(fields) + "\n"
            if line.lstrip().startswith("$var real "):
                continue
            out.write(line)
        else:
            raise CheckError(f"{raw} has no $enddefinitions")
        for line in source:
            if not line.startswith("r"):
                out.write(line)
    os.remove(raw)


# POWER
# Pins of the clock network take the VCD's activity too, so gated branches count as stopped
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
"""


def power(odb, vcd, spef, work, test):
    libraries = [STDCELL_LIB] + [os.path.join(SRAM_LIBS, f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS]
    if spef:
        parasitics = f"read_spef {os.path.abspath(spef)}"
    else:
        parasitics = f"source {FLOW_HOME}/platforms/ihp-sg13g2/setRC.tcl\nestimate_parasitics -placement"
    script = os.path.join(work, f"{test}.power.tcl")
    with open(script, "w") as out:
        out.write(SESSION.format(libraries=" ".join(libraries), odb=os.path.abspath(odb), parasitics=parasitics,
                                 sdc=os.path.join(ROOT, "flow", "gakyid_cmb_func.sdc"), scope=SCOPE, vcd=vcd))
    log = os.path.join(work, f"{test}.power.log")
    run(["openroad", "-no_init", "-exit", script], log)
    with open(log) as text:
        report = text.read()
    lost = re.search(r"\.spef line \d+, (.* not found)", report)
    if lost:
        raise CheckError(f"the parasitics do not fit the database ({lost.group(1)}), see {log}")

    groups = {}
    section = re.search(r"POWER report begin(.*)POWER report end", report, re.S)
    for line in (section.group(1) if section else "").splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4])
    if "Total" not in groups:
        raise CheckError(f"no power report in {log}")

    counts = {}
    section = re.search(r"POWER annotation begin(.*)POWER annotation end", report, re.S)
    for line in (section.group(1) if section else "").splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    total = sum(counts.values())
    annotated = 100.0 * counts.get("vcd", 0) / total if total else 0.0
    return groups, annotated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="database (default: the variant's 6_final.odb)")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--spef", help="parasitics of the database (default: the .spef beside it, else estimated "
                        "from placement)")
    parser.add_argument("--limit", type=float, default=14.0, help="largest idle share, in percent")
    parser.add_argument("--work", default=os.path.join("build", "idle_power"))
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    odb = args.odb or os.path.join(RESULTS, args.variant, "6_final.odb")
    spef = args.spef
    if spef is None and os.path.isfile(os.path.splitext(odb)[0] + ".spef"):
        spef = os.path.splitext(odb)[0] + ".spef"
    try:
        if spef and not os.path.isfile(spef):
            raise CheckError(f"no parasitics {spef}")
        print(f"database {odb}")
        print(f"parasitics {spef or 'estimated from placement (setRC.tcl of the platform)'}")
        print(f"corner typical, {os.path.basename(STDCELL_LIB)} and the SRAMs' typ_1p20V_25C views")
        netlist = netlist_from_odb(odb, work)
        models = cell_models(STDCELL_LIB, work, netlist)
        binary = build_bench(netlist, models, work)

        # WINDOWS, THEN ACTIVITY
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            figures = dict(zip(RUNS, pool.map(lambda test: bench_run(binary, test, work), RUNS)))
        windows = {}
        for test, (start, end) in RUNS.items():
            if start not in figures[test] or end not in figures[test]:
                raise CheckError(f"the {test} run printed no FIGURE {start} and {end}")
            windows[test] = (figures[test][start], figures[test][end])
            print(f"{test} window {windows[test][0]} ns to {windows[test][1]} ns")

        def activity_and_power(test):
            bench_run(binary, test, work, windows[test])
            vcd = os.path.join(work, f"{test}.vcd")
            rename_scopes(os.path.join(work, f"{test}.raw.vcd"), vcd)
            return power(odb, vcd, spef, work, test)

        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            results = dict(zip(RUNS, pool.map(activity_and_power, RUNS)))
    except CheckError as error:
        print(f"error: {error}")
        print("IDLE POWER FAIL: the check could not run")
        return 1

    print(f"{'run':<10}{'sequential':>12}{'combinational':>15}{'clock':>10}{'macro':>10}{'std cells':>11}"
          f"{'annotated':>11}")
    stdcell = {}
    failures = []
    for test, (groups, annotated) in results.items():
        stdcell[test] = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        print(f"{test:<10}{groups.get('Sequential', 0) * 1e3:>12.3f}{groups.get('Combinational', 0) * 1e3:>15.3f}"
              f"{groups.get('Clock', 0) * 1e3:>10.3f}{groups.get('Macro', 0) * 1e3:>10.3f}{stdcell[test] * 1e3:>11.3f}"
              f"{annotated:>10.1f}%")
        if annotated < MIN_ANNOTATED_PCT:
            failures.append(f"only {annotated:.1f}% of the {test} run's pins have activity from its VCD")
    print("power in mW; clock is the tree's buffers and gates")
    if stdcell["workload"] <= 0:
        failures.append("the workload's standard-cell power is not positive")
        ratio = float("inf")
    else:
        ratio = 100.0 * stdcell["idle"] / stdcell["workload"]
    print(f"FIGURE idle_stdcell_mw {stdcell['idle'] * 1e3:.3f}")
    print(f"FIGURE workload_stdcell_mw {stdcell['workload'] * 1e3:.3f}")
    print(f"FIGURE idle_power_ratio_pct {ratio:.2f}")
    if ratio > args.limit:
        failures.append(f"idle is {ratio:.2f}% of the workload's standard-cell power, above {args.limit:g}%")
    for failure in failures:
        print(f"error: {failure}")
    if failures:
        print("IDLE POWER FAIL")
        return 1
    print(f"IDLE POWER PASS: {ratio:.2f}% against {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
