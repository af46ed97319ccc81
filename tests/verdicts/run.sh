#!/usr/bin/env bash
# Judges, figure checks and the signoff target must never take a check that did not run for a pass
set -u
cd "$(dirname "$0")/../.." || exit 2
root=$PWD
cases=$root/tests/cases/verdicts
work=$(mktemp -d "${TMPDIR:-/tmp}/verdicts.XXXXXX") || exit 2
trap 'rm -rf "$work"' EXIT
export PYTHONDONTWRITEBYTECODE=1
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

passed=0
failed=0
run_case() {
    local name=$1 why
    shift
    if why=$("$@" 2>&1); then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: ${why:-no reason given}" | head -n 1
        failed=$((failed + 1))
    fi
}

# File times around a run's start stamp
before="2026-01-01 00:00:00"
stamp="2026-01-01 01:00:00"
after="2026-01-01 02:00:00"

# Judge folders and the summary

judges=(CONNECTIVITY "BOUNDARY DRC" "TOP DRC" "CROSSING TIMING slow" "CROSSING TIMING fast" EQUIVALENCE
    "FEEDTHROUGH AREA lane" "FEEDTHROUGH AREA lsu" "FEEDTHROUGH AREA seq")
summary_line='^(JUDGES|CONNECTIVITY|BOUNDARY DRC|TOP DRC|CROSSING TIMING|EQUIVALENCE|FEEDTHROUGH AREA)'

