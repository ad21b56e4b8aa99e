set block [ord::get_db_block]
set die [$block getDieArea]
set west [expr {[$die xMin] / 1000.0}]
set east [expr {[$die xMax] / 1000.0}]
set north [expr {[$die yMax] / 1000.0}]
set south [expr {[$die yMin] / 1000.0}]
# north and south edge pins need a vertical layer, so they go on M5, the highest
# vertical layer below the partition's M6 limit
# M5 allows only the widths of its width table, the least of them 0.024 um. Pins
# 0.048 um wide each broke that rule after detailed routing.
set pin_layer M5
set pin_size {0.024 0.192}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc spread {pins left right y size layer} {
  set pitch [expr {($right - $left) / [llength $pins]}]
  set x [expr {$left + $pitch / 2.0}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# antenna stream on the south edge
# Antenna a owns ant_data[32a+31:32a] and sits under its own column, west to east.
# The handshake bits stand between antennas 7 and 8, in the middle of the slice.
set middle [expr {($west + $east) / 2.0}]
set stream [concat [lrange [bus ant_data 512] 0 255] {ant_valid ant_last ant_ready} [lrange [bus ant_data 512] 256 511]]
spread $stream $west $east $south $pin_size $pin_layer

# clock at the middle of the north edge
place_pin -pin_name core_clk -layer $pin_layer -location [list $middle $north] -pin_size $pin_size -force_to_die_boundary

# the rest of the north edge
# Dictionary writes go west of the clock and the broadcast east of it, each across
# half of the width, so that the top's register copies line up above their pins.
set west_side [concat [bus scan_in 8] test_mode scan_en mb_start [bus mb_sel 13] mb_done [bus mb_fail 13] cr_free dw_valid [bus dw_sel 3] [bus dw_addr 8] [bus dw_data 64]]
set east_side [concat rst_n bc_valid bc_first bc_last bc_chunk_end bc_chunk_len bc_defer [bus bc_beam 8] [bus bc_tone 8] [bus bc_exp 4] [bus bc_shift 5] [bus bc_coef_i 9] [bus bc_coef_q 9] [bus scan_out 8]]
spread $west_side $west [expr {$middle - 1.0}] $north $pin_size $pin_layer
spread $east_side [expr {$middle + 1.0}] $east $north $pin_size $pin_layer
