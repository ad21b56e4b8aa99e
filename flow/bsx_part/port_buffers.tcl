# scan outputs
# Stitching puts the test mode gate of each chain straight on its scan_out pin, after the
# flow has buffered the ports. Each of those pins gets its own buffer here, as every
# other switching port has.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {min([$box yMin], [$box yMax] - 2000) / 1000.0}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [$net getName] -location [list $x $y] \
    -buffer_name scan_out_buffer -net_name scan_out_buffered
  puts "port buffer on [$bterm getName]"
}

# inputs left without a buffer
# The flow's port buffering passed over ant_ready once it fed two gates only, and sign-off
# wants a buffer between every switching port and its logic.
set clock_ports [get_full_name [get_property [all_clocks] sources]]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered || ![llength [$net getITerms]]} {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [$net getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
    -buffer_name input_buffer -net_name input_buffered
  puts "port buffer on [$bterm getName]"
}
