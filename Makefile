# kahoolawe-ft: tests, the reduced chip end to end, and the full-size runs

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
KFT := $(ROOT)/bin/kahoolawe-ft
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: test unit tiny verdicts lint tb tb-small tb-drop tb-drop2 small sdc freeze mutants full baseline plan-first harden-first judge-first \
        power-first drop-first

# CI
test: unit tiny lint tb-small tb-drop tb-drop2 small sdc freeze mutants verdicts

unit:
	tclsh tests/unit/all.tcl

tiny:
	$(OPENROAD) tests/cases/tiny/check.tcl

verdicts:
	tests/verdicts/run.sh

lint:
	tests/cases/chip/lint.sh

tb:
	tests/cases/chip/tb/run.sh chip

tb-small:
	tests/cases/chip/tb/run.sh chip_small

tb-drop:
	tests/cases/chip/tb/run.sh chip_drop

# Both arrangements of the release-2 drop, built side by side because the
# build takes most of the time
tb-drop2:
	@mkdir -p $(BUILD)/tb
	BUILD_DIR=$(BUILD)/tb/chip_drop2_second tests/cases/chip/tb/run.sh chip_drop2_second \
	    > $(BUILD)/tb/chip_drop2_second.out 2>&1 & second=$$!; \
	BUILD_DIR=$(BUILD)/tb/chip_drop2_first tests/cases/chip/tb/run.sh chip_drop2_first; first=$$?; \
	wait $$second; second=$$?; \
	echo "second arrangement:"; grep -E '^(ERROR|FAIL|run.sh)' $(BUILD)/tb/chip_drop2_second.out | head -20; \
	tail -1 $(BUILD)/tb/chip_drop2_second.out; \
	[ $$first -eq 0 ] && [ $$second -eq 0 ]

# Reduced chip: synthesis and floorplans, plan, replay, audit and equivalence
SMALL := $(BUILD)/small
SMALL_FLOOR := $(BUILD)/flow/reduced/floorplan

small:
	$(MAKE) -C flow floorplan ARRANGEMENT=reduced
	tests/e2e.sh $(SMALL_FLOOR) $(SMALL)

sdc: small
	tests/sdc_check.sh $(SMALL_FLOOR)

freeze:
	tests/freeze.sh check

mutants: small
	tests/mutants/run.sh

# Full size, first arrangement (outside CI). KFT_VARIANT names the hardening
# of the tool's outputs.
FIRST_FLOOR := $(BUILD)/flow/first/floorplan
FIRST_PLAN := $(BUILD)/kft/first
FIRST_HARDEN := $(BUILD)/flow/first/harden
KFT_VARIANT ?= kft

full: plan-first harden-first power-first judge-first drop-first replay-first baseline

# PLAN_OPTIONS="NAME VALUE ..." plans an arrangement with settings other
# than the defaults, from a copy of its configuration with those options added
plan_config = $(if $(PLAN_OPTIONS),$(1)/chip-options.cfg,$(1)/chip.cfg)
write_config = $(if $(PLAN_OPTIONS),{ cat $(1)/chip.cfg; printf 'option %s %s\n' $(PLAN_OPTIONS); } > $(1)/chip-options.cfg)

plan-first:
	$(MAKE) -C flow synth floorplan
	$(call write_config,$(FIRST_FLOOR))
	$(KFT) plan $(call plan_config,$(FIRST_FLOOR)) -out $(FIRST_PLAN)
	$(KFT) audit $(call plan_config,$(FIRST_FLOOR)) -masters $(FIRST_PLAN)

harden-first: plan-first
	$(MAKE) harden-kft

# The hardening of a plan already made, in three parts: the routed masters
# with signoff's routing and timing checks, the KLayout deck with the figures
# that count its markers, and the top with the tie strips. HARDEN_SLOT and
# DECK_SLOT may name a command that the hardening and the deck run under
# (flow/scripts/slot.sh).
HARDEN_SLOT ?=
DECK_SLOT ?=
DRC_JOBS ?= 1

