# Estella-BSX

Estella-BSX is the downlink beamspace expansion engine of a 64T64R O-RAN radio unit.
It takes beamspace-compressed U-plane sections from the eCPRI MAC on a 64-bit AXI4-Stream, multiplies each active beam's coefficient by that beam's 64-antenna weight column, sums the beams of every tone and sends the result to the antenna IFFTs on four 512-bit streams.
It is sized for one 273-PRB carrier at 30 kHz and runs at 1.35 GHz (740.7 ps) in ASAP7.
The top level `bsx_top` holds the fronthaul front end, the reorder buffer, the broadcaster, the APB registers, the TAP and MBIST, and places the partition `bsx_part` four times (`u_part0` to `u_part3`, 16 antennas each).

<img src="doc/images/bsx_top_routed.png" width="480" alt="bsx_top routed: four partitions on the south edge, front-end logic and macros at the west of the north strip">

Final top layout of release 1.0 (`make picture LEVEL=bsx_top PICTURE_OF=final PICTURE_RESOLUTION=0.76` on the release clone). `doc/images/bsx_part_routed.png` shows the partition of route-14, which the release equals.

## Status

**Release 1.0 is commit `109a6aa`, and both levels are signed off** (`runs/release.rst`).
From a clean clone of it with an empty build folder, `make signoff` rebuilt both levels from the RTL and printed `SIGNOFF PASS bsx_part: 28 passed` and `SIGNOFF PASS bsx_top: 29 passed`, and its other 19 steps passed: the own checks of the final layouts, and the hand-off views of both levels with their read-back.
The release runs on the same clone then printed `SIGNOFF PASS bsx_part: 29 passed` and `SIGNOFF PASS bsx_top: 30 passed`.
Later commits add two CI checks, the throughput limit (run on the release's partition report) and the antenna-stream pin count (run on an in-place build whose layouts equal the release's), a planted fault in the MBIST netlist bench (a refused start), records and documents; they change no design, constraint or layout file.
The figures below come from that `make signoff` run unless a row names another; the records are in `runs/` and the table of runs in `runs/runs.csv`.
Figures that rest on the memories' typical-only views (paths that touch a memory, power, IR drop) are estimates.

| Target | Limit | bsx_part | bsx_top | Source |
|---|---|---|---|---|
| Setup, every mode, SS, 5% OCV, 22 ps uncertainty | at least 0 | +17.2 ps | 0.0 ps (borrowing head latch of chain 32) | sign-off slack |
| Hold, every mode, SS, TT and FF | at least 0 | +3.3 ps | +1.2 ps at FF | sign-off slack |
| Port budgets: fronthaul 300 ps, antenna 410 ps, APB 2.5 ns, TAP 10 ns | in the constraints | met | met | sign-off slack |
| Static IR drop at workload power | 0.8% partition, 1.6% top | 0.35% VDD, 0.56% VSS | 1.13% VDD, 1.24% VSS | sign-off ir, `runs/top_ir.rst` |
| Power on the sustained workload (estimate) | | 148.5 mW | 638.3 mW with the partitions | sign-off power |
| Throughput at K = 13 | at most 164 cycles a PRB | 157.06 | | bench `+test=workload` |
| MBIST run | at most 25,000 core cycles | 20,517 | | bench `+test=mbist` |
| SLVT share | at most 32% of cells | 13.68% | 9.41% | `make check-cells` |
| Hold buffers | under 7% of cell area | 4.28% | 5.82% | `make check-cells` |
| Scan chains | 8 and 4, within 2% of mean | 0.08% | 0.06% | `make check-scan` |
| Partition clock insertion (budget derived in the specification) | at most 210 ps at SS | 191.0 to 206.7 ps | | `scripts/check_clock.tcl` |
| Port registers from the mean clock arrival | within 37 ps | -3.0 to +15.9 ps | | `scripts/check_clock.tcl` |
| Partition clock pins ahead of the top's mean | 40 ps at SS, 0 at FF | | 173 to 188 ps (SS), 104 to 113 ps (FF) | `scripts/check_clock.tcl` |
| Flat timing across the hierarchy, every mode | at least 0 | | setup 0.0 ps, hold +5.5 ps at FF | `make flat-timing` |
| Outline | 35,690 and 290,500 um2 | 166 x 215 um | 700 x 415 um | sign-off goals |
| Bench coverage, lines and branches | at least 90% | 100%, 100% | 99.5%, 99.3% | sign-off coverage |
| Cells | about 300,000 | 63,218 a partition | 28,252 | 281,124 in all |

### Closed

- Release 1.0 (`109a6aa`): `make signoff` from a clean checkout and the release run of each level, with the record in `runs/release.rst`.
- Both levels from RTL to GDS at full size, with no router violation, no unrouted net and a legal placement, rebuilt exactly from a clean checkout.
- Setup and hold in every mode at every corner at both levels, and flat timing across the hierarchy at SS and FF.
- The `ant_ready` window, opened at its cause by the clock-gated output slice (`runs/ready_window.rst`).
- The top's static drop with the partitions' current (`runs/top_ir.rst`).
- DRC and LVS with the partition's GDS merged, clock-domain crossings, placement, levels and equivalence of each final scan-inserted netlist with its RTL.
- Scan at both levels with chain files, scan shift, the four-state reset check and MBIST through the TAP on the final netlists, following the sequence in `doc/integration.rst`.
- Reset cases: each reset alone in mid-traffic and an access in the first cycle after it, in the table of `doc/interface.rst`.
- Hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the constraints of each mode, chain files), read back with no unmatched name, no unconstrained endpoint and no layout fault (`runs/handoff.rst`, `runs/release.rst`).

### Open

- The TAP updates MBIST_CTRL and the instruction on the rising `tck` edge that leaves Update-DR or Update-IR, where IEEE 1149.1 updates on the falling edge in those states (`doc/integration.rst`).
- Design review rows without a covering test: the idle clock power of the output slice (DR-24, an estimate) and a reset landing at random within a cycle (DR-16).
- The top's DRC in sign-off ran on 588 of the die's 2,940 windows, which the sign-off command draws; the hand-off GDS files had no DRC or LVS of their own, as each equals the file its sign-off read.
- CI takes about 54 minutes on eight threads with the hand-off steps (local run at `ed075a8`), above its aim of 30 (`tools/README.rst`).
- Two placement figures stand in `signoff/pending` as the project's own rows: the placed top reads -220.6 ps on the hops into the scan output stages, and the placed partition -3.6 ps of hold with ideal clocks. Both are met after the clock tree.

The RTL was frozen at commit `be9d3d3`.
Two changes followed, each for a reason found in a run: the output slice's clock gates (commit `2d14c61`, DR-21) and the drained-engine flag's reset value (commit `d057ff2`, the reset case `+test=core_reset_mbist`).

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
| `rtl/`, `tb/` | SystemVerilog design, reference model, benches, memory models |
| `doc/` | specification, interface, integration notes, design review |
| `flow/` | constraints, floorplan, pins, power grid and hooks by level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/`, `tests/` | own checks and drivers, planted faults with their inputs in `tests/cases/` |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools, with versions and CI time (`tools/README.rst`) |
