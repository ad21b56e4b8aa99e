set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc micron {value} {
    expr {round($value * $::dbu)}
}

# partitions
# One row 5 um above the core's south edge, u_part0 at the west. The step is rounded down to the
# site grid, so the channels stay just under 10 um.
set site 0.054
set partitions [instances_of bsx_part]
set part_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set part_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / double($dbu)}]
set part_step [expr {floor(($part_width + 10.0) / $site) * $site}]
set row_width [expr {3 * $part_step + $part_width}]
set part_left [expr {ceil(($core_left + ($core_right - $core_left - $row_width) / 2) / $site) * $site}]
set part_bottom [expr {$core_bottom + 5.0}]
set part_top [expr {$part_bottom + $part_height}]
foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $part_left $part_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set part_left [expr {$part_left + $part_step}]
}

# north strip memories
# The reorder macros stand back to back near the west edge. Reorder 0 faces the parser and the
# unpackers to its west, and reorder 1 faces east towards the broadcaster. The descriptor queue
# and the beam list stand west of them with their pins towards the fronthaul logic.
set strip_bottom [expr {$part_top + 10.0}]
set strip_top $core_top
set reorder [instances_of fakeram7_2048x39]
set reorder_height [expr {[[[lindex $reorder 0] getMaster] getHeight] / double($dbu)}]
set reorder_width [expr {[[[lindex $reorder 0] getMaster] getWidth] / double($dbu)}]
set reorder_bottom [expr {$strip_bottom + ($strip_top - $strip_bottom - $reorder_height) / 2}]
set reorder_left [expr {$core_left + 70.0}]
place_macro -macro_name [[lindex $reorder 0] getName] -location [list $reorder_left $reorder_bottom] -orientation R0
place_macro -macro_name [[lindex $reorder 1] getName] \
    -location [list [expr {$reorder_left + $reorder_width + 4.0}] $reorder_bottom] -orientation MY

set small [instances_of fakeram_256x64]
set small_width [expr {[[[lindex $small 0] getMaster] getWidth] / double($dbu)}]
set small_height [expr {[[[lindex $small 0] getMaster] getHeight] / double($dbu)}]
set small_left [expr {$reorder_left - 14.0 - $small_width}]
set small_bottom [expr {$strip_bottom + ($strip_top - $strip_bottom) / 2 - $small_height - 10.0}]
foreach inst $small {
    place_macro -macro_name [$inst getName] -location [list $small_left $small_bottom] -orientation R0
    set small_bottom [expr {$small_bottom + $small_height + 20.0}]
}
foreach inst [concat $reorder $small] {
    $inst setPlacementStatus FIRM
}

# rows around the macros
# Rows cover the whole core and are cut around every macro by the tap step's halo. Row pieces
# then stay in the channels between partitions, and the rows under the partition row hold the
# antenna ports' buffers, right above their die pins.
set endcap $::env(TAP_CELL_NAME)
cut_rows -endcap_master $endcap -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# channel blockages
# The channels carry only the top's wires, so a placement blockage covers their row pieces. It
# leaves out the end sites, where the tap step puts its endcaps, because these are the kit's tap
# cell, fixed, and the detailed placer refuses fixed cells under a hard blockage.
set endcap_width [[[ord::get_db] findMaster $endcap] getWidth]
for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]
    set east [[[lindex $partitions $index] getBBox] xMin]
    set pieces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $west && [$box xMax] <= $east} {
            lappend pieces $box
        }
    }
    if {![llength $pieces]} {
        error "channel $index: no row pieces between the partitions"
    }
    set left [expr {[tcl::mathfunc::min {*}[lmap box $pieces {$box xMin}]] + $endcap_width}]
    set right [expr {[tcl::mathfunc::max {*}[lmap box $pieces {$box xMax}]] - $endcap_width}]
    set bottom [tcl::mathfunc::min {*}[lmap box $pieces {$box yMin}]]
    set top [tcl::mathfunc::max {*}[lmap box $pieces {$box yMax}]]
    create_blockage -region [lmap value [list $left $bottom $right $top] {expr {$value / double($dbu)}}]
}

# placement regions
# The broadcast registers of each partition sit right above its north pins, and the broadcaster's
# output registers in the middle of the row above them, so that every copy is an equal hop away.
# The rest of the broadcaster stays free, because it reads the reorder macros in the same cycle.
# All are inclusive regions, so other logic may share them.
proc region {name box patterns} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [micron $x1] [micron $y1] [micron $x2] [micron $y2]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} {
        error "region $name: no instance matches $patterns"
    }
}

set region_bottom [expr {$strip_bottom + 1.0}]
set region_top [expr {$region_bottom + 25.0}]
set index 0
foreach inst $partitions {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    region broadcast_$index [list $left $region_bottom $right $region_top] [list "u_bcast${index}\[./\]*"]
    incr index
}

set broadcaster_outputs {u_front?u_broadcaster?bc_* u_front?u_broadcaster?dw_*}
set middle [expr {($core_left + $core_right) / 2}]
region broadcaster [list [expr {$middle - 60.0}] $region_top [expr {$middle + 60.0}] [expr {$region_top + 25.0}]] \
    $broadcaster_outputs

source [file join [file dirname [info script]] pins.tcl]
