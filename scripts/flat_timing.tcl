# run by the layout tool in one session for each mode and corner, with in the environment:
# FLAT_MODE, FLAT_CORNER, FLAT_LIBS, FLAT_PART_NETLIST, FLAT_TOP_NETLIST, FLAT_PART_SPEF,
# FLAT_TOP_SPEF, FLAT_SDC and FLAT_REPORT
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name "flat timing $mode $corner"
set partitions {u_part0 u_part1 u_part2 u_part3}

proc stop {reason} {
  global name
  puts "$name: FAIL ($reason)"
  exit 1
}

foreach variable {FLAT_LIBS FLAT_PART_NETLIST FLAT_TOP_NETLIST FLAT_PART_SPEF FLAT_TOP_SPEF FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable not given"
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST) \
    $::env(FLAT_PART_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}

# libraries and both netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design bsx_top} message]} {
  stop "not linked: $message"
}
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance]] != 1} {
    stop "no partition instance $instance"
  }
}

# parasitics of the top and of each partition instance
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  stop "top parasitics not read: $message"
}
foreach instance $partitions {
  if {[catch {read_spef -path $instance $::env(FLAT_PART_SPEF)} message]} {
    stop "parasitics of $instance not read: $message"
  }
}

# constraints of the top in this mode, with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  stop "constraints not read: $message"
}
set_propagated_clock [all_clocks]

# test hops into the partitions
# The top's constraints name the partitions' scan inputs as the ends of these hops, which in
# the flat netlist are hierarchical pins, so the same exceptions are given through them.
set scan_inputs [get_pins u_part*/scan_in*]
if {$mode in {func mbist tap}} {
  set_false_path -from [get_ports scan_in*] -through $scan_inputs
}
if {$mode eq "capture"} {
  set_multicycle_path -setup 6 -from [get_ports scan_in*] -through $scan_inputs
  set_multicycle_path -hold 5 -from [get_ports scan_in*] -through $scan_inputs
}

# The top's constraints double the derate of its own memories only, so the partitions'
# grid memories get it as their own constraints give it.
set grid_memories [get_lib_cells -quiet */fakeram_256x128]
if {[llength $grid_memories] == 0} {
  stop "no grid memory view loaded"
}
set_timing_derate -cell_delay -early 0.90 $grid_memories
set_timing_derate -cell_delay -late 1.10 $grid_memories

# partition collar selects, held as the partition's own constraints hold them
# The select register's output pin is QN, so a select held at 0 is a 1 on the pin.
set collar_selects [get_pins -quiet {u_part*/u_mbist.test_select*/QN}]
if {$mode in {func mbist} && [llength $collar_selects] != 4} {
  stop "found [llength $collar_selects] partition collar selects, not 4"
}
if {$mode eq "func"} {
  set_case_analysis 1 $collar_selects
}
if {$mode eq "mbist"} {
  set_case_analysis 0 $collar_selects
}

# clock arrival by level
# The top's constraints count its port budgets from the mean arrival over every register
# they see, which here includes the partitions' own, while sign-off of the top alone takes
# the top's registers only. Both means are written to the report.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
set arrivals [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  set level top
  regexp {^(u_part\d)/} [get_full_name $pin] -> level
  dict lappend arrivals $level $arrival
}
set clock_lines {}
set every {}
dict for {level values} $arrivals {
  lappend every {*}$values
  lappend clock_lines [format "core_clk mean arrival at %s's %d registers: %.1f ps" $level [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
lappend clock_lines [format "core_clk mean arrival at all %d registers: %.1f ps" [llength $every] \
  [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]]

# results
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing, mode $mode, corner $corner"
puts $report [format "setup worst slack %.1f ps, total negative slack %.1f ps" $setup $setup_tns]
puts $report [format "hold worst slack %.1f ps" $hold]
puts $report [join $clock_lines \n]
close $report

# violating ends by where they start and end, ports without their bit and cells by
# instance down to the partition's unit
proc census {delay} {
  set counts [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set name [get_full_name $pin]
      if {[get_property $pin is_port]} {
        lappend ends [regsub {\[\d+\]$} $name {}]
      } else {
        lappend ends [join [lrange [split $name ./] 0 1] /]
      }
    }
    dict incr counts [join $ends " -> "]
  }
  set lines {}
  dict for {ends count} $counts {
    lappend lines [format "%6d  %s" $count $ends]
  }
  return [lsort -decreasing -integer -index 0 $lines]
}
set report [open $::env(FLAT_REPORT) a]
puts $report "\nsetup misses by start and end"
puts $report [join [census max] \n]
puts $report "\nhold misses by start and end"
puts $report [join [census min] \n]
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)

set detail [format "setup %.1f ps, total %.1f ps, hold %.1f ps" $setup $setup_tns $hold]
if {$setup < 0 || $hold < 0} {
  puts "$name: FAIL ($detail)"
  exit 1
}
puts "$name: PASS ($detail)"
exit 0
