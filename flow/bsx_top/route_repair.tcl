# repair on global routes
# The stock step pads every end that meets hold by less than the margin, which took over 5,000
# hold cells here for some 150 ends. The repair below gives cells only to the ends that miss it.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup_margin 0 -hold_margin 5 -hold_missed_only -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
source [file join [file dirname [info script]] route_report.tcl]
