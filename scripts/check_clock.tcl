# usage: tclsh scripts/check_clock.tcl PART_REPORT TOP_REPORT
# PART_REPORT is the partition's clock report of its final stage, TOP_REPORT the top's
# report of its tree. A miss fails unless tb/pending lists its key.
lassign $argv part_report top_report
set insertion_budget 210.0
set pin_lead_slow 40.0
set port_spread 37.0
set failed 0

set pending {}
if {[file exists tb/pending]} {
  set handle [open tb/pending]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend pending [lindex $line 0]
    }
  }
  close $handle
}

proc verdict {item ok detail key} {
  global failed pending
  if {$ok} {
    puts "clock check $item: pass ($detail)"
  } elseif {$key in $pending} {
    puts "clock check $item: open ($detail, listed as $key)"
  } else {
    puts "clock check $item: FAIL ($detail, not listed in tb/pending)"
    incr failed
  }
}

proc read_report {path} {
  if {![file readable $path]} {
    puts "clock check: FAIL (no report at $path)"
    exit 1
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# partition insertion and port registers, at each corner
set corners {}
foreach line [split [read_report $part_report] \n] {
  if {[regexp {^clock final (\w+): (\d+) registers, mean arrival ([-+.0-9]+) ps; (\d+) port registers, insertion ([-+.0-9]+) to ([-+.0-9]+) ps, from the mean ([-+.0-9]+) to ([-+.0-9]+) ps$} \
      $line -> corner registers mean ports low high early late]} {
    lappend corners $corner
    if {$corner eq "slow"} {
      verdict "partition insertion $corner" [expr {$high <= $insertion_budget}] \
        "port registers $low to $high ps after the clock pin, budget $insertion_budget ps" part_clock_insertion
    }
    verdict "partition port registers $corner" [expr {abs($early) <= $port_spread && abs($late) <= $port_spread}] \
      "$early to $late ps from the mean of $registers registers, within $port_spread ps" part_port_register_spread
  }
}
foreach corner {slow fast} {
  if {$corner ni $corners} {
    puts "clock check partition $corner: FAIL (no summary line for $corner in $part_report)"
    incr failed
  }
}

# partition clock pins at the top, ahead of the top's mean by the lead at the slow corner
# and no later than it at the fast one
set pins 0
foreach line [split [read_report $top_report] \n] {
  if {[regexp {^\s*(slow|fast)\s+(u_part\d)/core_clk\s+([-+.0-9]+)\s+([-+.0-9]+)$} $line -> corner instance arrival offset]} {
    incr pins
    set lead [expr {$corner eq "slow" ? $pin_lead_slow : 0.0}]
    verdict "$instance pin $corner" [expr {$offset <= -$lead}] "$offset ps from the top's mean, at least $lead ps ahead" top_partition_pin_lead
  }
}
if {$pins != 8} {
  puts "clock check top: FAIL (found $pins partition pin lines in $top_report, not 8)"
  incr failed
}
exit [expr {$failed ? 1 : 0}]
