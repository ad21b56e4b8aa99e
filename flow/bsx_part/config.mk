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
export PRE_RESIZE_TCL = $(LEVEL_DIR)/port_buffers.tcl

# timing corners
# Repair sees the slow and the fast corner at once. The memories have one view,
# which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# clock tree
# The three largest SLVT buffers, with leaf clusters of up to 64 registers within 40 um
# and 60 ps of slew, gave 9 ps less insertion than the stock choice, half its spread at
# the port registers and 37 ps of slew at a register in place of 61.
export CTS_ARGS = -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
	-sink_clustering_size 64 -sink_clustering_max_diameter 40 -max_slew 60
export PRE_CTS_TCL = $(COMMON_DIR)/clock_prepare.tcl
export MIN_CLK_ROUTING_LAYER = M5
export POST_CTS_TCL = $(COMMON_DIR)/clock_repair.tcl

# routing
# Decap and filler go in before detailed routing, so that the router sees them.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pin_bands.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_report.tcl
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/fill.tcl

# timing ECO on the routed partition
# It aims at 12 ps of setup. The ready pin's window is shared with the top, whose hold cells in
# front of the pin take their delay out of the partition's setup there: with the partition at
# +4.0 ps (a hold cell left on the path to out_valid), the top's ready pins missed hold by
# 4.4 ps at FF with 8.5 to 13.7 ps of setup. The ECO reached +11.0 ps by 73 cell swaps, most of
# them to a faster threshold voltage.
ECO_SETUP_MARGIN = 12

# final timing with extracted parasitics, one read for each corner
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_report.tcl

# hand-off
HANDOFF_MODES = func shift capture mbist
