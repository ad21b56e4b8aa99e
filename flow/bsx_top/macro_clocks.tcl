# Each partition's and memory's clock pin gets a branch of repeaters from the tree net whose
# arrival, plus the branch, comes nearest its target: the top's mean arrival less the partition's
# insertion delay, so that the partition's port registers are clocked with the top's own, and the
# mean itself at a memory. Arrivals are judged at the slow corner.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::branch_master BUFx12f_ASAP7_75t_SL
set ::branch_step 80.0
# a repeater with its 80 um of wire takes about 30 ps at SS (299 ps over the 724 um to u_part3)
set ::stage_delay 30.0
# partition branches run along the rows of the channel just above the partitions' north edge
set partition_rail 226.0
# the latest partition's registers come at most this much after the mean at every corner
set partition_lag 20.0

# insertion delay of the partition at a corner
# The rise value of max_clock_tree_path at the clock pin of the partition's view, at the 20 ps
# of slew that the branches deliver. Before the views exist, the clock tree trial on the placed
# partition stands in: 207 to 225 ps to its port registers at SS, taken at both corners.
proc partition_insertion {corner} {
  set slew 20.0
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *bsx_part_$corner.lib $lib]} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?1ns"?} $text]} {
      set scale 1000.0
    }
    set start [lindex [regexp -inline -indices {pin\s*\(\s*"?core_clk"?\s*\)} $text] 0 0]
    if {$start eq "" || ![regexp {max_clock_tree_path.*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
        [string range $text $start end] -> template values]} {
      error "macro clocks: no max_clock_tree_path on core_clk in $lib"
    }
    set pattern [string cat {lu_table_template\(\s*} $template {\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}]
    if {![regexp $pattern $text -> slews]} {
      error "macro clocks: no template $template in $lib"
    }
    set slews [lmap value [split $slews ,] {expr {[string trim $value] * $scale}}]
    set delays [lmap value [split $values ,] {expr {[string trim $value] * $scale}}]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set share [expr {($slew - $low) / ($high - $low)}]
    set delay [expr {[lindex $delays [expr {$index - 1}]] + $share * ([lindex $delays $index] - [lindex $delays [expr {$index - 1}]])}]
    return [list $delay $lib]
  }
  return [list 215.0 "clock tree trial on the placed partition"]
}

proc midpoint_arrival {pin scene {clock core_clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_register_arrival {scene {clock core_clk}} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [midpoint_arrival $pin $scene $clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# tree nets to tap: the port net and the output of every buffer of the core_clk tree
proc tap_candidates {scene} {
  set block [ord::get_db_block]
  set port [$block findBTerm core_clk]
  set box [$port getBBox]
  set found [list [list [$port getNet] 0.0 [$box xMin] [$box yMin]]]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_branch* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![traces_to [[$inst findITerm A] getNet] core_clk 24]} {
      continue
    }
    set arrival [midpoint_arrival [$inst getName]/Y $scene]
    if {$arrival ne ""} {
      lassign [$inst getLocation] x y
      lappend found [list $net $arrival $x $y]
    }
  }
  return $found
}

proc branch_length {x y pin_x rail} {
  expr {abs($y / double($::dbu) - $rail) + abs($x - $pin_x) / double($::dbu)}
}

proc branch_estimate {arrival length} {
  expr {$arrival + $::stage_delay * max(1, int(ceil($length / $::branch_step)))}
}

# repeaters from the tap to the pin: to the rail, then along it
proc build_branch {name tap_net x y pin rail} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::branch_master]
  lassign [$pin getAvgXY] found pin_x pin_y
  set start_x [expr {$x / double($::dbu)}]
  set start_y [expr {$y / double($::dbu)}]
  set end_x [expr {$pin_x / double($::dbu)}]
  set vertical [expr {abs($start_y - $rail)}]
  set length [expr {$vertical + abs($start_x - $end_x)}]
  set count [expr {max(1, int(ceil($length / $::branch_step)))}]
  set net $tap_net
  set cells {}
  for {set step 0} {$step < $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= $vertical} {
      set place_x $start_x
      set place_y [expr {$start_y + ($rail - $start_y) * ($vertical > 0 ? $along / $vertical : 0)}]
    } else {
      set place_x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $vertical)}]
      set place_y $rail
    }
    set inst [odb::dbInst_create $block $master clkbuf_branch_${name}_$step]
    $inst setLocation [expr {round($place_x * $::dbu)}] [expr {round($place_y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_branch_${name}_$step]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend cells $inst
  }
  $pin connect $net
  return $cells
}

