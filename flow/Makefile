# Partition floorplans, hardening and the stock baseline of the test chip
#
#   make -C flow synth floorplan              first arrangement, synthesis and floorplan DEFs
#   make -C flow floorplan ARRANGEMENT=reduced    the reduced configuration for CI
#   make -C flow harden SOURCE=DIR VARIANT=NAME   the three masters side by side
#   make -C flow baseline                     stock pins, shortest-path feedthroughs, three perturbed hardenings
#   make -C flow baseline-run RUN=N           one of them
#   make -C flow drc VARIANT=NAME             the flow's KLayout deck on each master (DRC_JOBS at a time)
#   make -C flow signoff VARIANT=NAME         signoff's routing, DRC and timing checks of one hardening
#   make -C flow signoff-top VARIANT=NAME     signoff's routing and placement checks of its top with the grid
#   make -C flow hold-eco VARIANT=NAME MASTER=NAME    hold repair of one routed master, then route and finish again
#   make -C flow figures VARIANT=NAME         DRC, WNS and area of one hardening
#   make -C flow assembly VARIANT=NAME TOPNET=FILE    unjoined nets of the assembled chip
#   make -C flow tie-strip VARIANT=NAME SOURCE=DIR    the top's chip ports and tie strips placed, powered and routed
#   make -C flow top-grid VARIANT=NAME        the top grid on that tie-strip top (TOP_NAME), and its IR drop

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(FLOW_DIR)/..)
ARRANGEMENT ?= first
include $(FLOW_DIR)/$(ARRANGEMENT).mk
include $(ROOT)/tests/cases/chip/rtl/files.mk

BUILD ?= $(ROOT)/build/flow/$(ARRANGEMENT)
CASE := $(ROOT)/tests/cases/chip
SDC_DIR ?= $(CASE)/sdc
FLOORPLAN ?= $(CASE)/floorplan/$(ARRANGEMENT).tcl
MASTERS := lane lsu seq
SYNTH := $(BUILD)/synth/results/asap7
FLOOR := $(BUILD)/floorplan

RTL_lane := $(LANE_FILES)
RTL_lsu := $(LSU_FILES)
RTL_seq := $(SEQ_FILES)

# ORFS runs one job at a time: under -j it builds 1_2_yosys.v and 1_2_yosys.sdc
# in two synthesis processes at once, which corrupt each other's mem.json.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/orfs.mk ARRANGEMENT=$(ARRANGEMENT) FLOORPLAN=$(FLOORPLAN)
OPENROAD = openroad -no_init -no_splash -exit

.PHONY: clock synth size floorplan top harden hold-eco baseline baseline-run baseline-source drc signoff signoff-top figures \
    assembly clean FORCE
.SECONDARY:
.SECONDEXPANSION:

# Synthesis

synth: $(foreach master,$(MASTERS),$(SYNTH)/$(master)/base/1_2_yosys.v)

# A stage is redone when the content of its inputs changes (inputs.sh keeps a
# checksum beside its output), because a fresh checkout gives every file a new date.
INPUTS = $(FLOW_DIR)/scripts/inputs.sh
SYNTH_INPUTS = $(SDC_DIR)/$*.sdc $(FLOW_DIR)/orfs.mk $(RTL_$*)

$(SYNTH)/%/base/1_2_yosys.v: FORCE
	@$(INPUTS) same $@.inputs $(SYNTH_INPUTS) && test -f $@ || { \
	    $(ORFS) WORK_HOME=$(BUILD)/synth MASTER=$* SDC=$(SDC_DIR)/$*.sdc VERILOG_FILES="$(RTL_$*)" synth && \
	    $(INPUTS) keep $@.inputs $(SYNTH_INPUTS); }

# Clock derivation: every master synthesized at a trial period, then the lane
# floorplanned and placed alone with the stock repair, and timed at the slow corner
CLOCK := $(ROOT)/build/flow/clock
TRIAL ?= 300

