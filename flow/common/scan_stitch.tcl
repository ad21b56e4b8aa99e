# Sourced after global placement, when every scan flop has a location. The pins are
# placed with the floorplan, so the flow's placement without pins is skipped and this is
# the first point at which the chains can follow the placement.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set end_lockup [expr {[info exists ::env(SCAN_END_LOCKUP)] && $::env(SCAN_END_LOCKUP)}]
set sync_first_stages {}
if {[info exists ::env(SCAN_SYNC_FIRST_STAGES)]} {
  set sync_first_stages $::env(SCAN_SYNC_FIRST_STAGES)
}
set port_clock ""
if {[info exists ::env(SCAN_PORT_CLOCK)]} {
  set port_clock $::env(SCAN_PORT_CLOCK)
}
set out_stage [expr {[info exists ::env(SCAN_OUT_STAGE)] && $::env(SCAN_OUT_STAGE)}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$out_stage && $port_clock eq ""} {
  error "scan stitch: output stages need the port clock (SCAN_PORT_CLOCK)"
}
set stage_master [$db findMaster SDFHx1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set input_master [$db findMaster BUFx2_ASAP7_75t_R]
set hop_master [$db findMaster BUFx2_ASAP7_75t_R]

# A scan hop longer than this starts with a buffer beside the flop, so that the long wire
# does not load the flop's functional output (about 4 fF at 20 um).
set hop_limit 20000

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan stitch: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The end latch stands by the scan_out pin, far from a last flop behind a clock gate. On the
# gate's own net it would stretch that branch across the block and make the tree clock the
# gate early, which costs the gate's enable its setup, so it takes the net ahead of the gate.
# In shift the test enable holds every gate open.
proc ungated_clock_net {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A point inside the core, 2 um in from its edge, for cells that stand by a pin.
proc inside_core {core point} {
  lassign $point x y
  list [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 2000)}] \
    [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 2000)}]
}

proc place_at {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# Orders {name x y} items in stripes parallel to the pin edge, swept away from it, each
# stripe walked against the one before. A stripe pitch of sqrt(3 A / N) balances the walk
# along the stripes against the jumps across them.
proc serpentine {items edge} {
  if {[llength $items] == 0} {
    return {}
  }
  set along_index [expr {$edge in {north south} ? 1 : 2}]
  set across_index [expr {$edge in {north south} ? 2 : 1}]
  set descending [expr {$edge in {north east}}]
  set along [lsort -integer [lmap item $items {lindex $item $along_index}]]
  set across [lsort -integer [lmap item $items {lindex $item $across_index}]]
  set length [expr {max(1, [lindex $along end] - [lindex $along 0])}]
  set depth [expr {max(1, [lindex $across end] - [lindex $across 0])}]
  set pitch [expr {sqrt(3.0 * $length * $depth / [llength $items])}]
  set stripes [expr {max(1, int(round($depth / $pitch)))}]
  set pitch [expr {double($depth) / $stripes}]
  set start [expr {$descending ? [lindex $across end] : [lindex $across 0]}]

  set members [dict create]
  foreach item $items {
    set offset [expr {abs([lindex $item $across_index] - $start)}]
    dict lappend members [expr {min($stripes - 1, int($offset / $pitch))}] $item
  }

  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    if {![dict exists $members $stripe]} {
      continue
    }
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    set sorted [lsort -dictionary -index 0 [dict get $members $stripe]]
    set sorted [lsort -integer -index $across_index $direction $sorted]
    set sorted [lsort -integer -index $along_index $direction $sorted]
    foreach item $sorted {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc hop_buffer {block master net point name} {
  set buffer [odb::dbInst_create $block $master $name]
  place_at $buffer $point
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $output
  return $output
}

# tie cell, and any port buffer after it, that held a scan output low
proc remove_tie {driver} {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $inst
    return
  }
  if {![string match BUF* $master]} {
    error "scan stitch: a scan output is driven by [$inst getName] ($master), not a tie cell"
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$input ne "NULL" && [llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
    remove_tie [driver_of $input]
    odb::dbNet_destroy $input
  }
}

# A net that the scan output alone is on, once its tie-off is gone. A tie net that also
# serves other pins stays for them.
proc free_output {block bit} {
  set bterm [$block findBTerm scan_out\[$bit\]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return [port_net $block scan_out\[$bit\]]
  }
  if {[llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > 1} {
    $bterm disconnect
    set net [odb::dbNet_create $block scan_out_port_$bit]
    $bterm connect $net
    return $net
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    remove_tie $driver
  }
  return $net
}

# free scan ports
# Bits that already serve a partition's chain are left alone. The rest take this level's
# own chains, lowest bit first.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_ports $bit
  }
}
set chain_ports [lsort -integer $chain_ports]
if {[llength $chain_ports] != $chain_count} {
  error "scan stitch: [llength $chain_ports] free scan_in bits ($chain_ports) for $chain_count chains"
}

# pin edge
set core [$block getCoreArea]
set port_x 0
set port_y 0
foreach bit $chain_ports {
  foreach port [list scan_in\[$bit\] scan_out\[$bit\]] {
    lassign [box_center [[$block findBTerm $port] getBBox]] x y
    incr port_x $x
    incr port_y $y
  }
}
set port_x [expr {$port_x / (2 * $chain_count)}]
set port_y [expr {$port_y / (2 * $chain_count)}]
set edges [list \
  west [expr {abs($port_x - [$core xMin])}] east [expr {abs($port_x - [$core xMax])}] \
  south [expr {abs($port_y - [$core yMin])}] north [expr {abs($port_y - [$core yMax])}]]
set edge [lindex [lsort -real -index 1 -stride 2 $edges] 0]

# scan flops by clock domain
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  lassign [box_center [$inst getBBox]] x y
  dict lappend domains $domain [list [$inst getName] $x $y]
  dict set domain_of [$inst getName] $domain
}

# Each domain is swept whole, the one nearest the scan pins first, so that a domain is one
# run along the chains and the chains change domain as seldom as possible.
set ranked {}
foreach domain [lsort [dict keys $domains]] {
  set items [dict get $domains $domain]
  set sum 0.0
  foreach item $items {
    set sum [expr {$sum + abs([lindex $item 1] - $port_x) + abs([lindex $item 2] - $port_y)}]
  }
  lappend ranked [list $domain [expr {$sum / [llength $items]}]]
}
set order {}
foreach entry [lsort -real -index 1 $ranked] {
  lappend order {*}[serpentine [dict get $domains [lindex $entry 0]] $edge]
}

# equal lengths
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend chains [lrange $order $first [expr {$first + $length - 1}]]
  incr first $length
}

