# clock wires
# The platform prices clock wires like M3. The tree is routed on M5 and above, at about a
# third of that resistance, so the builder is told so.
set_wire_rc -clock -layer M5

# memory clocks off the tree
# The tree builder would put the four memories on a macro tree of their own, clocked well
# ahead of the registers that feed and read them. Their clock pins are cut here and joined
# to the register tree once it stands (clock_finish.tcl). A memory behind its own clock gate
# keeps the gate, which is placed at the memory's clock pin and held off the tree in its place.
set block [ord::get_db_block]
set ::held_memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
    lassign [$pin getAvgXY] found x y
    $gate setLocation $x $y
    set pin [$gate findITerm CLK]
    lappend ::held_memory_clocks [list [$gate getName] CLK [[$pin getNet] getName]]
  } else {
    lappend ::held_memory_clocks [list [$inst getName] clk [[$pin getNet] getName]]
  }
  $pin disconnect
}
detailed_placement

# partition clocks off the tree
# Each partition clocks its port registers its own insertion delay after its pin, so the pin is
# driven early by a branch of its own (partition_clocks.tcl) rather than from a leaf.
set ::held_partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bsx_part"} {
    continue
  }
  set pin [$inst findITerm core_clk]
  lappend ::held_partition_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock prepare: [llength $::held_memory_clocks] memory and [llength $::held_partition_clocks] partition clock pins held off the tree"
