# bsx_top: the engine's top level with four bsx_part partitions
kind = "block"
kit = "asap7"

# planned size is 32,000 cells; this ceiling is twice that, because synthesis settings alone move the count by half
cells = 64000

[limits]
# 3% static drop at 1.25 times full-load power is 2.4% at the workload's power, since drop is linear in current;
# the top's share is 1.6% and the partition's 0.8%, because the two drops add
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# memory power at full load, as specified
macro_mw = { fakeram7_2048x39 = 5.0, fakeram_256x64 = 3.0 }

# core clock at speed, 1.35 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "mbist", "tap"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

# scan shift at 200 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.022]

# any other clock, generated or virtual
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.022]

# fronthaul AXI4-Stream from the eCPRI MAC
[[timing.port]]
name = ["fh_*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# antenna streams to a distant DFE
[[timing.port]]
name = ["ant*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# tdo and its output enable
[[timing.port]]
name = ["tms", "tdi", "tdo*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every other port, and the ports above in the modes they do not name (scan shift)
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload at 13 active beams on every PRB: at most 12K + 8 cycles a PRB
[[goal]]
figure = "bench_cycles_per_prb"
max = 164

# outline at RTL freeze: 700 x 415 um, four partitions in a row with 10 um channels and the north strip
# that the 166.6 um reorder memories set
[[goal]]
figure = "die_area_um2"
max = 290500
