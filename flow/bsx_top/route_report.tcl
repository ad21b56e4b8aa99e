# Timing of the stage with wires estimated from the global routes, at both corners.
set out $::env(REPORTS_DIR)/stage_grt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out.hold.rpt

set summary [open $out.summary w]
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts $summary "hold_cells $hold_cells"
close $summary
puts [exec cat $out.summary]
