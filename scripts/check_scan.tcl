# run by openroad: LEVEL, LEFS, DEF, CHAINS (the chain file) and CONFIG in the environment,
# and at the top PART_CHAINS (the partition's chain file)
set level $::env(LEVEL)
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "scan check $name: pass ($detail)"
  } else {
    puts "scan check $name: FAIL ($detail)"
    incr failures
  }
}

proc finish {} {
  global failures level
  if {$failures} {
    puts "scan check $level: FAIL ($failures checks)"
    exit 1
  }
  puts "scan check $level: PASS"
  exit 0
}

proc setting {name} {
  set handle [open $::env(CONFIG)]
  set text [read $handle]
  close $handle
  if {[regexp -line "^export $name *\\??= *(.*)$" $text -> value]} {
    return [string trim $value]
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# first index at which two lists differ, or -1
proc first_difference {a b} {
  set count [expr {max([llength $a], [llength $b])}]
  for {set k 0} {$k < $count} {incr k} {
    if {$k >= [llength $a] || $k >= [llength $b] || [lindex $a $k] ne [lindex $b $k]} {
      return $k
    }
  }
  return -1
}

proc faults_or {faults text} {
  if {[llength $faults]} {
    return "[llength $faults]: [join [lrange $faults 0 4] {; }]"
  }
  return $text
}

array set limit {
  bsx_part,chains 8
  bsx_part,end_lockup 1
  bsx_part,partitions 0
  bsx_top,chains 4
  bsx_top,end_lockup 0
  bsx_top,partitions 4
  bsx_part,out_stage 0
  bsx_top,out_stage 1
}
# the clock that the tester's scan_in is timed on
set port_clock core_clk
set balance_limit 0.02
set partition_chains 8
# mean step along a chain, in units of the mean flop spacing sqrt(area / flops)
set step_limit 3.0
# loads on one net of the scan enable tree
set enable_fanout_limit 64

# design
foreach lef $::env(LEFS) {
  if {[catch {read_lef $lef} message]} {
    result inputs 0 "cannot read $lef: $message"
    finish
  }
}
if {[catch {read_def $::env(DEF)} message]} {
  result inputs 0 "cannot read $::env(DEF): $message"
  finish
}
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The cell or port that drives a net, through buffers and inverters, as
# {kind name inversions pin}; kind is port, flop, latch, gate, block, none or other.
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions ""]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none "" $inversions ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
      return [list block [$inst getName] $inversions $pin]
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $name]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[string match SDFH* $name]} {
      return [list flop [$inst getName] $inversions $pin]
    } elseif {[string match DLL* $name]} {
      return [list latch [$inst getName] $inversions $pin]
    } elseif {[string match AND2* $name]} {
      return [list gate [$inst getName] $inversions $pin]
    } else {
      return [list other [$inst getName] $inversions $pin]
    }
  }
  return [list none "" $inversions ""]
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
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
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return "none"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_scan_flop {block name} {
  set inst [$block findInst $name]
  expr {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]}
}

# chain files
# Own chains list their elements. A partition's chain at the top is one line, which
# names the instance and its scan bit.
proc read_chain_file {path} {
  set chains [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      chain {
        set current [lindex $words 1]
        dict set chains $current [dict create length [lindex $words 7] parity [lindex $words 9] \
          partition [lrange $words 11 12] elements {}]
      }
      flop - lockup {
        dict with chains $current {
          lappend elements [lindex $words 1]
        }
      }
    }
  }
  close $handle
  return $chains
}

if {![file readable $::env(CHAINS)]} {
  result chain_file 0 "no chain file $::env(CHAINS)"
  finish
}
set chain_file [read_chain_file $::env(CHAINS)]

