# run by sta in one session for each mode and corner, with in the environment:
# READ_LEVEL, READ_MODE, READ_CORNER, READ_LIBS, READ_NETLIST, READ_SPEF, READ_SDC and READ_REPORT
foreach variable {READ_LEVEL READ_MODE READ_CORNER READ_LIBS READ_NETLIST READ_SPEF READ_SDC READ_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "handoff read: FAIL ($variable not given)"
    exit 1
  }
}
set level $::env(READ_LEVEL)
set name "handoff read $level $::env(READ_MODE) $::env(READ_CORNER)"

proc stop {reason} {
  global name
  puts "$name: FAIL ($reason)"
  exit 1
}

foreach file [concat $::env(READ_LIBS) $::env(READ_NETLIST) $::env(READ_SPEF) $::env(READ_SDC)] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}

# messages of a read, kept for the check below
proc quietly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    stop $message
  }
  return $text
}

# libraries, netlist, parasitics and the mode's constraints
foreach lib $::env(READ_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    stop "library $lib not read: $message"
  }
}
set messages [quietly {
  read_verilog $::env(READ_NETLIST)
  link_design $level
}]
append messages [quietly {read_spef $::env(READ_SPEF)}]
append messages [quietly {read_sdc $::env(READ_SDC)}]

# unmatched objects
# A name that the constraints or the parasitics give and the netlist lacks is only a warning
# to the timer, which then drops the line, so every such warning fails the read.
set unmatched {}
foreach line [split $messages \n] {
  if {[regexp -nocase {not found|black box|no such|unknown|does not exist|cannot find} $line]} {
    lappend unmatched $line
  }
}

# unconstrained ends, clocks missing at registers, loops and outputs without a delay
sta::redirect_string_begin
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_check [split [string trim [sta::redirect_string_end]] \n]
set unconstrained [lsearch -all -inline -regexp $setup_check {^Warning}]

# inputs without a delay
# An asynchronous input, such as a reset pin into its synchronizer, is bounded by
# set_max_delay with no input delay, as the sign-off rules for asynchronous inputs have it.
# Such an input passes only if every path from it that the timer finds ends on a path
# delay with a finite slack, and at least one does.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set input_check [split [string trim [sta::redirect_string_end]] \n]
set bounded_inputs {}
foreach line $input_check {
  if {[regexp {^Warning} $line]} {
    lappend setup_check $line
    continue
  }
  set port [string trim $line]
  if {$port eq ""} {
    continue
  }
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
    -group_path_count 1000 -endpoint_path_count 1]
  set bounded [expr {[llength $ends] > 0}]
  foreach end $ends {
    if {![$end is_path_delay] || [$end is_unconstrained]} {
      set bounded 0
    }
  }
  if {$bounded} {
    lappend bounded_inputs $port
    lappend setup_check "  $port: no input delay, every path from it bounded by set_max_delay ([llength $ends] ends)"
  } else {
    lappend unconstrained "Warning: input $port has no input delay and a path from it has no set_max_delay bound"
    lappend setup_check "  $port: no input delay and not bounded by set_max_delay"
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# worst setup slack by kind of endpoint, so that a latch that borrows does not hide the
# margin of the registers and ports
proc worst_setup_to {pins} {
  if {[llength $pins] == 0} {
    return "none"
  }
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "unconstrained" : [format "%.1f ps" $worst]}]
}
set flop_pins {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "bsx_part" || [string match fakeram* $master]} {
    lappend macro_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
set endpoint_kinds [list \
  flops [worst_setup_to $flop_pins] \
  latches [worst_setup_to [all_registers -level_sensitive -data_pins]] \
  outputs [worst_setup_to [all_outputs]] \
  macro_and_partition_inputs [worst_setup_to $macro_pins]]
set endpoint_line "setup by endpoint:"
foreach {kind value} $endpoint_kinds {
  append endpoint_line " $kind $value,"
}
set endpoint_line [string trimright $endpoint_line ,]

set report [open $::env(READ_REPORT) w]
puts $report "$name"
puts $report "netlist $::env(READ_NETLIST)"
puts $report "parasitics $::env(READ_SPEF)"
puts $report "constraints $::env(READ_SDC)"
puts $report "libraries\n  [join $::env(READ_LIBS) "\n  "]"
puts $report "\nmessages of the reads\n$messages"
puts $report "\ncheck_setup -verbose, and the inputs without a delay\n[join $setup_check \n]"
puts $report [format "\nsetup worst slack %.1f ps, hold worst slack %.1f ps" $setup $hold]
puts $report $endpoint_line
close $report
puts "  $endpoint_line"

foreach line [lrange $unmatched 0 9] {
  puts "  $line"
}
foreach line [lrange $unconstrained 0 9] {
  puts "  $line"
}
set detail [format "%d unmatched, %d check_setup warnings, setup %.1f ps, hold %.1f ps" \
  [llength $unmatched] [llength $unconstrained] $setup $hold]
if {[llength $unmatched] > 0 || [llength $unconstrained] > 0} {
  puts "$name: FAIL ($detail)"
  exit 1
}
puts "$name: PASS ($detail)"
exit 0
