#!/bin/bash
# Lint of the test chip RTL: generated tops, waiver reasons, Verilator -Wall,
# Yosys elaboration and the register-at-every-boundary rule of each master.
# usage: lint.sh [RTL_DIR] (default: rtl/ beside this script)
set -u

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "${1:-$here/rtl}" && pwd)
work=$(mktemp -d /tmp/chip-lint.XXXXXX)
trap 'rm -rf "$work"' EXIT
failures=0

fail() {
    echo "FAIL: $*"
    failures=$((failures + 1))
}

files() {
    printf 'print:\n\t@echo $(%s)\n' "$1" > "$work/print.mk"
    make --no-print-directory -s -f "$rtl/files.mk" -f "$work/print.mk" print
}

for tool in verilator yosys tclsh make; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
liberty_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
ls "$liberty_dir"/fakeram7_*.lib > /dev/null 2>&1 || { echo "FAIL: no fakeram7 Liberty in $liberty_dir"; exit 1; }

# generated tops
mkdir -p "$work/top"
if ! tclsh "$rtl/gen_top.tcl" "$work/top"; then
    fail "gen_top.tcl"
fi
for top in chip.sv chip_small.sv chip_drop.sv chip_drop2_first.sv chip_drop2_second.sv; do
    cmp -s "$work/top/$top" "$rtl/$top" || fail "$top differs from the output of gen_top.tcl"
done

# every waiver carries a reason on the comment line above it
for f in "$rtl"/*.sv "$rtl"/sram/*.sv; do
    awk -v file="$f" '
        /lint_off/ && previous !~ /^[ \t]*\/\// { print file ":" NR ": waiver without a reason"; bad = 1 }
        { previous = $0 }
        END { exit bad }' "$f" || fail "waiver without a reason in $(basename "$f")"
done

# Verilator
models=$(files SRAM_MODEL_FILES)
verilate() {
    local top=$1 list=$2 params=$3 log="$work/verilator_$1_$4.log"
    local args=()
    for p in $params; do args+=("-G$p"); done
    if ! verilator --lint-only -Wall --top-module "$top" "${args[@]}" $list $models > "$log" 2>&1; then
        fail "verilator $top ($4)"
        grep -E '^%' "$log" | head -20
    fi
}
verilate lane "$(files LANE_FILES)" "" full
verilate lsu  "$(files LSU_FILES)"  "" full
verilate seq  "$(files SEQ_FILES)"  "" full
verilate lane "$(files LANE_FILES)" "$(files LANE_SMALL_PARAMS)" small
verilate lsu  "$(files LSU_FILES)"  "$(files LSU_SMALL_PARAMS)" small
verilate seq  "$(files SEQ_FILES)"  "$(files SEQ_SMALL_PARAMS)" small
verilate lane "$(files LANE_FILES)" "$(files LANE_DROP_PARAMS)" drop
verilate lsu  "$(files LSU_FILES)"  "$(files LSU_DROP_PARAMS)" drop
verilate seq  "$(files SEQ_FILES)"  "$(files SEQ_DROP_PARAMS)" drop
verilate lane "$(files LANE_FILES)" "$(files LANE_DROP2_PARAMS)" drop2
verilate lsu  "$(files LSU_FILES)"  "$(files LSU_DROP2_PARAMS)" drop2
verilate seq  "$(files SEQ_FILES)"  "$(files SEQ_DROP2_PARAMS)" drop2
verilate chip       "$(files CHIP_FILES)"       "" full
verilate chip_small "$(files CHIP_SMALL_FILES)" "" small
verilate chip_drop  "$(files CHIP_DROP_FILES)"  "" drop
verilate chip_drop2_first  "$(files CHIP_DROP2_FIRST_FILES)"  "" drop2
verilate chip_drop2_second "$(files CHIP_DROP2_SECOND_FILES)" "" drop2

# Yosys elaboration and boundary registers. Every input but the clocks must
# drive only flops, and every output must be driven by a flop.
elaborate() {
    local top=$1 list=$2 params=$3 tag=$4 check=$5 log="$work/yosys_$1_$4.log"
    local args=""
    for p in $params; do args="$args -G $p"; done
    {
        for lib in "$liberty_dir"/fakeram7_*.lib; do
            echo "read_liberty -lib $lib"
        done
        echo "read_slang --top $top $args $list"
        echo "hierarchy -check -top $top"
        if [ "$check" = boundary ]; then
            echo "proc"
            echo "flatten"
            echo "opt_clean"
            echo "select -set inputs i:* w:clk %d w:mclk %d"
            echo "select -assert-none @inputs %co1 t:* %i t:\$*dff* %d"
            echo "select -assert-none o:* %ci1 t:* %i t:\$*dff* %d"
        fi
    } > "$work/${top}_$tag.ys"
    if ! yosys -q -l "$log" -s "$work/${top}_$tag.ys" > /dev/null 2>&1; then
        fail "yosys $top ($tag)"
        grep -E -A12 "^ERROR" "$log" | head -30
    fi
}
elaborate lane "$(files LANE_FILES)" "" full boundary
elaborate lsu  "$(files LSU_FILES)"  "" full boundary
elaborate seq  "$(files SEQ_FILES)"  "" full boundary
elaborate lane "$(files LANE_FILES)" "$(files LANE_SMALL_PARAMS)" small boundary
elaborate lsu  "$(files LSU_FILES)"  "$(files LSU_SMALL_PARAMS)" small boundary
elaborate seq  "$(files SEQ_FILES)"  "$(files SEQ_SMALL_PARAMS)" small boundary
elaborate lane "$(files LANE_FILES)" "$(files LANE_DROP_PARAMS)" drop boundary
elaborate lsu  "$(files LSU_FILES)"  "$(files LSU_DROP_PARAMS)" drop boundary
elaborate seq  "$(files SEQ_FILES)"  "$(files SEQ_DROP_PARAMS)" drop boundary
elaborate lane "$(files LANE_FILES)" "$(files LANE_DROP2_PARAMS)" drop2 boundary
elaborate lsu  "$(files LSU_FILES)"  "$(files LSU_DROP2_PARAMS)" drop2 boundary
elaborate seq  "$(files SEQ_FILES)"  "$(files SEQ_DROP2_PARAMS)" drop2 boundary
elaborate chip       "$(files CHIP_FILES)"       "" full read
elaborate chip_small "$(files CHIP_SMALL_FILES)" "" small read
elaborate chip_drop  "$(files CHIP_DROP_FILES)"  "" drop read
elaborate chip_drop2_first  "$(files CHIP_DROP2_FIRST_FILES)"  "" drop2 read
elaborate chip_drop2_second "$(files CHIP_DROP2_SECOND_FILES)" "" drop2 read

if [ $failures -ne 0 ]; then
    echo "chip RTL lint: $failures failure(s)"
    exit 1
fi
echo "chip RTL lint: pass"
