# usage: openroad -no_init -exit scripts/check_route.tcl, with ROUTE_DEF (the routed DEF), LEFS
# and ROUTE_DRC (the router's violation report of the same run)
set failed 0

# router violations
if {![file exists $::env(ROUTE_DRC)]} {
  puts "route check drc: FAIL (no report at $::env(ROUTE_DRC))"
  exit 1
}
set handle [open $::env(ROUTE_DRC)]
set violations 0
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $handle
if {$violations == 0} {
  puts "route check drc: pass (0 violations)"
} else {
  puts "route check drc: FAIL ($violations violations in $::env(ROUTE_DRC))"
  incr failed
}

# unrouted nets
# Every signal net with two or more pins must carry wire. A net that ends on one pin or
# on none, and the supplies, which the grid draws as special wiring, are left out.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set checked 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr checked
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$checked == 0} {
  puts "route check unrouted: FAIL (no signal net with two pins in $::env(ROUTE_DEF))"
  incr failed
} elseif {[llength $unrouted] == 0} {
  puts "route check unrouted: pass ($checked nets routed)"
} else {
  puts "route check unrouted: FAIL ([llength $unrouted] of $checked nets without wire, first [lrange $unrouted 0 4])"
  incr failed
}
exit [expr {$failed ? 1 : 0}]
