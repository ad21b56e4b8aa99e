# Estella-BSX

Estella-BSX is the downlink beamspace expansion engine of a 64T64R O-RAN radio unit.
It takes beamspace-compressed U-plane sections from the eCPRI MAC on a 64-bit AXI4-Stream, multiplies each active beam's coefficient by that beam's 64-antenna weight column, sums the beams of every tone and sends the result to the antenna IFFTs on four 512-bit streams.
It is sized for one 273-PRB carrier at 30 kHz and runs at 1.35 GHz (740.7 ps) in ASAP7.
The top level `bsx_top` holds the fronthaul front end, the reorder buffer, the broadcaster, the APB registers, the TAP and MBIST, and places the partition `bsx_part` four times (`u_part0` to `u_part3`, 16 antennas each).

<img src="doc/images/bsx_top_routed.png" width="480" alt="bsx_top routed: four partitions on the south edge, front-end logic and macros at the west of the north strip">

Final top layout on main (`2284ea3`, built at eight threads as CI builds it; `make picture LEVEL=bsx_top PICTURE_OF=final PICTURE_RESOLUTION=0.76`). `doc/images/bsx_part_routed.png` shows its partition (`make picture LEVEL=bsx_part PICTURE_OF=final PICTURE_RESOLUTION=0.5`).

## Status

**Release 1.1 is commit `ed715b0`, and it is signed off** (`runs/release.rst`, `runs/eco_tap.rst`).
It changes the TAP as a functional ECO on release 1.0's routed top: the instruction register and MBIST_CTRL now take their new value on the falling edge of `tck` in Update-IR and Update-DR, as IEEE 1149.1 has it, and a new output `tdo_en` beside `tdo` enables the chip's TDO pad.
The partitions, the scan chains and the clock trees of `core_clk` and `apb_clk` are release 1.0's.
From a clean clone with an empty build folder, `make signoff` (started at `b7d0ad9`, 223 minutes, 39 of 39 steps) rebuilt release 1.0 from its RTL, ran the ECO on its routed top, and printed `SIGNOFF PASS bsx_part: 27 passed`, `SIGNOFF PASS bsx_top: 28 passed` and `SIGNOFF PASS bsx_top_tap: 30 passed`, and its other 36 steps passed: the own checks of the three final layouts, flat timing, and the hand-off views of each with their read-back.
The release run of the ECO's configuration on the same clone at `ed715b0` (`signoff run signoff/bsx_top_tap.toml --release`, 77 minutes) printed `SIGNOFF PASS bsx_top_tap: 31 passed`.
The figures below come from that `make signoff` run unless a row names another; the records are in `runs/` and the table of runs in `runs/runs.csv`.
Figures that rest on the memories' typical-only views (paths that touch a memory, power, IR drop) are estimates.

**Main is not released.** It carries release 1.1's TAP change in `rtl/`, the power recovery of `runs/power_recovery.rst`, the respin that mended five engine defects (`runs/contention.rst`), set-aside chunks (`runs/set_aside.rst`), and reorder rows freed as read (`runs/rows_freed.rst`).
A light head with 7 to 64 beams on its second light PRB (K 1 on PRB 0, K x on PRB 22, heavy PRBs from 43) took up to 45,221 cycles against the target of 273 x 164 = 44,772.
Reorder rows now come free as the broadcaster reads them, so the writer stays ahead while a set-aside PRB's beam-tones hold the broadcaster among the heavy PRBs; a light chunk is set aside whenever a bank has not drained, up to four PRBs and 85 beams; and an empty mask costs the front end four cycles rather than eight.
Every x from 1 to 64 now takes 43,888 to 44,380 cycles, and `+wide_beams=16` and `32` in the extra bench `tb/bsx_contention_tb.sv` failed before the change and pass after it; the change was reviewed as DR-49 to DR-56 in `doc/design_review.rst`.
The partition was laid out again at eight threads from `eabc23c` (its RTL did not change, and its final DEF is identical to that of `06c79ef`), and the top from `2284ea3`, which keeps 18 ps of setup at the ready pins in the top's pin-hold step; later commits change the records only.
`make signoff` on a clean clone of `7a45ac2` (empty environment and home) printed `SIGNOFF PASS bsx_part: 28 passed` and `SIGNOFF PASS bsx_top: 29 passed` and passed 22 of its other 23 steps, but flat timing failed at SS by -7.3 ps from `ant3_ready` into u_part3's output slice: the flat run counts port budgets from the mean of every register, 8.2 ps later than the top's own, and reads the ready pins about 15 ps shorter of setup than the top's view (`runs/rows_freed.rst`). With the floor of `2284ea3` flat timing passes in every mode at SS and FF.
On the final layouts `signoff run signoff/bsx_part.toml --record` printed `SIGNOFF PASS bsx_part: 28 passed` (115.66 mW on the workload, an estimate, against the goal of 139.0 mW), and `signoff run signoff/bsx_top.toml --record` printed `SIGNOFF PASS bsx_top: 29 passed` (500.3 mW against the goal of 600 mW, an estimate).
Local runs of `.ci/run` on clean clones (eight threads, empty environment and home) passed 53 of 53 steps at `7a45ac2`, `c612ebf` and `2284ea3`, with the own checks of the final layouts, scan shift, the four-state reset check and MBIST through the TAP on the final netlists (20,506 core cycles), and equivalence of each final netlist with its RTL; the run at `2284ea3` built final DEFs identical to those above. An earlier run at `1a4fd87` failed only the planted fault of the top's equivalence check, which found no gate of its kinds in the new netlist until `0de3840`.
`make signoff` was not run again at `2284ea3`, so no single run of it has yet passed every step on the final layouts, and main is not signed off.