# A synchronizer's first stage must not end a chain or a domain's run, or its unsettled
# value would be shifted into the next domain or out of the block. It trades places with
# the nearest flop before it that may end the run.
set fixed {}
foreach flops $chains {
  set count [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set name [lindex $flops $k]
    set last [expr {$k == $count - 1 || [dict get $domain_of [lindex $flops [expr {$k + 1}]]] ne [dict get $domain_of $name]}]
    if {!$last || ![matches_any $name $sync_first_stages]} {
      continue
    }
    for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $flops $j]
      if {[dict get $domain_of $other] ne [dict get $domain_of $name]} {
        set j -1
        break
      }
      if {![matches_any $other $sync_first_stages]} {
        break
      }
    }
    if {$j < 0} {
      error "scan stitch: no flop to end the run in place of $name"
    }
    set flops [lreplace $flops $j $j $name]
    set flops [lreplace $flops $k $k $other]
  }
  lappend fixed $flops
}
set chains $fixed

# stitching
set test_mode [port_net $block test_mode]
set report [open $::env(WORK_HOME)/scan_chains.txt w]
puts $report "# [$block getName] scan chains in shift order, stitched after global placement"
puts $report "# each element: kind, instance, clock domain, inversion from scan_in to its output"
set wire_total 0
set hop_total 0
set lockups 0
set lengths {}
set handoff {}

