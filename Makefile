ROOT := $(patsubst %/,%,$(dir $(realpath $(firstword $(MAKEFILE_LIST)))))
LEVEL ?= bsx_part
LEVEL_CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk

# CI and the sign-off build every level in make calls of their own, so they read no level's settings, which
# the flow exports to every command below it
ifneq ($(filter ci signoff,$(MAKECMDGOALS)),)
.PHONY: ci signoff
ci:
	cd $(ROOT) && bash scripts/ci.sh

# both levels from the RTL to GDS, the full sign-off of each, and the own checks
signoff:
	cd $(ROOT) && bash scripts/signoff.sh
else

include $(LEVEL_CONFIG)
include $(ROOT)/tools/tools.mk

.PHONY: synth floorplan place cts route final views abstract early picture check-floorplan clean-layout clean-cts

synth: $(BUILD)/synth.v

floorplan: $(LAYOUT_INPUTS)
	cd $(ROOT) && $(LAYOUT_FLOW) floorplan
	$(call write_def_of,2_floorplan,floorplan)

place: floorplan
	cd $(ROOT) && $(LAYOUT_FLOW) place
	$(call write_def_of,3_place,placed)

cts: place
	cd $(ROOT) && $(LAYOUT_FLOW) cts
	$(call write_def_of,4_cts,cts)

# routing, and the timing ECO on the routed database
route: cts
	cd $(ROOT) && $(LAYOUT_FLOW) route
	$(MAKE) --no-print-directory route-eco
	$(call write_def_of,5_route,routed)

# final database, DEF and GDS, as the sign-off configuration names them
final: route
	cd $(ROOT) && $(LAYOUT_FLOW) finish gds
	$(call write_def_of,6_final,final)
	cd $(ROOT) && python3 scripts/gds_unique.py $(RESULTS)/6_final.gds $(BUILD)/final.gds

# block views for the top from the final database: LEF, and Liberty for each corner,
# each written in a session of its own
views: final
	$(call abstract_of,6_final)
	$(call timing_view_of,slow)
	$(call timing_view_of,typical)
	$(call timing_view_of,fast)

# hand-off views: GDS, LEF, Liberty for each corner, netlist, parasitics, the constraints
# of each mode and the scan chain files
# The netlist is the flow's final one, without taps, decaps and fillers, which no Liberty
# has, so that a timer links every instance. The kit has one set of extraction rules, so
# one SPEF serves every corner.
HANDOFF ?= $(BUILD)/handoff
.PHONY: handoff
handoff: views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_slow.lib $(BUILD)/$(LEVEL)_typical.lib $(BUILD)/$(LEVEL)_fast.lib $(HANDOFF)/
	cp $(RESULTS)/6_final.spef $(HANDOFF)/$(LEVEL).spef
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(LEVEL).v
	$(foreach mode,$(HANDOFF_MODES),$(call mode_constraints_of,$(mode)) && ) true
	cp $(CHAIN_BUILD)/scan_chains.txt $(HANDOFF)/$(LEVEL)_scan_chains.txt
	cp $(CHAIN_BUILD)/scan_chains.stil $(HANDOFF)/$(LEVEL)_scan_chains.stil
	ls -l $(HANDOFF)

# the hand-off views read back, each mode's constraints in a timer at SS and FF, and the
# layout, abstract and chain files in the layout viewer
# READ_HANDOFF, READ_GDS and READ_SDC (in place of every mode's) replace the views, for
# planted faults.
READ_HANDOFF ?= $(HANDOFF)
READ_GDS ?= $(READ_HANDOFF)/$(LEVEL).gds
READ_SDC ?=
READ_MODES ?= $(HANDOFF_MODES)
READ_CORNERS ?= SS FF
READ_JOBS ?= 2
READ_WORK ?= $(ROOT)/build/own/read_handoff/$(LEVEL)
READ_BLOCKS = $(if $(filter bsx_top,$(LEVEL)),bsx_part)
READ_RESULTS = $(foreach mode,$(READ_MODES),$(foreach corner,$(READ_CORNERS),$(READ_WORK)/$(mode)_$(corner).result)) \
	$(READ_WORK)/layout.result
