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
	sha256sum < $@ > $(BUILD)/stages/netlist.sha256

# layout
# The layout tool pads hold at every end that meets the margin narrowly unless told to mend
# only the ends that miss it; the top's repair steps pass these options.
export HOLD_REPAIR_ARGS = -hold_missed_only
# The top's placement repair keeps the partitions' scan hops on the upper layers with the layout
# tool's own net routing command.
export SCAN_HOP_ROUTING_TCL = $(ROOT)/tools/scan_hop_routing.tcl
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


# timing ECO on the routed database
# flow/common/route_eco.tcl repairs the router's result (5_3_fillcell.odb) in a session of
# its own, which reads the constraints once on extracted wires. Its database is the stage's
# (5_4_eco.odb) and the routed design that the final stage takes (5_route.odb).
ECO_SETUP_MARGIN ?= 3
ECO_HOLD_MARGIN ?= 2
ECO_LOG = $(BUILD)/logs/$(PLATFORM)/$(LEVEL)/base/5_4_eco.log
.PHONY: route-eco
route-eco: $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ROOT)/flow/common/route_eco.tcl $(ROOT)/flow/common/pin_hold.tcl \
	  $(ROOT)/flow/common/rcx_extract.tcl $(LEVEL_SDC)
	cd $(ROOT) && ECO_DB_IN=$(RESULTS)/5_3_fillcell.odb ECO_DB_OUT=$(RESULTS)/5_4_eco_new.odb \
	  ECO_SLOW_LIBS="$(call corner_libs,SS) $(ADDITIONAL_LIBS) $(BLOCK_VIEWS_slow)" \
	  ECO_FAST_LIBS="$(call corner_libs,FF) $(ADDITIONAL_LIBS) $(BLOCK_VIEWS_fast)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_ARGS="$(HOLD_REPAIR_ARGS)" \
	  REPORTS_DIR=$(BUILD)/reports/$(PLATFORM)/$(LEVEL)/base \
	  laypnr -threads $(LAYOUT_THREADS) -exit flow/common/route_eco.tcl > $(ECO_LOG) 2>&1 \
	  || { tail -30 $(ECO_LOG); exit 1; }
	grep '^route eco' $(ECO_LOG)
	$(if $(filter 1,$(PIN_HOLD)),$(pin_hold_steps))
	mv $(RESULTS)/5_4_eco_new.odb $@
	cp -p $@ $(RESULTS)/5_route.odb

# hold at the partitions' input pins (PIN_HOLD = 1), on OpenROAD's own extraction of the ECO's
# result: flow/common/pin_hold.tcl puts buffers in front of each pin that misses hold, and
# after a second extraction tunes the threshold voltage of the repeaters there
# The setup floor is 18 ps because flat timing reads the ready pins about 15 ps shorter of setup
# at SS than the top's own timing: its port reference is the mean of every register of both
# levels, 8 ps later, and the partitions' own clock trees take the derate there.
PIN_HOLD_TARGET ?= 2
PIN_SETUP_FLOOR ?= 18
PIN_LOG = $(BUILD)/logs/$(PLATFORM)/$(LEVEL)/base/5_4_pin_hold.log
pin_hold_env = cd $(ROOT) && PIN_SLOW_LIBS="$(call corner_libs,SS) $(ADDITIONAL_LIBS) $(BLOCK_VIEWS_slow)" \
	  PIN_FAST_LIBS="$(call corner_libs,FF) $(ADDITIONAL_LIBS) $(BLOCK_VIEWS_fast)" \
	  PIN_HOLD_TARGET=$(PIN_HOLD_TARGET) PIN_SETUP_FLOOR=$(PIN_SETUP_FLOOR) \
	  REPORTS_DIR=$(BUILD)/reports/$(PLATFORM)/$(LEVEL)/base
pin_rcx = ODB_FILE=$(1).odb DEF_FILE=$(1).def laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl >> $(PIN_LOG) 2>&1 && \
	  cd $(ROOT) && RCX_LEFS="$(KIT_LEFS) $(ADDITIONAL_LEFS)" RCX_DEF=$(1).def RCX_SPEF=$(1).spef \
	  openroad -exit -no_splash flow/common/rcx_extract.tcl >> $(PIN_LOG) 2>&1
