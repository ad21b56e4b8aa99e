# run from the repository root by tools.mk, which passes the level in the environment
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries
# The first file sets the time unit (ps). Flops and clock cells come from LVT,
# logic may take any of the three Vt flavours, and the memories come last.
set libs {}
foreach flavour {LVT RVT SLVT} {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
  }
}
foreach view $::env(SYNTH_MACRO_LIBS) {
  lappend libs $view
}
read_liberty $libs

# cell choice
# Every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4 and the falling-edge
# flops are barred. Asynchronous flops stay allowed for the reset synchronizers.
# Scan flops and clock gates are placed later or instantiated, never inferred.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# sources
set files $::env(SYNTH_RTL)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files

# registers stay as written, so that the rtl check and equivalence pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# Clock gates in the source are kept even where their enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# the inner stages guide the equivalence checker, and leave the netlist as it is
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage -flat
report_checks -path_count 5
report_wns
report_tns
write_netlist $out
