# ORFS design configuration for one partition master (MASTER=lane|lsu|seq)

export PLATFORM = asap7
export DESIGN_NAME = $(MASTER)
export DESIGN_NICKNAME = $(MASTER)
export NUM_CORES ?= 4

FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
include $(FLOW_DIR)/$(ARRANGEMENT).mk
SRAMS = $(SRAMS_$(MASTER))

# Cell libraries
# LVT first gives the flops and clock buffers; RVT must stay in the list because
# the feedthrough buffers are BUFx2_ASAP7_75t_R.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export VERILOG_TOP_PARAMS = $(PARAMS_$(MASTER))
export SDC_FILE = $(SDC)
ifneq ($(NETLIST),)
export SYNTH_NETLIST_FILES = $(NETLIST)
endif

# Floorplan
FLOORPLAN ?= $(abspath $(FLOW_DIR)/../tests/cases/chip/floorplan/$(ARRANGEMENT).tcl)
ifneq ($(wildcard $(FLOORPLAN)),)
export DIE_AREA := $(shell tclsh $(FLOW_DIR)/scripts/floorplan_query.tcl $(FLOORPLAN) $(MASTER) die)
export CORE_AREA := $(shell tclsh $(FLOW_DIR)/scripts/floorplan_query.tcl $(FLOORPLAN) $(MASTER) core)
export MACRO_HALO := $(shell tclsh $(FLOW_DIR)/scripts/floorplan_query.tcl $(FLOORPLAN) $(MASTER) halo)
ROWS_HALO := $(shell tclsh $(FLOW_DIR)/scripts/floorplan_query.tcl $(FLOORPLAN) $(MASTER) rows_halo)
endif
export MACRO_PLACE_HALO = $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(word 1,$(ROWS_HALO))
export MACRO_ROWS_HALO_Y = $(word 2,$(ROWS_HALO))
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/dont_touch.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/kept_supply.tcl
ifneq ($(wildcard $(PINS) $(CHANGES)),)
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/stage_taps.tcl
endif
export BLOCK_ROOT = $(abspath $(FLOW_DIR)/..)
export BLOCK_FLOORPLAN = $(FLOORPLAN)
export BLOCK_SDC = $(SDC)
export BLOCK_PINS = $(PINS)
export BLOCK_CHANGES = $(CHANGES)
export BLOCK_DONT_TOUCH = $(DONT_TOUCH)

# Placement
export PLACE_DENSITY = 0.72
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/kept_loads.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# Not in the lane: its issue_i endpoints have little setup room, and with
# delay cells first they were left 19 ps further from their hold budget.
export HOLD_DELAY_CELLS = $(if $(filter lane,$(MASTER)),0,1)
export HOLD_DELAY_SETUP_MARGIN = 30

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_grt.tcl
# The keepout goes in after global routing, which would otherwise count the
# thin band as blocking the whole edge cell row and overflow at every pin.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/keepout.tcl
export BLOCK_KEEPOUT = 0.05
