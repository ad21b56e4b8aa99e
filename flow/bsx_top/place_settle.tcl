# repair on the legal placement
# The legalizer keeps other cells out of the placement regions, so drivers that the first repair
# placed in one moved by up to 130 um. Setup is repaired again where they landed, and hold at the
# removal of the reset synchronizers.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement

# a second round for what the legalizer moved again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
source [file join [file dirname [info script]] .. common report_stage.tcl]