proc remove_branch {cells pin} {
  $pin disconnect
  foreach inst $cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# place_branches: sinks are {instance pin rail target}; returns {instance cells}
# Two rounds: the second corrects each estimate by what the first measured, for any sink still
# more than 15 ps off its target.
proc place_branches {sinks scene} {
  set block [ord::get_db_block]
  set candidates [tap_candidates $scene]
  set branches [dict create]
  set corrections [dict create]
  set taps [dict create]
  set chosen [dict create]
  set measurements [dict create]
  foreach round {1 2} {
    foreach sink $sinks {
      lassign $sink name pin_name rail target
      set pin [[$block findInst $name] findITerm $pin_name]
      lassign [$pin getAvgXY] found pin_x pin_y
      if {$rail eq "pin"} {
        set rail [expr {$pin_y / double($::dbu)}]
      }
      if {$round == 2} {
        if {abs([midpoint_arrival $name/$pin_name $scene] - $target) <= 15.0} {
          continue
        }
        remove_branch [dict get $branches $name] $pin
      }
      set correction [expr {[dict exists $corrections $name] ? [dict get $corrections $name] : 0.0}]
      # Of the taps within 12 ps of the target, the latest shares the most of the tree with the
      # registers, which the derates then spare; without one, the nearest to the target.
      set best ""
      set shared ""
      foreach candidate $candidates {
        lassign $candidate net arrival x y
        set estimate [expr {[branch_estimate $arrival [branch_length $x $y $pin_x $rail]] + $correction}]
        if {$best eq "" || abs($estimate - $target) < abs([lindex $best 0] - $target)} {
          set best [list $estimate $net $arrival $x $y]
        }
        if {abs($estimate - $target) <= 12.0 && ($shared eq "" || $arrival > [lindex $shared 2])} {
          set shared [list $estimate $net $arrival $x $y]
        }
      }
      if {$shared ne ""} {
        set best $shared
      }
      lassign $best estimate net arrival x y
      dict set chosen $name $round [list $net $x $y $rail]
      set label [string map {. _} [lindex [split $name .] end-1]_[lindex [split $name .] end]]
      dict set branches $name [build_branch $label $net $x $y $pin $rail]
      dict set taps $name [list $arrival [branch_length $x $y $pin_x $rail] [$net getName]]
      set ::branch_taps($name) [$net getName]
    }
    estimate_parasitics -placement
    foreach sink $sinks {
      lassign $sink name pin_name rail target
      lassign [dict get $taps $name] arrival length tap
      set measured [midpoint_arrival $name/$pin_name $scene]
      dict set measurements $name $round $measured
      dict set corrections $name [expr {$measured - [branch_estimate $arrival $length]}]
      puts [format "macro clocks round %d: %s from %s (%.1f ps), %.0f um, %d repeaters, arrival %.1f ps, target %.1f ps" \
        $round $name $tap $arrival $length [llength [dict get $branches $name]] $measured $target]
    }
  }

  # a second branch that came out further from its target gives way to the first
  set reverted 0
  foreach sink $sinks {
    lassign $sink name pin_name rail target
    if {![dict exists $measurements $name 2]} {
      continue
    }
    if {abs([dict get $measurements $name 2] - $target) > abs([dict get $measurements $name 1] - $target)} {
      set pin [[$block findInst $name] findITerm $pin_name]
      remove_branch [dict get $branches $name] $pin
      lassign [dict get $chosen $name 1] net x y rail
      set label [string map {. _} [lindex [split $name .] end-1]_[lindex [split $name .] end]]
      dict set branches $name [build_branch $label $net $x $y $pin $rail]
      set ::branch_taps($name) [$net getName]
      incr reverted
    }
  }
  if {$reverted} {
    estimate_parasitics -placement
  }
  return $branches
}

set scenes [lmap scene [sta::scenes] {$scene name}]
lassign [partition_insertion slow] insertion insertion_source

# worst slacks into a partition's inputs and out of its clock pin: setup at the slow corner,
# hold at the fast one
# The scan hops to the west edge are left out. Their wires are repaired only after the tree, and
# the pin's lead counts in their shift budget anyway. Hold into the partition is left to the
# hold cells that the repair puts in front of its pins, on the register hops and the four ready
# nets. Hold out of it is not: an early pin takes hold cells on all 515 antenna outputs.
proc interface_slacks {name} {
  set slacks {}
  foreach {delay scene} {max slow min fast} {
    foreach side {to from} {
      if {$side eq "to" && $delay eq "min"} {
        lappend slacks 1000.0
        continue
      } elseif {$side eq "to"} {
        set pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
      } else {
        set pins [get_pins $name/core_clk]
      }
      with_output_to_variable text [list report_checks -path_delay $delay -scene $scene -$side $pins -format end -digits 1 \
        -group_path_count 100]
      set worst ""
      foreach line [split $text \n] {
        if {[string match scan_out* [string trim $line]] || ![regexp {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line -> slack]} {
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "" ? 1000.0 : $worst}]
    }
  }
  return $slacks
}

# best_shift: the move of a partition's pin, in slow-corner ps, that leaves the largest least
# slack; a later pin gains setup into the partition and hold out of it, and loses the others.
# Fast-corner hold moves by about two thirds as much.
proc best_shift {setup_in setup_out hold_in hold_out} {
  set best 0.0
  set best_least -1e9
  for {set shift -200} {$shift <= 200} {incr shift} {
    set least [tcl::mathfunc::min [expr {$setup_in + $shift}] [expr {$setup_out - $shift}] \
      [expr {$hold_in - 0.68 * $shift}] [expr {$hold_out + 0.68 * $shift}]]
    if {$least > $best_least} {
      set best_least $least
      set best $shift
    }
  }
  return [list $best $best_least]
}

set partition_lead 15.0
set offsets [dict create]
foreach held $::held_partition_clocks {
  dict set offsets [lindex $held 0] [expr {-$insertion}]
}

# root delay
# The core_clk port stands at the west edge, and the tree reaches the far partition's pin no
# sooner than the registers around it, whose clock comes at about the mean. Where a partition
# would need its pin earlier than a branch from the port gives it, buffers ahead of the
# register tree's root delay every register instead. Port budgets count from the mean, and the
# delay lies on the common path of every pair of the top's registers, but it widens the
# derated spread between a port's reference register and the registers of its path.
set delay_cells 0
set adjusted 0
set best_least -1e9
set last_step {}
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]
set root_delay_step 13.5
while 1 {
  estimate_parasitics -placement
  set mean [mean_register_arrival slow]
  set sinks [lmap held $::held_partition_clocks {
    list [lindex $held 0] core_clk $partition_rail [expr {$mean + [dict get $offsets [lindex $held 0]]}]
  }]
  puts [format "macro clocks: %d root delay buffers, mean arrival %.1f ps, partition insertion %.1f ps (%s)" \
    $delay_cells $mean $insertion $insertion_source]
  set partition_branches [place_branches $sinks slow]
  set short 0
  set moved 0
  set least_all 1e9
  set root_delay_wanted 0.0
  foreach held $::held_partition_clocks {
    set name [lindex $held 0]
    set arrival [midpoint_arrival $name/core_clk slow]
    lassign [interface_slacks $name] setup_in setup_out hold_in hold_out
    lassign [best_shift $setup_in $setup_out $hold_in $hold_out] shift least
    set desired [expr {min($arrival + $shift, $mean - $partition_lead)}]
    puts [format "macro clocks: %s at %.1f ps, setup in %.1f out %.1f, hold in %.1f out %.1f, best at %.1f ps (least %.1f)" \
      $name $arrival $setup_in $setup_out $hold_in $hold_out $desired $least]
    set target [expr {$mean + [dict get $offsets $name]}]
    if {$desired < $arrival - 10.0 && $arrival > $target + 10.0} {
      # The pin can't come earlier, so its setup slack stays what it is. Hold can still be
      # mended with cells where setup leaves room.
      set short 1
      set least [expr {min($setup_in, $setup_out)}]
      lassign [[[$block findInst $name] findITerm core_clk] getAvgXY] found pin_x pin_y
      set from_port [branch_estimate 0.0 [branch_length $port_x $port_y $pin_x $partition_rail]]
      set root_delay_wanted [expr {max($root_delay_wanted, $from_port - $desired)}]
    }
    set least_all [expr {min($least_all, $least)}]
    if {abs($desired - $arrival) > 10.0} {
      set moved 1
    }
    dict set offsets $name [expr {$desired - $mean}]
  }
  foreach scene $scenes {
    set scene_mean [mean_register_arrival $scene]
    foreach held $::held_partition_clocks {
      if {[midpoint_arrival [lindex $held 0]/core_clk $scene] > $scene_mean - $partition_lead} {
        set short 1
      }
    }
  }
  # Root delay goes in only while the least slack of the partitions gains by it, since it also
  # widens the derated spread at every port. A partition that taps the tree near its pin gains
  # nothing until its branch from the port comes earlier, so each step adds as many buffers as
  # the latest short partition's branch from the port needs to reach its desired arrival. A
  # step that loses is taken out again.
  set gaining [expr {$least_all > $best_least + 0.5}]
  if {!$gaining && [llength $last_step] > 0 && $least_all < $best_least - 0.5 && !$adjusted} {
    dict for {name cells} $partition_branches {
      remove_branch $cells [[$block findInst $name] findITerm core_clk]
    }
    foreach inst [lreverse $last_step] {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr delay_cells -1
    }
    puts [format "macro clocks: %d root delay buffers taken out again (least slack %.1f ps against %.1f)" \
      [llength $last_step] $least_all $best_least]
    set last_step {}
    set adjusted 1
    continue
  }
  set best_least [expr {max($best_least, $least_all)}]
  if {(!$short || !$gaining || $delay_cells >= 16) && (!$moved || $adjusted)} {
    break
  }
  dict for {name cells} $partition_branches {
    remove_branch $cells [[$block findInst $name] findITerm core_clk]
  }
  if {$short && $gaining && $delay_cells < 16} {
    set count [expr {min(16 - $delay_cells, max(1, int(ceil($root_delay_wanted / $root_delay_step))))}]
    set last_step {}
    for {set index 0} {$index < $count} {incr index} {
      set location [[$block findInst clkbuf_0_core_clk] getLocation]
      insert_buffer -buffer_cell $::branch_master -load_pins [get_pins clkbuf_0_core_clk/A] \
        -location [lmap value $location {expr {$value / double($::dbu)}}] \
        -buffer_name clkbuf_root_delay_$delay_cells -net_name clknet_root_delay_$delay_cells
      # the layout tool may append a number to the names it is given, so the new buffer is
      # found as the driver of the root buffer's input
      lappend last_step [[[[[$block findInst clkbuf_0_core_clk] findITerm A] getNet] getFirstOutput] getInst]
      incr delay_cells
    }
  } else {
    set adjusted 1
  }
}
if {$short} {
  puts [format "macro clocks: a partition pin is still later than its slack asks after %d root delay buffers, least slack %.1f ps" \
    $delay_cells $best_least]
}

# memories at the mean
# A memory's own clock gate takes the branch, early by the gate's delay into the memory pin
# (55 to 65 ps at SS into a memory pin, measured on the first layout).
set mean [mean_register_arrival slow]
set gate_delay 55.0
set sinks [lmap held $::held_memory_clocks {
  lassign $held name pin_name
  list $name $pin_name pin [expr {$pin_name eq "CLK" ? $mean - $gate_delay : $mean}]
}]
set memory_branches [place_branches $sinks slow]

# apb_clk delayed to core_clk
# In shift mode the tester drives core_clk and apb_clk as one clock, and the crossings between
# them are timed as synchronous. The apb tree is short, so its root is delayed by a chain of
# the core tree's root delay cells, which scale alike between corners, one for each 13.5 ps that
# its mean arrival trails core_clk's at the slow corner, counted twice.
set port [$block findBTerm apb_clk]
set box [$port getBBox]
set apb_cells 0
foreach pass {1 2} {
  estimate_parasitics -placement
  set gap [expr {[mean_register_arrival slow] - [mean_register_arrival slow apb_clk]}]
  set count [expr {max(0, int(round($gap / 13.5)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [[$port getNet] getName]] \
      -location [list [expr {[$box xMax] / double($::dbu) + 2.0}] [expr {[$box yMin] / double($::dbu)}]] \
      -buffer_name clkbuf_apb_delay_$apb_cells -net_name clknet_apb_delay_$apb_cells
    incr apb_cells
  }
}

# The chain scales with the corners less than the core tree does, so a trail left at the fast
# corner, where the shift crossings from apb_clk into core_clk meet their hold, takes a cell more.
foreach pass {1 2} {
  estimate_parasitics -placement
  if {[mean_register_arrival fast] - [mean_register_arrival fast apb_clk] < 4.0} {
    break
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [[$port getNet] getName]] \
    -location [list [expr {[$box xMax] / double($::dbu) + 2.0}] [expr {[$box yMin] / double($::dbu)}]] \
    -buffer_name clkbuf_apb_delay_$apb_cells -net_name clknet_apb_delay_$apb_cells
  incr apb_cells
}
estimate_parasitics -placement
foreach scene $scenes {
  puts [format "macro clocks: %s, core_clk mean %.1f ps, apb_clk mean %.1f ps after %d delay buffers" $scene \
    [mean_register_arrival $scene] [mean_register_arrival $scene apb_clk] $apb_cells]
}

foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(branch|root_delay|apb_delay)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_connect
