# bsx_part: the beam-expansion partition, hardened once and placed four times
kind = "block"
kit = "asap7"

# planned size is 68,000 cells; this ceiling is twice that, because synthesis settings alone move the count by half
cells = 136000

[limits]
# 3% static drop at 1.25 times full-load power is 2.4% at the workload's power, since drop is linear in current;
# the partition's share is 0.8% and the top's 1.6%, because the two drops add
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# memory power at full load, as specified
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

# core clock at speed, 1.35 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

# scan shift at 200 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.022]

# any other clock, generated or virtual
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.022]

# outline at RTL freeze: 166 x 215 um, aspect 1.295 at 66% starting utilization
[[goal]]
figure = "die_area_um2"
max = 35690
