# Second arrangement after the release-2 netlist drop, on a floorplan sized
# for the drop with the second arrangement's rules. The masters are those of
# first-drop2.mk.
TOP = chip_drop2_second
TOP_FILES = $(CHIP_DROP2_SECOND_FILES) $(SRAM_MODEL_FILES)
FLOORPLAN := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../tests/cases/chip/floorplan/second-drop2.tcl)
SIZE_RULES := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../tests/cases/chip/floorplan/second.in.tcl)

PARAMS_lane = DATA_W 32 ISSUE_W 48 NREGS 256 QDEPTH 8 DROP 2
PARAMS_lsu = NLANES 8 DATA_W 32 MEMOP_W 48 STATUS_W 4 ADDR_W 24 DROP 2
PARAMS_seq = NLANES 8 DATA_W 32 ISSUE_W 48 MEMOP_W 48 STATUS_W 4 ADDR_W 24 QDEPTH 8 DROP 2

SRAMS_lane = fakeram7_256x32
SRAMS_lsu = fakeram7_128x64
SRAMS_seq = fakeram7_128x64