judge_folder() {
    mkdir -p "$1"
    cp "$cases"/judge/*.txt "$1"/
    touch -d "$stamp" "$1/judge-all.start"
    touch -d "$after" "$1"/*.txt
}

# Stamp and reports left by a judge-all run an hour or two ago
judge_all_after_earlier_pass() {
    local out=$work/judge-all missing=$work/absent code label lines
    judge_folder "$out"
    touch -d "2 hours ago" "$out/judge-all.start"
    touch -d "1 hour ago" "$out"/*.txt
    timeout 300 make -f judge/judge.mk judge-all JUDGE_OUT="$out" HARDENED="$missing/hardened" \
        TOP_V="$missing/chip.v" TOP_DEF="$missing/top.def" CHIP_SDC="$missing/chip.sdc" REF_V="$missing/ref.v" \
        > "$work/judge-all.log" 2>&1
    code=$?
    [ $code -ne 124 ] || { echo "judge-all timed out after 300 s"; return 1; }
    [ $code -ne 0 ] || { echo "judge-all exited 0 with every input missing"; return 1; }
    for label in "${judges[@]}"; do
        grep -q "^$label NOT RUN" "$work/judge-all.log" || { echo "no '$label NOT RUN' line"; return 1; }
    done
    lines=$(grep -E "$summary_line" "$work/judge-all.log" | grep -w PASS)
    [ -z "$lines" ] || { echo "summary reads a pass: $(echo "$lines" | head -n 1)"; return 1; }
}

summary_all_fresh() {
    local out=$work/summary-fresh code label
    judge_folder "$out"
    sh judge/summary.sh "$out" "lane lsu seq" > "$work/summary-fresh.log" 2>&1
    code=$?
    [ $code -eq 0 ] || { echo "summary exited $code: $(grep -v PASS "$work/summary-fresh.log" | head -n 1)"; return 1; }
    for label in "${judges[@]}"; do
        grep -q "^$label PASS" "$work/summary-fresh.log" || { echo "no '$label PASS' line"; return 1; }
    done
    ! grep -q "NOT RUN" "$work/summary-fresh.log" || { echo "a NOT RUN line with every report fresh"; return 1; }
}

summary_one_stale() {
    local out=$work/summary-stale code label count
    judge_folder "$out"
    touch -d "$before" "$out/timing_fast.txt"
    sh judge/summary.sh "$out" "lane lsu seq" > "$work/summary-stale.log" 2>&1
    code=$?
    [ $code -eq 1 ] || { echo "summary exited $code, not 1, with timing_fast.txt older than the stamp"; return 1; }
    grep -q "^CROSSING TIMING fast NOT RUN" "$work/summary-stale.log" || { echo "no 'CROSSING TIMING fast NOT RUN' line"; return 1; }
    count=$(grep -c "NOT RUN" "$work/summary-stale.log")
    [ "$count" -eq 1 ] || { echo "$count NOT RUN lines, not 1"; return 1; }
    for label in "${judges[@]}"; do
        [ "$label" = "CROSSING TIMING fast" ] && continue
        grep -q "^$label PASS" "$work/summary-stale.log" || { echo "no '$label PASS' line"; return 1; }
    done
}

summary_area_missing() {
    local out=$work/summary-area code
    judge_folder "$out"
    rm "$out/area_seq.txt"
    sh judge/summary.sh "$out" > "$work/summary-area.log" 2>&1
    code=$?
    [ $code -eq 1 ] || { echo "summary (default masters) exited $code, not 1, without area_seq.txt"; return 1; }
    grep -q "^FEEDTHROUGH AREA seq NOT RUN" "$work/summary-area.log" || { echo "no 'FEEDTHROUGH AREA seq NOT RUN' line"; return 1; }
    grep -q "^FEEDTHROUGH AREA lsu PASS" "$work/summary-area.log" || { echo "no 'FEEDTHROUGH AREA lsu PASS' line"; return 1; }
}

summary_fail_verdict() {
    local out=$work/summary-fail code
    judge_folder "$out"
    sed -i 's/^EQUIVALENCE PASS$/EQUIVALENCE FAIL NOT EQUIVALENT/' "$out/equivalence.txt"
    touch -d "$after" "$out/equivalence.txt"
    sh judge/summary.sh "$out" "lane lsu seq" > "$work/summary-fail.log" 2>&1
    code=$?
    [ $code -eq 1 ] || { echo "summary exited $code, not 1, on EQUIVALENCE FAIL"; return 1; }
    grep -q "^EQUIVALENCE FAIL" "$work/summary-fail.log" || { echo "no 'EQUIVALENCE FAIL' line"; return 1; }
}

run_case judge-all-earlier-pass judge_all_after_earlier_pass
run_case summary-all-fresh summary_all_fresh
run_case summary-timing-fast-stale summary_one_stale
run_case summary-area-seq-missing summary_area_missing
run_case summary-equivalence-fail summary_fail_verdict

# Figure checks, sourced as the release figure scripts source them

# figure_check RUN_START COMMAND...: the command's output, then "status N"
figure_check() {
    (
        set -u
        status=0
        if [ -n "$1" ]; then run_start=$1; fi
        shift
        . flow/scripts/figure_checks.sh
        "$@"
        echo "status $status"
    ) 2>&1
}

# expect_status OUTPUT WANTED PATTERN: the status line, and PATTERN in the lines above it
expect_status() {
    local got
    got=$(echo "$1" | tail -n 1)
    [ "$got" = "status $2" ] || { echo "$got, not status $2 ($(echo "$1" | sed '$d' | grep . | tr '\n\t' '  ' | cut -c 1-120))"; return 1; }
    echo "$1" | sed '$d' | grep -q -- "$3" || { echo "output lacks '$3'"; return 1; }
}

# signoff_log FOLDER NAME [LAST]: a log of signoff run NAME whose last line is LAST (none: empty)
signoff_log() {
    mkdir -p "$1/signoff"
    if [ $# -gt 2 ]; then
        printf 'note: drc left out by --only\n%s\n' "$3" > "$1/signoff/$2.log"
    else
        : > "$1/signoff/$2.log"
    fi
}

signoff_one() {
    local wanted=$1 last=$2 build output
    build=$(mktemp -d "$work/signoff.XXXXXX")
    signoff_log "$build" lane-x "$last"
    output=$(figure_check "" signoff_logs "$build" lane-x)
    expect_status "$output" "$wanted" lane-x
}

signoff_empty() {
    local build=$work/signoff-empty output
    signoff_log "$build" lane-x
    output=$(figure_check "" signoff_logs "$build" lane-x)
    expect_status "$output" 1 lane-x
}

signoff_missing() {
    local build=$work/signoff-missing output
    signoff_log "$build" lsu-x "SIGNOFF PASS"
    output=$(figure_check "" signoff_logs "$build" lane-x lsu-x)
    expect_status "$output" 1 lane-x
}

signoff_three() {
    local build=$work/signoff-three output
    signoff_log "$build" lane-x "Killed"
    signoff_log "$build" lsu-x "SIGNOFF ERROR: design file build/x.v names top chip, not chip_drop2_first"
    signoff_log "$build" seq-x "SIGNOFF PASS"
    output=$(figure_check "" signoff_logs "$build" seq-x)
    expect_status "$output" 1 lane-x || return 1
    echo "$output" | grep -q lsu-x || { echo "output does not name lsu-x"; return 1; }
}

# signoff_timed LOG_TIME START_TIME WANTED: a passing log against a run_start file
signoff_timed() {
    local build output
    build=$(mktemp -d "$work/signoff.XXXXXX")
    signoff_log "$build" lane-x "SIGNOFF PASS"
    touch -d "$1" "$build/signoff/lane-x.log"
    touch -d "$2" "$build/start"
    output=$(figure_check "$build/start" signoff_logs "$build" lane-x)
    expect_status "$output" "$3" lane-x
}

signoff_start_absent() {
    local build=$work/signoff-start-absent output
    signoff_log "$build" lane-x "SIGNOFF PASS"
    output=$(figure_check "$build/start" signoff_logs "$build" lane-x)
    expect_status "$output" 0 lane-x
}

# report_timed FUNCTION FILE FIXTURE TIME WANTED PATTERN [ARGUMENT]: a fixture
# report read by a figure check after a run_start stamped at $stamp
report_timed() {
    local check=$1 file=$2 fixture=$3 time=$4 wanted=$5 pattern=$6 folder output
    shift 6
    folder=$(mktemp -d "$work/report.XXXXXX")
    mkdir -p "$(dirname "$folder/$file")"
    cp "$fixture" "$folder/$file"
    touch -d "$time" "$folder/$file"
    touch -d "$stamp" "$folder/start"
    case $check in
        hardening) output=$(figure_check "$folder/start" hardening "$folder" first/x) ;;
        *) output=$(figure_check "$folder/start" "$check" "$folder/$file" "$@") ;;
    esac
    expect_status "$output" "$wanted" "$pattern"
}

# hardening_cell MASTER COLUMN VALUE WANTED PATTERN: the fixture table, fresh,
# with one cell changed
hardening_cell() {
    local table
    table=$(mktemp "$work/figures.XXXXXX")
    awk -F '\t' -v OFS='\t' -v master="$1" -v name="$2" -v value="$3" '
        NR == 1 { for (i = 1; i <= NF; i++) if ($i == name) column = i }
        NR > 1 && $1 == master && column { $column = value; changed = 1 }
        { print }
        END { exit !changed }' "$cases/figures.txt" > "$table" ||
        { echo "the fixture has no $1 row or no $2 column"; return 1; }
    report_timed hardening flow/first/harden/x/figures.txt "$table" "$after" "$4" "$5"
}

printf '# pins of unchanged nets\nPIN MOVES PASS: 0 of 96 pins of unchanged nets moved\n' > "$work/pin_moves.txt"

run_case signoff-pass signoff_one 0 "SIGNOFF PASS"
run_case signoff-open signoff_one 0 "SIGNOFF OPEN (1 pending: lane:timing)"
run_case signoff-partial signoff_one 0 "SIGNOFF PARTIAL (routing, timing)"
run_case signoff-error signoff_one 1 "SIGNOFF ERROR: design file build/x.v names top chip, not chip_drop2_first"
run_case signoff-killed signoff_one 1 "Killed"
run_case signoff-fail signoff_one 1 "SIGNOFF FAIL (timing)"
run_case signoff-other-text signoff_one 1 "Traceback (most recent call last):"
run_case signoff-empty signoff_empty
run_case signoff-expected-missing signoff_missing
run_case signoff-three-logs signoff_three
run_case signoff-stale signoff_timed "$before" "$stamp" 1
run_case signoff-fresh signoff_timed "$after" "$stamp" 0
run_case signoff-run-start-absent signoff_start_absent
run_case verdict-stale report_timed verdict pin_moves.txt "$work/pin_moves.txt" "$before" 1 pin_moves.txt '^PIN MOVES'
run_case verdict-fresh report_timed verdict pin_moves.txt "$work/pin_moves.txt" "$after" 0 "^PIN MOVES PASS" '^PIN MOVES'
run_case show-stale report_timed show connectivity.txt "$cases/judge/connectivity.txt" "$before" 1 connectivity.txt
run_case show-fresh report_timed show connectivity.txt "$cases/judge/connectivity.txt" "$after" 0 "^CONNECTIVITY PASS"
run_case plan-summary-stale report_timed plan_summary report.txt "$cases/plan_report.txt" "$before" 1 report.txt
run_case plan-summary-fresh report_timed plan_summary report.txt "$cases/plan_report.txt" "$after" 0 "^nets planned 2, unplanned 1"
run_case hardening-stale report_timed hardening flow/first/harden/x/figures.txt "$cases/figures.txt" "$before" 1 figures.txt
run_case hardening-fresh report_timed hardening flow/first/harden/x/figures.txt "$cases/figures.txt" "$after" 0 "^lane"
run_case hardening-drc-stale hardening_cell lsu klayout_drc stale 1 STALE
run_case hardening-router-stale hardening_cell seq signoff_router_violations stale 1 STALE
run_case hardening-drc-not-run hardening_cell lane klayout_drc "not run" 1 MISSING
run_case hardening-router-not-run hardening_cell lsu signoff_router_violations "not run" 1 MISSING
run_case hardening-signoff-skip hardening_cell lane signoff_slack "not run" 0 "^lane"

# The signoff target, on a stand-in signoff
#
# The stand-in takes its verdict from a file named after the master, and ends
# as the tool does: PASS, OPEN and PARTIAL exit 0, FAIL 1, ERROR 2. ROOT on
# the command line moves build/signoff into the temporary folder; tests and
# signoff are linked so the Makefile still parses.

fake=$work/fake
mkdir -p "$fake/bin" "$work/root/build"
ln -s "$root/tests" "$work/root/tests"
ln -s "$root/signoff" "$work/root/signoff"
cat > "$fake/bin/signoff" <<EOF
#!/usr/bin/env bash
master=\$(basename "\$2" .toml)
echo "\$*" >> "$fake/calls"
case \$(cat "$fake/\$master") in
    PARTIAL) echo "SIGNOFF PARTIAL (routing)"; exit 0 ;;
    FAIL) echo "SIGNOFF FAIL (routing)"; exit 1 ;;
    ERROR) echo "SIGNOFF ERROR: design file build/x.v names top chip, not chip_drop2_first"; exit 2 ;;
    KILL) kill -9 \$\$ ;;
esac
echo "stand-in signoff: no verdict for \$master"
exit 3
EOF
chmod +x "$fake/bin/signoff"

# Logs the target may write into the repository instead, when ROOT does not move them
repo_logs=()
for master in lane lsu; do
    for path in "$root/build/signoff/$master-x.log" "$root/build/signoff/$master-x"; do
        [ -e "$path" ] || repo_logs+=("$path")
    done
done
repo_signoff_absent=0
[ -d "$root/build/signoff" ] || repo_signoff_absent=1

# signoff_make WANTED MASTERS VERDICT... [-- MAKE_ARGUMENT...]: the target's exit, zero or non-zero
signoff_make() {
    local wanted=$1 masters=$2 code master log last path
    shift 2
    for master in $masters; do echo "$1" > "$fake/$master"; shift; done
    [ "${1:-}" != -- ] || shift
    rm -f "$fake/calls"
    rm -rf "$work/root/build/signoff"
    PATH=$fake/bin:$PATH timeout 120 make -C flow signoff VARIANT=x MASTERS="$masters" CHECKS=routing \
        ROOT="$work/root" "$@" > "$work/signoff-make.log" 2>&1
    code=$?
    log=$work/root/build/signoff/lane-x.log
    [ -f "$log" ] || log=$root/build/signoff/lane-x.log
    last=$(tail -n 1 "$log" 2> /dev/null)
    for path in ${repo_logs[@]+"${repo_logs[@]}"}; do rm -rf "$path"; done
    [ $repo_signoff_absent -eq 0 ] || rmdir "$root/build/signoff" 2> /dev/null
    [ $code -ne 124 ] || { echo "make timed out after 120 s"; return 1; }
    for master in $masters; do
        grep -q "run signoff/$master.toml" "$fake/calls" 2> /dev/null ||
            { echo "make exited $code without running signoff on $master: $(grep -m 1 -iE 'error|\*\*\*' "$work/signoff-make.log")"; return 1; }
    done
    if [ "$(cat "$fake/lane")" = PARTIAL ] && [ "$last" != "SIGNOFF PARTIAL (routing)" ]; then
        echo "the lane log ends '$last', not the stand-in's SIGNOFF PARTIAL"; return 1
    fi
    case $wanted in
        0) [ $code -eq 0 ] || { echo "make exited $code, not 0"; return 1; } ;;
        *) [ $code -ne 0 ] || { echo "make exited 0"; return 1; } ;;
    esac
}

run_case signoff-target-partial signoff_make 0 lane PARTIAL
run_case signoff-target-fail signoff_make 1 lane FAIL
run_case signoff-target-error signoff_make 1 lane ERROR
run_case signoff-target-killed signoff_make 1 lane KILL
run_case signoff-target-fail-ok-fail signoff_make 0 lane FAIL -- SIGNOFF_FAIL_OK=1
run_case signoff-target-fail-ok-error signoff_make 1 lane ERROR -- SIGNOFF_FAIL_OK=1
run_case signoff-target-fail-ok-killed signoff_make 1 lane KILL -- SIGNOFF_FAIL_OK=1
run_case signoff-target-first-of-two-fails signoff_make 1 "lane lsu" FAIL PARTIAL

echo "verdicts: $passed passed, $failed failed"
[ $failed -eq 0 ]
