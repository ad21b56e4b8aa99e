# release 1.1: the TAP's IEEE 1149.1 update edge and tdo_en, as an ECO on release 1.0's routed top
ECO_SOURCE := $(ROOT)/build/bsx_top_tap/source
ECO_PATCHES := $(ROOT)/eco/tap_update_rtl.patch $(ROOT)/eco/tap_update_tb.patch $(ROOT)/eco/tap_update_sdc.patch
ECO_COPIES := rtl tb flow/bsx_top/bsx_top.sdc design.json
ECO_DESIGN_JSON := $(ECO_SOURCE)/design.json

# sources of the copy
RTL_FILES := $(addprefix $(ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json | sed 's|rtl/|build/bsx_top_tap/source/rtl/|g'))
export SDC_FILE := $(ECO_SOURCE)/flow/bsx_top/bsx_top.sdc
export LEVEL_SDC := $(SDC_FILE)

# start: the release's routed top
ECO_START_BUILD := $(ROOT)/build/bsx_top
ECO_START := $(ECO_START_BUILD)/results/$(PLATFORM)/bsx_top/base/6_final.odb
ECO_START_NETLIST := $(ECO_START_BUILD)/results/$(PLATFORM)/bsx_top/base/6_final.v

# checks of the ECO's top
SIGNOFF_CONFIG := $(ROOT)/signoff/bsx_top_tap.toml
EARLY_DEF = $(BUILD)/final.def
# the equivalence check takes the guidance of the ECO's own synthesis, whose cones the stage copied
EQ_SOURCE = $(BUILD)/synth.v
ROUTE_DRC = $(BUILD)/reports/$(PLATFORM)/$(LEVEL)/base/eco_route_drc.rpt
FLOORPLAN_DEFS = placed=$(BUILD)/final.def
SCAN_DEF = $(BUILD)/final.def
TB_DIR = $(ECO_SOURCE)/tb
# the scan chains are the start's
CHAIN_BUILD = $(ECO_START_BUILD)
