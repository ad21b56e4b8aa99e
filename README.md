# Estella-BSX

Estella-BSX is the downlink beamspace expansion engine of a 64T64R O-RAN radio unit.
It takes beamspace-compressed U-plane sections from the eCPRI MAC on a 64-bit AXI4-Stream, multiplies each active beam's coefficient by that beam's 64-antenna weight column, sums the beams of every tone and sends the result to the antenna IFFTs on four 512-bit streams.
It is sized for one 273-PRB carrier at 30 kHz and runs at 1.35 GHz (740.7 ps) in ASAP7.
The top level `bsx_top` holds the fronthaul front end, the reorder buffer, the broadcaster, the APB registers, the TAP and MBIST, and places the partition `bsx_part` four times (`u_part0` to `u_part3`, 16 antennas each).

<img src="doc/images/bsx_top_routed.png" width="480" alt="bsx_top routed: four partitions on the south edge, front-end logic and macros at the west of the north strip">

Final top layout of release 1.2's form on main (`690273b`, CI's clean-clone build; `make picture LEVEL=bsx_top PICTURE_OF=final PICTURE_RESOLUTION=0.76`). `doc/images/bsx_part_routed.png` shows its partition (`make picture LEVEL=bsx_part PICTURE_OF=final PICTURE_RESOLUTION=0.5`).

## Status

**Release 1.1 is commit `ed715b0`, and it is signed off** (`runs/release.rst`, `runs/eco_tap.rst`).
It changes the TAP as a functional ECO on release 1.0's routed top: the instruction register and MBIST_CTRL now take their new value on the falling edge of `tck` in Update-IR and Update-DR, as IEEE 1149.1 has it, and a new output `tdo_en` beside `tdo` enables the chip's TDO pad.
The partitions, the scan chains and the clock trees of `core_clk` and `apb_clk` are release 1.0's.
From a clean clone with an empty build folder, `make signoff` (started at `b7d0ad9`, 223 minutes, 39 of 39 steps) rebuilt release 1.0 from its RTL, ran the ECO on its routed top, and printed `SIGNOFF PASS bsx_part: 27 passed`, `SIGNOFF PASS bsx_top: 28 passed` and `SIGNOFF PASS bsx_top_tap: 30 passed`, and its other 36 steps passed: the own checks of the three final layouts, flat timing, and the hand-off views of each with their read-back.
The release run of the ECO's configuration on the same clone at `ed715b0` (`signoff run signoff/bsx_top_tap.toml --release`, 77 minutes) printed `SIGNOFF PASS bsx_top_tap: 31 passed`.
The figures below come from that `make signoff` run unless a row names another; the records are in `runs/` and the table of runs in `runs/runs.csv`.
Figures that rest on the memories' typical-only views (paths that touch a memory, power, IR drop) are estimates.

**Release 1.2 is in progress on main and is not released.** Release 1.1's TAP change stands in `rtl/` and the top's constraints, and `tb/` is the locked testbench with that release's cases, so main builds the top from its RTL; the ECO's patches, stage and configuration have left.
Main carries the power recovery (`runs/power_recovery.rst`): clock gates on every partition memory and on the top's descriptor and beam-list memories, opened by their chip enables, and on register groups that load nothing new; and the closing of the ready window that those gates had narrowed: tree changes for the memory and output gates, ready alone on the output gates' enable, a timing ECO on the routed database of each level, and a last hold step at the top's ready pins on OpenROAD's own extraction.
A local run of `.ci/run` on a clean clone of `690273b` (eight threads, empty environment and home) built both levels, and their layouts are bit for bit those of the trial runs below. CI passed 53 of 53 steps there (2,425 s, beside two sign-off runs).
On that layout, `signoff run signoff/bsx_part.toml --record` printed `SIGNOFF PASS bsx_part: 28 passed` with 117.57 mW on the workload against release 1.1's 148.48 mW and the goal of 139.0 mW (an estimate: the memories have typical views only), setup +12.2 ps and hold +8.7 ps.
The top's full sign-off on the same layout (`signoff run signoff/bsx_top.toml --record`) had passed slack, electrical, power, IR, LVS, clocks, constraints, crossings, equivalence and placement and was still running its bench, coverage, mutants, DRC and goals when this was written; the top's figures below are from `signoff run --only slack,electrical` on the bit-identical trial layout (`power-top-18`).
`make signoff` on a clean checkout and the release runs of release 1.2 have not been run, so release 1.2 is not released.