harden-kft:
	$(MAKE) route-kft
	$(MAKE) deck-kft
	$(MAKE) top-kft

route-kft:
	$(HARDEN_SLOT) $(MAKE) -C flow harden SOURCE=$(FIRST_PLAN) VARIANT=$(KFT_VARIANT)
	$(MAKE) -C flow signoff VARIANT=$(KFT_VARIANT) CHECKS=routing,timing SIGNOFF_FAIL_OK=1

deck-kft:
	$(DECK_SLOT) $(MAKE) -C flow drc VARIANT=$(KFT_VARIANT) DRC_JOBS=$(DRC_JOBS)
	$(MAKE) -C flow figures VARIANT=$(KFT_VARIANT)

top-kft:
	$(MAKE) -C flow assembly VARIANT=$(KFT_VARIANT) TOPNET=$(FIRST_PLAN)/top.v
	$(MAKE) -C flow tie-strip VARIANT=$(KFT_VARIANT) SOURCE=$(FIRST_PLAN)

# The judged top holds the tie strips, the chip-port pins and the top grid
judge-first:
	$(MAKE) -f judge/judge.mk judge-all JUDGE_NAME=first-$(KFT_VARIANT) HARDENED=$(FIRST_HARDEN)/$(KFT_VARIANT) \
	    TOP_V=$(FIRST_PLAN)/top.v TOP_DEF=$(BUILD)/power/first/$(KFT_VARIANT)/top/top_grid.def TOP_MODULE=chip \
	    CHIP_SDC=$(FIRST_FLOOR)/chip.sdc REF_V="$(FIRST_FLOOR)/chip.v $(FIRST_FLOOR)/lane.v $(FIRST_FLOOR)/lsu.v $(FIRST_FLOOR)/seq.v"

# IR drop of each master and of the top grid against the specification's shares.
# The two goals run one after the other, because both build the masters'
# reports, and side by side under a parent's -j they removed each other's.
# The masters' IR drop is checked even when the top grid misses its share
power-first:
	$(MAKE) -C flow top-grid VARIANT=$(KFT_VARIANT); grid=$$?; \
	    $(MAKE) -C flow ir-drop VARIANT=$(KFT_VARIANT) && test $$grid -eq 0

baseline:
	$(MAKE) -C flow baseline

# Full size, second arrangement (outside CI): the same steps as the first's
SECOND_FLOOR := $(BUILD)/flow/second/floorplan
SECOND_PLAN := $(BUILD)/kft/second
SECOND_HARDEN := $(BUILD)/flow/second/harden

.PHONY: second plan-second route-second deck-second top-second power-second judge-second baseline-second

second: plan-second route-second deck-second top-second power-second judge-second baseline-second

plan-second:
	$(MAKE) -C flow synth floorplan ARRANGEMENT=second
	$(call write_config,$(SECOND_FLOOR))
	$(KFT) plan $(call plan_config,$(SECOND_FLOOR)) -out $(SECOND_PLAN)
	$(KFT) audit $(call plan_config,$(SECOND_FLOOR)) -masters $(SECOND_PLAN)

route-second:
	$(HARDEN_SLOT) $(MAKE) -C flow harden ARRANGEMENT=second SOURCE=$(SECOND_PLAN) VARIANT=$(KFT_VARIANT)
	$(MAKE) -C flow signoff ARRANGEMENT=second VARIANT=$(KFT_VARIANT) CHECKS=routing,timing SIGNOFF_FAIL_OK=1

deck-second:
	$(DECK_SLOT) $(MAKE) -C flow drc ARRANGEMENT=second VARIANT=$(KFT_VARIANT) DRC_JOBS=$(DRC_JOBS)
	$(MAKE) -C flow figures ARRANGEMENT=second VARIANT=$(KFT_VARIANT)

top-second:
	$(MAKE) -C flow assembly ARRANGEMENT=second VARIANT=$(KFT_VARIANT) TOPNET=$(SECOND_PLAN)/top.v
	$(MAKE) -C flow tie-strip ARRANGEMENT=second VARIANT=$(KFT_VARIANT) SOURCE=$(SECOND_PLAN)

