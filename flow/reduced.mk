# Reduced configuration for CI: two lanes, narrow data, small register file
TOP = chip_small
TOP_FILES = $(CHIP_SMALL_FILES) $(SRAM_MODEL_FILES)

PARAMS_lane = DATA_W 16 ISSUE_W 48 NREGS 64 QDEPTH 8
PARAMS_lsu = NLANES 2 DATA_W 16 MEMOP_W 48 STATUS_W 4 ADDR_W 16
PARAMS_seq = NLANES 2 DATA_W 16 ISSUE_W 48 MEMOP_W 48 STATUS_W 4 ADDR_W 16 QDEPTH 8

SRAMS_lane = fakeram7_64x21
SRAMS_lsu = fakeram7_256x32
SRAMS_seq = fakeram7_128x64
