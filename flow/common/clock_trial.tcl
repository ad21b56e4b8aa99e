source [file join [file dirname [info script]] report_stage.tcl]

# port registers
# A register is a port register when a port reaches its D pin, or its output
# reaches a port, through buffers and inverters alone.
proc is_register {inst} {
  regexp {^(SDFH|DFF|ASYNC_DFF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst] && $depth > 0} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[registers_after [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc register_before {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {[is_repeater $inst] && $depth > 0} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          return [register_before [$in getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {core_clk scan_en test_mode} || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_registers {*}[registers_after $net 12]
  } else {
    set driver [register_before $net 12]
    if {$driver ne ""} {
      lappend port_registers $driver
    }
  }
}
set port_registers [lsort -unique $port_registers]

# clock arrival at each register and corner, midway between early and late
proc clock_arrival {inst corner} {
  set pin [get_pins [$inst getName]/CLK]
  set text [with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set name [expr {[info exists ::report_stage] ? "clock_$::report_stage" : "clock_trial"}]
set report [open $::env(REPORTS_DIR)/$name.rpt w]
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  set all_arrivals {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      set arrival [clock_arrival $inst $corner]
      if {$arrival ne ""} {
        lappend all_arrivals $arrival
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]

  set arrivals {}
  foreach inst $port_registers {
    set arrival [clock_arrival $inst $corner]
    lappend arrivals $arrival
    puts $report [format "%-6s %-60s %7.1f %+6.1f" $corner [$inst getName] $arrival [expr {$arrival - $mean}]]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set summary [format "%s %s: %d registers, mean arrival %.1f ps; %d port registers, insertion %.1f to %.1f ps, from the mean %+.1f to %+.1f ps" \
    [string map {_ " "} $name] $corner [llength $all_arrivals] $mean [llength $port_registers] $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
  puts $report $summary
  puts $summary
}
close $report
report_clock_skew -digits 1
report_clock_latency -digits 1