power-second:
	$(MAKE) -C flow top-grid ARRANGEMENT=second VARIANT=$(KFT_VARIANT); grid=$$?; \
	    $(MAKE) -C flow ir-drop ARRANGEMENT=second VARIANT=$(KFT_VARIANT) && test $$grid -eq 0

judge-second:
	$(MAKE) -f judge/judge.mk judge-all JUDGE_NAME=second-$(KFT_VARIANT) HARDENED=$(SECOND_HARDEN)/$(KFT_VARIANT) \
	    TOP_V=$(SECOND_PLAN)/top.v TOP_DEF=$(BUILD)/power/second/$(KFT_VARIANT)/top/top_grid.def TOP_MODULE=chip \
	    CHIP_SDC=$(SECOND_FLOOR)/chip.sdc REF_V="$(SECOND_FLOOR)/chip.v $(SECOND_FLOOR)/lane.v $(SECOND_FLOOR)/lsu.v $(SECOND_FLOOR)/seq.v"

baseline-second:
	$(MAKE) -C flow baseline ARRANGEMENT=second

# Netlist drop: the drop's chip planned from the first plan, hardened and
# judged, and its pins compared with the hardening KFT_VARIANT
DROP_FLOOR := $(BUILD)/flow/first-drop/floorplan
DROP_PLAN := $(BUILD)/kft/first-drop
DROP_HARDEN := $(BUILD)/flow/first-drop/harden

drop-first: drop-run drop-pins

drop-run:
	$(MAKE) drop-route
	$(MAKE) drop-deck
	$(MAKE) drop-top

drop-route:
	$(MAKE) -C flow synth floorplan ARRANGEMENT=first-drop
	$(KFT) plan $(DROP_FLOOR)/chip.cfg -out $(DROP_PLAN) -previous $(FIRST_PLAN)/plan.json
	$(KFT) audit $(DROP_FLOOR)/chip.cfg -masters $(DROP_PLAN)
	$(HARDEN_SLOT) $(MAKE) -C flow harden ARRANGEMENT=first-drop SOURCE=$(DROP_PLAN) VARIANT=$(KFT_VARIANT)
	$(MAKE) -C flow signoff ARRANGEMENT=first-drop VARIANT=$(KFT_VARIANT) CHECKS=routing,timing SIGNOFF_FAIL_OK=1

drop-deck:
	$(DECK_SLOT) $(MAKE) -C flow drc ARRANGEMENT=first-drop VARIANT=$(KFT_VARIANT) DRC_JOBS=$(DRC_JOBS)
	$(MAKE) -C flow figures ARRANGEMENT=first-drop VARIANT=$(KFT_VARIANT)

drop-top:
	$(MAKE) -C flow tie-strip ARRANGEMENT=first-drop VARIANT=$(KFT_VARIANT) SOURCE=$(DROP_PLAN)
	$(MAKE) -f judge/judge.mk judge-all JUDGE_NAME=first-drop-$(KFT_VARIANT) HARDENED=$(DROP_HARDEN)/$(KFT_VARIANT) \
	    TOP_V=$(DROP_PLAN)/top.v TOP_DEF=$(BUILD)/top/first-drop/$(KFT_VARIANT)/top.def TOP_MODULE=chip_drop \
	    CHIP_SDC=$(DROP_FLOOR)/chip.sdc REF_V="$(DROP_FLOOR)/chip.v $(DROP_FLOOR)/lane.v $(DROP_FLOOR)/lsu.v $(DROP_FLOOR)/seq.v"

drop-pins:
	$(MAKE) -f judge/judge.mk judge-pin-moves JUDGE_NAME=first-drop-$(KFT_VARIANT) \
	    OLD_PLAN=$(FIRST_PLAN)/plan.json OLD_HARDENED=$(FIRST_HARDEN)/$(KFT_VARIANT) \
	    NEW_PLAN=$(DROP_PLAN)/plan.json HARDENED=$(DROP_HARDEN)/$(KFT_VARIANT)

