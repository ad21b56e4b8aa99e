# Estella-BSX

Estella-BSX is the downlink beamspace expansion engine of a 64T64R O-RAN radio unit.
It takes beamspace-compressed U-plane sections from the eCPRI MAC on a 64-bit AXI4-Stream, multiplies each active beam's coefficient by that beam's 64-antenna weight column, sums the beams of every tone and sends the result to the antenna IFFTs on four 512-bit streams.
It is sized for one 273-PRB carrier at 30 kHz and runs at 1.35 GHz (740.7 ps) in ASAP7.
The top level `bsx_top` holds the fronthaul front end, the reorder buffer, the broadcaster, the APB registers, the TAP and MBIST, and places the partition `bsx_part` four times (`u_part0` to `u_part3`, 16 antennas each).

![bsx_top routed: four partitions on the south edge, reorder and front-end macros at the west of the north strip](doc/images/bsx_top_routed.png)

The picture is the final top layout of run top-route-28, drawn by `make picture LEVEL=bsx_top PICTURE_OF=final PICTURE_RESOLUTION=0.8`.
`doc/images/bsx_part_routed.png` shows the partition's final layout of run route-14.

## Status

Both levels are routed to GDS at full size.

- **bsx_part is signed off**: `signoff run signoff/bsx_part.toml --record` on route-14 gave `SIGNOFF PASS bsx_part: 28 passed` (figures in `runs/signoff.csv`).
- **bsx_top is not signed off.** `signoff run signoff/bsx_top.toml --record` on top-route-28 gave `SIGNOFF OPEN bsx_top (not signed off): 28 passed; open: ir`. Every group passes, DRC, LVS, levels and slack in every mode among them, but the static IR drop under the partitions, which is listed (`runs/top_route.rst`).

The `ant_ready` window that failed the top before is open.
The partition's output register is clocked through 17 clock gates, so ready reaches only their enables and the valid registers, and the partition's ready budget is derived from the top's clock figures (`runs/ready_window.rst`, design review DR-21 to DR-24).
On top-route-28 ready has +20.9 to +37.0 ps of setup at SS and +0.5 to +10.7 ps of hold at FF on the four partitions, and every mode passes setup and hold at every corner.
Flat timing across both levels is met in every mode at SS and FF (`runs/flat_timing.rst`).

The RTL was frozen at commit `be9d3d3`.
The output slice changed after the freeze (commit `2d14c61`), for the reason in the top-route-20 sign-off report (DR-21).

The figures below come from the layouts that commit `062076d` builds and the runs named in the table (later commits add records only); the records are in `runs/` and the table of runs in `runs/runs.csv`.
Figures that rest on the memories' typical-only timing views (slack of paths that touch a memory, power and IR drop) are estimates.

| Target | Value | bsx_part | bsx_top | Runs |
|---|---|---|---|---|
| Setup, every mode, SS with 5% OCV and 22 ps uncertainty | slack at least 0 | +17.2 ps | 0.0 ps at the borrowing head latch of chain 32, then +20.9 ps on `ant2_ready` | route-14, top-route-28 |
| Hold, every mode, SS, TT and FF, 10 ps uncertainty | slack at least 0 | +3.3 ps | +0.5 ps at FF on `ant0_ready` | route-14, top-route-28 |
| Port budgets: fronthaul 300 ps, antenna 410 ps, APB 2.5 ns, TAP 10 ns | in the constraints | met | met | route-14, top-route-28 |
| Slew, capacitance, fanout | sign-off electrical | pass (25 of 25) | pass (31 of 31) | route-14, top-route-28 |
| Static IR drop at workload power | 0.8% partition, 1.6% top | 0.35% VDD, 0.56% VSS | 5.40% VDD, 5.83% VSS with the partitions' current, **missed** | route-14, top-route-28 |
| Throughput at K = 13 | at most 164 cycles a PRB | 157.06 cycles a PRB | | bench `+test=workload` |
| MBIST run | at most 25,000 core cycles | 20,515 | | bench `+test=mbist` |
| SLVT share | at most 32% of cells | 13.68% | 6.94% | `make check-cells` |
| Hold buffers | under 7% of cell area | 4.28% | 4.85% | `make check-cells` |
| Scan chains | 8 and 4, within 2% of mean | 1,058 or 1,059 (0.08%) | 1,160 or 1,161 (0.06%) | `make check-scan` |
| Partition clock insertion to its port registers | at most 210 ps at SS (derived again, see the specification) | 191.0 to 206.7 ps | | route-14, `scripts/check_clock.tcl` |
| Port registers from the mean clock arrival | within 37 ps | -3.0 to +12.7 ps (SS), -2.1 to +15.9 ps (FF) | | `scripts/check_clock.tcl` |
| Partition clock pins ahead of the top's mean | 40 ps at SS, not after it at FF | | 160 to 184 ps (SS), 103 to 114 ps (FF) | `scripts/check_clock.tcl` |
| Flat timing across the hierarchy | slack at least 0 | | met in every mode at SS and FF | top-route-28, `make flat-timing` |
| Partition aspect, starting utilization, channels | 1 to 1.3, 66%, at most 10 um | 1.295, 66.6% | 9.99 um channels | `make check-floorplan` |
| Outline | 35,690 and 290,500 um2 | 166 x 215 um | 700 x 415 um | sign-off goals |
| Bench coverage, lines and branches | at least 90% | 100%, 100% | 99.5%, 99.3% | route-14, top-route-28 |
| Cells | about 300,000 | 63,218 a partition | 27,479 | 280,351 in all |

