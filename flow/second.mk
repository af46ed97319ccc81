# Second arrangement: the release-1 chip in two mirrored rows of lanes about lsu
TOP = chip
TOP_FILES = $(CHIP_FILES) $(SRAM_MODEL_FILES)

PARAMS_lane = DATA_W 32 ISSUE_W 48 NREGS 256 QDEPTH 8
PARAMS_lsu = NLANES 8 DATA_W 32 MEMOP_W 48 STATUS_W 4 ADDR_W 24
PARAMS_seq = NLANES 8 DATA_W 32 ISSUE_W 48 MEMOP_W 48 STATUS_W 4 ADDR_W 24 QDEPTH 8

SRAMS_lane = fakeram7_256x32
SRAMS_lsu = fakeram7_128x64
SRAMS_seq = fakeram7_128x64

# lsu's four SRAMs stand in a row along its strip, and where a branch point of
# the clock tree falls on one, the tree builder's obstruction handling moved
# the branch buffer up to 90 um away (every trunk buffer of the west half
# ended east of x = 100 um, and hold repair stopped at its buffer limit). The
# buffers are placed at their branch points instead and legalized out of the
# SRAMs by the detailed placer.
ifeq ($(MASTER),lsu)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware
endif
