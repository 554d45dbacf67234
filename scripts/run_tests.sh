#!/usr/bin/env bash
# Runs the project's test steps in order and prints one verdict line for each.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()
mkdir -p build/tests

step() {
    local name=$1
    shift
    local log=build/tests/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

signoff_partial() {
    signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PARTIAL'
}

# MODEL AND CASES
step model-tests python3 -m pytest -q model
cases_current() {
    rm -rf build/tests/cases
    python3 model/gen_cases.py --root build/tests/cases && diff -r -x bad_floorplan build/tests/cases tests/cases
}
step cases-current cases_current

# FUNCTION
step signoff-function signoff_partial signoff/gakyid_cmb.toml --only lock,design,bench,coverage,mutants
step fourstate scripts/fourstate.sh
step reset-crossings scripts/reset_crossings.sh

# ECO REVISION
step eco-sources scripts/eco_sources.sh
step eco-function signoff_partial signoff/gakyid_cmb.toml -D variant=eco --only lock,design,bench
eco_reset_crossings() {
    RESET_CROSSINGS_DESIGN=eco/design.json RESET_CROSSINGS_OUT=build/eco/reset_crossings scripts/reset_crossings.sh
}
step eco-reset-crossings eco_reset_crossings

# FLOW THROUGH GLOBAL PLACEMENT
step flow-place make ci-flow
step signoff-early signoff_partial signoff/gakyid_cmb.toml --early build/orfs/results/ihp-sg13g2/gakyid_cmb/base/3_3_place_gp.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