# chains traced in the layout
# Each scan output is followed back to its scan input: an own chain from its test_mode
# gate through the SI of every flop and the D of every lockup latch, a partition's chain
# to the partition's scan_out pin.
set chains [dict create]
set part_outputs [dict create]
set stages [dict create]
set gating_faults {}
set trace_faults {}
set stage_faults {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  set out_source [expr {$net eq "NULL" ? {none {} 0 {}} : [source_of $net]}]
  if {[lindex $out_source 0] eq "block"} {
    dict set part_outputs $bit $out_source
    continue
  }
  if {[lindex $out_source 0] ne "gate" || [lindex $out_source 2] % 2} {
    lappend gating_faults "scan_out\[$bit\] comes from [lrange $out_source 0 1], not an AND gate"
    continue
  }
  set gate [$block findInst [lindex $out_source 1]]
  set from_a [source_of [[$gate findITerm A] getNet]]
  set from_b [source_of [[$gate findITerm B] getNet]]
  if {[lrange $from_b 0 1] eq {port test_mode} && [lindex $from_b 2] % 2 == 0} {
    set source $from_a
  } elseif {[lrange $from_a 0 1] eq {port test_mode} && [lindex $from_a 2] % 2 == 0} {
    set source $from_b
  } else {
    lappend gating_faults "scan_out\[$bit\] gate [$gate getName] has no test_mode input"
    continue
  }

  # a partition chain gated without an output stage
  if {[lindex $source 0] eq "block"} {
    dict set part_outputs $bit $source
    continue
  }

  # output stage of a partition chain
  # A scan flop whose SE is scan_en, whose D is its own output inverted, and whose SI comes
  # from a partition's scan_out pin.
  if {[lindex $source 0] eq "flop" && [string match scan_out_stage_* [lindex $source 1]]} {
    set stage_name [lindex $source 1]
    set stage [$block findInst $stage_name]
    set enable [source_of [[$stage findITerm SE] getNet]]
    set hold [source_of [[$stage findITerm D] getNet]]
    set from_partition [source_of [[$stage findITerm SI] getNet]]
    if {[lrange $enable 0 1] ne {port scan_en} || [lindex $enable 2] % 2} {
      lappend stage_faults "$stage_name SE from [lrange $enable 0 1]"
    }
    if {[lrange $hold 0 1] ne [list flop $stage_name] || [lindex $hold 2] % 2 != 1} {
      lappend stage_faults "$stage_name D from [lrange $hold 0 2], not its own output inverted"
    }
    if {[lindex $from_partition 0] ne "block"} {
      lappend stage_faults "$stage_name SI from [lrange $from_partition 0 1], not a partition"
      continue
    }
    lset from_partition 2 [expr {[lindex $from_partition 2] + [lindex $source 2] + 1}]
    dict set part_outputs $bit $from_partition
    dict set stages $bit $stage_name
    continue
  }

  set elements {}
  set parity [lindex $source 2]
  set seen [dict create]
  while {1} {
    lassign $source kind name inversions pin
    if {$kind eq "port"} {
      if {$name ne "scan_in\[$bit\]"} {
        lappend trace_faults "chain $bit starts at $name"
      }
      break
    }
    if {$kind ni {flop latch} || [dict exists $seen $name]
        || ($kind eq "flop" && $pin ne "QN") || ($kind eq "latch" && $pin ne "Q")} {
      lappend trace_faults "chain $bit reaches $kind $name $pin"
      break
    }
    dict set seen $name 1
    set inst [$block findInst $name]
    set elements [linsert $elements 0 $name]
    if {$kind eq "flop"} {
      incr parity
      set source [source_of [[$inst findITerm SI] getNet]]
    } else {
      set source [source_of [[$inst findITerm D] getNet]]
    }
    incr parity [lindex $source 2]
  }
  dict set chains $bit [dict create elements $elements parity [expr {$parity % 2}]]
}
result gating [expr {[llength $gating_faults] == 0}] \
  [faults_or $gating_faults "[dict size $chains] own scan outputs, each through an AND with test_mode"]
result tracing [expr {[llength $trace_faults] == 0}] \
  [faults_or $trace_faults "every own chain from its scan_in to its scan_out"]

# chain count
set count [dict size $chains]
result chain_count [expr {$count == $limit($level,chains)}] \
  "$count own chains ([join [lsort -integer [dict keys $chains]] ,]), limit $limit($level,chains)"

