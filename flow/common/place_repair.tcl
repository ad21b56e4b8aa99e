# Setup repair on the placed design, so that the placed database and its timing
# include the port buffers and the repair that the tree step would otherwise start
# from. Hold is left to the step after the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
source [file join [file dirname [info script]] report_stage.tcl]