# Release 2, case B (outside CI): the release-2 drop on the first arrangement,
# planned with -previous from its reference, the release-1 netlist planned and
# hardened on the same drop-sized floorplans (arrangement first-drop2-ref).
# The pins of unchanged nets are compared between the two hardenings.
B_REF_FLOOR := $(BUILD)/flow/first-drop2-ref/floorplan
B_REF_PLAN := $(BUILD)/kft/first-drop2-ref
B_REF_HARDEN := $(BUILD)/flow/first-drop2-ref/harden
B_FLOOR := $(BUILD)/flow/first-drop2/floorplan
B_PLAN := $(BUILD)/kft/first-drop2
B_HARDEN := $(BUILD)/flow/first-drop2/harden

.PHONY: case-b plan-b route-b-ref route-b deck-b top-b power-b judge-b pins-b baseline-b case-c

case-b: plan-b route-b-ref route-b deck-b top-b power-b judge-b pins-b baseline-b

plan-b:
	$(MAKE) -j3 -C flow synth floorplan ARRANGEMENT=first-drop2-ref
	$(MAKE) -j3 -C flow synth floorplan ARRANGEMENT=first-drop2
	$(KFT) plan $(B_REF_FLOOR)/chip.cfg -out $(B_REF_PLAN)
	$(KFT) audit $(B_REF_FLOOR)/chip.cfg -masters $(B_REF_PLAN)
	$(KFT) plan $(B_FLOOR)/chip.cfg -out $(B_PLAN) -previous $(B_REF_PLAN)/plan.json
	$(KFT) audit $(B_FLOOR)/chip.cfg -masters $(B_PLAN)

route-b-ref:
	$(HARDEN_SLOT) $(MAKE) -C flow harden ARRANGEMENT=first-drop2-ref SOURCE=$(B_REF_PLAN) VARIANT=$(KFT_VARIANT)

route-b:
	$(HARDEN_SLOT) $(MAKE) -C flow harden ARRANGEMENT=first-drop2 SOURCE=$(B_PLAN) VARIANT=$(KFT_VARIANT)
	$(MAKE) -C flow signoff ARRANGEMENT=first-drop2 VARIANT=$(KFT_VARIANT) CHECKS=routing,timing SIGNOFF_FAIL_OK=1

deck-b:
	$(DECK_SLOT) $(MAKE) -C flow drc ARRANGEMENT=first-drop2 VARIANT=$(KFT_VARIANT) DRC_JOBS=$(DRC_JOBS)
	$(MAKE) -C flow figures ARRANGEMENT=first-drop2 VARIANT=$(KFT_VARIANT)

top-b:
	$(MAKE) -C flow assembly ARRANGEMENT=first-drop2 VARIANT=$(KFT_VARIANT) TOPNET=$(B_PLAN)/top.v
	$(MAKE) -C flow tie-strip ARRANGEMENT=first-drop2 VARIANT=$(KFT_VARIANT) SOURCE=$(B_PLAN)

power-b:
	$(MAKE) -C flow top-grid ARRANGEMENT=first-drop2 VARIANT=$(KFT_VARIANT); grid=$$?; \
	    $(MAKE) -C flow ir-drop ARRANGEMENT=first-drop2 VARIANT=$(KFT_VARIANT) && test $$grid -eq 0

judge-b:
	$(MAKE) -f judge/judge.mk judge-all JUDGE_NAME=first-drop2-$(KFT_VARIANT) HARDENED=$(B_HARDEN)/$(KFT_VARIANT) \
	    TOP_V=$(B_PLAN)/top.v TOP_DEF=$(BUILD)/power/first-drop2/$(KFT_VARIANT)/top/top_grid.def TOP_MODULE=chip_drop2_first \
	    CHIP_SDC=$(B_FLOOR)/chip.sdc REF_V="$(B_FLOOR)/chip.v $(B_FLOOR)/lane.v $(B_FLOOR)/lsu.v $(B_FLOOR)/seq.v"

