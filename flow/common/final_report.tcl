# The constraints are read again from the level's file, as sign-off reads them, so
# that port budgets count from the mean arrival of the routed tree and not from the
# register that the tree step picked.
set ::report_stage final
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] clock_trial.tcl]