| Main (partition `eabc23c`, top `2284ea3`) | Limit | bsx_part | bsx_top | Source |
|---|---|---|---|---|
| Setup, every mode, SS | at least 0 | +13.8 ps | 0.0 ps at the head latch of scan chain 32 | sign-off slack |
| Hold, every mode, SS, TT and FF | at least 0 | +0.07 ps at FF (`ant_ready` to the slice's valid register) | +4.1 ps at FF (`ant2_ready` to the partition pin) | sign-off slack |
| Flat timing across the hierarchy, every mode, SS and FF | at least 0 | | setup 0.0 ps (head latch), hold +1.6 ps at FF | `make flat-timing` |
| Static IR drop at workload power (estimate) | 0.8% partition, 1.6% top | 0.35% VDD, 0.44% VSS | 0.86% VDD, 1.10% VSS | sign-off ir |
| Power on the sustained workload (estimate) | 139.0 mW, 600 mW (goals) | 115.66 mW | 500.3 mW with the partitions | sign-off power |
| Throughput at K = 13 | at most 164 cycles a PRB | 157.17 | | bench `+test=workload` |
| Gathered beams, a symbol after one of the same shape | at most 273 x 164 = 44,772 cycles | | 43,504 (K 52 on PRBs 0 to 67); light heads 43,900 to 44,314; K 1 to 64 on PRB 22 of the light head 43,888 to 44,380 | `+test=kvary_gathered` |
| MBIST run | at most 25,000 core cycles | | 20,507 (bench), 20,506 (final netlist) | `+test=mbist`, `make mbist-netlist` |
| Partition clock insertion to port registers, SS | at most 210 ps | 189.9 to 209.9 ps | | `scripts/check_clock.tcl` |
| SLVT share | at most 32% of cells | 14.12% | 8.28% | `make check-cells` |
| Hold buffers | under 7% of cell area | 2.81% | 3.34% | `make check-cells` |
| Cells | about 300,000 | 62,662 a partition | 28,608 | 279,256 in all |

Releases 1.0 and 1.1 rebuild from their own commits: check out `109a6aa` and run `make signoff` for release 1.0, or check out `ed715b0` and run `make signoff`, which rebuilds release 1.0 and then the ECO (`make final LEVEL=bsx_top ECO=tap`), for release 1.1.
The table below that is release 1.1's, from its `make signoff` run.

| Target | Limit | bsx_part | bsx_top (release 1.1) | Source |
|---|---|---|---|---|
| Setup, every mode, SS, 5% OCV, 22 ps uncertainty | at least 0 | +17.2 ps | 0.0 ps at the borrowing head latch of scan chain 32 (below) | sign-off slack |
| Hold, every mode, SS, TT and FF | at least 0 | +3.3 ps | +1.1 ps at FF (release 1.0: +1.2 ps) | sign-off slack |
| Port budgets: fronthaul 300 ps, antenna 410 ps, APB 2.5 ns, TAP 10 ns (`tdo` and `tdo_en`) | in the constraints | met | met | sign-off slack |
| Static IR drop at workload power | 0.8% partition, 1.6% top | 0.35% VDD, 0.56% VSS | 1.13% VDD, 1.24% VSS | sign-off ir, `runs/top_ir.rst` |
| Power on the sustained workload (estimate) | | 148.5 mW | 638.4 mW with the partitions | sign-off power |
| Throughput at K = 13 | at most 164 cycles a PRB | 157.06 | | bench `+test=workload` |
| MBIST run | at most 25,000 core cycles | | 20,503 (bench), 20,502 (final netlist) | `+test=mbist`, `make mbist-netlist` |
| SLVT share | at most 32% of cells | 13.68% | 9.51% | `make check-cells` |
| Hold buffers | under 7% of cell area | 4.28% | 5.79% | `make check-cells` |
| Scan chains | 8 and 4, within 2% of mean | 0.08% | 0.06% | `make check-scan` |
| Partition clock insertion (budget derived in the specification) | at most 210 ps at SS | 191.0 to 206.7 ps | | `scripts/check_clock.tcl` |
| Port registers from the mean clock arrival | within 37 ps | -3.0 to +15.9 ps | | `scripts/check_clock.tcl` |
| Partition clock pins ahead of the top's mean | 40 ps at SS, 0 at FF | | 173 to 188 ps (SS), 104 to 113 ps (FF) | `scripts/check_clock.tcl` |
| Flat timing across the hierarchy, every mode | at least 0 | | setup 0.0 ps, hold +5.4 ps at FF | `make flat-timing` |
| Outline | 35,690 and 290,500 um2 | 166 x 215 um | 700 x 415 um | sign-off goals |
| Bench coverage, lines and branches | at least 90% | 100%, 100% | 99.5%, 99.3% | sign-off coverage |
| ECO: cells added, removed, resized, moved; nets rerouted | 511, 178, 0, 0, 1000 | | 466, 150, 0, 0, 753 | sign-off frozen and goals |
| Cells | about 300,000 | 63,218 a partition | 28,568 | 281,440 in all |

The top's 0.0 ps of setup is the latch `scan_lockup_head_32`, which borrows on the path from `scan_in[32]`, and it stands in every mode but shift.
The hand-off read-back in the same `make signoff` run (`make read-handoff LEVEL=bsx_top ECO=tap`), which times the top's final netlist and parasitics with the hand-off constraints of each mode and the flow's own extraction, gives the worst setup slack at SS by kind of endpoint:

| Mode at SS | Flops | Outputs | Memory and partition inputs | Head latch of chain 32 |
|---|---|---|---|---|
| func, capture, mbist, tap | +51.3 ps | +121.1 ps | +8.5 ps | 0.0 ps |
| shift | +796.0 ps | +1,800.7 ps | +1,843.3 ps | +257.3 ps |

### Closed

- Release 1.1 (`ed715b0`): the TAP's IEEE 1149.1 update edge and `tdo_en`, as an ECO on release 1.0's routed top with its own sign-off configuration (`signoff/bsx_top_tap.toml`, with a `[frozen]` table and the ECO's own goals), equivalence of its final netlist with the changed RTL, and the review of the change (DR-25 to DR-28 in `doc/design_review.rst`).
- Release 1.0 (`109a6aa`): `make signoff` from a clean checkout and the release run of each level, with the record in `runs/release.rst`; it still rebuilds and passes.
- Both levels from RTL to GDS at full size, with no router violation, no unrouted net and a legal placement, rebuilt exactly from a clean checkout.
- Setup and hold in every mode at every corner at both levels, and flat timing across the hierarchy at SS and FF.
- The `ant_ready` window, opened at its cause by the clock-gated output slice (`runs/ready_window.rst`).
- The top's static drop with the partitions' current (`runs/top_ir.rst`).
- DRC and LVS with the partition's GDS merged, clock-domain crossings, placement, levels and equivalence of each final scan-inserted netlist with its RTL.
- Scan at both levels with chain files, scan shift, the four-state reset check and MBIST through the TAP on the final netlists, following the sequence in `doc/integration.rst`.
- Reset cases: each reset alone in mid-traffic and an access in the first cycle after it, in the table of `doc/interface.rst`.
- Hand-off views of the partition and of both tops (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the constraints of each mode, chain files), read back with no unmatched name, no unconstrained endpoint and no layout fault (`runs/handoff.rst`, `runs/release.rst`).
- The placed partition's hold row: hold is judged from the clock tree on, where both levels pass, and the stage check says so.
- On main: a commit during an MBIST run, a packet meeting a start, the last closed identity across a run, a start with a symbol open, lone chunks holding no bank, and `scan_en` timed in shift at both levels and in the hand-off constraints, with its settle time in `doc/integration.rst` (`runs/contention.rst`).
- On main: set-aside chunks, so that a symbol with light chunks ahead of its heavy PRBs meets the target (now 43,900 cycles for K 1 on PRBs 0 and 22, 43,901 with the light PRB crossing into the heavy chunk, 44,039 and 44,314 with three and five light chunks), with a random run of set-aside cases under back-pressure and commits (`+test=set_aside`) (`runs/set_aside.rst`).
- On main: reorder rows freed as read, the set-aside rule without the drain condition and four-cycle empty masks, so that the light head with 1 to 64 beams on its second light PRB meets the target (43,888 to 44,380 cycles), with both levels laid out again, a whole sign-off of each level on the final layouts, and flat timing met (`runs/rows_freed.rst`).

### Open

- Main: `make signoff` on a clean clone of the final commit, the release runs (`signoff run --release`) and a section in `runs/release.rst`. The output slice's output gates still open whenever the register is free (DR-24, DR-29). Threshold-voltage recovery after routing and hold buffers replaced by skew were not done (`runs/power_recovery.rst`).
- The stage slack check judges placement and the routed design after the timing ECO; the tree step's figures are estimates and are only reported (at that step the partition's antenna outputs read 15 ps short and the top's ready pins 12 ps short of hold, on layouts that met both once routed).
- The top's ECO stage times its last hold step on OpenROAD's extractor, because the layout tool's extraction read the ready pins up to 8.5 ps kinder than sign-off (`tools/README.rst`).
- Design review rows without a covering test: the idle clock power of the output slice (DR-24, an estimate) and a reset landing at random within a cycle (DR-16). DR-27 (the TAP output budget's capture edge, which `tdo_en` shares with `tdo`) has no fix in this release.
- The top's DRC in sign-off ran on 588 of the die's 2,940 windows, which the sign-off command draws; the hand-off GDS files had no DRC or LVS of their own, as each equals the file its sign-off read.
- Throughput after a change of shape (specification, Throughput; DR-33): a front-loaded symbol after its mirror image takes 45,450 cycles from one `antN_last` to the next, at least 45,400 on any engine that sends tones in order, while the pair takes 87,573 against 89,544. It fits the 48,214-cycle symbol period. The sign-off takes one list of open items and the testbench's list is locked, so this stands here.
- Set-aside chunks: no run resets the core or runs MBIST during a lift; the locked partition bench drives no `bc_defer`, so the partition's deferred path is exercised only from the top's contention bench. No check counts a light PRB joining behind a crossing set-aside PRB (DR-51) or arriving after a lift (DR-52); the design does neither, and the runs check every tone.
- DR-35 (a start bit that falls inside the four-cycle hold) has no covering run.
- CI took 43 minutes on eight threads (local run on a clean clone of `2284ea3`, beside the top's full sign-off), above its aim of 30 (`tools/README.rst`); the top's bench, coverage and mutants lane, which runs the set-aside, light-head and `shift_aside` runs, bounds it.
- The top's mutant draw leaves five survivors within its bars: 93 (a set-aside decision register that changes which chunk is lifted but no tone), 18, 96 and 105 of kinds answered in `runs/bench_mutants.rst`, and 28 (the input slice's enable without its clear term), which was not analysed (`runs/rows_freed.rst`).

The RTL was frozen at commit `be9d3d3`.
Two changes followed, each for a reason found in a run: the output slice's clock gates (commit `2d14c61`, DR-21) and the drained-engine flag's reset value (commit `d057ff2`, the reset case `+test=core_reset_mbist`).
Release 1.2 adds the clock gates of the power recovery (commit `b10862c`) and ready alone on the output gates' enable (commit `956c5fb`), each with its measured gain in `runs/power_recovery.rst`.
Main then mends the MBIST start, the commit and closed-identity state across a run, and the chunk credits (commit `fa36cb1`, `runs/contention.rst`), adds set-aside chunks (commits `c5f2dd6` and `f9f948f`, `runs/set_aside.rst`), and frees reorder rows as read (commits `d8afe9d` and `eabc23c`, `runs/rows_freed.rst`).
Release 1.1's change to the TAP was an ECO patch, and is part of `rtl/` from release 1.2 on.

## Build and test

The project needs the installed `signoff` command, which is its sign-off, the team's synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD for pictures and own checks, and Verilator.

    make ci

runs what CI runs on every landing (bench, coverage and mutants at both levels, both flows at full size, sign-off's timing and electrical checks, the own checks and their planted faults, the hand-off views read back, equivalence) and prints `N passed, M failed`.

    make signoff

rebuilds both levels and runs the full sign-off of each, the own checks on the final layouts and the hand-off views with their read-back.
`make handoff LEVEL=bsx_part` (or `bsx_top`) writes the hand-off views to `build/LEVEL/handoff`, and `make read-handoff` reads them back.
Single stages are `make synth|floorplan|place|cts|route|final|views LEVEL=...`.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog design, reference model, benches, memory models; `tb/pending` is the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `flow/` | constraints, floorplan, pins, power grid and hooks by level |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/`, `tests/` | own checks and drivers, planted faults with their inputs in `tests/cases/` |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools, with versions and CI time (`tools/README.rst`) |
