#!/usr/bin/env bash
# Copies the RTL and testbench to build/eco and applies the ECO patches to the copy.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/eco
rm -rf "$out/rtl" "$out/tb"
mkdir -p "$out"
cp -r rtl tb "$out/"

# A patch is tried first, so a copy is never left half patched
apply() {
    local patch=$1
    if ! patch -d "$out" -p1 -F0 --batch --dry-run --silent < "$patch"; then
        echo "ECO SOURCES FAIL: $patch does not apply to the checkout's rtl/ and tb/" >&2
        rm -rf "$out/rtl" "$out/tb"
        exit 1
    fi
    patch -d "$out" -p1 -F0 --batch --silent --no-backup-if-mismatch < "$patch"
    echo "applied $patch"
}

apply eco/rtl.patch

if [[ -f eco/testbench.patch ]]; then
    apply eco/testbench.patch
else
    echo "no eco/testbench.patch, testbench copied unchanged"
fi
