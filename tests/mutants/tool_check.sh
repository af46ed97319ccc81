#!/usr/bin/env bash
# Checks of a planted tool fault: the unit tests, then the tiny chip end to end
set -u
tclsh tests/unit/all.tcl || exit 1
openroad -no_init -no_splash -exit tests/cases/tiny/check.tcl || exit 1
