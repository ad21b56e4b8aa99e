# Timing of the stage as the flow sees it, with derates and uncertainty from the
# level's constraints. Wires are estimated from placement up to the tree, from the
# global routes after global routing, and extracted for the final layout, whose
# parasitics are read once for each corner.
if {[info exists ::report_stage]} {
  set stage $::report_stage
} elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set stage cts
} else {
  set stage place
}
set out $::env(REPORTS_DIR)/stage_$stage

switch $stage {
  route {
    estimate_parasitics -global_routing
  }
  final {
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
  default {
    estimate_parasitics -placement
  }
}

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt

set summary [open $out.summary w]
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"


# cell area apart from taps, decap and fill
set block [ord::get_db_block]
set cells 0
set area 0.0
set flops 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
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