# every scan flop on exactly one chain
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
set uses [dict create]
dict for {bit name} $stages {
  dict incr uses $name
}
dict for {bit chain} $chains {
  foreach name [dict get $chain elements] {
    if {[is_scan_flop $block $name]} {
      dict incr uses $name
    }
  }
}
set missing {}
set repeated {}
foreach name $scan_flops {
  if {![dict exists $uses $name]} {
    lappend missing $name
  } elseif {[dict get $uses $name] > 1} {
    lappend repeated $name
  }
}
result coverage [expr {[llength $scan_flops] > 0 && [llength $missing] == 0 && [llength $repeated] == 0}] \
  "[llength $scan_flops] scan flops, [llength $missing] on no chain [lrange $missing 0 2], [llength $repeated] on several [lrange $repeated 0 2]"

# balance
set lengths [dict create]
set total 0
dict for {bit chain} $chains {
  set flops 0
  foreach name [dict get $chain elements] {
    incr flops [is_scan_flop $block $name]
  }
  dict set lengths $bit $flops
  incr total $flops
}
if {$count > 0} {
  set mean [expr {double($total) / $count}]
  set worst 0.0
  dict for {bit flops} $lengths {
    set worst [expr {max($worst, abs($flops - $mean) / $mean)}]
  }
  result balance [expr {$worst <= $balance_limit}] \
    [format "lengths %s, mean %.1f, worst %.2f%%, limit %.0f%%" [join [dict values $lengths] /] $mean [expr {100 * $worst}] [expr {100 * $balance_limit}]]
} else {
  result balance 0 "no chains"
}

# lockup latches
# A negative-level latch on the launching flop's clock stands at every change of clock
# domain, and in the partition after the last flop of every chain. A chain that starts off
# the port clock starts with a latch on the port clock.
set lockup_faults {}
set lockups 0
set domain_of [dict create]
dict for {bit chain} $chains {
  set previous ""
  set previous_domain ""
  set pending_latch ""
  foreach name [dict get $chain elements] {
    set inst [$block findInst $name]
    set domain [clock_port $inst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr lockups
      if {$previous eq "" && $domain ne $port_clock} {
        lappend lockup_faults "$name heads chain $bit on $domain, not on $port_clock"
      } elseif {$previous ne "" && $domain ne $previous_domain} {
        lappend lockup_faults "$name clocked by $domain after a $previous_domain flop"
      }
      set pending_latch $name
      continue
    }
    dict set domain_of $name $domain
    if {$previous eq "" && $domain ne $port_clock && $pending_latch eq ""} {
      lappend lockup_faults "chain $bit starts on $domain at $name without a latch"
    }
    if {$previous eq "" && $domain eq $port_clock && $pending_latch ne ""} {
      lappend lockup_faults "chain $bit starts on $port_clock behind the needless latch $pending_latch"
    }
    if {$previous ne "" && $domain ne $previous_domain && $pending_latch eq ""} {
      lappend lockup_faults "chain $bit changes from $previous_domain to $domain at $name without a latch"
    }
    set previous $name
    set previous_domain $domain
    set pending_latch ""
  }
  if {$limit($level,end_lockup) && $pending_latch eq ""} {
    lappend lockup_faults "chain $bit ends on $previous without a latch"
  }
  if {!$limit($level,end_lockup) && $pending_latch ne ""} {
    lappend lockup_faults "chain $bit ends on the latch $pending_latch"
  }
}
result lockup [expr {$count > 0 && [llength $lockup_faults] == 0}] [faults_or $lockup_faults "$lockups lockup latches"]

# clock domains, each one run across the chains
set runs [dict create]
set previous_domain ""
foreach bit [lsort -integer [dict keys $chains]] {
  foreach name [dict get $chains $bit elements] {
    if {![dict exists $domain_of $name]} {
      continue
    }
    set domain [dict get $domain_of $name]
    if {$domain ne $previous_domain} {
      dict incr runs $domain
    }
    set previous_domain $domain
  }
}
set split {}
dict for {domain count_runs} $runs {
  if {$count_runs > 1} {
    lappend split "$domain in $count_runs runs"
  }
}
result domains [expr {$count > 0 && [llength $split] == 0 && ![dict exists $runs none]}] \
  [faults_or $split "[dict keys $runs], each in one run"]

