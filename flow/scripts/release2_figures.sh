#!/usr/bin/env bash
# Every figure of a release-2 run, gathered from its reports (make release2).
# A missing report fails, and so does a judge or check that did not pass.
# usage: release2_figures.sh BUILD VARIANT
set -u
build=$1 variant=$2
status=0
release=$build/release2
run_start=$release/start
. "$(dirname "$0")/figure_checks.sh"
[ -f "$run_start" ] || { echo "MISSING $run_start"; status=1; }

section "run"
echo "commit $(cat "$release/commit" 2>/dev/null || echo MISSING)"
if [ -s "$release/status" ]; then echo "uncommitted changes:"; sort -u "$release/status"; status=1; fi
echo "sittings $(grep -c . "$release/sittings" 2>/dev/null || echo 0)"
if [ -s "$release/start" ] && [ -s "$release/end" ]; then
    echo "wall time $(( ($(cat "$release/end") - $(cat "$release/start")) / 60 )) min, over every sitting"
fi

for plan in first second first-drop2-ref first-drop2 second-drop2-ref second-drop2; do
    section "plan $plan"
    plan_summary "$build/kft/$plan/report.txt"
done

for run in "first/$variant" first/baseline-1 first/baseline-2 first/baseline-3 \
    "second/$variant" second/baseline-1 second/baseline-2 second/baseline-3 \
    "first-drop2/$variant" first-drop2/baseline-1 first-drop2/baseline-2 first-drop2/baseline-3; do
    hardening "$build" "$run"
done
section "hardening first-drop2-ref/$variant (pin reference, no deck)"
for master in lane lsu seq; do
    done_file=$build/flow/first-drop2-ref/harden/$variant/$master.done
    if [ -f "$done_file" ]; then echo "$master hardened"; else echo "MISSING $done_file"; status=1; fi
done
for run in first/baseline-1 first/baseline-2 first/baseline-3 second/baseline-1 second/baseline-2 second/baseline-3 \
    first-drop2/baseline-1 first-drop2/baseline-2 first-drop2/baseline-3; do
    section "assembly $run"
    show "$build/flow/${run%%/*}/harden/${run#*/}/assembly/figures.txt"
done

expected=()
for name in "$variant" "$variant-second" "$variant-first-drop2"; do
    expected+=("top-$name")
    for run in "$name" "${name/#$variant/baseline-1}" "${name/#$variant/baseline-2}" "${name/#$variant/baseline-3}"; do
        for master in lane lsu seq; do expected+=("$master-$run"); done
    done
done
signoff_logs "$build" "${expected[@]}"

for name in "first-$variant" "second-$variant" "first-drop2-$variant"; do
    judges "$build" "$name" "lane lsu seq"
done

section "pins of unchanged nets moved by the drop"
echo "case B, hardened:"
verdict "$build/judge/first-drop2-$variant/pin_moves.txt" '^PIN MOVES'
echo "case C, planned:"
verdict "$build/judge/second-drop2/pin_moves.txt" '^PIN MOVES'

for arrangement in first second first-drop2; do
    section "IR drop, $arrangement/$variant"
    verdict "$build/power/$arrangement/$variant/masters.txt" '^IR-DROP'
    verdict "$build/power/$arrangement/$variant/top.txt" '^TOP-GRID'
done
exit $status