clock:
	mkdir -p $(CLOCK)/sdc
	for master in $(MASTERS); do \
	    sed 's/^set clk_period .*/set clk_period $(TRIAL)/' $(CASE)/sdc/$$master.sdc > $(CLOCK)/sdc/$$master.new; \
	    cmp -s $(CLOCK)/sdc/$$master.new $(CLOCK)/sdc/$$master.sdc || mv $(CLOCK)/sdc/$$master.new $(CLOCK)/sdc/$$master.sdc; done
	$(MAKE) -j3 size BUILD=$(CLOCK) SDC_DIR=$(CLOCK)/sdc FLOORPLAN=$(CLOCK)/floorplan.tcl
	$(ORFS) WORK_HOME=$(CLOCK)/synth MASTER=lane SDC=$(CLOCK)/sdc/lane.sdc VERILOG_FILES="$(RTL_lane)" \
	    FLOORPLAN=$(CLOCK)/floorplan.tcl place
	ODB=$(CLOCK)/synth/results/asap7/lane/base/3_place.odb SDC=$(CLOCK)/sdc/lane.sdc \
	    $(OPENROAD) $(FLOW_DIR)/scripts/clock_report.tcl > $(CLOCK)/report.txt; \
	    status=$$?; cat $(CLOCK)/report.txt; exit $$status

# Sizes and macro places, written into the committed parameter file
SIZE_RULES ?= $(CASE)/floorplan/$(ARRANGEMENT).in.tcl

size: synth
	tclsh $(FLOW_DIR)/scripts/size_floorplan.tcl $(SIZE_RULES) $(SYNTH) $(FLOORPLAN)

# Floorplan DEFs and netlists of the masters, the top DEF, netlist and SDC

floorplan: $(foreach master,$(MASTERS),$(FLOOR)/$(master).def $(FLOOR)/$(master).v) top

# The synthesis results are touched in order first, so that ORFS does not
# redo synthesis for sources that only have new dates.
FLOOR_INPUTS = $(SYNTH)/$*/base/1_2_yosys.v $(FLOORPLAN) $(FLOW_DIR)/scripts/macros.tcl \
    $(FLOW_DIR)/scripts/write_floorplan.tcl

$(FLOOR)/%.def: $(SYNTH)/%/base/1_2_yosys.v FORCE
	@$(INPUTS) same $@.inputs $(FLOOR_INPUTS) && test -f $@ || { \
	    rm -f $(SYNTH)/$*/base/2_* && \
	    for file in 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc; do \
	        touch $(SYNTH)/$*/base/$$file; done && \
	    $(ORFS) WORK_HOME=$(BUILD)/synth MASTER=$* SDC=$(SDC_DIR)/$*.sdc \
	        VERILOG_FILES="$(RTL_$*)" $(SYNTH)/$*/base/2_2_floorplan_macro.odb && \
	    mkdir -p $(FLOOR) && \
	    FLOORPLAN_ODB=$(SYNTH)/$*/base/2_2_floorplan_macro.odb FLOORPLAN_DEF=$@ \
	        $(OPENROAD) $(FLOW_DIR)/scripts/write_floorplan.tcl > $(FLOOR)/$*.def.log && \
	    $(INPUTS) keep $@.inputs $(FLOOR_INPUTS); }

$(FLOOR)/%.v: $(SYNTH)/%/base/1_2_yosys.v
	mkdir -p $(FLOOR)
	cp $< $@

top: $(FLOOR)/chip.v $(FLOOR)/top.def $(FLOOR)/chip.sdc $(FLOOR)/chip.cfg

$(FLOOR)/chip.v: FORCE
	@$(INPUTS) same $@.inputs $(TOP_FILES) $(FLOW_DIR)/scripts/top_netlist.tcl && test -f $@ || { \
	    mkdir -p $(FLOOR) && \
	    TOP=$(TOP) TOP_FILES="$(TOP_FILES)" OUT=$@ yosys -q -c $(FLOW_DIR)/scripts/top_netlist.tcl > $@.log && \
	    $(INPUTS) keep $@.inputs $(TOP_FILES) $(FLOW_DIR)/scripts/top_netlist.tcl; }

