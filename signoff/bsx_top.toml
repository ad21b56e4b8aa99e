include = "signoff/bsx_top.limits.toml"
design = "$design"

[vars]
design = "design.json"
part_lef = "build/bsx_top/bsx_part_access.lef"

[files]
synth = "build/bsx_top/synth.v"
def = "build/bsx_top/final.def"
gds = "build/bsx_top/final.gds"

# scan, stitched after global placement, compared with the RTL in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low, and the layout flow stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches of the scan chains, at the change from the APB to the core domain and ahead of a chain's first flop where that is in the APB domain"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_commit_apb.req", "u_commit_core.ack", "u_config_apb.req", "u_config_core.ack", "u_config_core.cfg_valid", "u_read_apb.req", "u_read_core.ack", "u_tap.mbist_start", "u_mbist.status_done", "u_mbist.status_fail", "u_mbist.status_refused", "u_bcast*.mb_fail"]
reason = "request and acknowledge of the four-phase handshakes between the APB and core domains, the TAP's MBIST start into the core domain, and the MBIST status read back by the TAP, each bit through a two-flop synchronizer; the status is stable once done is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.first_stage", "u_reset.u_core_sync.second_stage", "u_reset.u_core_seen.first_stage", "u_reset.u_core_seen.second_stage"]
modes = ["func", "mbist", "tap"]
reason = "core reset pin, asserted asynchronously and released through its synchronizers in the core and APB domains"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset.u_apb_sync.first_stage", "u_reset.u_apb_sync.second_stage"]
modes = ["func", "mbist", "tap"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_read_apb.hold_index", "u_config_apb.hold_out_shift", "u_config_apb.hold_idle_timeout", "u_commit_apb.hold_data", "u_commit_apb.hold_target", "u_read_core.read_data", "u_tap.mbist_select"]
reason = "held data of the handshakes: the source holds it from before its request until the acknowledge returns, and the destination loads it only on the synchronized request, acknowledge or MBIST start"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "mbist", "tap"]
reason = "scan data, which the partitions' scan flops take only while scan_en is high; these modes hold scan_en low"

# In shift test_mode passes core_rst_n straight through, the tester drives it as a core_clk input,
# and core_clk and apb_clk are one tester clock, timed as synchronous. The APB domain's copy of
# the core reset still has its two-flop synchronizer, and the bypass reaches the registers' resets.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_seen.first_stage", "u_reset.u_core_seen.second_stage"]
modes = ["shift"]
reason = "core reset pin into the APB domain's synchronizer of the core reset, which stays in place in shift"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the test-mode bypass of the reset synchronizers: in shift the tester drives core_rst_n on the one tester clock that core_clk and apb_clk share, and the constraints time the pin as a synchronous input into both domains; seen once scan_en became free in shift"

# one constraint file for every mode, which reads its name from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/bsx_top/bsx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bsx_top/bsx_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/bsx_top/bsx_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/bsx_top/bsx_top.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/bsx_top/bsx_top.sdc"]

# kit memories, simulated by corrected models: the kit's own model ORs a write into the old word
# the reset cases beyond the bench's own twelve runs: an APB reset around accesses, trst_n in
# a TAP scan, and a core reset in an MBIST run with the start bit left high
[[extra_bench]]
top = "bsx_tb"
files = ["tb/bsx_model.sv", "tb/models/fakeram7_2048x39.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/bsx_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=apb_reset_access", "+test=tap_reset", "+test=core_reset_mbist"]

# the TAP's update edges and tdo_en: updates seen at the falling edge in Update-IR and
# Update-DR, tdo_en in every state of an IR and a DR scan, trst_n and a stopped tck in
# Update-DR, and a stuck bit in all 56 macros so that every status fail bit is read as 1
[[extra_bench]]
top = "bsx_tb"
files = ["tb/bsx_model.sv", "tb/models/fakeram7_2048x39.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/bsx_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=tap_update", "+test=tap_enable", "+test=tap_update_reset",
            "+test=mbist_fail +stuck_macro=u_ram +stuck_bit=13 +stuck_number=0,1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31,32,33,34,35,36,37,38,39,40,41,42,43,44,45,46,47,48,49,50,51,52,53,54,55"]

