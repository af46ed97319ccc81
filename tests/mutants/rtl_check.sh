#!/usr/bin/env bash
# Checks of a planted RTL fault: lint with the crossing rule, then the reduced
# chip's testbench. Exit 2 when the RTL does not build.
set -u
tests/cases/chip/tb/run.sh chip_small
bench=$?
[ $bench -eq 2 ] && exit 2
tests/cases/chip/lint.sh > lint.log 2>&1
lint=$?
[ $bench -ne 0 ] || [ $lint -ne 0 ] && exit 1
exit 0
