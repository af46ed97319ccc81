# IR drop of one hardening against the test chip's shares, for each master on
# its own straps and for the top grid from the bumps to the partitions' straps.
# TOP_NAME, as for tie-strip, names the folder and the top the grid is built on.

POWER_LEVEL = $(ROOT)/build/power/$(ARRANGEMENT)/$(TOP_NAME)
POWER_ENV = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
FAULT_MASTER ?= lane
POWER_ODB ?=

.PHONY: ir-drop top-grid ir-drop-faults

ir-drop:
	@test -n "$(VARIANT)" || (echo "ir-drop needs VARIANT=NAME"; exit 1)
	rm -f $(POWER_LEVEL)/masters.txt
	$(MAKE) -j3 --no-print-directory $(foreach master,$(MASTERS),$(POWER_LEVEL)/$(master)/report.txt)
	tclsh $(FLOW_DIR)/power/check.tcl masters $(POWER_LEVEL) $(MASTERS) > $(POWER_LEVEL)/masters.txt; \
	    status=$$?; cat $(POWER_LEVEL)/masters.txt; exit $$status

# Each master at the slow corner, with its SPEF where the hardening wrote one
$(POWER_LEVEL)/%/report.txt: $(HARDEN)/results/asap7/%/base/6_final.odb $(FLOW_DIR)/power/master_drop.tcl
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	results=$(HARDEN)/results/asap7/$*/base; \
	    test -f $$results/6_final.odb -a -f $$results/6_final.sdc || { echo "$* of $(VARIANT) is not hardened"; exit 1; }; \
	    $(POWER_ENV) MASTER=$* SRAMS="$(SRAMS_$*)" ODB=$(or $(POWER_ODB),$$results/6_final.odb) SDC=$$results/6_final.sdc \
	    SPEF=$(wildcard $(HARDEN)/results/asap7/$*/base/6_final.spef) OUT=$(dir $@) \
	    $(OPENROAD) $(FLOW_DIR)/power/master_drop.tcl > $(dir $@)log 2>&1 || \
	    { rm -f $@; grep -E '^\[ERROR|^Error' $(dir $@)log; exit 1; }

# The top grid on the tie-strip top of the same TOP_NAME, with the masters
# also as abstracts that keep every shape, since the stacks must see the
# masters' M7 wires
POWER_ABSTRACTS = $(foreach master,$(MASTERS),$(POWER_LEVEL)/abstract/$(master).lef)

top-grid:
	@test -n "$(VARIANT)" || (echo "top-grid needs VARIANT=NAME"; exit 1)
	rm -f $(POWER_LEVEL)/top.txt
	@test -f $(TOP_LEVEL)/top.odb || (echo "top-grid needs $(TOP_LEVEL)/top.odb from make tie-strip"; exit 1)
	$(MAKE) -j3 --no-print-directory $(foreach master,$(MASTERS),$(POWER_LEVEL)/$(master)/report.txt) $(POWER_ABSTRACTS)
	rm -rf $(POWER_LEVEL)/top && mkdir -p $(POWER_LEVEL)/top
	$(POWER_ENV) ABSTRACTS="$(POWER_ABSTRACTS)" TOP_DB=$(TOP_LEVEL)/top.odb POWER_OUT=$(POWER_LEVEL)/top \
	    $(OPENROAD) $(FLOW_DIR)/power/top_grid.tcl > $(POWER_LEVEL)/top/grid.log 2>&1 || \
	    { grep -E '^\[ERROR|^Error' $(POWER_LEVEL)/top/grid.log; exit 1; }
	$(POWER_ENV) MASTER_REPORTS="$(foreach master,$(MASTERS),$(POWER_LEVEL)/$(master)/report.txt)" POWER_OUT=$(POWER_LEVEL)/top \
	    $(OPENROAD) $(FLOW_DIR)/power/top_drop.tcl > $(POWER_LEVEL)/top/drop.log 2>&1 || \
	    { grep -E '^\[ERROR|^Error' $(POWER_LEVEL)/top/drop.log; exit 1; }
	cat $(POWER_LEVEL)/top/grid.txt
	tclsh $(FLOW_DIR)/power/check.tcl top $(POWER_LEVEL) $(MASTERS) > $(POWER_LEVEL)/top.txt; \
	    status=$$?; cat $(POWER_LEVEL)/top.txt; exit $$status