Power is 148.5 mW a partition on the sustained workload (route-14) and 638.4 mW for the top with its four partitions (top-route-28); both are estimates.

### Closed

- Both levels are synthesized, placed, clock-tree built, routed and streamed to GDS at full size, with no router violation, no unrouted net and a legal placement (`make check-route`, `make check-legal`).
- The `ant_ready` window, and with it setup and hold of the top in every mode at every corner (top-route-28).
- Flat timing across the hierarchy, which missed by 91.4 ps on top-route-19.
- The partition's clock insertion, against the latency budget derived again from the closed interface timing (the first budget of 150 ps was missed by every tree design).
- Sign-off's placement check runs and passes on the top, whose rows now cover the whole core, cut around the partitions and blocked in the channels (`runs/top_rows.rst`).
- The top's levels check reads the partition's passing run of route-14 on the GDS that the top merges (top-route-28).
- At the top, DRC and LVS pass with the partition's GDS merged, and the clock-domain crossings are listed and pass (top-route-28).
- Scan at both levels: 8 and 4 chains, lockup latches at every domain change, at the head of chain 32 and at the end of each partition chain, output stages for the partition chains at the top, chain files in STIL and text. Scan shift, the four-state reset check and TAP-driven MBIST pass on the final netlists (in CI).
- Equivalence of each level's final scan-inserted netlist with the RTL, with the test controls held functional.

### Open

Each item stands in `signoff/pending` with its figure.

- The top's static IR drop, 5.40% on VDD and 5.83% on VSS against 1.6% (top-route-28). Sign-off now counts each partition with the power of its own run and draws that current through the top's grid, and the worst point of each net is the one node that the analysis gives each partition, near its middle. Either the top's M7 straps onto the partitions' pins are too weak for about 210 mA a partition, or the current is fed in at that one node, or both; this is not yet settled (`runs/top_route.rst`).
- The placed top reads -219.6 ps on the hops into the scan output stages, which the placement's constraints do not yet know. The routed top meets them.
- The placed partition reads -3.6 ps of hold with ideal clocks, which the tree step repairs.

`make signoff` from a clean checkout has not been run on this commit: the levels were built in place from it, and each level's full sign-off ran on those layouts.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | reference model, top-level testbench, partition testbench, netlist benches, corrected memory models |
| `doc/` | specification, interface, integration notes, design review |
| `flow/` | constraints by mode, floorplan, pins, macros, power grid, clock and repair hooks, by level |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `scripts/` | the project's own checks, flat timing, the CI and sign-off drivers |
| `tests/` | planted faults for the own checks |
| `runs/` | table of runs (`runs/runs.csv`) and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD for pictures and the own checks, and Verilator.

## Test

    make ci

This runs what CI runs on every landing: the bench, coverage and mutants at both levels through `signoff run --only lock,design,bench,coverage,mutants`, the flow of both levels at full size through detailed routing, the early sign-off on each placed level, the floorplan, scan, route, placement legality, cell and clock checks, sign-off's timing and electrical checks on each routed level against `signoff/pending`, the netlist simulations (scan shift, four-state reset, MBIST through the TAP), equivalence of each final netlist with the RTL, and the planted faults of every own check.
It prints `N passed, M failed` at the end.

    make signoff

rebuilds both levels from the RTL to GDS, runs the full sign-off of each level with its record, and the own checks and flat timing on the final layouts.

    make handoff LEVEL=bsx_part

writes GDS, LEF, Liberty at each corner, the final netlist, SPEF, the constraints of each mode and the chain files of a level to `build/LEVEL/handoff`.
Single stages are `make synth|floorplan|place|cts|route|final|views LEVEL=bsx_part` (or `bsx_top`, after the partition's views).
