# platform
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Flops must keep a scan twin, and the platform resets this list after the
# level's settings are read, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# synthesis comes from our own netlist
export SYNTH_HIERARCHICAL = 0

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export TNS_END_PERCENT = 100

# views for pictures and other tools outside the flow
export KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
