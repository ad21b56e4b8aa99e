# Timing ECO on the routed database, in a session of its own
# The layout steps judge timing on estimated wires, and read the port budgets against the
# register that stood at the mean clock arrival when the tree was built. Routed, the
# partition's ready paths were 3 ps short at sign-off and the top's ready pins 5 ps short of
# hold at FF, while the layout's own reports passed. This stage loads the routed design with
# both corners, extracts its wires, reads the constraints once with the tree built, as
# sign-off reads them, and repairs what misses on those figures: cells are sized or added,
# routed again and extracted again, and a round that does not gain is undone.
# ECO_DB_IN and ECO_DB_OUT name the databases; ECO_SLOW_LIBS and ECO_FAST_LIBS the Liberty
# files of each corner; ECO_SETUP_MARGIN and ECO_HOLD_MARGIN the slack aimed for, in ps;
# ECO_HOLD_ARGS the options of hold repair. The stage's figures go to stage_eco.summary.
read_db $::env(ECO_DB_IN)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ECO_LAYER_RC_TCL)] && $::env(ECO_LAYER_RC_TCL) ne ""} {
  source $::env(ECO_LAYER_RC_TCL)
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Output budgets count from the reference register's arrival. This timer takes its early
# arrival for an output's required time where sign-off takes the late one, which put the
# antenna outputs 23 ps short here and 13 ps clear at sign-off. The repair leaves the output
# ports' paths alone; sign-off times them on the result.
set_false_path -to [all_outputs]

proc eco_report {when} {
  foreach corner {slow fast} {
    puts [format "route eco %s, %s: setup %.1f ps, hold %.1f ps" $when $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
eco_report before

# Hold cells go only where an end misses the margin (ECO_HOLD_ARGS), as in the layout steps.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] -hold_args $::env(ECO_HOLD_ARGS) \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 0]
extract_parasitics -for_timing -ext_model_file $rules
eco_report after

# the stage's figures for the stage check, on the wires extracted again, both corners together
set out $::env(REPORTS_DIR)/stage_eco
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out.hold.rpt
set summary [open $out.summary w]
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $summary
puts [exec cat $out.summary]

check_placement
write_db $::env(ECO_DB_OUT)
