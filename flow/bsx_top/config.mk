LEVEL_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(realpath $(LEVEL_DIR)/../common)
include $(COMMON_DIR)/asap7.mk

export DESIGN_NAME = bsx_top
export DESIGN_NICKNAME = bsx_top
export SDC_FILE = $(LEVEL_DIR)/bsx_top.sdc
export LEVEL_SDC = $(LEVEL_DIR)/bsx_top.sdc

# memories and partitions
# the partitions stay instances through synthesis and are placed from the abstract of
# their own run
export SYNTH_BLACKBOXES = bsx_part
BSX_PART_LEF ?= $(realpath $(LEVEL_DIR)/../..)/build/bsx_part/bsx_part.lef
# The layout reads a copy of the abstract whose obstructions leave room at the pins
# (part_access.py), since the abstract blocks them and the router finds no way in.
BSX_PART_ACCESS_LEF := $(realpath $(LEVEL_DIR)/../..)/build/bsx_top/bsx_part_access.lef
$(shell mkdir -p $(dir $(BSX_PART_ACCESS_LEF)) && python3 $(LEVEL_DIR)/part_access.py $(BSX_PART_LEF) $(BSX_PART_ACCESS_LEF))
export MACROS = fakeram7_2048x39 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BSX_PART_ACCESS_LEF)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# the partition's layout from its own run; the kit memories have none
export ADDITIONAL_GDS = $(realpath $(LEVEL_DIR)/../..)/build/bsx_part/final.gds

# floorplan
# Bottom up: 5 um under the partition row, 215 um of partitions, a 10 um channel and
# the north strip, which the 166.6 um reorder macros set at about 183 um. The core keeps
# a 1.08 um margin and snaps to whole sites and rows.
export DIE_AREA = 0 0 700 415
export CORE_AREA = 1.08 1.08 698.92 413.91
# the TAP (tck, reset by trst_n) and the reset synchronizer stages are not scanned
export SCAN_EXCLUDE = u_tap.* u_reset.*
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# timing corners
# Repair sees the slow and the fast corner at once. The memories have one view, which serves
# both, and the partition's Liberty joins each corner once its run has written it.
BSX_PART_VIEWS := $(realpath $(LEVEL_DIR)/../..)/build/bsx_part
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(BSX_PART_VIEWS)/bsx_part_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(BSX_PART_VIEWS)/bsx_part_fast.lib)
export HOLD_SLACK_MARGIN = 10

# hand-off
# The top's own timing views are written with the partition's view of the same corner.
BLOCK_VIEWS_slow = $(BSX_PART_VIEWS)/bsx_part_slow.lib
BLOCK_VIEWS_typical = $(BSX_PART_VIEWS)/bsx_part_typical.lib
BLOCK_VIEWS_fast = $(BSX_PART_VIEWS)/bsx_part_fast.lib
HANDOFF_MODES = func shift capture mbist tap

# placement
# the top's logic fills a few percent of the north strip, so a dense target keeps each
# unit close to its pins and memories
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(LEVEL_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/region_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_settle.tcl

# scan
# Four chains of the top's own flops on scan_in[35:32], stitched after global placement.
# No chain may end a domain's run on a synchronizer's first stage. The partitions' chains
# are read from their own chain file for the hand-off definition.
export SCAN_CHAINS = 4
# the tester's scan_in and scan_out are timed on core_clk, so a chain that starts in the apb domain
# starts with a lockup latch on core_clk
export SCAN_PORT_CLOCK = core_clk
# each partition chain leaves the die through a scan flop of the top beside its scan_out pin
export SCAN_OUT_STAGE = 1
export SCAN_SYNC_FIRST_STAGES = *.first_stage*
export SCAN_PART_CHAINS = $(realpath $(LEVEL_DIR)/../..)/build/bsx_part/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl

# clock tree
# The memories' clock pins join the register tree after it is built (clock_prepare.tcl,
# clock_finish.tcl), and timing is repaired there with the constraints read again.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_finish.tcl

# routing
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/fill.tcl

# hold at the partitions' ready pins
# After the timing ECO, the layout tool's extraction read hold at the four ready pins 1.6 to
# 8.5 ps kinder than sign-off, whose extractor gave -6.0 to +1.3 ps there with 12.0 to 29.3 ps
# of setup. A last step mends those pins on OpenROAD's own extraction (tools/tools.mk).
PIN_HOLD = 1

# fill
# the north strip is mostly empty, so its fill is decap first and plain filler only where no
# decap fits
export FILL_CELLS = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
