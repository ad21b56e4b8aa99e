# Hold at the partitions' input pins, on the parasitics of OpenROAD's own extractor
# After the timing ECO, the top's ready pins read +2.5 to +3.9 ps of hold in the layout tool's
# own extraction and -6.0 to +1.3 ps at sign-off, with 12.0 to 29.3 ps of setup at SS. The
# extraction of flow/common/rcx_extract.tcl gave sign-off's figures at those pins to 0.1 ps.
# PIN_STEP says what this session does:
#   insert  each partition input pin that misses hold gets buffers in front of it, about 7 ps
#           at FF each, up to PIN_HOLD_TARGET, placed and routed;
#   tune    the repeaters in front of each partition input pin change threshold voltage, with
#           the same footprint and pins, so that no wire changes: faster (RVT to LVT to SLVT)
#           while setup is under PIN_SETUP_FLOOR, slower while hold is under PIN_HOLD_TARGET
#           and setup stays at the floor. A slower flavour cost 4 to 5 ps of setup at SS for
#           each ps of hold at FF here, a buffer under 2.
# PIN_DB_IN, PIN_DB_OUT, PIN_SPEF, PIN_SLOW_LIBS and PIN_FAST_LIBS name the files.
read_db $::env(PIN_DB_IN)
define_corners slow fast
foreach lib $::env(PIN_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PIN_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_spef -corner slow $::env(PIN_SPEF)
read_spef -corner fast $::env(PIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set hold_target $::env(PIN_HOLD_TARGET)
set setup_floor $::env(PIN_SETUP_FLOOR)
set block [ord::get_db_block]
set flavours {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}

# the same cell one flavour slower (+1) or faster (-1), or "" at the end
proc flavour_step {master step} {
  global flavours
  foreach flavour $flavours {
    if {[string match *$flavour $master]} {
      set index [expr {[lsearch $flavours $flavour] + $step}]
      if {$index < 0 || $index >= [llength $flavours]} {
        return ""
      }
      return [string range $master 0 end-[string length $flavour]][lindex $flavours $index]
    }
  }
  return ""
}

# repeaters in front of a pin, each driving that path alone, nearest the pin first
proc repeaters_before {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bsx_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set hold [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
      if {$hold ne "INF"} {
        lappend pins $iterm
      }
    }
  }
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

if {$::env(PIN_STEP) eq "insert"} {
  set count 0
  foreach iterm $pins {
    set hold [get_property [pin_of $iterm] slack_min]
    if {$hold >= 0} {
      continue
    }
    set buffers [expr {int(ceil(($hold_target - $hold) / 7.0))}]
    lassign [$iterm getAvgXY] found x y
    for {set n 0} {$n < $buffers} {incr n} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [pin_of $iterm] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name pin_hold_$count -net_name pin_hold_net_$count
      incr count
    }
    puts [format "pin hold %s: %.1f ps, %d buffers in front" [get_full_name [pin_of $iterm]] $hold $buffers]
  }
  if {$count > 0} {
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    remove_fillers
    detailed_placement
    # the level's fill, and filler of every flavour for the gaps beside the cells that changed
    filler_placement [concat $::env(FILL_CELLS) FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L]
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_pin_hold_drc.rpt -verbose 0
  }
  puts "pin hold: $count buffers"
} else {
  set short 0
  foreach iterm $pins {
    set pin [pin_of $iterm]
    set start [format "%.1f / %.1f" [get_property $pin slack_min] [get_property $pin slack_max]]
    set swaps 0
    # faster while setup is short
    foreach cell [repeaters_before $iterm] {
      while {[get_property $pin slack_max] < $setup_floor} {
        set to [flavour_step [[$cell getMaster] getName] -1]
        if {$to eq ""} {
          break
        }
        replace_cell [$cell getName] $to
        incr swaps
      }
    }
    # slower while hold is short and setup allows
    set changed 1
    while {[get_property $pin slack_min] < $hold_target && $changed} {
      set changed 0
      foreach cell [repeaters_before $iterm] {
        set from [[$cell getMaster] getName]
        set to [flavour_step $from 1]
        if {$to eq ""} {
          continue
        }
        replace_cell [$cell getName] $to
        if {[get_property $pin slack_max] < $setup_floor} {
          replace_cell [$cell getName] $from
          continue
        }
        incr swaps
        set changed 1
        break
      }
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold < 0 || $setup < 0} {
      incr short
    }
    if {$swaps > 0 || $hold < $hold_target} {
      puts [format "pin hold %s: hold / setup %s ps, after %d swaps %.1f / %.1f ps" [get_full_name $pin] $start $swaps $hold $setup]
    }
  }
  puts "pin hold: $short pins below 0 ps of hold or setup"
}
write_db $::env(PIN_DB_OUT)
