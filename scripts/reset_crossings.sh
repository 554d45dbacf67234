#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=${RESET_CROSSINGS_OUT:-build/reset_crossings}
design=${RESET_CROSSINGS_DESIGN:-design.json}
seconds=${RESET_CROSSINGS_SECONDS:-600}

fail() {
    echo "RESET CROSSINGS FAIL: $*"
    exit 1
}

# SOURCES
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/models/sg13g2_slgcp_1.v)
for model in "${models[@]}"; do
    [[ -f $model ]] || fail "no model $model"
done
[[ -f $design ]] || fail "no $design"
read -r top period < <(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
print(d['bench']['top'], d['clocks'][0]['period_ns'])" "$design") || fail "$design has no bench top or clock"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
    || fail "$design has no file list"
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design") \
    || fail "$design has no bench file list"

# Runs a step under the time limit, with its output in a log
step() {
    local log=$1
    shift
    timeout "$seconds" "$@" > "$log" 2>&1
    local status=$?
    [[ $status -ne 124 ]] || fail "$(basename "$log" .log) passed its limit of $seconds s"
    return $status
}

# BUILD
# The options are the sign-off bench's, with the monitor bound into the testbench.
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/run.log"
step "$out/compile.log" verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -Itb -Irtl -I. "${models[@]}" $rtl $bench tb/reset_crossings_monitor.sv \
    || { tail -n 20 "$out/compile.log"; fail "Verilator did not build the bench, see $out/compile.log"; }
step "$out/build.log" make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    || { tail -n 20 "$out/build.log"; fail "the bench did not compile, see $out/build.log"; }

# RUN
step "$out/run.log" "$out/obj/bench" +verilator+seed+1 +test=reset_crossings "+period_ns=$period" \
    || fail "the run ended with status $?, see $out/run.log"

# RESULT
python3 - "$out/run.log" <<'EOF'
import re
import sys

log = sys.argv[1]
lines = [line.rstrip("\n") for line in open(log) if not line.startswith("- ")]
bench = [line for line in lines if line.strip()]
sweep = re.compile(r"CROSSINGS (rst_n|presetn) (config|read|write): (\d+) points, (\d+) window hits \(.*\), "
                   r"(\d+) changes watched, (\d+) changes off edges")
figure = re.compile(r"FIGURE crossing_(rst_n|presetn)_(config|read|write)_points (\d+)$")

counts = {}
points = {}
reasons = []
for line in lines:
    found = sweep.match(line)
    if found:
        print(line)
        key = found.group(1, 2)
        if key in counts:
            reasons.append(f"two results for {' '.join(key)}")
        counts[key] = [int(value) for value in found.group(3, 4, 5, 6)]
    found = figure.match(line)
    if found:
        points[found.group(1, 2)] = int(found.group(3))

errors = [line for line in lines if line.startswith("ERROR ") or line.startswith("%Error")]
for line in errors[:10]:
    print(line)

for reset in ("rst_n", "presetn"):
    for scenario in ("config", "read", "write"):
        key = (reset, scenario)
        name = f"{reset} over {scenario} accesses"
        if key not in counts:
            reasons.append(f"no result for {name}")
            continue
        swept, hits, changes, off = counts[key]
        if off > 0:
            reasons.append(f"{off} changes off clock edges in {name}")
        if hits == 0:
            reasons.append(f"no reset edge in the window of {name}")
        if changes == 0:
            reasons.append(f"no watched change in {name}")
        if points.get(key) != swept:
            reasons.append(f"the monitor saw {swept} of {points.get(key)} reset edges in {name}")
if errors:
    reasons.append(f"{len(errors)} error lines")
if "BENCH FAIL" in bench or not bench or bench[-1] != "BENCH PASS":
    reasons.append("no BENCH PASS")

if reasons:
    more = f" and {len(reasons) - 4} more" if len(reasons) > 4 else ""
    print("RESET CROSSINGS FAIL: " + "; ".join(reasons[:4]) + more)
    sys.exit(3)
print("RESET CROSSINGS PASS")
EOF
status=$?
[[ $status -eq 0 ]] && exit 0
[[ $status -eq 3 ]] && exit 1
fail "the result in $out/run.log could not be read"
