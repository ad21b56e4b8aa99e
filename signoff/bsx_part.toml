include = "signoff/bsx_part.limits.toml"
design = "$design"

[vars]
design = "designs/bsx_part.json"

[files]
synth = "build/bsx_part/synth.v"
def = "build/bsx_part/final.def"
gds = "build/bsx_part/final.gds"

# scan, stitched after global placement, compared with the RTL in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low, and the layout flow stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_end_lockup_*"]
reason = "negative-level lockup latches of the scan chains, one at the end of each chain"

# one constraint file for every mode, which reads its name from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/bsx_part/bsx_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bsx_part/bsx_part.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/bsx_part/bsx_part.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/bsx_part/bsx_part.sdc"]

# Partition port budgets, from the top's timing. A broadcast, dictionary write, credit
# or MBIST port is one register to register hop with registers on both sides: of the
# 718.7 ps left after 22 ps of setup uncertainty, the partition keeps 274.3 ps for its
# pin path and the top 444.4 ps, so each side sees the other's share as a delay.
[[timing.port]]
name = ["rst_n", "bc_*", "dw_*", "mb_*", "cr_free"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

# The antenna outputs get 120 ps for clock-to-output and pin path from the partition's
# mean arrival (740.7 - 22 - 120 = 598.7 ps outside). Ready reaches the partition's pin
# up to 530 ps after the partition's mean arrival at the slow corner, as the top's clock
# delivers it, and the top's hold cells keep it from changing before that mean.
[[timing.port]]
name = ["ant_data*", "ant_valid", "ant_last"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.5987]

[[timing.port]]
name = ["ant_ready"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.530]

# test controls and scan ports, and every port in shift mode
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# kit memories, simulated by corrected models: the kit's own model ORs a write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the top's reorder memory, which the partition's bench needs because it runs the whole engine
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# the partition alone, with its fields random whenever their strobes are low; the ready
# runs drive the antenna ready in one pattern each (random, toggling, long stalls, falling
# on the beats that end a chunk or carry last), ready_reset resets the partition while
# its output slice holds beats, mbist_fail plants a stuck read bit in every macro, and
# saturate rounds sums onto both ends of the 16-bit range
[[extra_bench]]
top = "bsx_part_tb"
files = ["tb/bsx_model.sv", "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/bsx_part_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream", "+test=stream +seed=2", "+test=mbist", "+test=ready +ready=random",
            "+test=ready +ready=toggle", "+test=ready +ready=stall", "+test=ready +ready=boundary",
            "+test=ready_reset", "+test=mbist_fail +stuck_macro=_macro +stuck_bit=13", "+test=saturate"]

# workload power: release 1.1's partition took 148.48 mW, of which 93.5 mW beyond the memories'
# specified figures; the goal takes a tenth of that out
[[goal]]
figure = "power_mw"
max = 139.0