pins-b:
	$(MAKE) -f judge/judge.mk judge-pin-moves JUDGE_NAME=first-drop2-$(KFT_VARIANT) \
	    OLD_PLAN=$(B_REF_PLAN)/plan.json OLD_HARDENED=$(B_REF_HARDEN)/$(KFT_VARIANT) \
	    NEW_PLAN=$(B_PLAN)/plan.json HARDENED=$(B_HARDEN)/$(KFT_VARIANT)

baseline-b:
	$(MAKE) -C flow baseline ARRANGEMENT=first-drop2

# Release 2, case C (outside CI): the drop on the second arrangement, planned
# only, with -previous from the release-1 netlist planned on the same
# floorplans; its pins are compared on the plans' DEFs.
C_REF_FLOOR := $(BUILD)/flow/second-drop2-ref/floorplan
C_REF_PLAN := $(BUILD)/kft/second-drop2-ref
C_FLOOR := $(BUILD)/flow/second-drop2/floorplan
C_PLAN := $(BUILD)/kft/second-drop2

case-c:
	$(MAKE) -j3 -C flow synth floorplan ARRANGEMENT=second-drop2-ref
	$(MAKE) -j3 -C flow synth floorplan ARRANGEMENT=second-drop2
	$(KFT) plan $(C_REF_FLOOR)/chip.cfg -out $(C_REF_PLAN)
	$(KFT) audit $(C_REF_FLOOR)/chip.cfg -masters $(C_REF_PLAN)
	$(KFT) plan $(C_FLOOR)/chip.cfg -out $(C_PLAN) -previous $(C_REF_PLAN)/plan.json
	$(KFT) audit $(C_FLOOR)/chip.cfg -masters $(C_PLAN)
	mkdir -p $(BUILD)/judge/second-drop2
	tclsh judge/pin_moves.tcl -old-plan $(C_REF_PLAN)/plan.json -new-plan $(C_PLAN)/plan.json \
	    -old $(C_REF_PLAN) -new $(C_PLAN) -layout plan -out $(BUILD)/judge/second-drop2/pin_moves.txt

# The first arrangement planned by the current tool, then replayed on a
# reshaped column and on swapped column partitions, with fresh floorplans of
# the changed masters (outside CI)
REPLAY := $(BUILD)/replay

.PHONY: replay-first
replay-first:
	$(MAKE) -C flow synth floorplan
	rm -rf $(REPLAY)/plan
	$(KFT) plan $(FIRST_FLOOR)/chip.cfg -out $(REPLAY)/plan
	tests/replay/run.sh $(FIRST_FLOOR) $(REPLAY)/plan $(REPLAY)

# Release run: every result above from committed files, in one make from an
# empty build/. Synthesis, floorplans and the plan come first; then the tool's
# hardening with its top, grid and judges, the netlist drop, the three
# baseline runs and the replays go side by side. At most RELEASE_HARDENINGS
# hardenings run at once, since nine detailed routes took 44 GB, and each
# starts only with 8 GB free. A hardening's KLayout deck runs its three
# masters side by side, at about 2 GB a process. The drop's pin comparison
# comes last, and RELEASE gets the commit and every figure.
RELEASE := $(BUILD)/release
RELEASE_HARDENINGS ?= 3
SLOT := $(ROOT)/flow/scripts/slot.sh
RELEASE_SLOTS = HARDEN_SLOT="$(SLOT) $(RELEASE)/locks/harden $(RELEASE_HARDENINGS) 8" \
    DECK_SLOT="$(SLOT) $(RELEASE)/locks/deck 3 10" DRC_JOBS=3
# The boundary DRC judge took over an hour beside the other branches
RELEASE_JUDGES = JUDGE_TIMEOUT=7200

.PHONY: release release-floorplans release-branches release-kft release-drop release-replay \
        release-figures harden-kft route-kft deck-kft top-kft drop-run drop-route drop-deck drop-top drop-pins