$(FLOOR)/top.def: $(FLOOR)/chip.v FORCE
	@$(INPUTS) same $@.inputs $(FLOOR)/chip.v $(FLOORPLAN) $(FLOW_DIR)/scripts/top_def.tcl && test -f $@ || { \
	    tclsh $(FLOW_DIR)/scripts/top_def.tcl $(FLOORPLAN) $(FLOOR)/chip.v $(TOP) $@ && \
	    $(INPUTS) keep $@.inputs $(FLOOR)/chip.v $(FLOORPLAN) $(FLOW_DIR)/scripts/top_def.tcl; }

$(FLOOR)/chip.sdc: FORCE
	@mkdir -p $(FLOOR)
	@cmp -s $(SDC_DIR)/chip.sdc $@ || cp $(SDC_DIR)/chip.sdc $@

$(FLOOR)/chip.cfg: FORCE
	@$(INPUTS) same $@.inputs $(FLOORPLAN) $(FLOW_DIR)/scripts/tool_config.tcl && test -f $@ || { \
	    tclsh $(FLOW_DIR)/scripts/tool_config.tcl $(FLOORPLAN) $(TOP) "$(foreach master,$(MASTERS),$(SRAMS_$(master)))" $@ && \
	    $(INPUTS) keep $@.inputs $(FLOORPLAN) $(FLOW_DIR)/scripts/tool_config.tcl; }

# Hardening of one source folder: MASTER.v and MASTER.sdc, optionally MASTER.pins.def,
# MASTER.changes.tcl and MASTER.dont_touch. PERTURB=N (2, 3, ...) renames the
# anonymous cells and nets in a seeded order before placement; 1 keeps the netlist.

HARDEN := $(BUILD)/harden/$(VARIANT)

harden:
	@test -n "$(SOURCE)" -a -n "$(VARIANT)" || (echo "harden needs SOURCE=DIR and VARIANT=NAME"; exit 1)
	$(MAKE) -j3 $(foreach master,$(MASTERS),$(HARDEN)/$(master).done)

# The source folder is taken as it is: a hardening never remakes its inputs, so
# an edit of the RTL or the flow cannot change the netlist between reruns.
$(HARDEN)/%.done:
	test -f $(SOURCE)/$*.v -a -f $(SOURCE)/$*.sdc
	mkdir -p $(HARDEN)/input
	cp $(SOURCE)/$*.sdc $(HARDEN)/input/$*.sdc
	$(if $(PERTURB),tclsh $(FLOW_DIR)/scripts/permute.tcl $(PERTURB) $(SOURCE)/$*.v $(HARDEN)/input/$*.v,cp $(SOURCE)/$*.v $(HARDEN)/input/$*.v)
	date +%s > $(HARDEN)/$*.start
	# One make per stage, because this ORFS names some stage outputs only as
	# prerequisites. Synthesis copies the netlist with its old date, so the
	# results are touched in order to keep later stages from redoing it.
	for stage in synth touch 2_1_floorplan floorplan place cts grt route finish; do \
	    if [ $$stage = touch ]; then \
	        cd $(HARDEN)/results/asap7/$*/base && touch 1_1_yosys_canonicalize.rtlil && touch 1_2_yosys.v && \
	        touch 1_2_yosys.sdc && touch 1_synth.odb && touch 1_synth.sdc && cd - > /dev/null || exit 1; \
	        continue; fi; \
	    $(ORFS) WORK_HOME=$(HARDEN) MASTER=$* NETLIST=$(HARDEN)/input/$*.v \
	    SDC=$(HARDEN)/input/$*.sdc PINS=$(wildcard $(SOURCE)/$*.pins.def) CHANGES=$(wildcard $(SOURCE)/$*.changes.tcl) \
	    DONT_TOUCH=$(wildcard $(SOURCE)/$*.dont_touch) $$stage >> $(HARDEN)/$*.log 2>&1 || exit 1; done
	echo $$(( $$(date +%s) - $$(cat $(HARDEN)/$*.start) )) > $(HARDEN)/$*.seconds
	touch $@

