# Checks shared by the release figure scripts, sourced by them. Each sets
# status to 1 when its report is missing or unmet.

section() { printf '\n== %s\n' "$1"; }
show() {
    # show FILE [LINES]: the file, or its last LINES lines
    if [ ! -s "$1" ]; then echo "MISSING $1"; status=1; return; fi
    if [ $# -gt 1 ]; then tail -n "$2" "$1"; else cat "$1"; fi
}
plan_summary() {
    # plan_summary REPORT: a plan's net count by status, its pins kept and moved
    # against a previous plan, its masters and its run time
    if [ ! -s "$1" ]; then echo "MISSING $1"; status=1; return; fi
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
    line=$(grep -E "$2" "$1" | tail -n 1)
    echo "${line:-NO VERDICT in $1}"
    case "$line" in *PASS*) ;; *) status=1 ;; esac
}

# hardening BUILD ARRANGEMENT/VARIANT: its figures, where a figure that the
# reports lack reads "not run"; signoff's own skips are columns of their own
# and do not count
hardening() {
    local figures=$1/flow/${2%%/*}/harden/${2#*/}/figures.txt
    section "hardening $2"
    show "$figures"
    if [ -s "$figures" ] && awk -F '\t' '
        NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; next }
        $column["klayout_drc"] == "not run" || $column["signoff_router_violations"] == "not run" { found = 1 }
        END { exit !found }' "$figures"; then
        echo "MISSING deck or router figures in $figures"
        status=1
    fi
}

# signoff_logs BUILD: the verdict of every signoff run
signoff_logs() {
    local log line
    section "signoff"
    for log in "$1"/signoff/*.log; do
        [ -f "$log" ] || { echo "MISSING signoff logs"; status=1; break; }
        line=$(tail -n 1 "$log")
        echo "$(basename "$log" .log): $line"
        case "$line" in "SIGNOFF FAIL"*|"") status=1 ;; esac
    done
}