# contention around an MBIST start: commits during a run and around its start edge, a packet
# offered around the start edge, the last closed identity across a run, a start while a symbol
# is open, gathered beams (K 52 on PRBs 0 to 67, K 127 on PRBs 0 to 27 alternating with its
# mirror image, and light heads ahead of K 126 and 127 runs), and set-aside chunks under random
# shapes, back-pressure and commits
[[extra_bench]]
top = "bsx_contention_tb"
files = ["tb/bsx_model.sv", "tb/models/fakeram7_2048x39.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/bsx_contention_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=mbist_commit", "+test=mbist_packet", "+test=mbist_closed", "+test=mbist_open", "+test=kvary_gathered",
            "+test=kvary_gathered +light_head", "+test=kvary_gathered +light_head +light_shape=cross",
            "+test=kvary_gathered +light_head +light_shape=three", "+test=kvary_gathered +light_head +light_shape=five",
            "+test=kvary_gathered +light_head +light_shape=wide +wide_beams=16",
            "+test=kvary_gathered +light_head +light_shape=wide +wide_beams=32", "+test=set_aside",
            "+test=shift_aside"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# inside the partitions, which the top's bench runs as RTL
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the partition, hardened once and placed four times, with a timing view for each corner
[[macro]]
name = "bsx_part"
lef = "$part_lef"
gds = "build/bsx_part/final.gds"
lib = { slow = "build/bsx_part/bsx_part_slow.lib", typical = "build/bsx_part/bsx_part_typical.lib", fast = "build/bsx_part/bsx_part_fast.lib" }

# Bumps at 50 um pitch for each net, VDD at 25 um plus multiples of 50 in x and y and VSS
# at multiples of 50, each fed where it stands on the M9 strap of its net.
[power]
sources.VDD = [
    ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0], ["M9", 275.0, 25.0], ["M9", 325.0, 25.0],
    ["M9", 375.0, 25.0], ["M9", 425.0, 25.0], ["M9", 475.0, 25.0], ["M9", 525.0, 25.0], ["M9", 575.0, 25.0], ["M9", 625.0, 25.0], ["M9", 675.0, 25.0],
    ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0], ["M9", 275.0, 75.0], ["M9", 325.0, 75.0],
    ["M9", 375.0, 75.0], ["M9", 425.0, 75.0], ["M9", 475.0, 75.0], ["M9", 525.0, 75.0], ["M9", 575.0, 75.0], ["M9", 625.0, 75.0], ["M9", 675.0, 75.0],
    ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0], ["M9", 275.0, 125.0], ["M9", 325.0, 125.0],
    ["M9", 375.0, 125.0], ["M9", 425.0, 125.0], ["M9", 475.0, 125.0], ["M9", 525.0, 125.0], ["M9", 575.0, 125.0], ["M9", 625.0, 125.0], ["M9", 675.0, 125.0],
    ["M9", 25.0, 175.0], ["M9", 75.0, 175.0], ["M9", 125.0, 175.0], ["M9", 175.0, 175.0], ["M9", 225.0, 175.0], ["M9", 275.0, 175.0], ["M9", 325.0, 175.0],
    ["M9", 375.0, 175.0], ["M9", 425.0, 175.0], ["M9", 475.0, 175.0], ["M9", 525.0, 175.0], ["M9", 575.0, 175.0], ["M9", 625.0, 175.0], ["M9", 675.0, 175.0],
    ["M9", 25.0, 225.0], ["M9", 75.0, 225.0], ["M9", 125.0, 225.0], ["M9", 175.0, 225.0], ["M9", 225.0, 225.0], ["M9", 275.0, 225.0], ["M9", 325.0, 225.0],
    ["M9", 375.0, 225.0], ["M9", 425.0, 225.0], ["M9", 475.0, 225.0], ["M9", 525.0, 225.0], ["M9", 575.0, 225.0], ["M9", 625.0, 225.0], ["M9", 675.0, 225.0],
    ["M9", 25.0, 275.0], ["M9", 75.0, 275.0], ["M9", 125.0, 275.0], ["M9", 175.0, 275.0], ["M9", 225.0, 275.0], ["M9", 275.0, 275.0], ["M9", 325.0, 275.0],
    ["M9", 375.0, 275.0], ["M9", 425.0, 275.0], ["M9", 475.0, 275.0], ["M9", 525.0, 275.0], ["M9", 575.0, 275.0], ["M9", 625.0, 275.0], ["M9", 675.0, 275.0],
    ["M9", 25.0, 325.0], ["M9", 75.0, 325.0], ["M9", 125.0, 325.0], ["M9", 175.0, 325.0], ["M9", 225.0, 325.0], ["M9", 275.0, 325.0], ["M9", 325.0, 325.0],
    ["M9", 375.0, 325.0], ["M9", 425.0, 325.0], ["M9", 475.0, 325.0], ["M9", 525.0, 325.0], ["M9", 575.0, 325.0], ["M9", 625.0, 325.0], ["M9", 675.0, 325.0],
    ["M9", 25.0, 375.0], ["M9", 75.0, 375.0], ["M9", 125.0, 375.0], ["M9", 175.0, 375.0], ["M9", 225.0, 375.0], ["M9", 275.0, 375.0], ["M9", 325.0, 375.0],
    ["M9", 375.0, 375.0], ["M9", 425.0, 375.0], ["M9", 475.0, 375.0], ["M9", 525.0, 375.0], ["M9", 575.0, 375.0], ["M9", 625.0, 375.0], ["M9", 675.0, 375.0],
]
sources.VSS = [
    ["M9", 50.0, 50.0], ["M9", 100.0, 50.0], ["M9", 150.0, 50.0], ["M9", 200.0, 50.0], ["M9", 250.0, 50.0], ["M9", 300.0, 50.0], ["M9", 350.0, 50.0],
    ["M9", 400.0, 50.0], ["M9", 450.0, 50.0], ["M9", 500.0, 50.0], ["M9", 550.0, 50.0], ["M9", 600.0, 50.0], ["M9", 650.0, 50.0], ["M9", 50.0, 100.0],
    ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0], ["M9", 250.0, 100.0], ["M9", 300.0, 100.0], ["M9", 350.0, 100.0], ["M9", 400.0, 100.0],
    ["M9", 450.0, 100.0], ["M9", 500.0, 100.0], ["M9", 550.0, 100.0], ["M9", 600.0, 100.0], ["M9", 650.0, 100.0], ["M9", 50.0, 150.0], ["M9", 100.0, 150.0],
    ["M9", 150.0, 150.0], ["M9", 200.0, 150.0], ["M9", 250.0, 150.0], ["M9", 300.0, 150.0], ["M9", 350.0, 150.0], ["M9", 400.0, 150.0], ["M9", 450.0, 150.0],
    ["M9", 500.0, 150.0], ["M9", 550.0, 150.0], ["M9", 600.0, 150.0], ["M9", 650.0, 150.0], ["M9", 50.0, 200.0], ["M9", 100.0, 200.0], ["M9", 150.0, 200.0],
    ["M9", 200.0, 200.0], ["M9", 250.0, 200.0], ["M9", 300.0, 200.0], ["M9", 350.0, 200.0], ["M9", 400.0, 200.0], ["M9", 450.0, 200.0], ["M9", 500.0, 200.0],
    ["M9", 550.0, 200.0], ["M9", 600.0, 200.0], ["M9", 650.0, 200.0], ["M9", 50.0, 250.0], ["M9", 100.0, 250.0], ["M9", 150.0, 250.0], ["M9", 200.0, 250.0],
    ["M9", 250.0, 250.0], ["M9", 300.0, 250.0], ["M9", 350.0, 250.0], ["M9", 400.0, 250.0], ["M9", 450.0, 250.0], ["M9", 500.0, 250.0], ["M9", 550.0, 250.0],
    ["M9", 600.0, 250.0], ["M9", 650.0, 250.0], ["M9", 50.0, 300.0], ["M9", 100.0, 300.0], ["M9", 150.0, 300.0], ["M9", 200.0, 300.0], ["M9", 250.0, 300.0],
    ["M9", 300.0, 300.0], ["M9", 350.0, 300.0], ["M9", 400.0, 300.0], ["M9", 450.0, 300.0], ["M9", 500.0, 300.0], ["M9", 550.0, 300.0], ["M9", 600.0, 300.0],
    ["M9", 650.0, 300.0], ["M9", 50.0, 350.0], ["M9", 100.0, 350.0], ["M9", 150.0, 350.0], ["M9", 200.0, 350.0], ["M9", 250.0, 350.0], ["M9", 300.0, 350.0],
    ["M9", 350.0, 350.0], ["M9", 400.0, 350.0], ["M9", 450.0, 350.0], ["M9", 500.0, 350.0], ["M9", 550.0, 350.0], ["M9", 600.0, 350.0], ["M9", 650.0, 350.0],
    ["M9", 50.0, 400.0], ["M9", 100.0, 400.0], ["M9", 150.0, 400.0], ["M9", 200.0, 400.0], ["M9", 250.0, 400.0], ["M9", 300.0, 400.0], ["M9", 350.0, 400.0],
    ["M9", 400.0, 400.0], ["M9", 450.0, 400.0], ["M9", 500.0, 400.0], ["M9", 550.0, 400.0], ["M9", 600.0, 400.0], ["M9", 650.0, 400.0],
]

# workload power: four partitions at their goal of 139.0 mW and the top's own 44.4 mW of release 1.1
[[goal]]
figure = "power_mw"
max = 600.0
