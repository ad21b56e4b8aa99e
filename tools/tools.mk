FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 6
SYNTH_EFFORT ?= medium

BUILD := $(ROOT)/build/$(LEVEL)
RESULTS := $(BUILD)/results/$(PLATFORM)/$(LEVEL)/base

# design sources
# A level with its own designs/LEVEL.json takes its file list from there, any
# other from design.json. RTL_FILES on the command line wins over both.
DESIGN_JSON := $(firstword $(wildcard $(ROOT)/designs/$(LEVEL).json) $(ROOT)/design.json)
RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(addprefix $(ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))))

# synthesis
$(BUILD)/synth.v: $(RTL_FILES) $(SDC_FILE) $(ROOT)/tools/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "no RTL for $(LEVEL): neither designs/$(LEVEL).json nor design.json"; exit 1; }
	mkdir -p $(BUILD)
	cd $(ROOT) && \
	SYNTH_TOP=$(DESIGN_NAME) \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(SDC_FILE) \
	SYNTH_MACRO_LIBS="$(ADDITIONAL_LIBS)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_OUT=$@.tmp \
	SYNTH_STAGES=$(BUILD)/stages \
	TMPDIR=/tmp \
	gatesyn tools/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -40 $(BUILD)/synth.log; exit 1; }
	mv $@.tmp $@

# layout
# The flow takes our netlist as its synthesis result. Its own synthesis outputs are
# marked old (-o), so that make never rebuilds them from the RTL. Because make then
# never sees them change, a new netlist or SDC removes the later stages by hand.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LEVEL_CONFIG) \
	WORK_HOME=$(BUILD) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(shell command -v laypnr) \
	SYNTH_NETLIST_FILES=$(BUILD)/synth.v \
	NUM_CORES=$(LAYOUT_THREADS) \
	-o $(RESULTS)/1_2_yosys.v \
	-o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(BUILD)/synth.v
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	cp -p $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC_FILE)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	cp -p $< $@

LAYOUT_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc


# write_def_of STAGE NAME: the stage's database as build/LEVEL/NAME.def
write_def_of = ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(BUILD)/$(2).def laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl > $(BUILD)/$(2).def.log 2>&1

# abstract_of STAGE: the block's LEF from a stage's database, as build/LEVEL/LEVEL.lef
abstract_of = ODB_FILE=$(RESULTS)/$(1).odb LEF_FILE=$(BUILD)/$(LEVEL).lef laypnr -exit $(ROOT)/flow/common/abstract.tcl > $(BUILD)/$(LEVEL).lef.log 2>&1

# equivalence
# The candidate is the placed netlist of the flow unless EQ_CANDIDATE names another. The
# checker runs in the real folder of build/eq/LEVEL, since it refuses a symbolic link.
EQ_CANDIDATE ?=
EQ_WORK ?= $(realpath $(ROOT)/build)/eq/$(LEVEL)
EQ_BUDGET ?= 1500
EQ_THREADS ?= 4
EQ_CLOCKS ?= $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))
EQ_CELL_LIBS := $(foreach flavour,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_2*.lib) \
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib.gz)))

equivalence_check = \
	EQ_LEVEL=$(LEVEL) \
	EQ_TOP=$(DESIGN_NAME) \
	EQ_WORK=$(EQ_WORK) \
	EQ_CANDIDATE=$(EQ_CANDIDATE) \
	EQ_PLACED_ODB=$(RESULTS)/3_place.odb \
	EQ_PLACED_NETLIST=$(BUILD)/placed.v \
	EQ_STAGES=$(BUILD)/stages \
	EQ_RTL="$(RTL_FILES)" \
	EQ_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	EQ_REFERENCE_LIBS="$(filter $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%,$(EQ_CELL_LIBS)) $(ADDITIONAL_LIBS)" \
	EQ_LIBS="$(EQ_CELL_LIBS) $(ADDITIONAL_LIBS)" \
	EQ_CLOCKS="$(EQ_CLOCKS)" \
	EQ_BUDGET=$(EQ_BUDGET) \
	EQ_THREADS=$(EQ_THREADS) \
	TMPDIR=/tmp \
	$(ROOT)/tools/eqcheck/check.sh
