# usage: tclsh scripts/check_slack.tcl LEVEL STAGE [SUMMARY]
# A negative setup or hold figure of the stage fails unless tb/pending lists the
# level's own row for it (LEVEL_STAGE_setup_slack or LEVEL_STAGE_hold_slack).
lassign $argv level stage summary
if {$summary eq ""} {
  set summary [glob -nocomplain build/$level/reports/*/$level/base/stage_$stage.summary]
}
if {[llength $summary] != 1} {
  puts "slack check $level $stage: FAIL (no stage summary)"
  exit 1
}
set handle [open $summary]
set figures [dict create]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $handle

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

# Hold is judged from the clock tree on. At placement the clocks are ideal, and hold is
# repaired only once the tree gives the real skew.
set judged {wns_ps setup hold_wns_ps hold}
if {$stage eq "place"} {
  set judged {wns_ps setup}
  puts "slack check $level $stage hold: not judged (ideal clocks; hold is judged from the clock tree on)"
}

set failed 0
foreach {figure kind} $judged {
  if {![dict exists $figures $figure]} {
    puts "slack check $level $stage $kind: FAIL ($figure missing from $summary)"
    incr failed
    continue
  }
  set value [dict get $figures $figure]
  if {$value == 0} {
    set value 0.0
  }
  set key ${level}_${stage}_${kind}_slack
  if {$value >= 0} {
    puts "slack check $level $stage $kind: pass ($value ps)"
  } elseif {$key in $pending} {
    puts "slack check $level $stage $kind: open ($value ps, listed as $key)"
  } else {
    puts "slack check $level $stage $kind: FAIL ($value ps, not listed in tb/pending)"
    incr failed
  }
}
exit [expr {$failed ? 1 : 0}]
