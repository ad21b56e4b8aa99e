# Timing of the stage as the flow sees it: slow corner, derates and uncertainty from
# the level's constraints, wires estimated from placement.
set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set stage [expr {$built ? "cts" : "place"}]
set out $::env(REPORTS_DIR)/stage_$stage

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt

set summary [open $out.summary w]
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"


# cell area apart from taps and fill
set block [ord::get_db_block]
set cells 0
set area 0.0
set flops 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan
  }
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "flops $flops"
puts $summary "scan_flops $scan"
close $summary
puts [exec cat $out.summary]