define pin_hold_steps
: > $(PIN_LOG)
	$(call pin_rcx,$(RESULTS)/5_4_eco_new)
	$(pin_hold_env) PIN_STEP=insert PIN_DB_IN=$(RESULTS)/5_4_eco_new.odb PIN_DB_OUT=$(RESULTS)/5_4_pin_insert.odb \
	  PIN_SPEF=$(RESULTS)/5_4_eco_new.spef laypnr -threads $(LAYOUT_THREADS) -exit flow/common/pin_hold.tcl >> $(PIN_LOG) 2>&1
	$(call pin_rcx,$(RESULTS)/5_4_pin_insert)
	$(pin_hold_env) PIN_STEP=tune PIN_DB_IN=$(RESULTS)/5_4_pin_insert.odb PIN_DB_OUT=$(RESULTS)/5_4_eco_new.odb \
	  PIN_SPEF=$(RESULTS)/5_4_pin_insert.spef laypnr -threads $(LAYOUT_THREADS) -exit flow/common/pin_hold.tcl >> $(PIN_LOG) 2>&1
	grep '^pin hold' $(PIN_LOG)
	rm -f $(RESULTS)/5_4_eco_new.def $(RESULTS)/5_4_eco_new.spef $(RESULTS)/5_4_pin_insert.def $(RESULTS)/5_4_pin_insert.spef
endef

# write_def_of STAGE NAME: the stage's database as build/LEVEL/NAME.def
write_def_of = ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(BUILD)/$(2).def laypnr -exit $(FLOW_HOME)/scripts/write_def.tcl > $(BUILD)/$(2).def.log 2>&1

# abstract_of STAGE: the block's LEF from a stage's database, as build/LEVEL/LEVEL.lef
abstract_of = ODB_FILE=$(RESULTS)/$(1).odb LEF_FILE=$(BUILD)/$(LEVEL).lef laypnr -exit $(ROOT)/flow/common/abstract.tcl > $(BUILD)/$(LEVEL).lef.log 2>&1

# corner_libs SS|TT|FF: the kit's Liberty of one corner, every Vt flavour
corner_libs = $(foreach flavour,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
	$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_211120.lib.gz))

# timing_view_of CORNER: the block's Liberty at one corner from the final database, as
# build/LEVEL/LEVEL_CORNER.lib, in a session that loads that corner alone, with the views
# of the blocks inside it at that corner (BLOCK_VIEWS_CORNER)
timing_view_of = cd $(ROOT) && ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef \
	LIB_FILES="$(call corner_libs,$(if $(filter fast,$(1)),FF,$(if $(filter typical,$(1)),TT,SS))) $(ADDITIONAL_LIBS) $(BLOCK_VIEWS_$(1))" \
	VIEW_CORNER=$(1) VIEW_SDC=$(BUILD)/views_$(1).sdc LIB_FILE=$(BUILD)/$(LEVEL)_$(1).lib \
	laypnr -exit $(ROOT)/flow/common/timing_view.tcl > $(BUILD)/$(LEVEL)_$(1).lib.log 2>&1

# netlists of the layout
# Equivalence and the netlist simulations take the placed database, or the final one
# with NETLIST_STAGE=6_final.
NETLIST_STAGE ?= 3_place
NETLIST_NAME = $(if $(filter 6_final,$(NETLIST_STAGE)),final,placed)

# equivalence
# The candidate is the placed netlist of the flow unless EQ_CANDIDATE names another. The
# checker runs in the real folder of build/eq/LEVEL, since it refuses a symbolic link.
EQ_CANDIDATE ?=
EQ_WORK ?= $(realpath $(ROOT)/build)/eq/$(LEVEL)
EQ_SOURCE ?= $(RESULTS)/1_2_yosys.v
EQ_BUDGET ?= 540
EQ_STAGES ?= $(BUILD)/stages
EQ_THREADS ?= 4
EQ_CLOCKS ?= $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))
EQ_CELL_LIBS := $(foreach flavour,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_2*.lib) \
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib.gz)))

