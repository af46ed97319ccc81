#!/bin/sh
# One line per judge from the reports in a judge folder. A missing report, or
# one not newer than the judge-all.start stamp that judge-all writes before
# its judges start, reads NOT RUN and fails.
# usage: summary.sh OUT [MASTERS]
out=$1
masters=${2:-lane lsu seq}
start=$out/judge-all.start
status=0
if [ ! -f "$start" ]; then
    echo "JUDGES NOT RUN ($start missing)"
    status=1
fi

verdict() {
    report=$1
    pattern=$2
    if [ ! -f "$report" ]; then
        echo "$pattern NOT RUN ($report missing)"
        status=1
        return
    fi
    if [ ! "$report" -nt "$start" ]; then
        echo "$pattern NOT RUN ($report is older than $start)"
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
for master in $masters; do
    verdict "$out/area_$master.txt" "FEEDTHROUGH AREA $master"
done
exit $status
