set block [ord::get_db_block]
set core [$block getCoreArea]
set left [expr {[$core xMin] / 1000.0}]
set right [expr {[$core xMax] / 1000.0}]
set bottom [expr {[$core yMin] / 1000.0}]
set top [expr {[$core yMax] / 1000.0}]
set antenna_width [expr {($right - $left) / 16.0}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc put {inst x y orientation bottom} {
  set row [expr {$bottom + floor(($y - $bottom) / 0.27 + 1e-6) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] $row] -orientation $orientation
}

# dictionary, north band
# Macro m holds weight bits 64m+63 to 64m, which are antennas 3.2m to 3.2m+3.2,
# so its centre sits above antenna 3.2m+1.6. The macros touch the north edge of
# the core and face their pins west, toward the channel with the read registers.
set dictionary [macros_of fakeram_256x64]
if {[llength $dictionary] != 5} {
  error "expected 5 dictionary macros, found [llength $dictionary]"
}
set m 0
foreach inst $dictionary {
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  set centre [expr {$left + (3.2 * $m + 1.6) * $antenna_width}]
  put $inst [expr {$centre - $width / 2.0}] [expr {$top - $height}] R0 $bottom
  incr m
}

# grid, south band
# Bank A macro j and bank B macro j stand back to back under antennas 4j to 4j+3,
# A to the west with its pins west and B to the east, mirrored, with its pins east.
# A gap of four sites keeps the pair clear of rounding to the site grid.
# The four pairs share the free width equally among five channels. A strip along
# the south edge is left for the output slice.
set bank_a_pattern {*bank_a*}
set bank_a {}
set bank_b {}
foreach inst [macros_of fakeram_256x128] {
  if {[string match $bank_a_pattern [$inst getName]]} {
    lappend bank_a $inst
  } else {
    lappend bank_b $inst
  }
}
if {[llength $bank_a] != 4 || [llength $bank_b] != 4} {
  error "expected 4 grid macros a bank, found [llength $bank_a] and [llength $bank_b]"
}
set width [expr {[[[lindex $bank_a 0] getMaster] getWidth] / 1000.0}]
set gap 0.216
set channel [expr {($right - $left - 8 * $width - 4 * $gap) / 5.0}]
set slice_strip 8.1
for {set j 0} {$j < 4} {incr j} {
  set x [snap [expr {$left + $channel + $j * (2 * $width + $gap + $channel)}] 0.054]
  put [lindex $bank_a $j] $x [expr {$bottom + $slice_strip}] R0 $bottom
  put [lindex $bank_b $j] [expr {$x + $width + $gap}] [expr {$bottom + $slice_strip}] MY $bottom
}
