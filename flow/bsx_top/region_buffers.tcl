# Repair gives each buffer it inserts the region of the cell that drives it, but places the
# buffer where the path needs it, often far outside that region. Legalization would then pull
# it back across up to a partition's width, so such buffers and inverters leave their group
# and are legalized where repair put them.
set block [ord::get_db_block]
set freed 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set boxes [$region getBoundaries]
  foreach inst [$group getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      $group removeInst $inst
      incr freed
    }
  }
}
puts "region buffers: $freed buffers and inverters outside their region left its group"
