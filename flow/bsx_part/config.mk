LEVEL_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(realpath $(LEVEL_DIR)/../common)
include $(COMMON_DIR)/asap7.mk

export DESIGN_NAME = bsx_part
export DESIGN_NICKNAME = bsx_part
export SDC_FILE = $(LEVEL_DIR)/bsx_part.sdc
export LEVEL_SDC = $(LEVEL_DIR)/bsx_part.sdc

# memories
export MACROS = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# floorplan
# A die of 166 by 215 um with a 1.08 um margin. The core snaps to 3,034 sites by
# 788 rows (163.836 by 212.76 um).
export DIE_AREA = 0 0 166 215
export CORE_AREA = 1.08 1.08 164.92 213.92
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl

# scan
# Eight chains stitched by location after global placement, each ending on a lockup
# latch, so that the top's first flop after the partition may be clocked late.
export SCAN_CHAINS = 8
export SCAN_END_LOCKUP = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl

# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export PRE_CTS_TCL = $(COMMON_DIR)/clock_wires.tcl
export MIN_CLK_ROUTING_LAYER = M5
export POST_CTS_TCL = $(COMMON_DIR)/clock_trial.tcl