# Hold repair of one routed master of a hardening, in place: extraction, hold
# timed with the SPEF at each corner, hold buffers wherever the fast corner's
# slack is under ROUTE_HOLD_MARGIN ps, a new route (scripts/route_hold.tcl),
# then fill, the final report and the GDS. The hardening's later results
# (deck, figures, signoff, judges) are then out of date. It is not part of
# `harden`: the release ran without it.
ROUTE_HOLD_MARGIN ?= 10

hold-eco:
	@test -n "$(VARIANT)" -a -n "$(MASTER)" || (echo "hold-eco needs VARIANT=NAME and MASTER=NAME"; exit 1)
	test -f $(HARDEN)/results/asap7/$(MASTER)/base/5_2_route.odb
	rm -f $(HARDEN)/$(MASTER).done
	for stage in run route finish; do \
	    $(ORFS) WORK_HOME=$(HARDEN) MASTER=$(MASTER) NETLIST=$(HARDEN)/input/$(MASTER).v SDC=$(HARDEN)/input/$(MASTER).sdc \
	    ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) RUN_SCRIPT=$(FLOW_DIR)/scripts/route_hold.tcl RUN_LOG_NAME_STEM=5_2_route_hold \
	    $$stage >> $(HARDEN)/$(MASTER).log 2>&1 || exit 1; done
	grep FLW-096 $(HARDEN)/logs/asap7/$(MASTER)/base/5_2_route_hold.log
	touch $(HARDEN)/$(MASTER).done

# Baseline: the stock pin placer on each master alone, and a dedicated feedthrough
# for every net at every partition its shortest path crosses

BASELINE := $(BUILD)/baseline

baseline-source: $(BASELINE)/source/lane.v

BASELINE_INPUTS = $(foreach master,$(MASTERS),$(FLOOR)/$(master).def $(FLOOR)/$(master).v $(CASE)/sdc/$(master).sdc) \
    $(FLOOR)/chip.v $(FLOOR)/top.def $(FLOW_DIR)/baseline/feedthrough.tcl

$(BASELINE)/source/lane.v: $(foreach master,$(MASTERS),$(FLOOR)/$(master).def $(FLOOR)/$(master).v) \
    $(FLOOR)/chip.v $(FLOOR)/top.def FORCE
	@$(INPUTS) same $@.inputs $(BASELINE_INPUTS) && test -f $@ || { \
	    tclsh $(FLOW_DIR)/baseline/feedthrough.tcl -top $(FLOOR)/chip.v -module $(TOP) -def $(FLOOR)/top.def \
	        -masters "$(MASTERS)" -netlists $(FLOOR) -sdc $(CASE)/sdc -out $(BASELINE)/source && \
	    $(INPUTS) keep $@.inputs $(BASELINE_INPUTS); }

baseline: baseline-source
	for run in 1 2 3; do $(MAKE) baseline-run RUN=$$run || exit 1; done

# One baseline run, RUN=1, 2 or 3. HARDEN_SLOT and DECK_SLOT may name a
# command that the hardening and the deck run under (scripts/slot.sh), so that
# several runs side by side take turns at them.
HARDEN_SLOT ?=
DECK_SLOT ?=

