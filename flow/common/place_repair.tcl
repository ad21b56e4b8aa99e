# Setup repair on the placed design, so that the placed database and its timing
# include the port buffers and the repair that the tree step would otherwise start
# from. Hold is left to the step after the tree.
estimate_parasitics -placement

# input port nets
# Timing-driven placement can leave a critical load straight on an input pin beside the
# port's buffer, so that logic meets the port with no buffer in front of it. Such loads
# move behind the buffer, and the nets from the input pins to their buffers are then kept
# from repair. Clock pins are left to the tree.
set clock_ports [get_full_name [get_property [all_clocks] sources]]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set buffer ""
  set others {}
  foreach iterm [$net getITerms] {
    if {$buffer eq "" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  if {$buffer ne "" && [llength $others] > 0} {
    set buffered [[$buffer findITerm Y] getNet]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $buffered
    }
    puts "[llength $others] loads of [$bterm getName] moved behind [$buffer getName]"
  }
  $net setDoNotTouch 1
}

repair_timing_helper -setup
detailed_placement
source [file join [file dirname [info script]] report_stage.tcl]
