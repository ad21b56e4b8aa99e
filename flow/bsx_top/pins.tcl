set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]

proc ports {pattern} {
    set found {}
    foreach term [$::block getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend found [$term getName]
        }
    }
    lsort -dictionary $found
}

# west edge
# Listed from the north down. The fronthaul, apb and tap pins face the parser and the register
# logic in the north strip, and the partitions' scan pins sit lower, level with the partitions.
set west_pitch 0.96
proc west {names top} {
    set y $top
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $::die_left $y] -pin_size {0.5 0.024} -force_to_die_boundary
        set y [expr {$y - $::west_pitch}]
    }
}

set upper [concat [ports fh_tdata*] [ports fh_tkeep*] fh_tlast fh_tvalid fh_tready core_clk core_rst_n \
    [ports apb_p*] apb_clk apb_rst_n tck trst_n tms tdi tdo tdo_en test_mode scan_en]
foreach bit {32 33 34 35} {
    lappend upper scan_in\[$bit\] scan_out\[$bit\]
}
west $upper 408.0

set lower {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend lower scan_in\[$bit\] scan_out\[$bit\]
}
west $lower 215.0

# south edge
# each antenna pin stands on the die edge straight below the partition pin that drives it
set die_bottom [expr {[$die yMin] / double($dbu)}]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^ant([0-3])_(.*)$} $name -> part field]} {
        continue
    }
    set pin ant_$field
    set iterm [[$block findInst u_part$part] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "u_part$part has no pin $pin for $name"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer M7 -location [list $x $die_bottom] -pin_size {0.032 0.192} -force_to_die_boundary
}
