# run by openroad: LEVEL, STAGE (floorplan or placed), LEFS, DEF and CONFIG in the environment
set level $::env(LEVEL)
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "floorplan check $name: pass ($detail)"
  } else {
    puts "floorplan check $name: FAIL ($detail)"
    incr failures
  }
}

proc um {dbu} {
  expr {$dbu / 1000.0}
}

# flow settings
# Each setting is read from the level's config.mk as written, so a missing line fails.
proc setting {name} {
  set handle [open $::env(CONFIG)]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export $name *\\??= *(\\S+)" $text -> value]} {
    result setting/$name 0 "not set in $::env(CONFIG)"
    return ""
  }
  return $value
}

array set limit {
  bsx_part,top_layer M6
  bsx_top,top_layer M7
}
set top_layer $limit($level,top_layer)
set max_layer [setting MAX_ROUTING_LAYER]
result routing_layers [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER $max_layer, limit $top_layer"

foreach lef $::env(LEFS) {
  read_lef $lef
}

# starting utilization
# Measured on the floorplan, before placement adds buffers: cells, taps and macros over the
# core, the partitions aside at the top.
if {$::env(STAGE) eq "floorplan"} {
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "bsx_part"} {
      set core_area [expr {$core_area - [um [$master getWidth]] * [um [$master getHeight]]}]
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  if {$level eq "bsx_part"} {
    result utilization [expr {abs($utilization - 66.0) <= 2.0}] [format "%.1f%% of %.0f um2, target 66%% within 2" $utilization $core_area]
  } else {
    result utilization [expr {$utilization <= 66.0}] [format "%.1f%% of the core beside the partitions, at most 66%%" $utilization]
  }
  if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
  }
  puts "floorplan check: all passed"
  exit 0
}

# placed design
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
if {$level eq "bsx_part"} {
  set aspect [expr {$die_height / $die_width}]
  result outline [expr {abs($die_width - 166.0) <= 1.0 && abs($die_height - 215.0) <= 1.0}] [format "%.1f by %.1f um, plan 166 by 215" $die_width $die_height]
  result aspect [expr {$aspect >= 1.0 && $aspect <= 1.3}] [format "%.3f, limits 1 to 1.3" $aspect]
} else {
  result outline [expr {abs($die_width - 700.0) <= 10.0 && abs($die_height - 415.0) <= 10.0}] [format "%.1f by %.1f um, plan about 700 by 415" $die_width $die_height]
}

# macros
# Kit memories have their pins on the edge at x = 0 of the master, so R0 and MX face
# them west and MY and R180 east. The side they face must be a channel of at least
# 2 um up to the next macro or the core edge, and no standard cell may sit in a
# macro's 1 um keep-out.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected [expr {$level eq "bsx_part" ? 13 : 8}]
result macro_count [expr {[llength $macros] == $expected}] "[llength $macros] macros, expected $expected"

foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result macro_place/$name [expr {$inside && ($status eq "FIRM" || $status eq "LOCKED")}] "$master $status $orientation inside core: $inside"
  if {[string match fakeram* $master]} {
    result macro_orientation/$name [expr {$orientation in {R0 MX MY R180}}] $orientation
    set faces_west [expr {$orientation in {R0 MX}}]
    set channel [expr {$faces_west ? [um [expr {[$box xMin] - [$core xMin]}]] : [um [expr {[$core xMax] - [$box xMax]}]]}]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$faces_west && [$other_box xMax] <= [$box xMin]} {
        set channel [expr {min($channel, [um [expr {[$box xMin] - [$other_box xMax]}]])}]
      }
      if {!$faces_west && [$other_box xMin] >= [$box xMax]} {
        set channel [expr {min($channel, [um [expr {[$other_box xMin] - [$box xMax]}]])}]
      }
    }
    result macro_pin_channel/$name [expr {$channel >= 2.0}] [format "pins face %s onto %.2f um" [expr {$faces_west ? "west" : "east"}] $channel]
  }
}

set halo 1000
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
      if {$intruders <= 3} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells inside a 1 um macro keep-out"

# pins
# Each signal pin lies on one die edge, on a layer no higher than the level's top layer.
proc edge_of {box die} {
  set tolerance 200
  if {[$box yMin] <= [$die yMin] + $tolerance} { return south }
  if {[$box yMax] >= [$die yMax] - $tolerance} { return north }
  if {[$box xMin] <= [$die xMin] + $tolerance} { return west }
  if {[$box xMax] >= [$die xMax] - $tolerance} { return east }
  return inside
}

set layer_limit [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set wrong_side 0
set wrong_layer 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want [expr {$level eq "bsx_part" ? "north" : "west"}]
  if {[string match ant* $name]} {
    set want south
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set side [edge_of $box $die]
      if {$side ne $want} {
        incr wrong_side
        if {$wrong_side <= 3} {
          puts "  pin $name on the $side edge, expected $want"
        }
      }
      if {[[$box getTechLayer] getRoutingLevel] > $layer_limit} {
        incr wrong_layer
      }
    }
  }
}
result pin_sides [expr {$pins > 0 && $wrong_side == 0}] "$wrong_side of $pins pin shapes off their edge"
result pin_layers [expr {$wrong_layer == 0}] "$wrong_layer pin shapes above $top_layer"

# antenna stream pins
# 512 data bits, valid, last and ready: 515 at the partition, and 515 for each of the
# top's four streams.
set streams [expr {$level eq "bsx_part" ? {ant_} : {ant0_ ant1_ ant2_ ant3_}}]
foreach prefix $streams {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match "${prefix}*" [$bterm getName]]} {
      incr count
    }
  }
  result antenna_stream/$prefix [expr {$count == 515}] "$count ${prefix} pins, expected 515"
}

# partition row at the top
# The partitions stand in a row 5 um above the core's south edge, u_part0 at the west,
# with channels of at most 10 um, and each antenna pin lies below its own partition.
if {$level eq "bsx_top"} {
  set row {}
  for {set p 0} {$p < 4} {incr p} {
    set inst [$block findInst u_part$p]
    if {$inst eq "NULL"} {
      result partition/u_part$p 0 "not found"
      continue
    }
    lappend row $inst
    set box [$inst getBBox]
    set lift [um [expr {[$box yMin] - [$core yMin]}]]
    result partition_lift/u_part$p [expr {abs($lift - 5.0) <= 0.5}] [format "%.2f um above the core's south edge" $lift]
    set strays 0
    foreach bterm [$block getBTerms] {
      if {![string match "ant${p}_*" [$bterm getName]]} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if {[$pin_box xMin] < [$box xMin] || [$pin_box xMax] > [$box xMax]} {
            incr strays
          }
        }
      }
    }
    result antenna_pins/u_part$p [expr {$strays == 0}] "$strays ant${p}_ pins outside the partition's width"
  }
  for {set p 1} {$p < [llength $row]} {incr p} {
    set channel [um [expr {[[[lindex $row $p] getBBox] xMin] - [[[lindex $row [expr {$p - 1}]] getBBox] xMax]}]]
    result channel/$p [expr {$channel > 0.0 && $channel <= 10.0}] [format "%.2f um between u_part%d and u_part%d" $channel [expr {$p - 1}] $p]
  }
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