equivalence_check = \
	EQ_LEVEL=$(LEVEL) \
	EQ_TOP=$(DESIGN_NAME) \
	EQ_WORK=$(EQ_WORK) \
	EQ_CANDIDATE=$(EQ_CANDIDATE) \
	EQ_PLACED_ODB=$(RESULTS)/$(NETLIST_STAGE).odb \
	EQ_PLACED_NETLIST=$(BUILD)/$(NETLIST_NAME).v \
	EQ_STAGES=$(EQ_STAGES) \
	EQ_PLACED_SOURCE=$(EQ_SOURCE) \
	EQ_RTL="$(RTL_FILES)" \
	EQ_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	EQ_REFERENCE_LIBS="$(filter $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%,$(EQ_CELL_LIBS)) $(ADDITIONAL_LIBS)" \
	EQ_LIBS="$(EQ_CELL_LIBS) $(ADDITIONAL_LIBS)" \
	EQ_CLOCKS="$(EQ_CLOCKS)" \
	EQ_BUDGET=$(EQ_BUDGET) \
	EQ_THREADS=$(EQ_THREADS) \
	TMPDIR=/tmp \
	$(ROOT)/tools/eqcheck/check.sh

# simulation of placed netlists
# The kit's models cover the RVT cells only, so scripts/cell_models.tcl writes each of them
# once a flavour into build/own. Each level's netlist is written there from its placed
# database, unless SIMULATION_NETLIST names another.
OWN_BUILD := $(ROOT)/build/own
TB_DIR ?= $(ROOT)/tb
CHAIN_BUILD ?= $(BUILD)
CELL_MODELS := $(OWN_BUILD)/cells/asap7_cells.v
KIT_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MEMORY_MODELS := $(wildcard $(ROOT)/tb/models/*.v)
PARTITION_RTL := $(addprefix $(ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/designs/bsx_part.json))
SIMULATION_THREADS ?= 2
SIMULATION_TIMEOUT ?= 1800
SIMULATE = timeout $(SIMULATION_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps \
	--threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)

# rtl or netlist: what stands for the partitions under the top's netlist
PARTITION_VIEW ?= rtl
PARTITION_SOURCES = $(if $(filter netlist,$(PARTITION_VIEW)),$(OWN_BUILD)/bsx_part/$(NETLIST_NAME).v,$(PARTITION_RTL))
SIMULATION_NETLIST ?=

$(CELL_MODELS): $(ROOT)/scripts/cell_models.tcl $(KIT_CELL_MODELS)
	mkdir -p $(dir $@)
	tclsh $< $@ $(KIT_CELL_MODELS)

# placed_netlist LEVEL: build/own/LEVEL/placed.v (or final.v), written again whenever the database is newer
placed_netlist = odb=$(ROOT)/build/$(1)/results/$(PLATFORM)/$(1)/base/$(NETLIST_STAGE).odb; \
	netlist=$(OWN_BUILD)/$(1)/$(NETLIST_NAME).v; \
	mkdir -p $(OWN_BUILD)/$(1); \
	if [ ! -f $$odb ]; then echo "no database $$odb"; false; \
	elif [ $$odb -nt $$netlist ]; then \
	  ODB_FILE=$$odb NETLIST_FILE=$$netlist.tmp laypnr -exit $(ROOT)/tools/eqcheck/write_netlist.tcl > $$netlist.log 2>&1 \
	    && mv $$netlist.tmp $$netlist || { echo "no netlist written from $$odb, see $$netlist.log"; false; }; \
	fi

netlists_for = $(if $(SIMULATION_NETLIST),true,$(call placed_netlist,$(1))) && \
	$(if $(filter netlist,$(PARTITION_VIEW)),$(call placed_netlist,bsx_part),true)

# control outputs known after reset
X_CHECK_WORK ?= $(OWN_BUILD)/x_check/$(LEVEL)
X_CHECK_NETLIST = $(or $(abspath $(SIMULATION_NETLIST)),$(OWN_BUILD)/$(LEVEL)/$(NETLIST_NAME).v)
.PHONY: x-check
x-check: $(CELL_MODELS)
	@( $(call netlists_for,$(LEVEL)) ) || { echo "x check $(LEVEL): FAIL (no netlist)"; exit 1; }
	@mkdir -p $(X_CHECK_WORK) && cd $(X_CHECK_WORK) && \
	BENCH_RESULT="x check $(LEVEL)" BENCH_LOG=$(abspath $(X_CHECK_WORK))/simulation.log \
	BENCH_COMMAND="$(SIMULATE) --top x_check_tb $(if $(filter bsx_top,$(LEVEL)),+define+X_CHECK_TOP $(PARTITION_SOURCES)) \
	  $(CELL_MODELS) $(X_CHECK_NETLIST) $(MEMORY_MODELS) $(TB_DIR)/x_check_tb.sv" \
	tclsh $(ROOT)/scripts/run_bench.tcl

# MBIST through the TAP on the top's netlist
# MBIST_ARGS passes plusargs to the bench and the memory models: a stuck bit, and the
# select (+select=) and first wait (+wait_tck=) that the planted faults change.
MBIST_WORK ?= $(OWN_BUILD)/mbist
MBIST_NETLIST = $(or $(abspath $(SIMULATION_NETLIST)),$(OWN_BUILD)/bsx_top/$(NETLIST_NAME).v)
MBIST_ARGS ?=
.PHONY: mbist-netlist
mbist-netlist: $(CELL_MODELS)
	@( $(call netlists_for,bsx_top) ) || { echo "mbist netlist: FAIL (no netlist)"; exit 1; }
	@mkdir -p $(MBIST_WORK) && cd $(MBIST_WORK) && \
	BENCH_RESULT="mbist netlist" BENCH_LOG=$(abspath $(MBIST_WORK))/simulation.log \
	BENCH_COMMAND="$(SIMULATE) --top mbist_netlist_tb $(PARTITION_SOURCES) $(CELL_MODELS) $(MBIST_NETLIST) \
	  $(MEMORY_MODELS) $(TB_DIR)/mbist_netlist_tb.sv $(MBIST_ARGS)" \
	tclsh $(ROOT)/scripts/run_bench.tcl

# scan shift through every chain of the placed level
# The chain table comes from the level's chain file, which at the top also lists the
# partitions' chains, and at the top the partitions run as the partition's placed netlist.
# SCAN_SHIFT_NETLIST and SCAN_SHIFT_PART_NETLIST replace the placed netlists,
# SCAN_SHIFT_CHAINS the chain file, and SCAN_SHIFT_ARGS adds options, for planted faults.
SCAN_SHIFT_WORK ?= $(OWN_BUILD)/scan_shift/$(LEVEL)
SCAN_SHIFT_NETLIST ?=
SCAN_SHIFT_PART_NETLIST ?=
SCAN_SHIFT_CHAINS ?= $(CHAIN_BUILD)/scan_chains.txt
SCAN_SHIFT_ARGS ?=
SCAN_SHIFT_TOP = $(filter bsx_top,$(LEVEL))
.PHONY: scan-shift
scan-shift: $(CELL_MODELS)
	@( $(if $(SCAN_SHIFT_NETLIST),true,$(call placed_netlist,$(LEVEL))) && \
	  $(if $(SCAN_SHIFT_TOP),$(if $(SCAN_SHIFT_PART_NETLIST),true,$(call placed_netlist,bsx_part)),true) ) \
	  || { echo "scan shift $(LEVEL): FAIL (no netlist)"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_WORK) && cd $(SCAN_SHIFT_WORK) && \
	{ test -f $(SCAN_SHIFT_CHAINS) && awk '$$1 == "chain" { print $$2, $$8, $$10 }' $(SCAN_SHIFT_CHAINS) > chains.txt; } \
	  || { echo "scan shift $(LEVEL): FAIL (no chain file $(SCAN_SHIFT_CHAINS))"; exit 1; }; \
	BENCH_RESULT="scan shift $(LEVEL)" BENCH_LOG=$(abspath $(SCAN_SHIFT_WORK))/simulation.log \
	BENCH_COMMAND="$(SIMULATE) --top scan_shift_tb \
	  $(if $(SCAN_SHIFT_TOP),+define+SCAN_TOP $(or $(abspath $(SCAN_SHIFT_PART_NETLIST)),$(OWN_BUILD)/bsx_part/$(NETLIST_NAME).v)) \
	  $(CELL_MODELS) $(or $(abspath $(SCAN_SHIFT_NETLIST)),$(OWN_BUILD)/$(LEVEL)/$(NETLIST_NAME).v) $(MEMORY_MODELS) \
	  $(TB_DIR)/scan_shift_tb.sv +chains=$(abspath $(SCAN_SHIFT_WORK))/chains.txt $(SCAN_SHIFT_ARGS)" \
	tclsh $(ROOT)/scripts/run_bench.tcl

# RTL benches in the simulator, as a second opinion beside the sign-off's
# Verilator: every run of the top's bench (BENCH=top) or of the partition's bench
# (BENCH=part). A run passes when the simulator exits 0 and its last BENCH line
# is BENCH PASS.
BENCH ?= top
BENCH_WORK ?= $(OWN_BUILD)/bench/$(BENCH)
BENCH_LIST = python3 $(ROOT)/scripts/bench_runs.py $(BENCH)
.PHONY: bench
bench: $(CELL_MODELS)
	@mkdir -p $(BENCH_WORK)
	@cd $(ROOT) && top=$$($(BENCH_LIST) top) && files="$$($(BENCH_LIST) files)" && \
	period=$$($(BENCH_LIST) period) && runs="$$($(BENCH_LIST) runs)" && \
	echo "$$runs" | { failed=0; number=0; \
	while read -r args; do \
	  number=$$((number + 1)); log=$(BENCH_WORK)/run$$number.log; \
	  start=$$(date +%s.%N); \
	  $(SIMULATE) --top $$top -Itb -Itb/models -Irtl $(CELL_MODELS) $$files $$args +period_ns=$$period > $$log 2>&1; \
	  status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    printf 'bench %s: PASS, %.1f s\n' "$$args" $$seconds; \
	  else \
	    printf 'bench %s: FAIL (exit %s, see %s)\n' "$$args" $$status $$log; failed=1; \
	  fi; \
	done; test $$failed -eq 0; }

# flat timing across the hierarchy
# Both final netlists, the top's parasitics and the partition's for each of its instances,
# with the top's constraints, in one session for each mode and corner.
FLAT_WORK ?= $(OWN_BUILD)/flat_timing
FLAT_MODES ?= func shift capture mbist tap
FLAT_CORNERS ?= SS FF
FLAT_JOBS ?= 2
FLAT_MEMORY_LIBS = $(foreach macro,fakeram7_2048x39 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
FLAT_RESULTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/$(mode)_$(corner).result))
.PHONY: flat-timing
flat-timing: NETLIST_STAGE = 6_final
flat-timing:
	@( $(call placed_netlist,bsx_top) && $(call placed_netlist,bsx_part) ) \
	  || { echo "flat timing: FAIL (no final netlists)"; exit 1; }
	@rm -f $(FLAT_RESULTS)
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) NETLIST_STAGE=6_final $(FLAT_RESULTS); \
	  cat $(FLAT_RESULTS); ! grep -qv ': PASS' $(FLAT_RESULTS)

$(FLAT_WORK)/%.result:
	@mkdir -p $(FLAT_WORK)
	@cd $(ROOT) && FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*))) $(FLAT_MEMORY_LIBS)" \
	  FLAT_PART_NETLIST=$(OWN_BUILD)/bsx_part/final.v FLAT_TOP_NETLIST=$(OWN_BUILD)/bsx_top/final.v \
	  FLAT_PART_SPEF=$(ROOT)/build/bsx_part/results/$(PLATFORM)/bsx_part/base/6_final.spef \
	  FLAT_TOP_SPEF=$(ROOT)/build/bsx_top/results/$(PLATFORM)/bsx_top/base/6_final.spef \
	  FLAT_SDC=$(SDC_FILE) FLAT_REPORT=$(FLAT_WORK)/$*.rpt \
	  laypnr -exit $(ROOT)/scripts/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1; \
	  grep '^flat timing' $(FLAT_WORK)/$*.log | tail -1 > $@; \
	  test -s $@ || echo "flat timing $*: FAIL (no result, see $(FLAT_WORK)/$*.log)" > $@

# mode_constraints_of MODE: the level's constraints in one sign-off mode, as written by the
# layout tool from the final database and its parasitics
mode_constraints_of = cd $(ROOT) && ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef HANDOFF_MODE=$(1) \
	LIB_FILES="$(call corner_libs,SS) $(ADDITIONAL_LIBS) $(BLOCK_VIEWS_slow)" MODE_SDC=$(HANDOFF)/$(LEVEL)_$(1).sdc \
	laypnr -exit $(ROOT)/flow/common/mode_constraints.tcl > $(HANDOFF)/$(LEVEL)_$(1).sdc.log 2>&1

# legal_check: the layout tool's placement check on a placed or routed DEF (LEGAL_DEF)
legal_check = cd $(ROOT) && LEGAL_DEF=$(LEGAL_DEF) LEFS="$(KIT_LEFS) $(ADDITIONAL_LEFS)" \
	laypnr -exit $(ROOT)/scripts/check_legal.tcl > $(LEGAL_LOG) 2>&1