corner_view = $(if $(filter FF,$(1)),fast,$(if $(filter TT,$(1)),typical,slow))
.PHONY: read-handoff
read-handoff:
	@mkdir -p $(READ_WORK) && rm -f $(READ_RESULTS)
	@$(MAKE) --no-print-directory -j $(READ_JOBS) $(READ_RESULTS); cat $(READ_RESULTS); \
	  test "$$(cat $(READ_RESULTS) | grep -c ': PASS')" -eq $(words $(READ_RESULTS))

$(READ_WORK)/layout.result:
	@cd $(ROOT) && python3 scripts/read_handoff.py --level $(LEVEL) --handoff $(READ_HANDOFF) --gds $(READ_GDS) \
	  --modes "$(HANDOFF_MODES)" --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach block,$(READ_BLOCKS),--block $(block)=$(ROOT)/build/$(block)/handoff) \
	  --picture $(READ_WORK)/$(LEVEL).png > $(READ_WORK)/layout.log 2>&1; \
	  grep '^handoff layout\|^  ' $(READ_WORK)/layout.log > $@; \
	  grep -q '^handoff layout' $@ || echo "handoff layout $(LEVEL): FAIL (no result, see $(READ_WORK)/layout.log)" >> $@

$(READ_WORK)/%.result:
	@cd $(ROOT) && READ_LEVEL=$(LEVEL) READ_MODE=$(word 1,$(subst _, ,$*)) READ_CORNER=$(word 2,$(subst _, ,$*)) \
	  READ_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*))) $(ADDITIONAL_LIBS) \
	    $(foreach block,$(READ_BLOCKS),$(ROOT)/build/$(block)/handoff/$(block)_$(call corner_view,$(word 2,$(subst _, ,$*))).lib)" \
	  READ_NETLIST=$(READ_HANDOFF)/$(LEVEL).v READ_SPEF=$(READ_HANDOFF)/$(LEVEL).spef \
	  READ_SDC=$(or $(READ_SDC),$(READ_HANDOFF)/$(LEVEL)_$(word 1,$(subst _, ,$*)).sdc) READ_REPORT=$(READ_WORK)/$*.rpt \
	  sta -no_init -exit scripts/read_handoff.tcl > $(READ_WORK)/$*.log 2>&1; \
	  grep '^handoff read\|^  ' $(READ_WORK)/$*.log | grep -v '^  Warning 1212' > $@; \
	  grep -q '^handoff read' $@ || echo "handoff read $(LEVEL) $*: FAIL (no result, see $(READ_WORK)/$*.log)" >> $@

# the clock tree and every later stage are built again on the next make
clean-cts:
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*

# block abstract for the level above, from the newest stage built so far
ABSTRACT_STAGE ?= 3_place
abstract:
	$(call abstract_of,$(ABSTRACT_STAGE))

SIGNOFF_CONFIG ?= $(ROOT)/signoff/$(LEVEL).toml
EARLY_DEF ?= $(BUILD)/placed.def
EARLY_OUT ?= $(BUILD)/early
early:
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(EARLY_OUT)

PICTURE_OF ?= placed
PICTURE ?= $(BUILD)/$(PICTURE_OF).png
PICTURE_RESOLUTION ?= 0.1
picture:
	cd $(ROOT) && PICTURE_LEFS="$(KIT_LEFS) $(ADDITIONAL_LEFS)" PICTURE_DEF=$(BUILD)/$(PICTURE_OF).def PICTURE_PNG=$(PICTURE) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(PICTURE).log 2>&1

clean-layout:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects

# equivalence of the level's placed netlist with its RTL
.PHONY: equivalence
equivalence:
	@$(equivalence_check)

# router violations and unrouted nets of the final layout
ROUTE_DEF ?= $(BUILD)/final.def
ROUTE_DRC ?= $(BUILD)/reports/$(PLATFORM)/$(LEVEL)/base/5_route_drc.rpt
.PHONY: check-route
check-route:
	cd $(ROOT) && ROUTE_DEF=$(ROUTE_DEF) ROUTE_DRC=$(ROUTE_DRC) LEFS="$(KIT_LEFS) $(ADDITIONAL_LEFS)" \
	  openroad -no_init -exit scripts/check_route.tcl > $(BUILD)/check_route.log 2>&1; \
	  status=$$?; grep "^route check" $(BUILD)/check_route.log; exit $$status