# synchronizer first stages
# A first stage is a flop whose D comes straight from a flop of another clock domain, or
# one that the level's SCAN_SYNC_FIRST_STAGES names. No chain or domain run may end on one.
set sync_stages [setting SCAN_SYNC_FIRST_STAGES]
set first_stages [dict create]
foreach name $scan_flops {
  if {![dict exists $domain_of $name]} {
    continue
  }
  set from [source_of [[[$block findInst $name] findITerm D] getNet]]
  if {[lindex $from 0] eq "flop" && [dict exists $domain_of [lindex $from 1]]
      && [dict get $domain_of [lindex $from 1]] ne [dict get $domain_of $name]} {
    dict set first_stages $name 1
  } elseif {[matches_any $name $sync_stages]} {
    dict set first_stages $name 1
  }
}
set sync_faults {}
dict for {bit chain} $chains {
  set flops {}
  foreach name [dict get $chain elements] {
    if {[dict exists $domain_of $name]} {
      lappend flops $name
    }
  }
  set count_flops [llength $flops]
  for {set k 0} {$k < $count_flops} {incr k} {
    set name [lindex $flops $k]
    set last [expr {$k == $count_flops - 1 || [dict get $domain_of [lindex $flops [expr {$k + 1}]]] ne [dict get $domain_of $name]}]
    if {$last && [dict exists $first_stages $name]} {
      lappend sync_faults "chain $bit run ends on $name"
    }
  }
}
result sync_ends [expr {[llength $sync_faults] == 0}] \
  [faults_or $sync_faults "no chain or domain run ends on any of [dict size $first_stages] first stages"]

# excluded flops
set excluded [setting SCAN_EXCLUDE]
set kept 0
set scanned {}
foreach inst [$block getInsts] {
  if {![matches_any [$inst getName] $excluded]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr kept
  } elseif {[string match SDFH* $master] || [dict exists $uses [$inst getName]]} {
    lappend scanned [$inst getName]
  }
}
result excluded [expr {[llength $scanned] == 0 && ($excluded eq "" || $kept > 0)}] \
  [expr {$excluded eq "" ? "none named" : "$kept plain flops in $excluded, [llength $scanned] scanned [lrange $scanned 0 2]"}]

# scan enable
# Every scan flop's SE hangs on a tree of buffers from the scan_en port, without an
# inversion, and no net of the tree carries more than the fanout limit.
set enable_faults {}
set tree_nets [dict create]
foreach name $scan_flops {
  set net [[[$block findInst $name] findITerm SE] getNet]
  set from [expr {$net eq "NULL" ? {none {} 0 {}} : [source_of $net]}]
  if {[lrange $from 0 1] ne {port scan_en} || [lindex $from 2] % 2} {
    lappend enable_faults "$name SE from [lrange $from 0 2]"
    continue
  }
  while {$net ne "NULL" && ![dict exists $tree_nets [$net getName]]} {
    dict set tree_nets [$net getName] [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 0]]
    set driver [driver_of $net]
    set net [expr {$driver eq "" ? "NULL" : [[[$driver getInst] findITerm A] getNet]}]
  }
}
set buffers 0
set widest 0
dict for {name loads} $tree_nets {
  incr buffers
  set widest [expr {max($widest, $loads)}]
}
if {$widest > $enable_fanout_limit} {
  lappend enable_faults "a tree net carries $widest loads, limit $enable_fanout_limit"
}
result scan_enable [expr {[llength $scan_flops] > 0 && [llength $enable_faults] == 0}] \
  [faults_or $enable_faults "[llength $scan_flops] SE pins on [expr {$buffers - 1}] buffers from scan_en, at most $widest loads a net"]

# placement order
# Each chain's wire is estimated from its scan_in pin through every element to its
# scan_out pin, centre to centre. The worst chain's mean step is held to a multiple of
# the mean flop spacing.
set xs {}
set ys {}
foreach name $scan_flops {
  lassign [center [$block findInst $name]] x y
  lappend xs $x
  lappend ys $y
}
set wire_total 0
set worst_step 0.0
set worst_chain ""
dict for {bit chain} $chains {
  set position [port_center [$block findBTerm scan_in\[$bit\]]]
  set wire 0
  foreach name [dict get $chain elements] {
    set here [center [$block findInst $name]]
    incr wire [distance $position $here]
    set position $here
  }
  incr wire [distance $position [port_center [$block findBTerm scan_out\[$bit\]]]]
  incr wire_total $wire
  set step [expr {double($wire) / ([llength [dict get $chain elements]] + 1)}]
  if {$step > $worst_step} {
    set worst_step $step
    set worst_chain $bit
  }
}
if {[llength $xs] > 0 && $count > 0} {
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set area [expr {double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0])}]
  set spacing [expr {sqrt($area / [llength $xs])}]
  result placement_order [expr {$worst_step <= $step_limit * $spacing}] \
    [format "chain wire %.0f um, worst mean step %.2f um (chain %s), flop spacing %.2f um, limit %.1f times" \
      [expr {$wire_total / 1000.0}] [expr {$worst_step / 1000.0}] $worst_chain [expr {$spacing / 1000.0}] $step_limit]
} else {
  result placement_order 0 "no chains or no scan flops"
}

