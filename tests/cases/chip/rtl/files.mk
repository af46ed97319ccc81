# Source lists of the test chip masters and tops

CHIP_RTL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

LANE_FILES := $(addprefix $(CHIP_RTL_DIR)/,chip_pkg.sv fifo_sync.sv sram_sp.sv lane.sv)
LSU_FILES  := $(addprefix $(CHIP_RTL_DIR)/,chip_pkg.sv sync2.sv fifo_sync.sv fifo_async.sv sram_sp.sv lsu.sv)
SEQ_FILES  := $(addprefix $(CHIP_RTL_DIR)/,chip_pkg.sv sync2.sv sram_sp.sv seq.sv)

MASTER_FILES     := $(addprefix $(CHIP_RTL_DIR)/,chip_pkg.sv sync2.sv fifo_sync.sv fifo_async.sv \
                      sram_sp.sv lane.sv lsu.sv seq.sv)
CHIP_FILES       := $(MASTER_FILES) $(CHIP_RTL_DIR)/chip.sv
CHIP_SMALL_FILES := $(MASTER_FILES) $(CHIP_RTL_DIR)/chip_small.sv
CHIP_DROP_FILES  := $(MASTER_FILES) $(CHIP_RTL_DIR)/chip_drop.sv
CHIP_DROP2_FIRST_FILES  := $(MASTER_FILES) $(CHIP_RTL_DIR)/chip_drop2_first.sv
CHIP_DROP2_SECOND_FILES := $(MASTER_FILES) $(CHIP_RTL_DIR)/chip_drop2_second.sv

# simulation models of the SRAM macros, never synthesized
SRAM_MODEL_FILES := $(addprefix $(CHIP_RTL_DIR)/sram/,fakeram7_model.sv \
  fakeram7_64x21.sv fakeram7_64x25.sv fakeram7_64x28.sv \
  fakeram7_256x32.sv fakeram7_256x34.sv fakeram7_128x64.sv)

# parameters of the reduced configuration, per master
LANE_SMALL_PARAMS := DATA_W=16 NREGS=64
LSU_SMALL_PARAMS  := NLANES=2 DATA_W=16 ADDR_W=16
SEQ_SMALL_PARAMS  := NLANES=2 DATA_W=16 ADDR_W=16

# parameters of the release-1 netlist drop, per master
LANE_DROP_PARAMS := DROP=1
LSU_DROP_PARAMS  := MEMOP_W=49 STATUS_W=3 DROP=1
SEQ_DROP_PARAMS  := MEMOP_W=49 STATUS_W=3 DROP=1

# parameters of the release-2 netlist drop, the same on both arrangements
LANE_DROP2_PARAMS := DROP=2
LSU_DROP2_PARAMS  := DROP=2
SEQ_DROP2_PARAMS  := DROP=2
