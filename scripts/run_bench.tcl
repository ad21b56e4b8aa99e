# run by tclsh: BENCH_COMMAND, BENCH_LOG and BENCH_RESULT in the environment
# A run passes only when the simulator exits 0 and the bench's own result line says PASS.
set command $::env(BENCH_COMMAND)
set log $::env(BENCH_LOG)
set name $::env(BENCH_RESULT)

set start [clock milliseconds]
set status 0
if {[catch {exec {*}$command > $log 2>@1} message options]} {
  set code [lindex [dict get $options -errorcode] 0]
  if {$code eq "CHILDSTATUS"} {
    set status [lindex [dict get $options -errorcode] 2]
  } else {
    set status "not started: $message"
  }
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set verdict ""
set details {}
if {[file readable $log]} {
  set handle [open $log]
  while {[gets $handle line] >= 0} {
    if {![regexp "(^|\\s)([string map {. \\.} $name]: .*)$" $line -> -> text]} {
      continue
    }
    if {[regexp {: (PASS|FAIL)( |$)} $text]} {
      set verdict $text
    } else {
      lappend details $text
    }
  }
  close $handle
}

foreach line $details {
  puts "  $line"
}
set timing [format "%.1f s" $seconds]
if {$status eq "124"} {
  puts "$name: FAIL (timed out after $timing, see $log)"
  exit 1
}
if {$verdict eq ""} {
  puts "$name: FAIL (simulator exit $status and no result line, see $log)"
  exit 1
}
if {$status ne "0"} {
  if {[string match "*: PASS*" $verdict]} {
    puts "$name: FAIL (bench passed but the simulator exited $status, see $log)"
  } else {
    puts "$verdict, $timing"
  }
  exit 1
}
if {![string match "*: PASS*" $verdict]} {
  puts "$verdict, $timing"
  exit 1
}
puts "$verdict, $timing"
exit 0
