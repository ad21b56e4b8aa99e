# Estella-BSX

Estella-BSX is the downlink beamspace expansion engine of a 64T64R O-RAN radio unit.
It takes beamspace-compressed U-plane sections from the eCPRI MAC on a 64-bit AXI4-Stream, multiplies each active beam's coefficient by that beam's 64-antenna weight column, sums the beams of every tone and sends the result to the antenna IFFTs on four 512-bit streams.
It is sized for one 273-PRB carrier at 30 kHz and runs at 1.35 GHz (740.7 ps) in ASAP7.
The top level `bsx_top` holds the fronthaul front end, the reorder buffer, the broadcaster, the APB registers, the TAP and MBIST, and places the partition `bsx_part` four times (`u_part0` to `u_part3`, 16 antennas each).

![bsx_top routed: four partitions on the south edge, reorder and front-end macros at the west of the north strip](doc/images/bsx_top_routed.png)

The picture is the final top layout of run top-route-20, drawn by `make picture LEVEL=bsx_top PICTURE_OF=final PICTURE_RESOLUTION=0.8`.
`doc/images/bsx_part_routed.png` shows the partition's final layout of run route-9.

## Status

Both levels are routed to GDS at full size, and the full sign-off has run on each.

- **bsx_part is signed off**: `signoff run signoff/bsx_part.toml --record` on route-9 gave `SIGNOFF PASS bsx_part: 27 passed` (`runs/part_route.rst`, figures in `runs/signoff.csv`). Its own clock insertion target is missed and listed.
- **bsx_top is not signed off.** `signoff run signoff/bsx_top.toml --record` on top-route-20 gave `SIGNOFF FAIL bsx_top (not signed off): 26 passed; failed: levels; open: placement, slack`, with DRC, LVS, crossings, IR drop, equivalence and every other group passing (`runs/top_route.rst`). The misses are the `ant_ready` window below, and the placement check, which stopped inside the command on that floorplan (it passes since top-route-22); levels fails because `make handoff` streamed the partition's GDS again after the partition's own run had judged it.

The RTL is frozen at commit `be9d3d3` (the mask unpacker's pipelined beam count).
Later RTL changes need a reason from a report, a review finding or a failing test.

The figures below come from commit `288e018` and the runs named in the table; the records are in `runs/` and the table of runs in `runs/runs.csv`.
Figures that rest on the memories' typical-only timing views (slack of paths that touch a memory, power and IR drop) are estimates.

| Target | Value | bsx_part | bsx_top | Runs |
|---|---|---|---|---|
| Setup, every mode, SS with 5% OCV and 22 ps uncertainty | slack at least 0 | +4.6 ps | -30.4 ps on `ant2_ready` into `u_part2`, **missed** | route-9, top-route-20 |
| Hold, every mode, SS, TT and FF, 10 ps uncertainty | slack at least 0 | +7.6 ps | -3.6 ps at FF on `ant2_ready`, **missed** | route-9, top-route-20 |
| Port budgets: fronthaul 300 ps, antenna 410 ps, APB 2.5 ns, TAP 10 ns | in the constraints | met | met but `ant_ready` (above) | route-9, top-route-20 |
| Slew, capacitance, fanout | sign-off electrical | pass (25 of 25) | pass (31 of 31) | route-9, top-route-20 |
| Static IR drop at workload power | 0.8% partition, 1.6% top | 0.51% VDD, 0.49% VSS | 1.34% VDD, 1.31% VSS | route-9, top-route-20 |
| Throughput at K = 13 | at most 164 cycles a PRB | 157.06 cycles a PRB | | bench `+test=workload` |
| MBIST run | at most 25,000 core cycles | 20,515 | | bench `+test=mbist` |
| SLVT share | at most 32% of cells | 12.95% | 8.84% | `make check-cells` |
| Hold buffers | under 7% of cell area | 5.03% | 1.57% | `make check-cells` |
| Scan chains | 8 and 4, within 2% of mean | 1,058 or 1,059 (0.08%) | 1,160 or 1,161 (0.06%) | `make check-scan` |
| Partition clock insertion to its port registers | at most 150 ps | 175.5 to 190.1 ps, **missed** | | route-9, `runs/part_cts.rst` |
| Port registers from the mean clock arrival | within 37 ps | -9.6 to +5.1 ps (SS) | | `scripts/check_clock.tcl` |
| Partition clock pins ahead of the top's mean | not after it | | 147 to 185 ps ahead (SS), 92 to 121 ps (FF) | `scripts/check_clock.tcl` |
| Partition aspect, starting utilization, channels | 1 to 1.3, 66%, at most 10 um | 1.295, 66.6% | 9.99 um channels | `make check-floorplan` |
| Bench coverage, lines and branches | at least 90% | 100%, 100% | pass (3 of 3) | signoff coverage |
| Cells | about 300,000 | 65,252 a partition | 25,308 | 286,316 in all |

Power is 148.7 mW a partition on the sustained workload (route-9) and 44.4 mW for the top (top-route-20); both are estimates.

### Closed

- Both levels are synthesized, placed, clock-tree built, routed and streamed to GDS at full size, with no router violation, no unrouted net and a legal placement (`make check-route`, `make check-legal`).
- The partition passes the full sign-off, and its hand-off views (`make handoff LEVEL=bsx_part`) are written.
- At the top, LVS passes with the partition's GDS merged, after the partition was made to keep its own M6 wires out of the bands where the top lands on its pins (route-9). The clock-domain crossings are listed and pass.
- Every partition clock pin leads the top's mean arrival, since the top's root delay is now added in one step of the size the far partition needs.
- Scan at both levels: 8 and 4 chains, lockup latches at every domain change, at the head of chain 32 and at the end of each partition chain, output stages for the partition chains at the top, chain files in STIL and text. Scan shift passes through all 36 chains of the final netlists, and TAP-driven MBIST and the four-state reset check pass on them.
- Equivalence of each level's final scan-inserted netlist with the RTL, with the test controls held functional.
- Flat timing across the hierarchy in every mode at SS and FF (`runs/flat_timing.rst`, on top-route-19; not repeated on top-route-20).

### Open

Each item stands in `signoff/pending` with its figure.

- The window on the partitions' `ant_ready` pins at the top: -20.2 to -30.4 ps of setup at SS on the four partitions, and up to -3.6 ps of hold at FF (top-route-20). The setup and hold misses of each pin add to -23 to -34 ps, so no move of the pin's clock meets both. The partition's ready pin fans out to the 514 enables of its output register, and the delays in front of the pin scale between SS and FF about twice as much as the partition's own clock tree. Five attempts missed it: three tree designs in the partition, a tighter hold budget on the partition's ready pin (the partition then missed its own slack), and the top's root delay (`runs/top_route.rst`).
- The partition's clock insertion to its port registers, 175.5 to 190.1 ps against 150 ps (`runs/part_cts.rst`).
- The placed top reads -307.5 ps on the hops into the scan output stages, which the placement's constraints do not yet know. The routed top meets them.
- The top's levels check: the partition's passing run predates the GDS that the top's run read, which `make handoff` wrote again with the same layout. A partition run ahead of the top's closes it.

Sign-off's placement check, which stopped inside the command while the top had no rows across the partitions' band, passes on the top since those rows are kept and only blocked in the channels (top-route-22, `runs/top_rows.rst`), so it is no longer listed. The layout tool's own check_placement also runs on both levels (`make check-legal`, in CI).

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