# partition chains
# At the top each remaining scan bit runs to a partition's scan pins, every partition
# scan pin is used once, and the chain file gives the partition's chain with the top's
# inversions on the way in and out.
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
        return [list [$inst getName] [[$iterm getMTerm] getName] $inversions]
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

set part_faults {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions] != $limit($level,partitions)} {
  lappend part_faults "[llength $partitions] partitions with scan pins, limit $limit($level,partitions)"
}
if {[llength $partitions] > 0} {
  if {![info exists ::env(PART_CHAINS)] || ![file readable $::env(PART_CHAINS)]} {
    lappend part_faults "no partition chain file"
    set part_file {}
  } else {
    set part_file [read_chain_file $::env(PART_CHAINS)]
  }
  set pins_used [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] || [dict exists $chains $bit]} {
      continue
    }
    set pin_in [block_pin_after [$bterm getNet]]
    if {![regexp {^scan_in\[(\d+)\]$} [lindex $pin_in 1] -> part_bit]} {
      lappend part_faults "scan_in\[$bit\] reaches no partition scan input"
      continue
    }
    set inst_name [lindex $pin_in 0]
    dict incr pins_used $inst_name/$part_bit
    if {![dict exists $part_outputs $bit]
        || [lrange [dict get $part_outputs $bit] 1 1] ne [list $inst_name]
        || [lindex [dict get $part_outputs $bit] 3] ne "scan_out\[$part_bit\]"} {
      lappend part_faults "scan_out\[$bit\] does not come from $inst_name/scan_out\[$part_bit\]"
      continue
    }
    set parity [expr {([lindex $pin_in 2] + [lindex [dict get $part_outputs $bit] 2]) % 2}]
    if {[dict exists $part_file $part_bit]} {
      set parity [expr {($parity + [dict get $part_file $part_bit parity]) % 2}]
    }
    if {![dict exists $chain_file $bit] || [dict get $chain_file $bit partition] ne [list $inst_name $part_bit]
        || [dict get $chain_file $bit parity] != $parity} {
      lappend part_faults "chain $bit is $inst_name/$part_bit with parity $parity, not as in the chain file"
    }
    set staged [dict exists $stages $bit]
    if {$staged != $limit($level,out_stage)} {
      lappend part_faults "chain $bit has [expr {$staged ? {an} : {no}}] output stage, limit $limit($level,out_stage)"
    }
    if {[dict exists $part_file $part_bit] && [dict exists $chain_file $bit]
        && [dict get $chain_file $bit length] != [dict get $part_file $part_bit length] + $staged} {
      lappend part_faults "chain $bit length [dict get $chain_file $bit length] in the chain file, [dict get $part_file $part_bit length] in the partition's and $staged stage"
    }
  }
  foreach inst_name $partitions {
    set inst [$block findInst $inst_name]
    for {set part_bit 0} {$part_bit < $partition_chains} {incr part_bit} {
      if {![dict exists $pins_used $inst_name/$part_bit] || [dict get $pins_used $inst_name/$part_bit] != 1} {
        lappend part_faults "$inst_name/scan_in\[$part_bit\] serves [expr {[dict exists $pins_used $inst_name/$part_bit] ? [dict get $pins_used $inst_name/$part_bit] : 0}] top scan inputs"
      }
    }
    foreach port {scan_en test_mode} {
      set from [source_of [[$inst findITerm $port] getNet]]
      if {[lrange $from 0 1] ne [list port $port] || [lindex $from 2] % 2} {
        lappend part_faults "$inst_name/$port from [lrange $from 0 2]"
      }
    }
  }
}
result output_stages [expr {[llength $stage_faults] == 0}] \
  [faults_or $stage_faults "[dict size $stages] output stages, each holding while scan_en is low"]
