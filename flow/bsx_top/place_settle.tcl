# scan port buffers
# Stitching runs after the flow has buffered the ports and joins the top's own chains straight
# to their scan pins, so each such pin gets a buffer of its own here, and every scan pin's
# buffer is kept, since repair takes a lone buffer at a port out again.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set_dont_touch [get_cells [[[lindex $iterms 0] getInst] getName]]
    continue
  }
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name scan_port_buffer -net_name scan_port_net]
  set_dont_touch $buffer
  incr buffered
}
puts "scan port buffers: $buffered"

# constraints read again, with the scan output stages in place
read_sdc $::env(LEVEL_SDC)

# repair on the legal placement
# The legalizer keeps other cells out of the placement regions, so drivers that the first repair
# placed in one moved by up to 130 um. Setup is repaired again where they landed, and hold at the
# removal of the reset synchronizers.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement

# a second round for what the legalizer moved again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
source [file join [file dirname [info script]] .. common report_stage.tcl]
