# run by the layout tool with LEGAL_DEF (a placed or routed DEF) and LEFS
proc stop {reason} {
  puts "legal check placement: FAIL ($reason)"
  exit 1
}

if {![info exists ::env(LEGAL_DEF)] || ![file readable $::env(LEGAL_DEF)]} {
  stop "no DEF at [expr {[info exists ::env(LEGAL_DEF)] ? $::env(LEGAL_DEF) : {(not given)}}]"
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(LEGAL_DEF)} message]} {
  stop "DEF not read: $message"
}

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed == 0} {
  stop "no placed instance in $::env(LEGAL_DEF)"
}

# rows, sites, overlaps, edge spacing and padding, as the detailed placer sees them
if {[catch {check_placement -verbose} message]} {
  stop $message
}
puts "legal check placement: pass ($placed instances)"
