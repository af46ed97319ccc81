#!/usr/bin/env bash
# The tool end to end on a chip's floorplans: plan, replay, audit, equivalence.
# usage: e2e.sh FLOORPLAN_DIR OUT_DIR   (FLOORPLAN_DIR holds chip.cfg)
set -euo pipefail

floor=$(cd "$1" && pwd)
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
kft=$root/bin/kahoolawe-ft
config=$floor/chip.cfg
[ -f "$config" ] || { echo "e2e: no configuration $config"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (see $out/$name.log)"
        tail -5 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

# Plan
step plan "$kft" plan "$config" -out "$out/plan"
[ -f "$out/plan/plan.json" ] || { echo "e2e: plan wrote nothing"; echo "$passed passed, $((failed + 1)) failed"; exit 1; }
grep -c ' unplanned ' "$out/plan/report.txt" > "$out/unplanned.count" || true
step all-planned test "$(cat "$out/unplanned.count")" -eq 0

# Replay on the unchanged floorplans equals the direct outputs
step replay "$kft" replay "$config" -changes "$out/plan" -out "$out/replay"
for file in "$out"/plan/*.pins.def; do
    name=$(basename "$file")
    step "replay-equal-$name" env SAME_PINS="$config $file $out/replay/$name" \
        openroad -no_init -no_splash -exit "$root/tests/same_pins.tcl"
done
for file in "$out"/plan/*.v; do
    name=$(basename "$file")
    [ "$name" = top.v ] && continue
    step "replay-equal-$name" cmp "$file" "$out/replay/$name"
done

# Pins touch across every abutment
step audit "$kft" audit "$config" -masters "$out/plan"

# Flattened netlists before and after the tool
step equivalence "$root/judge/equivalence.sh" -before "$floor" -after "$out/plan" -out "$out/equivalence"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
