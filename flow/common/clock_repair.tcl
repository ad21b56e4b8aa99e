set block [ord::get_db_block]

# root buffer at the clock pin
# The port's driver is a BUFx4, which took 28 ps to charge the 10 fF of wire between
# the pin and the root buffer that the tree builder placed. The root moves up to the
# pin, so that its own stronger output drives that wire.
set port_net [[$block findBTerm core_clk] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
set root_y [expr {[$pin_box yMin] - 3000}]
$root setLocation $root_x $root_y
detailed_placement
puts "clock root [$root getName] moved beside the clock pin"

# memory clocks onto the register tree
# A leaf qualifies when its input traces back to the memory's own clock net
# through buffers alone, so that no memory lands behind a clock gate.
proc traces_to {net root depth} {
  if {[$net getName] eq $root} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    return [traces_to [[$driver findITerm A] getNet] $root [expr {$depth - 1}]]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {$drives_register} {
    lappend leaves $inst
  }
}

# Each memory gets a buffer of its own beside the nearest leaf, fed from the net that
# drives that leaf. The pin is 25 fF, which on the leaf net itself gave the leaf's
# registers over 100 ps of slew, and the buffer keeps the wire to a far memory (up to
# 86 um in the grid) off the leaf's parent net. The memory is then clocked with the
# leaves. A memory behind its own clock gate keeps the gate beside its pin, and a buffer
# beside the driver of the net two levels above the leaf's drives the gate, which makes up
# for the gate's delay (one level left the memories 35 to 50 ps behind the registers' mean
# at SS).
set gated {}
set memory_taps [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry name root gate
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    set input [[$leaf findITerm A] getNet]
    if {![traces_to $input $root 12]} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $input
      set best_leaf $leaf
      set location [list [expr {$leaf_x / 1000.0}] [expr {$leaf_y / 1000.0}]]
    }
  }
  if {$best eq ""} {
    error "clock repair: no leaf of $root near $name"
  }
  if {$gate ne ""} {
    set tap $best
    for {set level 0} {$level < 2} {incr level} {
      set tap_driver [[$tap getFirstOutput] getInst]
      if {![string match BUF* [[$tap_driver getMaster] getName]]} {
        break
      }
      set tap [[$tap_driver findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_memory_gate_[llength $gated]]
    # The buffer stands near the tap's driver and drives the wire to the gate itself. Placed
    # at the leaf, its wire hung on the tap net: five dictionary buffers along the top edge put
    # 59 fF on one upper net and slowed the port registers' branch under it by 60 ps. It
    # stands a quarter of the way toward its gate, at most 12 um, because eight of them on
    # one driver at a macro's corner drew 0.92% of static drop there, against 0.8% allowed.
    set tap_output [$tap getFirstOutput]
    if {$tap_output ne "NULL"} {
      lassign [[$tap_output getInst] getLocation] buffer_x buffer_y
    } else {
      lassign [$best_leaf getLocation] buffer_x buffer_y
    }
    # The buffers of one tap net hang on a copy of its driver, fed from the same net. Nine of
    # them on one trunk net at the middle of the block put 63 fF on it, and the long wires to
    # the north edge below it took 62 to 64 ps each, which left the port registers there up to
    # 217 ps after the clock pin.
    set feed $tap
    if {$tap_output ne "NULL" && [string match BUF* [[[$tap_output getInst] getMaster] getName]]} {
      set tap_name [$tap getName]
      if {![dict exists $memory_taps $tap_name]} {
        set driver [$tap_output getInst]
        set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_memory_tap_[dict size $memory_taps]]
        set copy_net [odb::dbNet_create $block clknet_memory_tap_[dict size $memory_taps]]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        dict set memory_taps $tap_name $copy_net
        puts "memory tap: [$driver getName] copied for the memory gates on [$tap getName]"
      }
      set feed [dict get $memory_taps $tap_name]
    }
    lassign [[$block findInst $gate] getLocation] gate_x gate_y
    set reach [expr {hypot($gate_x - $buffer_x, $gate_y - $buffer_y)}]
    if {$reach > 0} {
      set step [expr {min(0.25 * $reach, 12000.0) / $reach}]
      set buffer_x [expr {int($buffer_x + $step * ($gate_x - $buffer_x))}]
      set buffer_y [expr {int($buffer_y + $step * ($gate_y - $buffer_y))}]
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_memory_gate_[llength $gated]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    [[$block findInst $gate] findITerm CLK] connect $net
    lappend gated $name
    puts [format "memory %s: gate %s clocked from %s through a buffer beside its driver, leaf %.1f um away" $name $gate [$tap getName] [expr {$best_distance / 1000.0}]]
    continue
  }
  $pin connect $best
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $name/clk] -location $location \
    -buffer_name clkbuf_memory -net_name clknet_memory
  puts [format "memory %s: clock from %s, %.1f um away" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# output gates above their leaves
# An output register behind a clock gate is clocked through its leaf, the gate and the
# buffer that the tree builder puts after the gate: the output slice's groups came 17 ps
# after the mean at SS, 212 ps after the clock pin, over the 210 ps budget at port registers,
# and their antenna outputs missed the 120 ps budget at the tree step. The leaf that drove
# eight gates along the pin edge took 49 ps. Each gate gets a buffer of its own beside it,
# fed from the net above its leaf, and the leaf goes where it drives nothing else. Shared
# buffers fed from higher up did not hold from one netlist to the next: one wire to all 16
# gates left their registers from 12 ps to over 100 ps after the mean. The buffer drives
# only its gate, so a small one serves, and it loads the long wire above it less: with
# BUFx12f the far corner's group came 211 to 213 ps after the clock pin, with BUFx16f 218,
# with BUFx6f 202 and with BUFx4f 205. BUFx6f left the whole subtree earlier, and flat timing
# then missed setup by 4.9 ps from the antenna ready pins to the slice's control gate.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc register_driving {net depth} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    return $driver
  }
  if {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        return [register_driving [$iterm getNet] [expr {$depth - 1}]]
      }
    }
  }
  return ""
}

set output_gates {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set register [register_driving [$bterm getNet] 4]
  if {$register eq ""} {
    continue
  }
  set buffer [driver_of [[$register findITerm CLK] getNet]]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set gate [driver_of [[$buffer findITerm A] getNet]]
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]] && $gate ni $output_gates} {
    lappend output_gates $gate
  }
}

if {[llength $output_gates] > 0} {
  set count 0
  foreach gate $output_gates {
    set leaf_net [[$gate findITerm CLK] getNet]
    set leaf [driver_of $leaf_net]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] clkbuf_output_gate_$count]
    set net [odb::dbNet_create $block clknet_output_gate_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    if {[llength [$leaf_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
    incr count
  }
  puts "output gates: $count clocked by buffers of their own beside them, fed from above their leaves"
}
detailed_placement

# Port budgets count from the mean arrival once the tree exists, so the constraints
# are read again with the tree marked built, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement

source [file join [file dirname [info script]] clock_trial.tcl]
