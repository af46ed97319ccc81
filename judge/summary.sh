#!/bin/sh
# One line per judge from the reports in a judge folder; a missing report or verdict fails
out=$1
status=0

verdict() {
    report=$1
    pattern=$2
    if [ ! -f "$report" ]; then
        echo "$pattern NOT RUN ($report missing)"
        status=1
        return
    fi
    line=$(grep -E "^$pattern" "$report" | tail -n 1)
    if [ -z "$line" ]; then
        echo "$pattern NO VERDICT in $report"
        status=1
        return
    fi
    echo "$line"
    case "$line" in
        *PASS*) ;;
        *) status=1 ;;
    esac
}

verdict "$out/connectivity.txt" "CONNECTIVITY"
verdict "$out/boundary_drc.txt" "BOUNDARY DRC"
verdict "$out/top_drc.txt" "TOP DRC"
verdict "$out/timing_slow.txt" "CROSSING TIMING slow"
verdict "$out/timing_fast.txt" "CROSSING TIMING fast"
verdict "$out/equivalence.txt" "EQUIVALENCE"
found=0
for report in "$out"/area_*.txt; do
    [ -f "$report" ] || continue
    found=1
    master=$(basename "$report" .txt | sed 's/^area_//')
    verdict "$report" "FEEDTHROUGH AREA $master"
done
if [ $found -eq 0 ]; then
    echo "FEEDTHROUGH AREA NOT RUN"
    status=1
fi
exit $status
