# The release-1 chip on the floorplans sized for the release-2 drop, planned
# and hardened as the pin reference of the drop on the first arrangement
TOP = chip
TOP_FILES = $(CHIP_FILES) $(SRAM_MODEL_FILES)
FLOORPLAN := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../tests/cases/chip/floorplan/first-drop2.tcl)
SIZE_RULES := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../tests/cases/chip/floorplan/first.in.tcl)

PARAMS_lane = DATA_W 32 ISSUE_W 48 NREGS 256 QDEPTH 8
PARAMS_lsu = NLANES 8 DATA_W 32 MEMOP_W 48 STATUS_W 4 ADDR_W 24
PARAMS_seq = NLANES 8 DATA_W 32 ISSUE_W 48 MEMOP_W 48 STATUS_W 4 ADDR_W 24 QDEPTH 8

SRAMS_lane = fakeram7_256x32
SRAMS_lsu = fakeram7_128x64
SRAMS_seq = fakeram7_128x64