$(POWER_LEVEL)/abstract/%.lef: $(HARDEN)/results/asap7/%/base/6_final.odb $(FLOW_DIR)/power/abstract.tcl
	mkdir -p $(dir $@)
	ODB=$< LEF=$@ $(OPENROAD) $(FLOW_DIR)/power/abstract.tcl > $@.log 2>&1 || { rm -f $@; tail -n 5 $@.log; exit 1; }

# Both checks on bad inputs beside the good results of the same hardening:
# one master that keeps only its lowest and highest M6 strap of each net must
# fail its own share and make its instances fail the chip's, and a top grid
# left with one bump a net must fail the top's share.
FAULTS = $(POWER_LEVEL)/fault

ir-drop-faults:
	@test -n "$(VARIANT)" || (echo "ir-drop-faults needs VARIANT=NAME"; exit 1)
	@test -f $(POWER_LEVEL)/top/report.txt || (echo "ir-drop-faults needs a top-grid run of $(VARIANT)"; exit 1)
	rm -rf $(FAULTS) && mkdir -p $(FAULTS)/straps $(FAULTS)/bumps/top
	ODB=$(HARDEN)/results/asap7/$(FAULT_MASTER)/base/6_final.odb FAULT_ODB=$(FAULTS)/$(FAULT_MASTER).odb \
	    $(OPENROAD) $(FLOW_DIR)/power/strip_straps.tcl > $(FAULTS)/straps.log 2>&1 || { tail -n 5 $(FAULTS)/straps.log; exit 1; }
	grep FLW-0989 $(FAULTS)/straps.log
	$(MAKE) --no-print-directory $(FAULTS)/straps/$(FAULT_MASTER)/report.txt POWER_LEVEL=$(FAULTS)/straps \
	    POWER_ODB=$(FAULTS)/$(FAULT_MASTER).odb
	for name in top $(filter-out $(FAULT_MASTER),$(MASTERS)); do ln -s $(POWER_LEVEL)/$$name $(FAULTS)/straps/$$name; done
	POWER_OUT=$(POWER_LEVEL)/top FAULT_OUT=$(FAULTS)/bumps/top $(OPENROAD) $(FLOW_DIR)/power/strip_bumps.tcl > $(FAULTS)/bumps.log 2>&1 || \
	    { tail -n 5 $(FAULTS)/bumps.log; exit 1; }
	grep FLW-0990 $(FAULTS)/bumps.log
	cp $(POWER_LEVEL)/top/stacks.txt $(FAULTS)/bumps/top
	$(POWER_ENV) MASTER_REPORTS="$(foreach master,$(MASTERS),$(POWER_LEVEL)/$(master)/report.txt)" POWER_OUT=$(FAULTS)/bumps/top \
	    $(OPENROAD) $(FLOW_DIR)/power/top_drop.tcl > $(FAULTS)/bumps/top/drop.log 2>&1 || \
	    { grep -E '^\[ERROR|^Error' $(FAULTS)/bumps/top/drop.log; exit 1; }
	for name in $(MASTERS); do ln -s $(POWER_LEVEL)/$$name $(FAULTS)/bumps/$$name; done
	@failed=0; for fault in straps:masters:'^IR-DROP FAIL: $(FAULT_MASTER) VDD over its share' \
	    straps:top:'^TOP-GRID FAIL: .* VDD chip drop over its share' bumps:top:'^TOP-GRID FAIL: .* VDD top drop over its share'; do \
	    name=$${fault%%:*}; rest=$${fault#*:}; mode=$${rest%%:*}; expect=$${rest#*:}; \
	    tclsh $(FLOW_DIR)/power/check.tcl $$mode $(FAULTS)/$$name $(MASTERS) > $(FAULTS)/$$name/$$mode.txt; \
	    status=$$?; verdict=$$(tail -n 1 $(FAULTS)/$$name/$$mode.txt | cut -c 1-160); \
	    if [ $$status -ne 0 ] && grep -q "$$expect" $(FAULTS)/$$name/$$mode.txt; then echo "$$name, $$mode check: caught, $$verdict"; \
	    else echo "$$name, $$mode check: NOT CAUGHT, $$verdict"; failed=1; fi; done; exit $$failed
