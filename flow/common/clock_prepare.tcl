# The platform estimates clock wires at M3-like resistance. The tree is routed on
# M5 and M6, which have a third of it or less, so the builder is told so.
set_wire_rc -clock -layers {M6 M5}

set block [ord::get_db_block]

# clock gates beside their registers
# Each gate is placed at the centre of the registers it drives, so that its gated
# tree starts where its loads are and its enable stays local. Each also becomes an
# ICGx3 SLVT: synthesis gave RVT x1 gates, which took 36 ps at SS in front of two
# thirds of the registers.
# A gate in front of a memory is placed at the memory's clock pin instead.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set memory_pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set memory_pin $iterm
    }
  }
  if {$memory_pin ne ""} {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
    lassign [$memory_pin getAvgXY] found x y
    $inst setLocation $x $y
    puts [format "clock gate %s: memory %s, placed at %.1f %.1f" [$inst getName] [[$memory_pin getInst] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    continue
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
  if {$count > 0} {
    $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
    puts [format "clock gate %s: %d registers, placed at %.1f %.1f" [$inst getName] $count [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
  }
}
detailed_placement

# memory clocks off the tree
# The builder would put the memories on a tree of their own, clocked apart from
# the registers that write and read them. They are taken off here and hung on the
# nearest leaf of the register tree once it stands (clock_repair.tcl). A memory
# behind its own gate is taken off with the gate, whose clock pin is the one moved.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set pin [$driver findITerm CLK]
  }
  lappend ::memory_clock_pins [list [$inst getName] [[$pin getNet] getName] [expr {$driver eq "" ? "" : [$driver getName]}]]
  $pin disconnect
}
