# start: the release's routed top, timed at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(LAYOUT_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
source $::env(PLATFORM_DIR)/setRC.tcl

# connections before the edits
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
# registers that the edits rename are named as at the start
set renamed_cells [dict create]
proc start_name {inst} {
  global renamed_cells
  set name [$inst getName]
  if {[dict exists $renamed_cells $name]} {
    return [dict get $renamed_cells $name]
  }
  return $name
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[start_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

proc signal_pin {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

# fill comes out and goes back after placement
remove_fillers
global_route -start_incremental

# the edits: cones of the changed registers, clock inverters, tdo_en
source $::env(ECO_EDITS)

# cells of the old cones that drive nothing any more
set removed_cells {}
set swept 1
while {$swept} {
  set swept 0
  set remaining {}
  foreach inst $old_cone_cells {
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set driving 1
        }
      }
    }
    if {!$driving} {
      lappend removed_cells [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[signal_pin $iterm]} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      set swept 1
    } else {
      lappend remaining $inst
    }
  }
  set old_cone_cells $remaining
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: removed [llength $removed_cells] cells of the old cones"

# tdo_en pin
# on tdo's layer and edge, half a pin pitch from it on the side that has room
set tdo_pin [lindex [[$block findBTerm tdo] getBPins] 0]
set tdo_box [lindex [$tdo_pin getBoxes] 0]
set pin_layer [[$tdo_box getTechLayer] getName]
set pin_width [expr {[$tdo_box xMax] - [$tdo_box xMin]}]
set pin_height [expr {[$tdo_box yMax] - [$tdo_box yMin]}]
set tdo_y [expr {([$tdo_box yMin] + [$tdo_box yMax]) / 2}]
set edge_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$tdo_box xMin] && [[$box getTechLayer] getName] eq $pin_layer} {
        lappend edge_pins [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set pitch [expr {[[[$db getTech] findLayer $pin_layer] getPitch] * 10}]
set pin_y {}
foreach step {1 -1 2 -2 3 -3} {
  set candidate [expr {$tdo_y + $step * $pitch}]
  set clear 1
  foreach y $edge_pins {
    if {abs($y - $candidate) < $pitch} {
      set clear 0
    }
  }
  if {$clear} {
    set pin_y $candidate
    break
  }
}
if {$pin_y eq ""} {
  error "eco: no room for tdo_en beside tdo"
}
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name tdo_en -layer $pin_layer \
  -location [list [expr {double([$tdo_box xMin] + $pin_width / 2) / $dbu}] [expr {double($pin_y) / $dbu}]] \
  -pin_size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_height) / $dbu}]]
puts "eco: tdo_en at [expr {double($pin_y) / $dbu}] um, tdo at [expr {double($tdo_y) / $dbu}] um"

# constraints of the changed design, with the tree built
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# first places of the added cells
# Each goes to the mean of the placed pins it connects to, so that cones grow out from their
# registers and ports.
proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set unplaced $added_cells
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![signal_pin $iterm] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set point [pin_location $other]
          if {$point ne {}} {
            lappend points $point
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [llength $waiting] added cells connect to nothing placed"
  }
  set unplaced $waiting
}

# legalize the added cells alone
proc hold_start_cells {status} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [start_name $inst]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}
proc release_start_cells {} {
  global block start_status
  foreach inst [$block getInsts] {
    set name [start_name $inst]
    if {[dict exists $start_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}
global_connect
hold_start_cells LOCKED
detailed_placement
release_start_cells

# electrical repair of the new nets
# The copied cones come from synthesis unbuffered, and an update enable reaches registers
# across the whole north strip. A start cell that repair resizes may move with the added ones.
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
# Every start cell and every net that the edits left alone is held, since repair would
# otherwise take the placement estimate of routed nets for real and buffer them too.
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    lappend held_nets $name
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [start_name $inst]]} {
    lappend held_cells [$inst getName]
  }
}
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]
estimate_parasitics -placement
repair_design
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status [start_name $inst]] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized_cells $name
  }
}
hold_start_cells LOCKED
foreach name $resized_cells {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement
release_start_cells
check_placement -verbose

# touched nets lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route"
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -to [get_ports {tdo tdo_en}] -digits 1
report_checks -path_delay max -from [get_clocks tck] -to [get_clocks tck] -group_path_count 5 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# fill, then the router on the touched nets
# The added cells mix Vt flavours, and a gap takes fill of its neighbours' implant, so the
# fill list gets every flavour of the flow's fill cells.
set fill_cells {}
foreach cell $::env(FILL_CELLS) {
  foreach flavour {L R SL} {
    lappend fill_cells [regsub {_[A-Z]+$} $cell _$flavour]
  }
}
filler_placement [lsort -unique $fill_cells]
global_connect
check_placement
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ECO_REPORTS)/eco_antenna.rpt

# counts for the record
set added 0
set names {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [start_name $inst]] && ![string match FILLER_* [$inst getName]]} {
    incr added
    lappend names [$inst getName]
  }
}
set summary [open $::env(ECO_REPORTS)/eco_cells.txt w]
puts $summary "cells_added $added"
puts $summary "cells_removed [llength $removed_cells]"
puts $summary "cells_resized [llength $resized_cells]"
puts $summary "registers_renamed [dict size $renamed_cells]"
puts $summary "nets_rerouted [llength $touched]"
puts $summary "added [lsort $names]"
puts $summary "removed [lsort $removed_cells]"
puts $summary "resized [lsort $resized_cells]"
close $summary

# the top's clock report, as the flow writes it once the tree is built
set ::env(REPORTS_DIR) $::env(ECO_REPORTS)
source $::env(ECO_CLOCK_REPORT)

write_db $::env(ECO_OUT)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)