| Release 1.2 on main (`690273b`) | Limit | bsx_part | bsx_top | Source |
|---|---|---|---|---|
| Setup, every mode, SS | at least 0 | +12.2 ps | 0.0 ps at the head latch of scan chain 32 | sign-off slack (partition: full run; top: `--only slack,electrical`) |
| Hold, every mode, SS, TT and FF | at least 0 | +8.7 ps | +1.7 ps at FF | as above |
| Power on the sustained workload (estimate) | 139.0 mW, 600 mW (goals) | 117.57 mW | not read yet | sign-off power |
| Throughput at K = 13 | at most 164 cycles a PRB | 157.06 | | bench `+test=workload` |
| Partition clock insertion to port registers, SS | at most 210 ps | 185.7 to 207.7 ps | | `scripts/check_clock.tcl` |
| Port registers from the mean clock arrival | within 37 ps | -7.6 to +14.4 ps (SS), -8.3 to +14.4 ps (FF) | | `scripts/check_clock.tcl` |
| Partition clock pins ahead of the top's mean | 40 ps at SS, 0 at FF | | 145.3 to 159.0 ps (SS), 83.7 to 96.1 ps (FF) | `scripts/check_clock.tcl` |
| SLVT share | at most 32% of cells | 14.61% | 7.12% | `make check-cells` |
| Hold buffers | under 7% of cell area | 3.26% | 2.98% | `make check-cells` |
| Cells | about 300,000 | 62,233 a partition | 26,688 | 275,620 in all |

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

### Open

- Release 1.2: `make signoff` on a clean checkout, the release runs (`signoff run --release`) and a release 1.2 section in `runs/release.rst`; the top's flat timing on main's form. The output slice's output gates still open whenever the register is free (DR-24, DR-29). Threshold-voltage recovery after routing and hold buffers replaced by skew were not done (`runs/power_recovery.rst`).
- The stage slack check judges placement and the routed design after the timing ECO; the tree step's figures are estimates and are only reported (at that step the partition's antenna outputs read 15 ps short and the top's ready pins 12 ps short of hold, on layouts that met both once routed).
- The top's ECO stage times its last hold step on OpenROAD's extractor, because the layout tool's extraction read the ready pins up to 8.5 ps kinder than sign-off (`tools/README.rst`).
- Design review rows without a covering test: the idle clock power of the output slice (DR-24, an estimate) and a reset landing at random within a cycle (DR-16). DR-27 (the TAP output budget's capture edge, which `tdo_en` shares with `tdo`) has no fix in this release.
- The top's DRC in sign-off ran on 588 of the die's 2,940 windows, which the sign-off command draws; the hand-off GDS files had no DRC or LVS of their own, as each equals the file its sign-off read.
- CI took 40 minutes 25 seconds on eight threads (local run on a clean clone of `690273b`, beside two sign-off runs), above its aim of 30 (`tools/README.rst`); the top's bench, coverage and mutants lane bounds it.

The RTL was frozen at commit `be9d3d3`.
Two changes followed, each for a reason found in a run: the output slice's clock gates (commit `2d14c61`, DR-21) and the drained-engine flag's reset value (commit `d057ff2`, the reset case `+test=core_reset_mbist`).
Release 1.2 adds the clock gates of the power recovery (commit `b10862c`) and ready alone on the output gates' enable (commit `956c5fb`), each with its measured gain in `runs/power_recovery.rst`.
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