foreach flops $chains bit $chain_ports {
  set in_term [$block findBTerm scan_in\[$bit\]]
  set out_term [$block findBTerm scan_out\[$bit\]]
  set length [llength $flops]
  lappend lengths $length
  puts $report "chain $bit in scan_in\[$bit\] out scan_out\[$bit\] length $length parity [expr {$length % 2}]"

  # scan input buffer
  # The flow buffered the inputs before these pins had loads, so each takes the same
  # buffer here. It also gives the first flop the hold margin that other inputs have.
  set in_buffer [odb::dbInst_create $block $input_master scan_input_$bit]
  place_at $in_buffer [inside_core $core [box_center [$in_term getBBox]]]
  [$in_buffer findITerm A] connect [port_net $block scan_in\[$bit\]]
  set previous_net [odb::dbNet_create $block scan_input_${bit}_out]
  [$in_buffer findITerm Y] connect $previous_net

  set previous_domain ""
  set previous_inst ""
  set position [box_center [$in_term getBBox]]
  set parity 0
  set wire 0
  set domain_changes 0
  set hops 0
  set chain_domains {}

  # head lockup latch
  # The tester drives scan_in in the timing of the port clock. A chain whose first flop is on
  # another clock starts with a latch on the port clock beside the pin, so that the first flop
  # sees scan_in change half a period after that clock's edge, whatever the two trees' skew.
  set first_domain [dict get $domain_of [lindex $flops 0]]
  if {$port_clock ne "" && $first_domain ne $port_clock} {
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_head_$bit]
    place_at $latch [inside_core $core $position]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect [port_net $block $port_clock]
    set previous_net [odb::dbNet_create $block scan_lockup_head_${bit}_out]
    [$latch findITerm Q] connect $previous_net
    puts $report "  lockup [$latch getName] $port_clock $parity"
    incr lockups
  }
  foreach name $flops {
    set inst [$block findInst $name]
    set domain [dict get $domain_of $name]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # lockup latch on the launching flop's clock
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${bit}_$domain_changes]
      place_at $latch [box_center [$previous_inst getBBox]]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block scan_lockup_${bit}_${domain_changes}_out]
      [$latch findITerm Q] connect $previous_net
      puts $report "  lockup [$latch getName] $previous_domain $parity"
      incr lockups
      incr domain_changes
    }
    set here [box_center [$inst getBBox]]
    if {$previous_inst ne "" && $domain eq $previous_domain && [distance $position $here] > $hop_limit} {
      set previous_net [hop_buffer $block $hop_master $previous_net $position scan_hop_${bit}_[incr hops]]
    }
    [$inst findITerm SI] connect $previous_net
    set parity [expr {1 - $parity}]
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block scan_chain_${bit}_$name]
      $output connect $previous_net
    }
    incr wire [distance $position $here]
    set position $here
    set previous_domain $domain
    set previous_inst $inst
    if {$domain ni $chain_domains} {
      lappend chain_domains $domain
    }
    puts $report "  flop $name $domain $parity"
  }

  # The end latch and the gate stand by the scan_out pin, so that the long wire is on the
  # last flop's full cycle into the latch, not on the half cycle after it opens.
  set port [box_center [$out_term getBBox]]
  set near_port [inside_core $core $port]
  if {[distance $position $near_port] > $hop_limit} {
    set previous_net [hop_buffer $block $hop_master $previous_net $position scan_hop_${bit}_[incr hops]]
  }
  if {$end_lockup} {
    set latch [odb::dbInst_create $block $lockup_master scan_end_lockup_$bit]
    place_at $latch $near_port
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect [ungated_clock_net [$previous_inst findITerm CLK]]
    set previous_net [odb::dbNet_create $block scan_end_lockup_${bit}_out]
    [$latch findITerm Q] connect $previous_net
    puts $report "  lockup [$latch getName] $previous_domain $parity"
    incr lockups
  }

  # test mode gate in place of the tie-off
  set out_net [free_output $block $bit]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
  place_at $gate $near_port
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  puts $report "  gate [$gate getName] test_mode $parity"
  incr wire [distance $position $port]
  incr wire_total $wire
  puts $report "end $bit wire_um [format %.1f [expr {$wire / 1000.0}]] hop_buffers $hops"
  incr hop_total $hops

  dict set handoff $bit [list $bit $length [expr {$length % 2}] $chain_domains $flops]
}
close $report

# partition chains
# At the level above, each scan_in bit that is not this level's own is followed through
# its buffers and inverters to a partition's scan_in pin, and that chain is taken from
# the partition's own chain file, with the instance name in front of its cells.
proc block_pin_after {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        return [list $inst [[$iterm getMTerm] getName] $inversions]
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        incr inversions [regexp {^(INV|CKINV)} $master]
      }
    }
    set net $next
  }
  return ""
}

proc block_pin_before {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return [list $inst [[$driver getMTerm] getName] $inversions]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    incr inversions [regexp {^(INV|CKINV)} $master]
  }
  return ""
}

proc read_chain_file {path} {
  set chains [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      chain {
        set current [lindex $words 1]
        dict set chains $current [dict create length [lindex $words 7] parity [lindex $words 9] flops {}]
      }
      flop {
        dict with chains $current {
          lappend flops [lindex $words 1]
        }
      }
    }
  }
  close $handle
  return $chains
}

