#!/usr/bin/env bash
# The chip SDC in OpenSTA against the specification. usage: sdc_check.sh FLOOR_DIR
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
floor=$(cd "$1" && pwd)
out=${SDC_CHECK_OUT:-$root/build/sdc_check}
mkdir -p "$out"
[ -f "$floor/chip.v" ] || { echo "FAIL: no chip netlist in $floor"; exit 1; }

SDC_CHECK="$floor $root/doc/test_chip.rst tests/cases/chip/sdc/chip.sdc $out/written.sdc" \
    timeout 600 sta -no_init -exit "$root/tests/sdc_check.tcl" > "$out/sta.log" 2>&1 || {
    tail -20 "$out/sta.log"; echo "FAIL: OpenSTA stopped"; exit 1; }
tclsh "$root/tests/sdc_compare.tcl" "$out/sta.log" "$out/written.sdc" "$root/doc/test_chip.rst" "$floor/chip.v"