release:
	mkdir -p $(RELEASE)
	git -C $(ROOT) rev-parse HEAD > $(RELEASE)/commit
	git -C $(ROOT) status --porcelain > $(RELEASE)/status
	date -u +%s > $(RELEASE)/start
	$(MAKE) release-floorplans
	$(MAKE) plan-first
	$(MAKE) -C flow baseline-source
	-$(MAKE) -k -j6 release-branches
	-$(MAKE) drop-pins
	$(MAKE) release-figures

# Two commands side by side in one recipe line, which fails if either fails
beside = $(1) & other=$$!; $(2); status=$$?; wait $$other && test $$status -eq 0

# The two arrangements side by side, each with its masters side by side
release-floorplans:
	$(call beside,$(MAKE) -j3 -C flow synth floorplan ARRANGEMENT=first-drop > $(RELEASE)/floorplans-drop.log 2>&1,\
	    $(MAKE) -j3 -C flow synth floorplan > $(RELEASE)/floorplans.log 2>&1)

release-branches: release-kft release-drop release-baseline-1 release-baseline-2 release-baseline-3 release-replay

# A branch's deck runs beside its top and judges, which do not read it. A
# miss in the IR-drop check still lets the judges run, since they need only
# the top grid, and the branch then fails.
release-kft:
	$(MAKE) route-kft $(RELEASE_SLOTS) > $(RELEASE)/kft.log 2>&1
	$(call beside,$(MAKE) deck-kft $(RELEASE_SLOTS) > $(RELEASE)/kft-deck.log 2>&1,\
	    { $(MAKE) top-kft && { $(MAKE) power-first; power=$$?; $(MAKE) judge-first $(RELEASE_JUDGES) && test $$power -eq 0; }; } \
	    >> $(RELEASE)/kft.log 2>&1)

release-drop:
	$(MAKE) drop-route $(RELEASE_SLOTS) > $(RELEASE)/drop.log 2>&1
	$(call beside,$(MAKE) drop-deck $(RELEASE_SLOTS) > $(RELEASE)/drop-deck.log 2>&1,\
	    $(MAKE) drop-top $(RELEASE_JUDGES) >> $(RELEASE)/drop.log 2>&1)

release-baseline-%:
	$(MAKE) -C flow baseline-run RUN=$* $(RELEASE_SLOTS) > $(RELEASE)/baseline-$*.log 2>&1

release-replay:
	$(MAKE) replay-first > $(RELEASE)/replay.log 2>&1

release-figures:
	date -u +%s > $(RELEASE)/end
	flow/scripts/release_figures.sh $(BUILD) $(KFT_VARIANT) > $(RELEASE)/figures.txt; status=$$?; cat $(RELEASE)/figures.txt; exit $$status

# Release 2: cases A, B and C with their baselines, and the first arrangement
# again with its baselines, since its plan changed after release 1 (its
# budgets) and so did the flow's hold repair. Every step leaves a stamp in RELEASE2/done
# when it succeeds, so a later sitting of the same commit resumes where the
# last one stopped; a build folder of another commit is refused. A hardening
# that stopped part-way also resumes, a master at a time.
RELEASE2 := $(BUILD)/release2
STAMP = $(RELEASE2)/done

# step NAME COMMAND: the command, unless an earlier sitting finished it
step = if [ -f $(STAMP)/$(1) ]; then echo "release2: $(1) finished earlier"; else \
    echo "release2: $(1)"; { $(2); } > $(RELEASE2)/$(1).log 2>&1 && touch $(STAMP)/$(1) || \
    { echo "release2: $(1) failed, see $(RELEASE2)/$(1).log"; false; }; fi

# The baseline branches are not listed here: make skips the pattern rules
# of a phony target and would count them done without running them.
.PHONY: release2 release2-start release2-plans release2-branches release2-figures \
        r2-first r2-a r2-b r2-b-ref

release2:
	$(MAKE) release2-start
	$(MAKE) release2-plans
	-$(MAKE) -k -j13 release2-branches
	@$(call step,pins-b,$(MAKE) pins-b)
	$(MAKE) release2-figures

