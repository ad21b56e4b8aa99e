# Estella-BSX

Estella-BSX is the downlink beamspace expansion engine of a 64T64R O-RAN radio unit.
It takes beamspace-compressed U-plane sections from the eCPRI MAC on a 64-bit AXI4-Stream, multiplies each active beam's coefficient by that beam's 64-antenna weight column, sums the beams of every tone and sends the result to the antenna IFFTs on four 512-bit streams.
It is sized for one 273-PRB carrier at 30 kHz and runs at 1.35 GHz (740.7 ps) in ASAP7.
The top level `bsx_top` holds the fronthaul front end, the reorder buffer, the broadcaster, the APB registers, the TAP and MBIST, and places the partition `bsx_part` four times (`u_part0` to `u_part3`, 16 antennas each).

![bsx_top placed: four partitions on the south edge, reorder and front-end macros at the west of the north strip](doc/images/bsx_top_placed.png)

The picture is the placed top of run top-place-10, drawn by `make picture LEVEL=bsx_top PICTURE_RESOLUTION=0.8`; `doc/images/bsx_part_placed.png` is the placed partition of run place-6.

## Status

This is the trial netlist: both levels are synthesized and placed at full size at the 740.7 ps clock, and the testbench passes.
The design is **not signed off**: no level has been routed, and the full sign-off has not been run.
The figures below come from commit `HEAD` of this landing's branch, from the runs named in the table (records in `runs/`).

| Target | Value | Measured | Run |
|---|---|---|---|
| Throughput at K = 13 | at most 164 cycles a PRB | 157.06 cycles a PRB | bench `+test=workload` |
| Throughput, K alternating 1/25 and random 7..19 | at most 273 x 164 cycles a symbol | 42,734 cycles a symbol or less | bench `+test=kvary` |
| MBIST run length | at most 25,000 core cycles | 20,515 | bench `+test=mbist` |
| Bench coverage, lines and branches | at least 90% each | top 99.5% and 99.2%, partition 100% and 100% | verif-7 (`runs/bench_mutants.rst`) |
| Mutants caught, all and control logic | 26 of 30 and 14 of 20 | top 28 and 18, partition 30 and 18 | verif-5, verif-6 |
| Partition placed setup slack, SS with stitched scan chains and OCV | no worse than -37 ps | +16.9 ps (hold +10.7 ps, ideal clock) | place-9 |
| Top placed setup slack, stitched scan chains | no worse than -37 ps | +53.0 ps (hold +15.2 ps, ideal clock) | top-place-13 |
| Partition aspect and starting utilization | 1 to 1.3, 66% | 1.295, 66.6% | place-6, floorplan check |
| Channels between partitions | at most 10 um | 9.99 um | top-place-10, floorplan check |
| Partition clock insertion to port registers (latency budget) | at most 150 ps | 207 to 225 ps, **missed** | cts-trial-2 (`runs/part_cts_trial.rst`) |
| Port registers from the mean clock arrival | within 37 ps | -6.8 to +10.5 ps | cts-trial-2 |
| Cells | about 300,000 | 58,733 a partition and 23,798 at the top after placement, 258,730 in all | place-9, top-place-13 |
| Scan chains | 8 a partition and 4 at the top, each within 2% of its level's mean | 1,058 or 1,059 flops (0.08%) and 1,151 or 1,152 (0.04%), shifted in the placed netlists | place-9, top-place-13, `make check-scan`, `make scan-shift` |
| Setup and hold in every mode, SS and FF, extracted | 22 ps and 10 ps uncertainty | not run yet | |
| SLVT share, hold buffers, static IR | 32%, 7%, 0.8% and 1.6% | not measured yet (no routed layout) | |

Synthesis gave 56,992 cells for the partition and 19,234 for the top, with `COLUMNS` = 16, which comes nearest the planned 300,000 cells.
Only `COLUMNS` = 16 is built.

### Open

- The partition's clock insertion misses the latency budget of the specification's clock latency section by 57 to 75 ps (listed in `signoff/pending`).
- Routing, the clock trees of both levels, the partition's timing views, extraction, IR drop, GDS and the full sign-off are the next pass.
- The top's synthesis meets the clock only after placement repair: the path from the front end's clear register to the parser's input ready is long in the RTL (`runs/top_place.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | reference model, top-level testbench, partition testbench, corrected memory models |
| `doc/` | specification, interface, integration notes, design review |
| `flow/` | constraints by mode, floorplan, pins, macros, power grid and layout hooks, by level |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `scripts/` | the project's own checks and the CI driver |
| `tests/` | planted faults for the own checks |
| `runs/` | table of runs (`runs/runs.csv`) and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD for pictures and the floorplan check, and Verilator.

## Test

    make ci

This runs what CI runs on every landing: the bench and its mutants at both levels through `signoff run --only lock,design,bench,mutants`, synthesis and placement of both levels at full size, the early sign-off on each placed level, the floorplan check and its planted faults, the placed-slack check against `signoff/pending`, and equivalence of each placed netlist with the RTL.
It prints `N passed, M failed` at the end.
Single stages are `make synth|floorplan|place|abstract|early|check-floorplan|equivalence LEVEL=bsx_part` (or `bsx_top`, after the partition's abstract).