result partition_chains [expr {[llength $part_faults] == 0}] \
  [faults_or $part_faults "[llength $partitions] partitions, [expr {[llength $partitions] * $partition_chains}] chains through their scan pins"]

# chain file against the layout
set file_faults {}
set own_in_file 0
dict for {bit entry} $chain_file {
  if {[dict get $entry partition] eq ""} {
    incr own_in_file
  }
}
if {$own_in_file != $count} {
  lappend file_faults "$own_in_file own chains in the file, $count in the layout"
}
dict for {bit chain} $chains {
  if {![dict exists $chain_file $bit]} {
    lappend file_faults "chain $bit not in the file"
    continue
  }
  set listed [dict get $chain_file $bit elements]
  set traced [dict get $chain elements]
  set k [first_difference $listed $traced]
  if {$k >= 0} {
    lappend file_faults "chain $bit differs at element $k ([lindex $listed $k] in the file, [lindex $traced $k] in the layout)"
  }
  if {[dict get $chain_file $bit parity] ne [dict get $chain parity]} {
    lappend file_faults "chain $bit parity [dict get $chain_file $bit parity] in the file, [dict get $chain parity] in the layout"
  }
  if {[dict get $chain_file $bit length] != [dict get $lengths $bit]} {
    lappend file_faults "chain $bit length [dict get $chain_file $bit length] in the file, [dict get $lengths $bit] in the layout"
  }
}
result chain_file [expr {[llength $file_faults] == 0}] [faults_or $file_faults "$::env(CHAINS) agrees with the layout"]

# hand-off definition
# The STIL file beside the chain file lists every chain's cells, lockup latches left out,
# with the netlist's spelling of the names.
set stil_path [file rootname $::env(CHAINS)].stil
set stil_faults {}
if {![file readable $stil_path]} {
  lappend stil_faults "no $stil_path"
} else {
  set handle [open $stil_path]
  set text [read $handle]
  close $handle
  set stil [dict create]
  foreach block_text [lrange [split [string map {"  ScanChain " \x01} $text] \x01] 1 end] {
    if {![regexp {^"chain_(\d+)"} $block_text -> bit]
        || ![regexp {ScanLength (\d+);} $block_text -> length]
        || ![regexp {ScanInversion (\d);} $block_text -> inversion]
        || ![regexp {ScanCells([^;]*);} $block_text -> cell_text]} {
      lappend stil_faults "unreadable chain in $stil_path: [string range $block_text 0 40]"
      continue
    }
    set cells [lmap cell [regexp -all -inline {"[^"]+"} $cell_text] {string trim $cell \"}]
    dict set stil $bit [dict create length $length inversion $inversion cells $cells]
  }
  if {[dict size $stil] != [dict size $chain_file]} {
    lappend stil_faults "[dict size $stil] chains in $stil_path, [dict size $chain_file] in the chain file"
  }
  dict for {bit entry} $chain_file {
    if {![dict exists $stil $bit]} {
      lappend stil_faults "chain $bit missing"
      continue
    }
    set cells [dict get $stil $bit cells]
    if {[dict get $stil $bit length] != [dict get $entry length] || [llength $cells] != [dict get $entry length]
        || [dict get $stil $bit inversion] != [dict get $entry parity]} {
      lappend stil_faults "chain $bit: length [dict get $stil $bit length], [llength $cells] cells, inversion [dict get $stil $bit inversion]"
      continue
    }
    if {[dict get $entry partition] eq ""} {
      set expected {}
      foreach name [dict get $entry elements] {
        if {[is_scan_flop $block $name]} {
          lappend expected [string map {\\ {}} $name]
        }
      }
      if {[first_difference $cells $expected] >= 0} {
        lappend stil_faults "chain $bit cells differ from the chain file"
      }
    }
  }
}
result handoff [expr {[llength $stil_faults] == 0}] [faults_or $stil_faults "$stil_path agrees with the chain file"]

finish
