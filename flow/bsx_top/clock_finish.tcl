set block [ord::get_db_block]

# A tree net qualifies as a tap when it traces back to core_clk through buffers alone, so that
# no macro lands behind a clock gate.
proc traces_to {net root depth} {
  while {$depth > 0} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    incr depth -1
  }
  return 0
}

# Port budgets count from the mean arrival once the tree exists, as sign-off reads them. The
# reference registers follow the mean as the branches and delays below go in, and the
# constraints are read again once they stand.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] macro_clocks.tcl]

# constraints with the tree built
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold cells only where an end misses the margin (route_repair.tcl)
set ::hold_repair_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::hold_repair_args -repair_tns 100
detailed_placement

source [file join [file dirname [info script]] .. common report_stage.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
