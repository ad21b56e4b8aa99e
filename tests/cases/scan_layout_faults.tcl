foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set chains [dict create]
set lockups [dict create]
set ahead_of_lockup [dict create]
set run_end_lockup [dict create]
set handle [open $::env(CHAINS)]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    chain { set current [lindex $words 1] }
    flop { dict lappend chains $current [lindex $words 1] }
    lockup {
      dict lappend lockups $current [lindex $words 1]
      if {[dict exists $chains $current] && ![dict exists $ahead_of_lockup $current]} {
        dict set ahead_of_lockup $current [llength [dict get $chains $current]]
        dict set run_end_lockup $current [lindex $words 1]
      }
    }
  }
}
close $handle

proc pin {name pin} {
  return [[[ord::get_db_block] findInst $name] findITerm $pin]
}

proc move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Swaps the places of two chain elements that are not neighbours: each takes the other's
# scan input, and the pin after each takes the other's scan output.
proc swap {a_in b_in a_next b_next} {
  set nets [list [$a_in getNet] [$b_in getNet] [$a_next getNet] [$b_next getNet]]
  move $a_in [lindex $nets 1]
  move $b_in [lindex $nets 0]
  move $a_next [lindex $nets 3]
  move $b_next [lindex $nets 2]
}

proc swap_flops {flops a b} {
  swap [pin [lindex $flops $a] SI] [pin [lindex $flops $b] SI] \
    [pin [lindex $flops [expr {$a + 1}]] SI] [pin [lindex $flops [expr {$b + 1}]] SI]
}

switch $::env(FAULT) {
  longer {
    # the first 5% of chain 1 moves to the end of chain 0, ahead of its end latch
    set donor [dict get $chains 1]
    set count [expr {int(ceil(0.05 * [llength [dict get $chains 0]]))}]
    set first [pin [lindex $donor 0] SI]
    set rest [pin [lindex $donor $count] SI]
    set tail_net [$rest getNet]
    set end [pin [lindex [dict get $lockups 0] end] D]
    set end_net [$end getNet]
    move $rest [$first getNet]
    move $first $end_net
    move $end $tail_net
  }
  order {
    # second chain: the first quarter's even places trade with flops half a chain away
    set flops [dict get $chains [lindex [dict keys $chains] 1]]
    set half [expr {[llength $flops] / 2}]
    for {set k 0} {$k < $half / 2} {incr k 2} {
      swap_flops $flops $k [expr {$k + $half}]
      set flops [lreplace [lreplace $flops $k $k [lindex $flops [expr {$k + $half}]]] [expr {$k + $half}] [expr {$k + $half}] [lindex $flops $k]]
    }
  }
  lockup {
    # the first lockup latch of the level is bridged and removed
    set latch [$block findInst [lindex [dict get $lockups [lindex [dict keys $lockups] 0]] 0]]
    set in_net [[$latch findITerm D] getNet]
    set out_net [[$latch findITerm Q] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $latch} {
        move $iterm $in_net
      }
    }
    odb::dbInst_destroy $latch
  }
  left_off {
    # flop 500 of the first chain is bridged, and its scan input left open
    set flops [dict get $chains [lindex [dict keys $chains] 0]]
    set skipped [pin [lindex $flops 500] SI]
    move [pin [lindex $flops 501] SI] [$skipped getNet]
    $skipped disconnect
  }
  ungated {
    # the first chain's scan output is driven straight from the element before its gate
    set bit [lindex [dict keys $chains] 0]
    set gate [$block findInst scan_out_gate_$bit]
    set out_net [[$gate findITerm Y] getNet]
    set in_net [[$gate findITerm A] getNet]
    odb::dbInst_destroy $gate
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] planted_buffer]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $out_net
  }
  enable {
    # one scan flop takes test_mode on SE
    set name [lindex [dict get $chains [lindex [dict keys $chains] 0]] 10]
    move [pin $name SE] [[$block findBTerm test_mode] getNet]
  }
  head_clock {
    # the latch that heads chain 32 takes its first flop's clock in place of the port clock
    set latch [$block findInst scan_lockup_head_32]
    if {$latch eq "NULL"} {
      puts "no head latch on chain 32"
      exit 1
    }
    move [$latch findITerm CLK] [[pin [lindex [dict get $chains 32] 0] CLK] getNet]
  }
  stage_bypass {
    # the output stage of scan_out[0] is bridged and removed with its hold inverter
    set stage [$block findInst scan_out_stage_0]
    set in_net [[$stage findITerm SI] getNet]
    set out_net [[$stage findITerm QN] getNet]
    odb::dbInst_destroy [$block findInst scan_out_hold_0]
    odb::dbInst_destroy $stage
    foreach iterm [$out_net getITerms] {
      move $iterm $in_net
    }
  }
  stage_hold {
    # the output stage of scan_out[1] takes the hop on D as well as on SI, so capture loads it
    set stage [$block findInst scan_out_stage_1]
    move [$stage findITerm D] [[$stage findITerm SI] getNet]
  }
  crossed {
    # the top's first two scan inputs reach each other's pins of u_part0
    set part [$block findInst u_part0]
    swap [$part findITerm scan_in\[0\]] [$part findITerm scan_in\[1\]] \
      [$part findITerm scan_out\[0\]] [$part findITerm scan_out\[1\]]
  }
  sync_end {
    # the APB run of chain 32 ends on a synchronizer's first stage
    # (its last flop ahead of the first lockup trades places with a first stage in that run)
    set flops [dict get $chains 32]
    set last [expr {[dict get $ahead_of_lockup 32] - 1}]
    set stage [lsearch [lrange $flops 0 [expr {$last - 2}]] {*u_sync.first_stage*}]
    if {$stage < 0} {
      puts "no synchronizer first stage in the first run of chain 32"
      exit 1
    }
    set latch [dict get $run_end_lockup 32]
    swap [pin [lindex $flops $stage] SI] [pin [lindex $flops $last] SI] \
      [pin [lindex $flops [expr {$stage + 1}]] SI] [pin $latch D]
  }
}
write_def $::env(OUT_DEF)
