# Checks shared by the release figure scripts, sourced by them. Each sets
# status to 1 when its report is missing or unmet. When run_start names a
# file, a report that is not newer than it was left by an earlier run and fails.

section() { printf '\n== %s\n' "$1"; }
stale() {
    # stale FILE: true, with a line saying so, when FILE predates run_start
    if [ -n "${run_start:-}" ] && [ ! "$1" -nt "$run_start" ]; then
        echo "STALE $1 (not newer than $run_start)"; status=1; return 0
    fi
    return 1
}
show() {
    # show FILE [LINES]: the file, or its last LINES lines
    if [ ! -s "$1" ]; then echo "MISSING $1"; status=1; return; fi
    stale "$1" && return
    if [ $# -gt 1 ]; then tail -n "$2" "$1"; else cat "$1"; fi
}
plan_summary() {
    # plan_summary REPORT: a plan's net count by status, its pins kept and moved
    # against a previous plan, its masters and its run time
    if [ ! -s "$1" ]; then echo "MISSING $1"; status=1; return; fi
    stale "$1" && return
    awk '$2 == "planned" || $2 == "unplanned" { count[$2]++ }
        END { printf "nets planned %d, unplanned %d\n", count["planned"], count["unplanned"] }' "$1"
    awk '/^(PREVIOUS PLAN|MASTERS)$/ { keep = 1 } /^$/ { keep = 0 } keep || /^RUNTIME/' "$1"
    if ! grep -q '^MASTERS$' "$1" || ! grep -q '^RUNTIME' "$1"; then
        echo "MISSING MASTERS or RUNTIME in $1"; status=1
    fi
}
verdict() {
    # verdict FILE PATTERN: the file's last line that matches, which must say PASS
    local line
    if [ ! -s "$1" ]; then echo "MISSING $1"; status=1; return; fi
    stale "$1" && return
    line=$(grep -E "$2" "$1" | tail -n 1)
    echo "${line:-NO VERDICT in $1}"
    case "$line" in *PASS*) ;; *) status=1 ;; esac
}

# hardening BUILD ARRANGEMENT/VARIANT: its figures, where a figure that the
# reports lack reads "not run" and one from a report older than the layout
# "stale"; signoff's own skips are columns of their own and do not count
hardening() {
    local figures=$1/flow/${2%%/*}/harden/${2#*/}/figures.txt
    section "hardening $2"
    show "$figures"
    if [ -s "$figures" ] && awk -F '\t' '
        NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; next }
        $column["klayout_drc"] ~ /^(not run|stale)$/ || $column["signoff_router_violations"] ~ /^(not run|stale)$/ { found = 1 }
        END { exit !found }' "$figures"; then
        echo "MISSING or STALE deck or router figures in $figures"
        status=1
    fi
}

# signoff_logs BUILD NAME...: the verdict of every signoff run, where each
# NAME is a log that the run must have left (a hardened master or top). Only
# PASS, OPEN and PARTIAL pass. FAIL, ERROR, a kill, a crash and an empty log fail.
signoff_logs() {
    local build=$1 log line name
    shift
    section "signoff"
    for name in "$@"; do
        [ -f "$build/signoff/$name.log" ] || { echo "$name: MISSING $build/signoff/$name.log"; status=1; }
    done
    for log in "$build"/signoff/*.log; do
        [ -f "$log" ] || continue
        stale "$log" && continue
        line=$(tail -n 1 "$log")
        echo "$(basename "$log" .log): ${line:-EMPTY}"
        case "$line" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) ;; *) status=1 ;; esac
    done
}

# judges BUILD NAME MASTERS: the judges' summary of one judge folder
judges() {
    section "judges $2"
    if [ -f "$1/judge/$2/judge-all.start" ] && stale "$1/judge/$2/judge-all.start"; then return; fi
    sh "$(dirname "${BASH_SOURCE[0]}")/../../judge/summary.sh" "$1/judge/$2" "$3" || status=1
}
