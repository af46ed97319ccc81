#!/usr/bin/env bash
# Every figure of a release run, gathered from its reports (make release).
# A missing report fails, and so does a judge or check that did not pass.
# usage: release_figures.sh BUILD VARIANT
set -u
build=$1 variant=$2
status=0
release=$build/release
run_start=$release/start
. "$(dirname "$0")/figure_checks.sh"
[ -f "$run_start" ] || { echo "MISSING $run_start"; status=1; }

section "run"
echo "commit $(cat "$release/commit" 2>/dev/null || echo MISSING)"
if [ -s "$release/status" ]; then echo "uncommitted changes:"; cat "$release/status"; status=1; fi
if [ -s "$release/start" ] && [ -s "$release/end" ]; then
    echo "wall time $(( ($(cat "$release/end") - $(cat "$release/start")) / 60 )) min"
fi

section "plan, first arrangement"
plan_summary "$build/kft/first/report.txt"
section "plan, netlist drop"
plan_summary "$build/kft/first-drop/report.txt"

for run in "first/$variant" "first-drop/$variant" first/baseline-1 first/baseline-2 first/baseline-3; do
    hardening "$build" "$run"
done
for run in 1 2 3; do
    section "assembly first/baseline-$run"
    show "$build/flow/first/harden/baseline-$run/assembly/figures.txt"
done

expected=()
for name in "$variant" "$variant-first-drop" baseline-1 baseline-2 baseline-3; do
    for master in lane lsu seq; do expected+=("$master-$name"); done
done
signoff_logs "$build" "${expected[@]}"

for name in "first-$variant" "first-drop-$variant"; do
    judges "$build" "$name" "lane lsu seq"
done
section "pins of unchanged nets moved by the drop"
verdict "$build/judge/first-drop-$variant/pin_moves.txt" '^PIN MOVES'

section "IR drop, first/$variant"
verdict "$build/power/first/$variant/masters.txt" '^IR-DROP'
verdict "$build/power/first/$variant/top.txt" '^TOP-GRID'

section "replays"
line=$(stale "$release/replay.log" || grep -E '^[0-9]+ passed, [0-9]+ failed$' "$release/replay.log" 2>/dev/null | tail -n 1)
echo "${line:-NO VERDICT in $release/replay.log}"
case "$line" in *' passed, 0 failed') ;; *) status=1 ;; esac
grep -E '^(PASS|FAIL) ' "$release/replay.log" 2>/dev/null
exit $status
