# First arrangement after the release-2 netlist drop: the lane data buses
# widened to two elements and the neighbour chains. Its floorplan is sized
# for the drop with the first arrangement's rules.
TOP = chip_drop2_first
TOP_FILES = $(CHIP_DROP2_FIRST_FILES) $(SRAM_MODEL_FILES)
FLOORPLAN := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../tests/cases/chip/floorplan/first-drop2.tcl)
SIZE_RULES := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../tests/cases/chip/floorplan/first.in.tcl)

PARAMS_lane = DATA_W 32 ISSUE_W 48 NREGS 256 QDEPTH 8 DROP 2
PARAMS_lsu = NLANES 8 DATA_W 32 MEMOP_W 48 STATUS_W 4 ADDR_W 24 DROP 2
PARAMS_seq = NLANES 8 DATA_W 32 ISSUE_W 48 MEMOP_W 48 STATUS_W 4 ADDR_W 24 QDEPTH 8 DROP 2

SRAMS_lane = fakeram7_256x32
SRAMS_lsu = fakeram7_128x64
SRAMS_seq = fakeram7_128x64

# The baseline's dedicated feedthroughs give the drop's lane 4,064 ports, more
# than the stock pin placer finds positions for on M4 and M5 (3,896, PPL-0024),
# so its pins may use M6 and M7 as well. The tool's runs place their pins from
# the plan and never call the pin placer.
ifeq ($(MASTER),lane)
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
endif
