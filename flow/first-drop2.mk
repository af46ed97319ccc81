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
