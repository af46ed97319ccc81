# kahoolawe-ft: tests, the reduced chip end to end, and the full-size runs

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
KFT := $(ROOT)/bin/kahoolawe-ft
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: test unit tiny lint tb tb-small small freeze mutants full baseline plan-first harden-first judge-first

# CI
test: unit tiny lint tb-small small freeze mutants

unit:
	tclsh tests/unit/all.tcl

tiny:
	$(OPENROAD) tests/cases/tiny/check.tcl

lint:
	tests/cases/chip/lint.sh

tb:
	tests/cases/chip/tb/run.sh chip

tb-small:
	tests/cases/chip/tb/run.sh chip_small

# Reduced chip: synthesis and floorplans, plan, replay, audit and equivalence
SMALL := $(BUILD)/small
SMALL_FLOOR := $(BUILD)/flow/reduced/floorplan

small:
	$(MAKE) -C flow floorplan ARRANGEMENT=reduced
	tests/e2e.sh $(SMALL_FLOOR) $(SMALL)

freeze:
	tests/freeze.sh check

mutants:
	tests/mutants/run.sh
