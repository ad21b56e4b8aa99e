# usage: PB_SIGNOFF=DIR PB_OUT=FILE sta -no_init -exit scripts/power_breakdown.tcl

proc pb_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { puts stderr "power_breakdown.tcl: set $name"; exit 2 }
    return $default
}

set pb_dir [file normalize [pb_env PB_SIGNOFF]]
set pb_out [pb_env PB_OUT]
set pb_clock_pins [pb_env PB_CLOCK_PINS CLK]

catch {suppress_msg 1212}
set pb_start [clock seconds]
proc pb_step {text} { puts "PB [expr {[clock seconds] - $::pb_start}] s: $text"; flush stdout }
if {[catch {
    # liberty
    set text [read [set f [open $pb_dir/power/power.tcl]]][close $f]
    if {![regexp {set ::so::libs \[list ([^\n]*)\]} $text -> libs]} { error "no Liberty list in $pb_dir/power/power.tcl" }
    foreach lib $libs {
        # the memory views were rewritten into the sign-off's power folder, so take them from there
        if {[string match */power/macro*.lib $lib]} { set lib $pb_dir/power/[file tail $lib] }
        if {![file exists $lib]} { error "missing Liberty file $lib" }
        read_liberty $lib
    }
    # sta reads no odb, so it takes the netlist that the sign-off wrote from final.odb
    if {[llength [info commands read_db]]} {
        read_db $pb_dir/layout/final.odb
    } else {
        set netlist [pb_env PB_NETLIST $pb_dir/layout/final.v]
        if {![file exists $netlist]} { error "missing netlist $netlist" }
        read_verilog $netlist
        if {[info exists ::env(PB_TOP)] && $::env(PB_TOP) ne ""} {
            link_design $::env(PB_TOP)
        } else {
            set top ""
            regexp -line {^\s*module\s+(\S+)} [read [set f [open $netlist]]][close $f] -> top
            link_design $top
        }
    }
    pb_step "netlist read"
    set spef $pb_dir/parasitics/TT.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $pb_dir/power/ports.sdc
    namespace eval ::so {}
    source $pb_dir/activity/activity.tcl

    pb_step "parasitics and activity read"
    set scene [sta::cmd_scene]
    set regs [all_registers -cells]
    set base [dict create]
    foreach inst $regs { dict set base [get_full_name $inst] [sta::instance_power $inst $scene] }
    pb_step "[llength $regs] registers as annotated"
    # hold every register pin but the clock
    # read every duty before setting any, because each new activity makes the timer propagate them all again
    set held {}
    foreach inst $regs {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            if {[get_property $pin lib_pin_name] in $pb_clock_pins} continue
            lappend held $pin [lindex [get_property $pin activity] 1]
        }
    }
    foreach {pin duty} $held { sta::set_power_pin_activity $pin 0.0 $duty }
    set zeroed [expr {[llength $held] / 2}]
    pb_step "$zeroed pins held"
    set out [open $pb_out w]
    puts $out "instance\tcell\tbase_internal\tbase_switching\tbase_leakage\tclk_internal\tclk_switching\tclk_leakage"
    foreach inst $regs {
        set name [get_full_name $inst]
        set now [sta::instance_power $inst $scene]
        puts $out [join [list [string map {\\ {}} $name] [get_property $inst ref_name] {*}[lrange [dict get $base $name] 0 2] {*}[lrange $now 0 2]] \t]
    }
    close $out
    puts "PB REGISTERS [llength $regs] PINS ZEROED $zeroed"
} message]} {
    puts stderr "power_breakdown.tcl: $message"
    exit 1
}
puts "PB FINISHED"