# A master that the stock flow cannot harden fails the run, but the masters
# that it hardened still get their checks and figures, and only the assembly
# is left out.
baseline-run: baseline-source
	@test -n "$(RUN)" || (echo "baseline-run needs RUN=N"; exit 1)
	$(HARDEN_SLOT) $(MAKE) harden SOURCE=$(BASELINE)/source VARIANT=baseline-$(RUN) PERTURB=$(RUN); status=$$?; \
	    hardened="$$(for master in $(MASTERS); do test -f $(BUILD)/harden/baseline-$(RUN)/$$master.done && printf '%s ' $$master; done)"; \
	    test -n "$$hardened" || exit 1; \
	    $(MAKE) signoff VARIANT=baseline-$(RUN) CHECKS=routing MASTERS="$$hardened" SIGNOFF_FAIL_OK=1 && \
	    $(DECK_SLOT) $(MAKE) drc VARIANT=baseline-$(RUN) MASTERS="$$hardened" && \
	    $(MAKE) figures VARIANT=baseline-$(RUN) MASTERS="$$hardened" || exit 1; \
	    test $$status -eq 0 || { echo "baseline-$(RUN): hardened only $$hardened"; exit $$status; }
	$(MAKE) assembly VARIANT=baseline-$(RUN) TOPNET=$(BASELINE)/source/$(TOP).v

# The flow's KLayout deck on each master of one hardening, DRC_JOBS masters at
# a time (one by default: a master's deck takes about 8 GB). Run as shipped,
# its two ACTIVE.LUP.1 rules took an hour each and 16 GB on lsu in deep mode,
# so they run flat in a second process beside the rest of the deck
# (scripts/split_deck.sh). The count is the sum of both reports.
DRC_JOBS ?= 1

drc:
	@test -n "$(VARIANT)" || (echo "drc needs VARIANT=NAME"; exit 1)
	$(FLOW_DIR)/scripts/split_deck.sh $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc $(HARDEN)/deck
	$(MAKE) -j$(DRC_JOBS) --no-print-directory $(foreach master,$(MASTERS),deck-$(master))
	@for master in $(MASTERS); do dir=$(HARDEN)/reports/asap7/$$master/base; \
	    echo "$$master $$(grep -c '<item>' $$dir/6_drc_main.lyrdb) + $$(grep -c '<item>' $$dir/6_drc_lup.lyrdb) markers"; done

deck-%: FORCE
	@test -n "$(VARIANT)" || (echo "deck-$* needs VARIANT=NAME"; exit 1)
	dir=$(HARDEN)/reports/asap7/$*/base; logs=$(HARDEN)/logs/asap7/$*/base; \
	    gds=$(HARDEN)/results/asap7/$*/base/6_final.gds; \
	    rm -f $$dir/6_drc.lyrdb $$dir/6_drc_main.lyrdb $$dir/6_drc_lup.lyrdb; \
	    klayout -zz -rd in_gds=$$gds -rd report_file=$$dir/6_drc_main.lyrdb -r $(HARDEN)/deck/main.lydrc > $$logs/6_drc.log 2>&1 & main=$$!; \
	    klayout -zz -rd in_gds=$$gds -rd report_file=$$dir/6_drc_lup.lyrdb -r $(HARDEN)/deck/lup.lydrc > $$logs/6_drc_lup.log 2>&1 || exit 1; \
	    wait $$main

# signoff's routing, DRC and timing checks of one hardening, a master at a time.
# The KLayout deck alone takes most of an hour a master: CHECKS=routing,timing
# leaves it out. The target fails when any master's run does not pass.
# SIGNOFF_FAIL_OK=1 lets a SIGNOFF FAIL verdict (exit 1) through for the
# full-size runs, whose figure scripts report it as a miss, while an ERROR
# (exit 2), a kill or a crash still fails.
CHECKS ?= routing,drc,timing
SIGNOFF_NAME = $(VARIANT)$(if $(filter-out first,$(ARRANGEMENT)),-$(ARRANGEMENT))
SIGNOFF_FAIL_OK ?=

