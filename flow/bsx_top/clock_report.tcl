# Clock arrival at the partitions' and memories' clock pins against the mean arrival at the
# top's own rising-edge registers of core_clk, at each corner, midway between early and late.
estimate_parasitics -placement

proc arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set register_pins {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set macro_pins {}
foreach pattern {u_part*/core_clk *u_ram/clk} {
  lappend macro_pins {*}[get_pins -hierarchical $pattern]
}

set report [open $::env(REPORTS_DIR)/clock_top.rpt w]
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  set arrivals {}
  foreach pin $register_pins {
    set arrival [arrival_at $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "clock top %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $corner [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  puts $report $line
  puts $line
  foreach pin $macro_pins {
    set arrival [arrival_at $pin $corner]
    if {$arrival eq ""} {
      set line [format "  %-6s %-45s no arrival" $corner [get_full_name $pin]]
    } else {
      set line [format "  %-6s %-45s %7.1f %+7.1f" $corner [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
    puts $report $line
    puts $line
  }
}
close $report
report_clock_skew -digits 1
