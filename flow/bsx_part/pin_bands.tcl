# M6 bands over the pin edges
# The top reaches the partition's M5 pins by vias from M6, and its view of the partition leaves
# M6 open in a band along each edge that has pins. The partition's own M6 wires are kept out of
# those bands, or the top's landings short them (seen as shorts between neighbouring pins in
# the top's LVS).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(0.5 * $dbu)}]
set die [$block getDieArea]
set layer [$tech findLayer M6]

set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {
        dict set edges north 1
      }
      if {[$box yMin] <= [$die yMin]} {
        dict set edges south 1
      }
    }
  }
}

foreach edge [dict keys $edges] {
  if {$edge eq "north"} {
    odb::dbObstruction_create $block $layer [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]
  } else {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]
  }
  puts "pin bands: M6 kept clear within [expr {$band / double($dbu)}] um of the $edge edge"
}