signoff:
	@test -n "$(VARIANT)" || (echo "signoff needs VARIANT=NAME"; exit 1)
	mkdir -p $(ROOT)/build/signoff
	worst=0; for master in $(MASTERS); do \
	    (cd $(ROOT) && signoff run signoff/$$master.toml -D variant=$(VARIANT) -D arrangement=$(ARRANGEMENT) $(if $(SIGNOFF_PORTS),-D ports=$(SIGNOFF_PORTS)) \
	        --only $(CHECKS) --out build/signoff/$$master-$(SIGNOFF_NAME) -j 4 > build/signoff/$$master-$(SIGNOFF_NAME).log 2>&1); \
	    code=$$?; tail -1 $(ROOT)/build/signoff/$$master-$(SIGNOFF_NAME).log; \
	    if [ $$code -eq 1 ] && [ "$(SIGNOFF_FAIL_OK)" = 1 ]; then code=0; fi; \
	    if [ $$code -ne 0 ]; then echo "signoff of $$master exited $$code"; worst=1; fi; done; \
	    exit $$worst

# signoff's routing and placement checks on the top of one hardening with its
# tie strips, chip ports and grid (make top-grid)
signoff-top:
	@test -n "$(VARIANT)" || (echo "signoff-top needs VARIANT=NAME"; exit 1)
	mkdir -p $(ROOT)/build/signoff
	cd $(ROOT) && signoff run signoff/top.toml -D arrangement=$(ARRANGEMENT) -D top=$(VARIANT) -D variant=$(VARIANT) \
	    -D design=$(if $(filter chip,$(TOP)),top,top-$(TOP)) -D database=build/power/$(ARRANGEMENT)/$(VARIANT)/top/top_grid.odb --only routing,placement \
	    --out build/signoff/top-$(SIGNOFF_NAME) -j 2 > build/signoff/top-$(SIGNOFF_NAME).log 2>&1; \
	    status=$$?; tail -1 build/signoff/top-$(SIGNOFF_NAME).log; \
	    if [ $$status -eq 1 ] && [ "$(SIGNOFF_FAIL_OK)" = 1 ]; then status=0; fi; exit $$status

# Figures of one hardening, each from a fresh process
figures:
	@test -n "$(VARIANT)" || (echo "figures needs VARIANT=NAME"; exit 1)
	tclsh $(FLOW_DIR)/scripts/figures.tcl $(HARDEN) $(SIGNOFF_NAME) "$(foreach master,$(MASTERS),$(master) {$(SRAMS_$(master))})" > $(HARDEN)/figures.txt
	cat $(HARDEN)/figures.txt

# Assembled chip of one hardening: inter-partition nets that abutted pins do not
# join, and a picture of the placement. TOPNET is the top netlist the masters
# were hardened for.
assembly:
	@test -n "$(VARIANT)" -a -n "$(TOPNET)" || (echo "assembly needs VARIANT=NAME and TOPNET=FILE"; exit 1)
	mkdir -p $(HARDEN)/assembly
	for master in $(MASTERS); do \
	    odb=$(HARDEN)/results/asap7/$$master/base/6_final.odb; \
	    ODB=$$odb OUT=$(HARDEN)/assembly/$$master.pins.txt $(OPENROAD) $(FLOW_DIR)/scripts/dump_pins.tcl > /dev/null || exit 1; \
	    ODB=$$odb OUT=$(HARDEN)/assembly/$$master.cells.txt $(OPENROAD) $(FLOW_DIR)/scripts/dump_cells.tcl > /dev/null || exit 1; \
	    cp $(HARDEN)/results/asap7/$$master/base/6_final.v $(HARDEN)/assembly/$$master.v; done
	tclsh $(FLOW_DIR)/scripts/assembly.tcl $(TOPNET) $(TOP) $(FLOOR)/top.def $(HARDEN)/assembly "$(MASTERS)" \
	    $(HARDEN)/assembly/report.txt > $(HARDEN)/assembly/figures.txt; \
	    status=$$?; cat $(HARDEN)/assembly/figures.txt; exit $$status
	klayout -zz -rd source_folder=$(HARDEN)/assembly -rd source_def=$(FLOOR)/top.def \
	    -rd target_image=$(HARDEN)/assembly/placement.png -r $(FLOW_DIR)/scripts/render.py

include $(FLOW_DIR)/top/top.mk

clean:
	rm -rf $(BUILD)
include $(FLOW_DIR)/power/power.mk
