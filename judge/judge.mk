# Judges of the assembled chip (doc/judges.rst)

JUDGE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
JUDGE_ROOT := $(abspath $(JUDGE_DIR)/..)

JUDGE_NAME ?= kft
JUDGE_OUT ?= $(JUDGE_ROOT)/build/judge/$(JUDGE_NAME)
MASTERS ?= lane lsu seq
HARDENED ?=
# NAME=DIR of every master's results (6_final.gds, .def, .v, .spef), by default in the ORFS layout
MASTER_DIRS ?= $(foreach master,$(MASTERS),$(master)=$(HARDENED)/results/asap7/$(master)/base)
TOP_V ?=
TOP_DEF ?=
TOP_MODULE ?= chip
CHIP_SDC ?=
REF_V ?=
JUDGE_TIMEOUT ?= 3600
AREA_LIMIT ?= 3.0

JUDGE_REPORTS = connectivity.txt boundary_drc.txt top_drc.txt timing_slow.txt timing_fast.txt equivalence.txt area_*.txt
JUDGE_MAKE = $(MAKE) -f $(JUDGE_DIR)/judge.mk
forget = @mkdir -p $(JUDGE_OUT) && rm -f $(JUDGE_OUT)/$(1)

PYTHON_EXE ?= python3
JUDGE_PY = env PYTHONPATH=$(JUDGE_DIR) $(PYTHON_EXE)
STA = timeout $(JUDGE_TIMEOUT) sta -no_splash -exit
MASTER_FLAGS = $(foreach entry,$(MASTER_DIRS),--master $(entry))
MASTER_NETLISTS = $(foreach entry,$(MASTER_DIRS),$(lastword $(subst =, ,$(entry)))/6_final.v)

.PHONY: judge-all judge-assemble judge-connect judge-drc judge-timing judge-timing-slow \
        judge-timing-fast judge-equiv judge-area judge-summary judge-plants judge-pin-moves judge-check-inputs \
        judge-clock-arrivals judge-top-drc

