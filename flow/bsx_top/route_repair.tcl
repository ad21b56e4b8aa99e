# repair on global routes
# The stock step pads every end that meets hold by less than the margin, which took over 5,000
# hold cells here for some 150 ends. The repair below passes HOLD_REPAIR_ARGS, which the tools'
# make include sets so that only the ends that miss the margin get cells.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set ::hold_repair_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::hold_repair_args -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
source [file join [file dirname [info script]] route_report.tcl]
