# run by openroad: LEVEL, LEFS and DEF in the environment
set level $::env(LEVEL)
set def $::env(DEF)
set failures {}

proc stop {reason} {
  global level
  puts "cells check $level: FAIL ($reason)"
  exit 1
}

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "cells check $name: pass ($detail)"
  } else {
    puts "cells check $name: FAIL ($detail)"
    lappend failures $name
  }
}

if {![file readable $def]} {
  stop "no DEF at $def"
}
if {[llength $::env(LEFS)] == 0} {
  stop "no LEFs given"
}
foreach lef $::env(LEFS) {
  if {![file readable $lef]} {
    stop "no LEF at $lef"
  }
  if {[catch {read_lef $lef} message]} {
    stop "LEF $lef not read: $message"
  }
}
if {[catch {read_def $def} message]} {
  stop "DEF $def not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $def"
}

# counted cells
# Standard cells only: macros and partitions are blocks, and taps, fill and decap are
# physical cells that the targets leave out.
proc counted {master} {
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    return 0
  }
  return [expr {![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]}]
}

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
proc area {master} {
  global micron
  expr {double([$master getWidth]) / $micron * [$master getHeight] / $micron}
}

set cells 0
set cell_area 0.0
array set flavours {L 0 R 0 SL 0 other 0}
set hold_count 0
set hold_area 0.0
array set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr flavours($flavour)
  } else {
    incr flavours(other)
  }

  # hold buffers
  # Hold repair names every buffer it inserts hold<N>, at any level of hierarchy; no other
  # step of the flow uses that name, and the HB cells that synthesis and input buffering
  # also place are therefore not counted.
  if {[regexp {(^|[/.])hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [area $master]}]
    set name [$master getName]
    if {[info exists hold_masters($name)]} {
      incr hold_masters($name)
    } else {
      set hold_masters($name) 1
    }
  }
}
if {$cells == 0} {
  stop "no standard cells in $def"
}

puts [format "cells check %s: %d standard cells of %.1f um2 in %s (LVT %d, RVT %d, SLVT %d, other %d)" \
  $level $cells $cell_area [file tail $def] $flavours(L) $flavours(R) $flavours(SL) $flavours(other)]

# SLVT share
set slvt_share [expr {100.0 * $flavours(SL) / $cells}]
result slvt_share [expr {$slvt_share <= 32.0}] [format "%d SLVT of %d cells, %.2f%%, limit 32%%" $flavours(SL) $cells $slvt_share]

# hold buffer area
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set masters {}
foreach name [array names hold_masters] {
  lappend masters [list $name $hold_masters($name)]
}
set masters [lsort -integer -decreasing -index 1 $masters]
if {$hold_count > 0} {
  puts "  hold buffers, most used masters: [join [lrange $masters 0 4] {, }]"
}
result hold_buffers [expr {$hold_share < 7.0}] [format "%d instances named hold<N>, %.2f um2, %.2f%% of cell area, limit under 7%%" $hold_count $hold_area $hold_share]

if {[llength $failures] > 0} {
  puts "cells check $level: FAIL ([join $failures {, }])"
  exit 1
}
puts "cells check $level: PASS"
exit 0
