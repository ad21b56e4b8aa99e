# Times in ps and loads in fF, as the kit's Liberty. One file serves every mode:
# signoff names the mode in SIGNOFF_MODE, and the layout flow, which names none,
# leaves the test controls free so that one run repairs func, capture and shift paths.
source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core_clk
set core_period 740.7
if {$mode eq "shift"} {
  set core_period 5000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_transition 20 [get_clocks core_clk]

# mode
# The collar select is the MBIST active register of the partition. Its output cell
# gives the complement (QN), so a register held at 0 is a 1 on the pin.
set collar_select [get_pins -quiet {u_mbist.test_select*/QN}]
switch $mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 $collar_select
  }
  shift {
    # scan_en stays free, so that its network to every SE pin is timed from the port's
    # budget at the shift period. Both inputs of each scan flop are then timed, the
    # functional one at the shift period as well.
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # The collar select stays free. Held at 1, it holds the flush of the drain and the
    # output slice, and with it the enables of the drain's two map gates and of the slice's
    # control gate, at 1; a timer that holds an integrated clock gate's enable at 1 may pass
    # no clock edge through it and leave the 514 registers behind those gates untimed. Free,
    # the mode times the collars' test paths and the functional paths together.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their own delays get twice the derate.
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# port budgets
# In shift mode every port takes the generic 40% of the tester's period.
set hop_budget 444.4
set antenna_output_budget 598.7
set ready_budget 530
set test_budget [expr {0.4 * $core_period}]
if {$mode eq "shift"} {
  set hop_budget $test_budget
  set antenna_output_budget $test_budget
  set ready_budget $test_budget
}
set outside [at_mean_arrival core_clk]

# broadcast, dictionary write, credit and MBIST ports
# Each is one register to register hop across the boundary. The partition keeps
# 274.3 ps of the 718.7 ps for its side and the top has the rest.
set hop_inputs [get_ports {rst_n bc_* dw_* mb_start mb_sel*}]
set hop_outputs [get_ports {cr_free mb_done mb_fail*}]
set_input_delay {*}$outside -max $hop_budget $hop_inputs
set_input_delay {*}$outside -min 0 $hop_inputs
set_output_delay {*}$outside -max $hop_budget $hop_outputs
set_output_delay {*}$outside -min 0 $hop_outputs

# antenna stream
# The slice's clock-to-output and pin path get 120 ps from the mean arrival.
# Ready leaves the top's pins 410 ps after the top's mean arrival, and reaches the
# partition up to 530 ps after the partition's own at the slow corner, since the
# top's reference register then lies some 100 ps after the partition's registers once
# derated. Its hold cells stand in front of the pin, where they delay every ready
# path alike.
set antenna_outputs [get_ports {ant_data* ant_valid ant_last}]
set_output_delay {*}$outside -max $antenna_output_budget $antenna_outputs
set_output_delay {*}$outside -min 0 $antenna_outputs
set_input_delay {*}$outside -max $ready_budget [get_ports ant_ready]
set_input_delay {*}$outside -min 0 [get_ports ant_ready]

# test ports
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan enable in the layout flow
# The enable changes only between shift cycles at 5 ns, and capture and the other
# modes hold it at 0, so the flow gives its paths the six whole cycles of the
# 740.7 ps clock that fit in one shift period.
if {$mode eq "flow"} {
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold 5 -from [get_ports scan_en]
}

# scan outputs in capture and in the layout flow
# Each chain ends on a lockup latch that opens on the falling edge, and the tester strobes
# scan_out only in shift cycles at 5 ns, never right after an at-speed capture edge. The
# outputs therefore get the same six whole cycles of one shift period as the enable.
if {$mode in {flow capture}} {
  set_multicycle_path -setup 6 -to [get_ports scan_out*]
  set_multicycle_path -hold 5 -to [get_ports scan_out*]
}
