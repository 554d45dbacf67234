#!/usr/bin/env python3
"""Checks a placed database before it goes further: constraints of every mode, SRAM legality and supplies.

Each SDC is read in a fresh OpenROAD session without the flow's variables, as sign-off reads it. The check fails
on any STA warning while the SDC is read (a name that matches nothing among them), on an unconstrained endpoint,
an unclocked register or a path between the clocks that no exception bounds, on an SRAM that overlaps another, leaves the core, is off the manufacturing grid or
turned sideways, and on a supply pin that no supply net reaches. The SDC that the flow wrote for its own
stages is also searched for exceptions that lost their ends.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
SRAM_LIBS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
MARK = "CHECK_FLOW"

SESSION = """
foreach lib {{{libraries}}} {{
    read_liberty $lib
}}
read_db {odb}
puts "{mark} read_sdc begin"
read_sdc {sdc}
puts "{mark} read_sdc end"

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
puts "{mark} unconstrained begin"
report_checks -unconstrained -path_delay max -format end -group_path_count 20
puts "{mark} unconstrained end"

# SRAMS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {{}}
foreach inst [$block getInsts] {{
    if {{![[$inst getMaster] isBlock]}} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {{[$inst getPlacementStatus] ni {{FIRM LOCKED COVER}}}} {{
        puts "{mark} FAIL macro $name is [$inst getPlacementStatus], not fixed"
    }}
    if {{[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}} {{
        puts "{mark} FAIL macro $name leaves the core"
    }}
    lassign [$inst getOrigin] x y
    if {{$x % $grid || $y % $grid}} {{
        puts "{mark} FAIL macro $name is off the manufacturing grid at $x $y"
    }}
    if {{[$inst getOrient] ni {{R0 MX MY R180}}}} {{
        puts "{mark} FAIL macro $name is turned [$inst getOrient]; its pins must face north or south"
    }}
}}
foreach one $macros {{
    foreach other $macros {{
        if {{$one eq $other || [$one getName] > [$other getName]}} continue
        set a [$one getBBox]
        set b [$other getBBox]
        if {{[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}} {{
            puts "{mark} FAIL macros [$one getName] and [$other getName] overlap"
        }}
    }}
}}
puts "{mark} macros [llength $macros]"

# SUPPLIES
foreach inst [$block getInsts] {{
    foreach iterm [$inst getITerms] {{
        set type [$iterm getSigType]
        if {{$type ni {{POWER GROUND}}}} continue
        set net [$iterm getNet]
        set wanted [expr {{$type eq "POWER" ? "VDD" : "VSS"}}]
        if {{$net eq "NULL"}} {{
            puts "{mark} FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }} elseif {{[$net getName] ne $wanted}} {{
            puts "{mark} FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $wanted"
        }}
    }}
}}
foreach net {{VDD VSS}} {{
    if {{[catch {{check_power_grid -net $net -floorplanning}} message]}} {{
        puts "{mark} FAIL check_power_grid $net: $message"
    }}
}}
puts "{mark} done"
"""


def session(odb, sdc, folder):
    libraries = [os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")] + [
        os.path.join(SRAM_LIBS, f"{name}_slow_1p08V_125C.lib") for name in SRAMS]
    script = os.path.join(folder, "check.tcl")
    with open(script, "w") as file:
        file.write(SESSION.format(libraries=" ".join(libraries), odb=os.path.abspath(odb), sdc=os.path.abspath(sdc), mark=MARK))
    # Sign-off reads the SDC without the flow's settings, so they are left out here too
    environment = {key: value for key, value in os.environ.items() if not key.startswith("GAKYID_")}
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


def findings(log):
    failures = []
    lines = log.splitlines()
    phase = None
    for line in lines:
        if line.startswith(f"{MARK} ") and line.endswith((" begin", " end")):
            phase = line.split()[1] if line.endswith(" begin") else None
            continue
        if phase == "read_sdc" and re.search(r"\[(WARNING|ERROR) STA-\d+\]", line):
            failures.append(f"SDC: {line.strip()}")
        elif phase == "unconstrained" and re.match(r"\s*\S+\s+\S+\s+\S+\s+\(unconstrained\)", line):
            failures.append(f"unconstrained path: {line.strip()}")
        if re.match(r"Warning: There (is|are) \d+ (unconstrained endpoints?|unclocked register|combinational loops?)", line):
            failures.append(f"check_setup: {line.strip()}")
        if line.startswith(f"{MARK} FAIL"):
            failures.append(line[len(MARK) + 6:])
        if "STA-1010" in line:
            failures.append(f"a path between clocks has no exception: {line.strip()}")
        if re.search(r"\[ERROR PSM-\d+\]", line):
            failures.append(line.strip())
    if not any(line.startswith(f"{MARK} done") for line in lines):
        failures.append("the session did not finish")
    return failures


def blanket_exceptions(path):
    """Exceptions in the flow's own SDC that start at a whole clock and name no end: OpenSTA leaves them so
    when the pins that they named are deleted, as the scan swap does."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in ("set_max_delay", "set_false_path", "set_multicycle_path"):
            if "[get_clocks" in line and "-to" not in words and "-through" not in words:
                found.append(f"{path}: {' '.join(words)[:120]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--flow-sdc", nargs="*", default=[], help="SDC files that the flow wrote for its stages")
    parser.add_argument("--log-dir", default="build/checks")
    args = parser.parse_args()

    os.makedirs(args.log_dir, exist_ok=True)
    failed = False
    for sdc in args.sdc:
        with tempfile.TemporaryDirectory() as folder:
            code, log = session(args.odb, sdc, folder)
        name = os.path.splitext(os.path.basename(sdc))[0]
        with open(os.path.join(args.log_dir, f"check_flow_{name}.log"), "w") as file:
            file.write(log)
        problems = findings(log) + ([f"openroad exited with {code}"] if code else [])
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        print(f"{'FAIL' if problems else 'PASS'} {name}: {len(problems)} problems ({args.odb})")
        failed |= bool(problems)
    for path in args.flow_sdc:
        problems = blanket_exceptions(path)
        for problem in problems:
            print(f"FAIL flow SDC: exception with no end: {problem}")
        print(f"{'FAIL' if problems else 'PASS'} flow SDC {path}: {len(problems)} exceptions with no end")
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