if {[info exists ::env(SCAN_PART_CHAINS)]} {
  set part_lines {}
  set part_chains [read_chain_file $::env(SCAN_PART_CHAINS)]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] || $bit in $chain_ports} {
      continue
    }
    set pin [block_pin_after [$bterm getNet]]
    if {$pin eq "" || ![regexp {^scan_in\[(\d+)\]$} [lindex $pin 1] -> part_bit]} {
      error "scan stitch: scan_in\[$bit\] reaches no partition scan input"
    }
    lassign $pin inst - in_inversions
    set out_pin [block_pin_before [[$block findBTerm scan_out\[$bit\]] getNet]]
    if {[lrange $out_pin 0 1] ne [list $inst scan_out\[$part_bit\]]} {
      error "scan stitch: scan_out\[$bit\] does not come from [$inst getName]/scan_out\[$part_bit\]"
    }
    set chain [dict get $part_chains $part_bit]
    set parity [expr {([dict get $chain parity] + $in_inversions + [lindex $out_pin 2]) % 2}]
    set length [dict get $chain length]
    set domain [clock_port [$inst findITerm core_clk]]
    set flops [lmap name [dict get $chain flops] {string cat [$inst getName] / $name}]
    set stage_words ""

    # scan output stage
    # A partition's chain ends on its falling-edge latch, which would leave the hop across the
    # die only half a shift period less the tester's strobe budget. A scan flop beside the pin
    # takes the hop on the next rising edge and launches scan_out from it. It holds its value
    # while scan_en is low, so capture leaves it alone, and it adds one shift cycle. The
    # test_mode gate after it holds the pin low outside test mode.
    if {$out_stage} {
      set port_term [$block findBTerm scan_out\[$bit\]]
      set port_net [$port_term getNet]
      set hop_net [odb::dbNet_create $block scan_out_hop_$bit]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $hop_net
      }
      set near_port [inside_core $core [box_center [$port_term getBBox]]]
      set stage [odb::dbInst_create $block $stage_master scan_out_stage_$bit]
      place_at $stage $near_port
      [$stage findITerm SI] connect $hop_net
      [$stage findITerm SE] connect [port_net $block scan_en]
      [$stage findITerm CLK] connect [port_net $block $port_clock]
      set stage_net [odb::dbNet_create $block scan_out_stage_${bit}_out]
      [$stage findITerm QN] connect $stage_net
      set keeper [odb::dbInst_create $block $inverter_master scan_out_hold_$bit]
      place_at $keeper $near_port
      [$keeper findITerm A] connect $stage_net
      set hold_net [odb::dbNet_create $block scan_out_hold_${bit}_out]
      [$keeper findITerm Y] connect $hold_net
      [$stage findITerm D] connect $hold_net
      set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
      place_at $gate $near_port
      [$gate findITerm A] connect $stage_net
      [$gate findITerm B] connect $test_mode
      [$gate findITerm Y] connect $port_net
      lappend flops [$stage getName]
      incr length
      set parity [expr {1 - $parity}]
      set stage_words " stage [$stage getName]"
    }
    dict set handoff $bit [list $part_bit $length $parity [list $domain] $flops]
    lappend part_lines "chain $bit in scan_in\[$bit\] out scan_out\[$bit\] length $length parity $parity partition [$inst getName] $part_bit$stage_words"
  }
  set report [open $::env(WORK_HOME)/scan_chains.txt a]
  foreach line [lsort -dictionary $part_lines] {
    puts $report $line
  }
  close $report
}

# hand-off chain definition
# STIL scan structures, with escaped names as the netlist spells them and lockup latches
# left out, since they add no shift cycle. ScanInversion gives the parity from scan_in to
# scan_out, as every scan flop passes its value on inverted.
set stil [open $::env(WORK_HOME)/scan_chains.stil w]
puts $stil "STIL 1.0;\n"
puts $stil "ScanStructures \"[$block getName]\" {"
foreach bit [lsort -integer [dict keys $handoff]] {
  lassign [dict get $handoff $bit] - length parity chain_domains flops
  puts $stil "  ScanChain \"chain_$bit\" {"
  puts $stil "    ScanLength $length;"
  puts $stil "    ScanIn \"scan_in\[$bit\]\";"
  puts $stil "    ScanOut \"scan_out\[$bit\]\";"
  puts $stil "    ScanInversion $parity;"
  puts $stil "    ScanEnable \"scan_en\";"
  puts $stil "    ScanMasterClock [join [lmap domain $chain_domains {string cat \" $domain \"}] { + }];"
  puts $stil "    ScanCells"
  foreach name $flops {
    puts $stil "      \"[string map {\\ {}} $name]\""
  }
  puts $stil "    ;"
  puts $stil "  }"
}
puts $stil "}"
close $stil

set mean [expr {double($total) / $chain_count}]
puts [format "scan stitch: %d flops in %d chains, lengths %s (mean %.1f), %d lockup latches, %d hop buffers, chain wire %.1f um, swept from the %s edge" \
  $total $chain_count [join $lengths /] $mean $lockups $hop_total [expr {$wire_total / 1000.0}] $edge]
