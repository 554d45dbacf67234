#!/usr/bin/env bash
# Four-state Icarus run of the RTL: no control output may be unknown after reset.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/fourstate" -s fourstate_tb \
    $rtl tb/fourstate_tb.sv tb/models/sg13g2_slgcp_1.v \
    "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v 2> >(grep -v "sorry: constant selects" >&2)
vvp -n "$out/fourstate" "$@" | tee "$out/fourstate.log"
tail -n 2 "$out/fourstate.log" | grep -q "^FOURSTATE PASS"