# placement legality of the final layout
LEGAL_DEF ?= $(BUILD)/final.def
LEGAL_LOG ?= $(BUILD)/check_legal.log
.PHONY: check-legal
check-legal:
	@$(legal_check); status=$$?; grep "^legal check" $(LEGAL_LOG); exit $$status

# floorplan targets on the floorplan and the placed design
# FLOORPLAN_DEFS pairs each stage of the check with its DEF.
FLOORPLAN_DEFS ?= floorplan=$(BUILD)/floorplan.def placed=$(BUILD)/placed.def
check-floorplan:
	cd $(ROOT) && for pair in $(FLOORPLAN_DEFS); do \
	  stage=$${pair%%=*}; def=$${pair#*=}; \
	  LEVEL=$(LEVEL) STAGE=$$stage DEF=$$def CONFIG=$(LEVEL_CONFIG) LEFS="$(KIT_LEFS) $(ADDITIONAL_LEFS)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.$$stage.log 2>&1; \
	  status=$$?; grep "^floorplan check\|^  " $(BUILD)/check_floorplan.$$stage.log; \
	  test $$status -eq 0 || exit 1; \
	done


# SLVT share and hold buffer area
# DEF defaults to the newest stage of the level, final, then cts, then placed, passing over
# a later stage's DEF that is older than the placed one, since it then belongs to an
# earlier run.
DEF ?=
CELLS_WORK ?= $(ROOT)/build/own/$(LEVEL)
.PHONY: check-cells
check-cells:
	@mkdir -p $(CELLS_WORK) && cd $(ROOT) && def="$(DEF)"; \
	if [ -z "$$def" ]; then \
	  for stage in final cts placed; do \
	    candidate=$(BUILD)/$$stage.def; \
	    if [ -f $$candidate ] && ! [ $(BUILD)/placed.def -nt $$candidate ]; then def=$$candidate; break; fi; \
	  done; \
	fi; \
	test -n "$$def" || { echo "cells check $(LEVEL): FAIL (no final, cts or placed DEF in $(BUILD))"; exit 1; }; \
	LEVEL=$(LEVEL) DEF=$$def LEFS="$(KIT_LEFS) $(ADDITIONAL_LEFS)" \
	openroad -no_init -exit scripts/check_cells.tcl > $(CELLS_WORK)/check_cells.log 2>&1; \
	status=$$?; grep "^cells check\|^  " $(CELLS_WORK)/check_cells.log; \
	if [ $$status -ne 0 ] && ! grep -q "^cells check $(LEVEL): FAIL" $(CELLS_WORK)/check_cells.log; then \
	  echo "cells check $(LEVEL): FAIL (exit $$status, see $(CELLS_WORK)/check_cells.log)"; \
	fi; \
	test $$status -eq 0 && grep -q "^cells check $(LEVEL): PASS" $(CELLS_WORK)/check_cells.log

# scan chains of the placed level against the scan targets
.PHONY: check-scan
SCAN_WORK ?= $(ROOT)/build/own/scan/$(LEVEL)
SCAN_DEF ?= $(BUILD)/placed.def
check-scan:
	@mkdir -p $(SCAN_WORK) && cd $(ROOT) && \
	LEVEL=$(LEVEL) DEF=$(SCAN_DEF) CHAINS=$(CHAIN_BUILD)/scan_chains.txt PART_CHAINS=$(ROOT)/build/bsx_part/scan_chains.txt \
	  CONFIG=$(LEVEL_CONFIG) LEFS="$(KIT_LEFS) $(ADDITIONAL_LEFS)" \
	  openroad -no_init -exit scripts/check_scan.tcl > $(SCAN_WORK)/check_scan.log 2>&1; \
	status=$$?; grep "^scan check" $(SCAN_WORK)/check_scan.log; \
	if [ $$status -ne 0 ] && ! grep -q "^scan check $(LEVEL): FAIL" $(SCAN_WORK)/check_scan.log; then \
	  echo "scan check $(LEVEL): FAIL (exit $$status, see $(SCAN_WORK)/check_scan.log)"; \
	fi; \
	test $$status -eq 0 && grep -q "^scan check $(LEVEL): PASS" $(SCAN_WORK)/check_scan.log

endif
