# sign-off names the mode (func, shift, capture, mbist or tap). Synthesis and layout name none and
# get the merged mode, in which test_mode, scan_en and the collar select stay free, so that every
# mode's paths are repaired at once.
set mode merged
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# clocks
set core_period [expr {$shift ? 5000.0 : 740.7}]
set apb_period 5000.0
set tck_period 20000.0
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they carry twice the derate
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# partitions
# u_part0 to u_part3 are a hardened block, timed by the slow and fast views of its own run, which
# are read with the netlist; without them every path into or out of a partition is untimed

# test controls
if {$mode in {func mbist tap}} {
    # functional modes: test mode off
    set_case_analysis 0 [get_ports test_mode]
    # functional modes: scan shift off
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # scan shift: reset pins pass through to the ATE
    set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "capture"} {
    # at-speed capture: reset pins pass through to the ATE
    set_case_analysis 1 [get_ports test_mode]
    # at-speed capture: scan flops take their functional input
    set_case_analysis 0 [get_ports scan_en]
}

# mbist collar select
# The memories' functional inputs are timed alone in func, and the march engine's alone in mbist.
# Tap leaves the select free. The select is a register whose output may be Q or QN after scan
# insertion.
proc collar_select {on} {
    foreach pin [get_pins -of_objects [get_cells $::collar_select_flop] -filter "direction == output"] {
        set value [expr {[string match *N [get_property $pin lib_pin_name]] ? !$on : $on}]
        # collar select held for the mode
        set_case_analysis $value $pin
    }
}
set collar_select_flop {u_mbist?collar_select*}
if {$mode eq "func"} {
    collar_select 0
}
if {$mode eq "mbist"} {
    collar_select 1
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
set jtag [at_mean_arrival tck]
set core_share [expr {0.4 * $core_period}]

# fronthaul
set fronthaul_budget [expr {$shift ? $core_share : 300}]
set_input_delay {*}$core -max $fronthaul_budget [get_ports {fh_tdata* fh_tkeep* fh_tlast fh_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {fh_tdata* fh_tkeep* fh_tlast fh_tvalid}]
set_output_delay {*}$core -max $fronthaul_budget [get_ports fh_tready]
set_output_delay {*}$core -min 0 [get_ports fh_tready]

# antenna streams
# the partitions drive these pins straight from their output slices, so the budgets bind here only
# once the partition has a timing view
set antenna_budget [expr {$shift ? $core_share : 410}]
set_input_delay {*}$core -max $antenna_budget [get_ports ant*_ready]
set_input_delay {*}$core -min 0 [get_ports ant*_ready]
set_output_delay {*}$core -max $antenna_budget [get_ports {ant*_data* ant*_valid ant*_last}]
set_output_delay {*}$core -min 0 [get_ports {ant*_data* ant*_valid ant*_last}]

# apb
set_input_delay {*}$apb -max 2500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set_output_delay {*}$apb -max 2500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# tap
set_input_delay {*}$jtag -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
# tdo and its enable change on the falling edge of tck (IEEE 1149.1, TDO timing), so their budget counts from that edge
# and the next device samples them at the following rising edge
set_output_delay {*}$jtag -clock_fall -max 10000 [get_ports {tdo tdo_en}]
set_output_delay {*}$jtag -clock_fall -min 0 [get_ports {tdo tdo_en}]
# trst_n resets the tap asynchronously and may rise only with tck stopped or tms high, so recovery
# and removal are timed against tck
set_input_delay {*}$jtag -max [expr {0.4 * $tck_period}] [get_ports trst_n]
set_input_delay {*}$jtag -min 0 [get_ports trst_n]

# scan
# scan_en is free in shift, where its network to every SE pin, the partitions' own included, is
# timed from the port's budget at the shift period
if {$shift} {
    set_input_delay {*}$core -max $core_share [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}
set_input_delay {*}$core -max $core_share [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $core_share [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
if {$mode in {merged capture}} {
    # the tester strobes scan_out only in shift cycles at 5 ns, so the scan outputs get the six
    # core cycles of one shift period
    set_multicycle_path -setup 6 -to [get_ports scan_out*]
    set_multicycle_path -hold 5 -to [get_ports scan_out*]
    # Likewise the tester drives scan_in only in shift cycles. Each partition's scan_in pin feeds
    # only the SI pin of its chain's first flop, which scan_en deselects in capture, but the
    # partition's view keeps the arc, so the hop gets the same six core cycles.
    set_multicycle_path -setup 6 -from [get_ports scan_in*] -to [get_pins u_part*/scan_in*]
    set_multicycle_path -hold 5 -from [get_ports scan_in*] -to [get_pins u_part*/scan_in*]
}
if {$mode in {func mbist tap}} {
    # Test mode and scan enable are 0 in these modes. Each partition ANDs its scan outputs with
    # test_mode and takes scan_in only at the SI pin of its chains' first flops, so neither hop
    # carries data, but the partition's view keeps both arcs, where case analysis can't reach.
    set_false_path -from [get_ports scan_in*] -to [get_pins u_part*/scan_in*]
}

# scan output stages
# Each partition chain ends on the SI pin of a scan flop beside its scan_out pin, which the
# layout flow adds with the chains. In shift the hop has the half period from the partition's
# falling-edge latch to the stage's rising edge. The stage's SE pin is on scan_en, which every
# other mode holds at 0 above, so SI is never selected there, but the cell's SI arc has no
# condition and stays timed.
set stage_inputs [get_pins -quiet scan_out_stage_*/SI]
if {[llength $stage_inputs] > 0 && $mode in {func capture mbist tap}} {
    set_false_path -to $stage_inputs
}
if {[llength $stage_inputs] > 0 && $mode eq "merged"} {
    # the flow's mode leaves scan_en free, so the hop gets three and a half core periods from
    # the falling edge (2.59 ns), which comes nearest the 2.5 ns that shift mode gives it
    set_multicycle_path -setup 4 -to $stage_inputs
    set_multicycle_path -hold 3 -to $stage_inputs
}
if {$mode eq "merged"} {
    # the test controls are static in every sign-off mode, so the flow only bounds their wires,
    # which gives scan_en a buffer tree without racing it against the core clock
    set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_en]
    # Inside each partition scan_en reaches every scan flop through the partition's own tree,
    # which its view states as a setup time of about 1.2 ns. That tree settles between shift
    # cycles, so the hop to the partition pin is bounded by the shift period.
    set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_en] -to [get_pins u_part*/scan_en]
    # test_mode also selects the reset of every register, and changes only between patterns
    # with the clocks stopped, so its bound is the shift period, or synthesis takes that
    # reset fan-out as a core-clock path
    set_max_delay -ignore_clock_latency 5000 -from [get_ports test_mode]
}

# resets
# In test mode the synchronizers pass the reset pins through, so in shift the ATE drives them as
# clocked inputs. apb_rst_n takes the apb budget in both test modes and in the flow, which then
# repairs its removal at the synchronizer.
if {$mode eq "shift"} {
    set_input_delay {*}$core -max $core_share [get_ports core_rst_n]
    set_input_delay {*}$core -min 0 [get_ports core_rst_n]
}
if {$mode in {shift capture merged}} {
    set_input_delay {*}$apb -max 2500 [get_ports apb_rst_n]
    set_input_delay {*}$apb -min 0 [get_ports apb_rst_n]
}
if {$mode eq "capture"} {
    # the ATE holds core_rst_n off through at-speed capture, as the test patterns are generated
    # with it constrained, and its bypass to every core register is timed in shift instead
    set_case_analysis 1 [get_ports core_rst_n]
}
if {$mode in {func mbist tap}} {
    # core_rst_n reaches only the asynchronous stages of its synchronizer, which tolerate any
    # arrival, so only the wire to them is bounded
    set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_pins {u_reset?u_core_*/RESETN}]
    # Test mode is 0 here, so the bypass of the synchronizers passes no reset to the registers,
    # but synthesis can fold test_mode into gates whose other inputs keep the arc open to case
    # analysis. The bypass keeps the shift period as its bound, as in the flow's mode.
    set_max_delay -ignore_clock_latency 5000 -from [get_ports core_rst_n]
    # no hold check on an asynchronous reset pin
    set_false_path -hold -from [get_ports core_rst_n]
}
if {$mode eq "merged"} {
    # the flow also sees the test-mode bypass to every core register, which is used only in
    # shift, so the shift period bounds it
    set_max_delay -ignore_clock_latency 5000 -from [get_ports core_rst_n]
    # Shift mode times removal at the synchronizers from core_rst_n against the tester's clock,
    # which the flow's mode leaves free. The flow holds the reset back from their asynchronous
    # pins instead, by more than the removal time and the spread of the clock's arrival around
    # its mean, so that the shift check is met at every corner.
    set_min_delay -ignore_clock_latency 120 -from [get_ports core_rst_n] -to [get_pins {u_reset?u_core_*/RESETN}]
}
if {$mode in {func mbist tap}} {
    # apb_rst_n likewise reaches only its own synchronizer
    set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n]
    # no hold check on an asynchronous reset pin
    set_false_path -hold -from [get_ports apb_rst_n]
}

# clock crossings
# every crossing passes a two-flop synchronizer or a handshake whose data is held until the far side
# has seen its request, so each is bounded by the faster clock's period and has no hold check
set periods [dict create core_clk $core_period apb_clk $apb_period tck $tck_period]
set crossings {core_clk apb_clk core_clk tck apb_clk tck}
# in shift mode core_clk and apb_clk are one tester clock and are timed as synchronous
if {$shift} {
    set crossings {core_clk tck apb_clk tck}
}
foreach {one other} $crossings {
    set bound [expr {min([dict get $periods $one], [dict get $periods $other])}]
    foreach {from to} [list $one $other $other $one] {
        # crossing bounded by the faster period
        set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
        if {$mode eq "merged" && "$one $other" eq "core_clk apb_clk"} {
            # no hold check across a crossing, but for the paths held back below
            set_min_delay -ignore_clock_latency 0 -from [get_clocks $from] -to [get_clocks $to]
            continue
        }
        # no hold check across a crossing
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
if {$mode eq "merged"} {
    # Shift mode times the crossings between core_clk and apb_clk as synchronous. Where a
    # handshake's request or acknowledge enters its synchronizer, or read data enters the APB
    # read register, one register's path is a single gate, and the two trees' derated arrivals
    # lie up to 110 ps apart. The flow's mode has no common edge to time them by, so it holds
    # these paths to 130 ps of data delay instead.
    set_min_delay -ignore_clock_latency 130 -from [get_clocks core_clk] -to [get_pins {u_*_apb?u_sync?first_stage*/D u_apb?prdata_q*/D}]
    set_min_delay -ignore_clock_latency 130 -from [get_clocks apb_clk] -to [get_pins {u_*_core?u_sync?first_stage*/D}]
    # The held data of the handshakes meets the same check in shift, where the scan flops'
    # data pins keep their hold arcs with scan_en high. The commit's data into the core came
    # 9 ps short at the fast corner behind 42 ps of skew between the two trees.
    set held [get_cells {u_commit_apb?hold_data* u_commit_apb?hold_target* u_config_apb?hold_* u_read_apb?hold_index*}]
    set_min_delay -ignore_clock_latency 70 -from $held -to [get_clocks core_clk]
    # Shift mode times scan_en from the core clock's mean arrival, so the flow repairs its hold
    # at every SE pin from there, 20 ps early. Flat timing counts from the mean arrival of every
    # register in the hierarchy, which lies about 10 ps after the top's own at FF.
    set_input_delay {*}$core -min -20 [get_ports scan_en]
    # The APB tree reaches its registers up to 110 ps after the core clock's mean, so the
    # enable is held back from their SE pins as the crossings are. The scan flops exist from
    # the floorplan on, and the flow reads this file again after the tree.
    set apb_scan_enables [get_pins -quiet -of_objects [all_registers -clock apb_clk] -filter "name == SE"]
    if {[llength $apb_scan_enables] > 0} {
        set_min_delay -ignore_clock_latency 130 -from [get_ports scan_en] -to $apb_scan_enables
    }
}
