#!/bin/bash
# Build and run the chip testbench in Verilator.
# Usage: run.sh [chip|chip_small|chip_drop|chip_drop2_first|chip_drop2_second] [+test=PART] [+seed=N]
# +test=PART runs only the test cases whose names contain PART.
# RTL_DIR points the bench at another copy of the RTL (default ../rtl), BUILD_DIR moves the build
# (default build/tb/CONFIG). The last line is "N passed, N failed"; the exit status is 0 only when
# every test case ran and passed.
set -eu -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
config=${1:-chip}
[ $# -gt 0 ] && shift
case $config in
  chip) defines= ;;
  small|chip_small) config=chip_small; defines=-DCHIP_SMALL ;;
  drop|chip_drop) config=chip_drop; defines=-DCHIP_DROP ;;
  chip_drop2_first) defines="-DCHIP_DROP2 -DCHIP_DROP2_FIRST" ;;
  chip_drop2_second) defines="-DCHIP_DROP2 -DCHIP_DROP2_SECOND" ;;
  *) echo "run.sh: unknown configuration $config" >&2; exit 2 ;;
esac
rtl=$(cd "${RTL_DIR:-$here/../rtl}" && pwd)
build=${BUILD_DIR:-$root/build/tb/$config}
mkdir -p "$build"

# Source lists come from the RTL's own make fragment
top_files=CHIP_FILES
[ $config = chip_small ] && top_files=CHIP_SMALL_FILES
[ $config = chip_drop ] && top_files=CHIP_DROP_FILES
[ $config = chip_drop2_first ] && top_files=CHIP_DROP2_FIRST_FILES
[ $config = chip_drop2_second ] && top_files=CHIP_DROP2_SECOND_FILES
files=$(printf 'print:\n\t@echo $(%s) $(SRAM_MODEL_FILES)\n' $top_files |
        make -s --no-print-directory -f "$rtl/files.mk" -f - print)
[ -n "$files" ] || { echo "run.sh: no RTL files found in $rtl/files.mk" >&2; exit 2; }

# The C++ is compiled without optimization: the build takes far longer than the short runs.
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  --x-assign unique --x-initial unique $defines \
  --top-module tb_chip -Mdir "$build/obj" -o tb_chip \
  "$here/tb_pkg.sv" "$here/tb_programs.sv" "$here/tb_mem.sv" $files "$here/tb_chip.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "run.sh: build failed" >&2; exit 2; }

seed=1
for arg in "$@"; do
  case $arg in +seed=*) seed=${arg#+seed=} ;; esac
done

rc=0
timeout "${TB_TIMEOUT:-1200}" "$build/obj/tb_chip" +seed=$seed +verilator+seed+$seed \
  +verilator+rand+reset+2 "$@" 2>&1 | tee "$build/run.log" || rc=$?

# The counts are taken from the log, so a run that stops early still reports the test it was in
passed=$(grep -c '^PASS ' "$build/run.log" || true)
failed=$(grep -c '^FAIL ' "$build/run.log" || true)
started=$(grep -c '^---- ' "$build/run.log" || true)
if [ $((passed + failed)) -lt "$started" ]; then
  echo "run.sh: the testbench stopped inside a test case"
  failed=$((started - passed))
fi
if ! grep -q '^[0-9]* passed, [0-9]* failed$' "$build/run.log"; then
  echo "run.sh: the testbench did not finish"
  [ "$failed" -gt 0 ] || failed=1
fi
if [ $rc -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "run.sh: the testbench exited with status $rc"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