release2-start:
	mkdir -p $(STAMP)
	@head=$$(git -C $(ROOT) rev-parse HEAD); \
	    if [ -f $(RELEASE2)/commit ] && [ "$$(cat $(RELEASE2)/commit)" != "$$head" ]; then \
	        echo "release2: $(RELEASE2) holds commit $$(cat $(RELEASE2)/commit), not $$head; remove it to start again"; exit 1; fi; \
	    test -f $(RELEASE2)/commit || { echo $$head > $(RELEASE2)/commit; date -u +%s > $(RELEASE2)/start; }; \
	    git -C $(ROOT) status --porcelain >> $(RELEASE2)/status; \
	    echo "sitting $$(date -u +%s)" >> $(RELEASE2)/sittings

release2-plans:
	@$(call step,plan-first,$(MAKE) plan-first)
	@$(call step,plan-second,$(MAKE) plan-second)
	@$(call step,plan-b,$(MAKE) plan-b)
	@$(call step,case-c,$(MAKE) case-c)
	@$(call step,baseline-sources,$(MAKE) -C flow baseline-source && \
	    $(MAKE) -C flow baseline-source ARRANGEMENT=second && \
	    $(MAKE) -C flow synth floorplan baseline-source ARRANGEMENT=first-drop2)

release2-branches: r2-first r2-a r2-b r2-b-ref r2-first-baseline-1 r2-first-baseline-2 r2-first-baseline-3 \
    r2-a-baseline-1 r2-a-baseline-2 r2-a-baseline-3 r2-b-baseline-1 r2-b-baseline-2 r2-b-baseline-3

# A branch's deck runs beside its top and judges, which do not read it. The
# grid, signoff's top checks and the judges each run whatever the others
# gave, and the top step is done only when all three pass.
top_step = $(MAKE) $(1) && { $(MAKE) $(2); power=$$?; \
    $(MAKE) -C flow signoff-top ARRANGEMENT=$(3) VARIANT=$(KFT_VARIANT) SIGNOFF_FAIL_OK=1; top=$$?; \
    $(MAKE) $(4) $(RELEASE_JUDGES) && test $$power -eq 0 && test $$top -eq 0; }

r2-first:
	@$(call step,route-first,$(MAKE) route-kft $(RELEASE_SLOTS))
	@$(call beside,$(call step,deck-first,$(MAKE) deck-kft $(RELEASE_SLOTS)),\
	    $(call step,top-first,$(call top_step,top-kft,power-first,first,judge-first)))

r2-a:
	@$(call step,route-a,$(MAKE) route-second $(RELEASE_SLOTS))
	@$(call beside,$(call step,deck-a,$(MAKE) deck-second $(RELEASE_SLOTS)),\
	    $(call step,top-a,$(call top_step,top-second,power-second,second,judge-second)))

r2-b:
	@$(call step,route-b,$(MAKE) route-b $(RELEASE_SLOTS))
	@$(call beside,$(call step,deck-b,$(MAKE) deck-b $(RELEASE_SLOTS)),\
	    $(call step,top-b,$(call top_step,top-b,power-b,first-drop2,judge-b)))

r2-b-ref:
	@$(call step,route-b-ref,$(MAKE) route-b-ref $(RELEASE_SLOTS))

r2-first-baseline-%:
	@$(call step,first-baseline-$*,$(MAKE) -C flow baseline-run RUN=$* $(RELEASE_SLOTS))

r2-a-baseline-%:
	@$(call step,a-baseline-$*,$(MAKE) -C flow baseline-run ARRANGEMENT=second RUN=$* $(RELEASE_SLOTS))

r2-b-baseline-%:
	@$(call step,b-baseline-$*,$(MAKE) -C flow baseline-run ARRANGEMENT=first-drop2 RUN=$* $(RELEASE_SLOTS))

release2-figures:
	date -u +%s > $(RELEASE2)/end
	flow/scripts/release2_figures.sh $(BUILD) $(KFT_VARIANT) > $(RELEASE2)/figures.txt; status=$$?; \
	    cat $(RELEASE2)/figures.txt; exit $$status