judge-check-inputs:
	@test -n "$(TOP_V)" -a -n "$(TOP_DEF)" -a -n "$(CHIP_SDC)" || \
	    (echo "ERROR: judges need TOP_V, TOP_DEF and CHIP_SDC"; exit 2)
	@for entry in $(MASTER_DIRS); do dir=$${entry#*=}; for file in 6_final.gds 6_final.def 6_final.v 6_final.spef; do \
	    test -f $$dir/$$file || { echo "ERROR: $$dir/$$file does not exist"; exit 2; }; done; done

# Assembly: the merged GDS and its description
judge-assemble: judge-check-inputs
	mkdir -p $(JUDGE_OUT)
	rm -rf $(JUDGE_OUT)/assembly
	timeout $(JUDGE_TIMEOUT) $(JUDGE_PY) $(JUDGE_DIR)/assemble.py --top-def $(TOP_DEF) $(MASTER_FLAGS) \
	    --out $(JUDGE_OUT)/assembly > $(JUDGE_OUT)/assembly.log 2>&1; \
	    status=$$?; cat $(JUDGE_OUT)/assembly.log; exit $$status

judge-connect:
	$(call forget,connectivity.txt)
	$(JUDGE_MAKE) judge-assemble
	timeout $(JUDGE_TIMEOUT) $(JUDGE_PY) $(JUDGE_DIR)/connect.py --chip $(JUDGE_OUT)/assembly \
	    --top-v $(TOP_V) --module $(TOP_MODULE) --out $(JUDGE_OUT)/connectivity.txt

judge-drc:
	$(call forget,boundary_drc.txt)
	$(JUDGE_MAKE) judge-assemble
	timeout $(JUDGE_TIMEOUT) $(JUDGE_PY) $(JUDGE_DIR)/boundary_drc.py --chip $(JUDGE_OUT)/assembly \
	    --timeout $(JUDGE_TIMEOUT) --out $(JUDGE_OUT)/boundary_drc.txt

# The deck on everything the top DEF draws, over the partitions' M6 straps
judge-top-drc:
	$(call forget,top_drc.txt)
	@test -n "$(TOP_DEF)" || (echo "ERROR: judge-top-drc needs TOP_DEF"; exit 2)
	timeout $(JUDGE_TIMEOUT) $(JUDGE_PY) $(JUDGE_DIR)/top_drc.py --top-def $(TOP_DEF) $(MASTER_FLAGS) \
	    --timeout $(JUDGE_TIMEOUT) --out $(JUDGE_OUT)/top_drc.txt

judge-timing: judge-timing-slow judge-timing-fast

# one corner a process
timing = JUDGE_CORNER=$(1) JUDGE_MASTERS="$(MASTER_DIRS)" JUDGE_TOP_V=$(TOP_V) JUDGE_TOP=$(TOP_MODULE) \
    JUDGE_SDC=$(CHIP_SDC) JUDGE_OUT=$(JUDGE_OUT)/timing_$(1).txt \
    $(STA) $(JUDGE_DIR)/crossing_timing.tcl > $(JUDGE_OUT)/timing_$(1).log 2>&1; \
    status=$$?; tail -n 5 $(JUDGE_OUT)/timing_$(1).log; exit $$status

judge-timing-slow:
	$(call forget,timing_slow.txt)
	$(JUDGE_MAKE) judge-check-inputs
	$(call timing,slow)

judge-timing-fast:
	$(call forget,timing_fast.txt)
	$(JUDGE_MAKE) judge-check-inputs
	$(call timing,fast)

# Clock arrival at every partition's clock inputs on the same flat chip, both
# corners (not part of judge-all)
arrivals = JUDGE_CORNER=$(1) JUDGE_MASTERS="$(MASTER_DIRS)" JUDGE_TOP_V=$(TOP_V) JUDGE_TOP=$(TOP_MODULE) \
    JUDGE_SDC=$(CHIP_SDC) JUDGE_OUT=$(JUDGE_OUT)/clock_arrivals_$(1).txt \
    $(STA) $(JUDGE_ROOT)/flow/scripts/clock_arrivals.tcl > $(JUDGE_OUT)/clock_arrivals_$(1).log 2>&1; \
    status=$$?; tail -n 1 $(JUDGE_OUT)/clock_arrivals_$(1).log; exit $$status

judge-clock-arrivals:
	mkdir -p $(JUDGE_OUT)
	$(call arrivals,slow)
	$(call arrivals,fast)

judge-equiv:
	$(call forget,equivalence.txt)
	$(JUDGE_MAKE) judge-check-inputs
	@test -n "$(REF_V)" || (echo "ERROR: equivalence needs REF_V, the RTL's chip netlist"; exit 2)
	tclsh $(JUDGE_DIR)/equivalence.tcl -top $(TOP_MODULE) -impl "$(TOP_V) $(MASTER_NETLISTS)" \
	    -ref "$(REF_V)" -work $(JUDGE_OUT)/equivalence -out $(JUDGE_OUT)/equivalence.txt -timeout $(JUDGE_TIMEOUT)

judge-area:
	$(call forget,area_*.txt)
	$(JUDGE_MAKE) judge-check-inputs
	@status=0; for entry in $(MASTER_DIRS); do master=$${entry%%=*}; dir=$${entry#*=}; \
	    JUDGE_MASTER=$$master JUDGE_NETLIST=$$dir/6_final.v JUDGE_LIMIT=$(AREA_LIMIT) \
	    JUDGE_OUT=$(JUDGE_OUT)/area_$$master.txt $(STA) $(JUDGE_DIR)/feedthrough_area.tcl \
	    > $(JUDGE_OUT)/area_$$master.log 2>&1; code=$$?; tail -n 1 $(JUDGE_OUT)/area_$$master.log; \
	    if [ $$code -gt $$status ]; then status=$$code; fi; done; exit $$status

# Every judge, then one line each. Every report is removed first and the
# summary takes only reports newer than the start stamp, so a judge that stops
# reads NOT RUN instead of an earlier run's verdict.
judge-all:
	mkdir -p $(JUDGE_OUT)
	rm -f $(foreach report,$(JUDGE_REPORTS),$(JUDGE_OUT)/$(report))
	touch $(JUDGE_OUT)/judge-all.start
	-$(JUDGE_MAKE) judge-connect
	-$(JUDGE_MAKE) judge-drc
	-$(JUDGE_MAKE) judge-top-drc
	-$(JUDGE_MAKE) judge-timing-slow
	-$(JUDGE_MAKE) judge-timing-fast
	-$(JUDGE_MAKE) judge-equiv
	-$(JUDGE_MAKE) judge-area
	$(JUDGE_MAKE) judge-summary

judge-summary:
	@sh $(JUDGE_DIR)/summary.sh $(JUDGE_OUT) "$(MASTERS)"

# Pins of unchanged nets that moved since an earlier hardening, after a netlist drop
OLD_PLAN ?=
NEW_PLAN ?=
OLD_HARDENED ?=

judge-pin-moves:
	@test -n "$(OLD_PLAN)" -a -n "$(NEW_PLAN)" -a -n "$(OLD_HARDENED)" -a -n "$(HARDENED)" || \
	    (echo "ERROR: judge-pin-moves needs OLD_PLAN, NEW_PLAN, OLD_HARDENED and HARDENED"; exit 2)
	$(call forget,pin_moves.txt)
	tclsh $(JUDGE_DIR)/pin_moves.tcl -old-plan $(OLD_PLAN) -new-plan $(NEW_PLAN) -old $(OLD_HARDENED) \
	    -new $(HARDENED) -masters "$(MASTERS)" -out $(JUDGE_OUT)/pin_moves.txt

# Planted faults: each judge must fail on its own bad input
judge-plants:
	sh $(JUDGE_DIR)/plants.sh $(JUDGE_OUT) "$(MASTER_DIRS)" $(TOP_V) $(TOP_DEF) $(TOP_MODULE) $(CHIP_SDC) "$(REF_V)"
