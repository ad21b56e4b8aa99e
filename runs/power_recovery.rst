Power recovery
==============

Release 1.2 takes power out of the partition and the top on the sustained workload
(``+test=workload``, K = 13, ``func``, TT, 1.35 GHz) with the same function, clocks, corners and
margins. Every figure here is sign-off's ``power_mw`` or its per-instance table
(``power/instances.tsv``), grouped by ``scripts/power_breakdown.py``. The memories have typical
views only, so every power figure is an estimate.

Breakdown of release 1.1
------------------------

The partition's sign-off run of release 1.1 (``make signoff`` at ``b7d0ad9``, the run behind the
release's figures) reports::

    figures: power_mw=148.48
    internal 74.40, switching 17.29, leakage 1.79, clock 6.43, sequential 18.98,
    combinational 18.84, macro 104.24 (mW)

``macro`` holds the 55 mW that the specification fixes for the 13 memories and 49.24 mW that the
memories' own views give. Each view charges 1.345 pJ at every clock edge, whatever ``ce_in``
is, so a memory clocked in every cycle costs 3.63 mW beyond its specified figure. The logic is
44.24 mW, not the 93.5 mW that the figure less the memories' 55 mW suggests.

=================================================  =======  ========  ======
Partition, release 1.1                             Cells    mW        Share
=================================================  =======  ========  ======
memories, specified figure                         13       55.000    37.0%
memories, their views (clock pin and pins)         13       49.235    33.2%
  grid (8)                                                  30.221
  dictionary (5)                                            19.014
clock tree buffers                                 246      6.348     4.3%
clock gates                                        20       0.083     0.1%
register clock pins (estimate, below)              8,473    11.481    7.7%
registers, the rest                                8,473    7.494     5.0%
combinational logic                                49,911   18.320    12.3%
  into the multipliers' registers                           10.154
  into the accumulators                                     2.679
  into the scaling outputs                                  2.439
  into the alignment registers                              1.772
  other units                                               1.276
hold buffers                                       4,568    0.518     0.3%
total                                                       148.480
=================================================  =======  ========  ======

Leakage at TT is 1.79 mW in all: 1.68 mW in the memories, 0.10 mW in SLVT cells and 0.02 mW in
LVT and RVT cells. Threshold-voltage recovery after routing can therefore save at most about
0.1 mW a partition, and it was not run.

The clock-pin estimate is a second timer run on sign-off's netlist, parasitics and activity with
every register pin but the clock held still (``scripts/power_breakdown.tcl``). The load share is
the mean over a group of its outputs' transitions per clock edge, so 0.5 is a register that takes
random new data at every edge.

====================================  =====  =====  =====  ==========  ====================
Register group, release 1.1           Flops  Gated  mW     Load share  Clock pin (estimate)
====================================  =====  =====  =====  ==========  ====================
multiplier pipeline                   1,664  1,664  4.523  0.45        2.247
alignment                             1,120  1,120  3.103  0.44        1.506
accumulators                          1,344  1,344  2.831  0.27        1.816
weights and coefficients              608    608    2.112  0.45        0.989
output slice                          1,030  514    1.835  0.06        1.654
scaling outputs                       512    512    1.241  0.37        0.687
drain (written-tone maps)             543    0      0.837  0.0008      0.836
dictionary read registers             320    320    0.762  0.45        0.430
input registers                       311    0      0.576  0.11        0.486
exponent and first pipes              272    272    0.551  0.18        0.397
shift copies                          160    160    0.265  0.0000      0.263
grid write registers                  523    512    0.230  0.03        0.070
MBIST controller and compare flags    58     0      0.098  0.0000      0.098
====================================  =====  =====  =====  ==========  ====================

The gated groups sit behind the column gate, which is open whenever a beam-tone is in the
columns, 90% of the cycles. The scaling outputs load a new value at 37% of edges but only one in
13 is used, and the shift copies, the drain's maps and the idle half of the output slice are
almost all clock.

The top (release 1.1's final top, 638.35 mW) gives 593.92 mW to the four partitions at their own
figure and keeps 44.43 mW: 16.00 mW of specified memory figure, 15.15 mW from the four memories'
views, 4.04 mW of clock tree, 6.34 mW of register clock pins, 0.52 mW in the rest of the
registers, 2.18 mW of combinational logic and 0.20 mW of hold buffers. The descriptor memory's
chip enable is high in 1.2% of cycles and the beam-list memory's in 2.3%, against 89.7% for each
reorder memory.

Target
------

The goals are ``power_mw`` of at most 139.0 mW for the partition and 600 mW for the design
(``signoff/bsx_part.toml``, ``signoff/bsx_top.toml``), and the top's own share must not rise
above 44.43 mW. The breakdown shows that most of the recoverable power is in the memories' clock
pins, which release 1.1 clocks at every edge.

Changes
-------

Each change was judged on a layout of the partition with sign-off's power run on the same
workload. The first layout with changes A to E below (``part_p1``, every memory gate fed from a
leaf) gave 115.45 mW against 148.48 mW:

==========================================  ===========  ==========
Group (mW)                                  Release 1.1  ``part_p1``
==========================================  ===========  ==========
grid memories, their views                  30.221       3.146
dictionary memories, their views            19.014       17.155
column registers                            14.627       13.494
clock tree buffers                          6.348        5.974
output slice registers and gates            1.909        0.303
drain registers and gates                   0.837        0.085
hold buffers                                0.518        0.829
combinational logic                         18.320       17.765
partition                                   148.480      115.45
==========================================  ===========  ==========

A. Grid memories: one clock gate each, open in the cycles in which the memory's chip enable
   after its MBIST collar is high. A bank is written once for each finished tone and read once
   for each drained tone, so the eight grid memories fell from 30.2 to 3.1 mW.
B. Dictionary memories: one gate each on the same rule. They are read for every beam-tone, so
   only the idle 10% is saved (19.0 to 17.2 mW).
C. Column tail: the scaling outputs load once a tone, when the tone's last beam leaves the
   accumulators, and the shift copies once a tone, when it enters them (two gates for 672
   registers).
D. Output slice: the spare register loads only when a beat arrives while it is empty, and
   ``ant_last`` and the chunk-end flag have a gate and a synchronous reset of their own (DR-24).
E. Drain: each bank's written-tone map is clocked only on a write, a release or a flush of that
   bank.
F. Top: the descriptor memory and the beam-list memory get a gate each on the same rule as A,
   since their chip enables are high in 1.2% and 2.3% of cycles. The reorder memories are
   enabled in 89.7% of cycles and keep a free clock.

Memory gate placement. With the gate beside its leaf, driving the wire to the memory, the
memories were clocked 35 to 50 ps after the registers' mean at SS, and the partition's timing
view gave 258 ps of clock tree path against 225 ps in release 1.1. The top then delays its whole
tree to schedule the partition pins, so the gate now stands beside its memory's pin and is fed
by a buffer at the leaf from the net two levels above the leaf's. The memories then arrive at
217 to 250 ps against the registers' 231 ps at most (late arrivals at SS, with derates), and the
view gives 218 ps. At the top the gate is a branch sink whose target leads the mean by the gate's
delay into the memory (55 to 65 ps at SS, measured on the first layout); the two memories then
arrive 4.2 ps before and 5.3 ps after the mean.

Output slice attempts. Two ways of gating the output data register by beat were tried and
undone, because ``ant_ready`` lost its setup margin:

- A gate enable of ``out_free && (spare_valid || in_valid)``: ready passed an AO21 and an
  inverter to the 16 gate enables, and sign-off's setup at SS was -2.7 ps at
  ``data_group[12].u_out_gate`` in func, capture and mbist (11 endpoints), against +21.0 ps on
  the same enables in release 1.1.
- The same output gates behind a shared gate opened by ``spare_valid || in_valid``, so that
  ready meets a later clock: the extra gate level put the output registers 30 ps after the
  mean, and the flow's final setup on ``ant_data`` was -45.8 ps.

The output gates therefore open whenever the register is free, as in release 1.1, and the
output register is clocked in every cycle while ready is high.

Not done:

- Threshold-voltage recovery and downsizing after routing: leakage outside the memories is
  0.12 mW a partition at TT, and the SLVT cells that repair chose carry the paths at the ready
  pin and the antenna outputs, which have the least margin.
- Hold buffers replaced by skew: all hold buffers of the partition take 0.5 to 0.8 mW.
- Operand isolation of the multipliers: the column gate already holds the weight, coefficient
  and multiplier registers in every cycle without a beam-tone, and with K = 13 a beam-tone is
  in the columns in 90% of cycles.
- MBIST controller and compare flags: 58 registers, 0.10 mW.

Closing the ready window
------------------------

The landed form of changes A to F missed at sign-off on every layout of the last record: at the
partition's ready and dictionary-write inputs, and at the top's ready pins. Builds at eight
threads, CI's count, put the causes in view:

- Placed at the leaf, the five dictionary memories' gate buffers hung about 59 fF of wire on one
  upper tree net, which took the partition's input port registers to 240 ps after the clock pin
  (+39.6 ps from the mean). Beside the driver of their tap net, the port registers came to 188
  to 212 ps (``flow/common/clock_repair.tcl``).
- The output slice's 16 data gates took their clock from a leaf that drove eight of them along
  the pin edge in 49 ps, which left the output registers 212 ps after the pin, over the
  specification's 210 ps budget at port registers. Each gate now has a buffer of its own beside
  it, fed from the net above its leaf; the port registers are at 185.7 to 207.7 ps. Shared
  buffers fed from higher up gave +12 ps on one netlist and over +100 ps on another.
- Ready reached the 16 gate enables through the OR of ``out_free``, 29 to 36 ps at SS. The gate
  now takes ready on its enable and ``!out_valid || scan_en`` on its test enable, the same gated
  clock (``rtl/bsx_output_slice.sv``; the bench at RTL passed 10 of 10 runs, 157.06 cycles a PRB).
- The layout steps time port budgets against the register that stood at the mean when the tree
  was built, on estimated wires. A timing ECO on the routed database of each level
  (``flow/common/route_eco.tcl``) reads the constraints once on extracted wires; its reading of
  the partition's ready path matched sign-off's (-2.6 against -2.7 ps). For the partition it
  aims at 12 ps of setup, which took the ready paths from +4.0 to +11.0 ps by 73 cell swaps,
  most of them to a faster threshold voltage.
- At the top, the layout tool's extraction read hold at the four ready pins 1.6 to 8.5 ps kinder
  than sign-off. OpenROAD's extractor with the kit's via resistances matched sign-off there to
  0.1 ps, and a last step mends those pins on it (``flow/common/pin_hold.tcl``): one buffer in
  front of each pin that misses hold, then threshold-voltage swaps of the repeaters there.
- The partition's mbist mode leaves the collar select free: held at 1 it held three gates'
  enables at 1, and the hand-off read-back's timer passed no clock through them (515
  unconstrained ends, CI's ``part_read_handoff``).

CI now judges stage slack at placement and after the ECO. At the tree step the partition's
antenna outputs read 15 ps short and the top's ready pins 12 ps short of hold, on layouts that
met both once routed; that step's figures are estimates and stay reported.

Tried and undone on the way, each on a layout at eight threads: the output gates hung straight
on the net above their leaf (port registers +33 ps from the mean); one BUFx24 or BUFx12f for all
16 output gates from one or two levels up (gates 37 ps early, their enables 12 to 16 ps short
at the tree step, or registers late); the enable OR copied once for each four gates (no gain);
ready kept 8 ps in hand on each side in the layout's constraints (a new placement, 214 ps of
insertion, -12.9 ps after the ECO); a hold margin of 10 ps in the top's ECO (it stopped at its
own setup reading).

Where it stands
---------------

The partition is signed off on main's form. ``signoff run signoff/bsx_part.toml --record`` on the
layout that main builds at ``690273b`` (a trial build and CI's clean clone gave bit-identical
final DEF files) printed::

    figures: bench_cycles_per_prb=157.06 synth_cells=55479 die_area_um2=35690 core_area_um2=34858
    cell_area_um2=8575.1 wire_length_um=3.4337e+05 power_mw=117.57 period_ns=0.7407
    setup_slack_ns=0.012243 hold_slack_ns=0.008701 timed_endpoints=76091 exceptions=11
    SIGNOFF PASS bsx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

After, by group (``scripts/power_breakdown.py`` on that run; estimates, as above):

==========================================  ===========  ===========
Group (mW)                                  Release 1.1  ``690273b``
==========================================  ===========  ===========
memories, specified figure                  55.000       55.000
memories, their views                       49.235       20.293
clock tree buffers and inverters            6.348        6.919
clock gates                                 0.083        0.218
register clock pins (estimate)              11.481       9.286
registers, the rest                         7.494        7.509
combinational logic                         18.320       17.607
hold buffers                                0.518        0.738
partition                                   148.480      117.571
==========================================  ===========  ===========

The partition is 30.9 mW (20.8%) under release 1.1 and 21.4 mW under its 139.0 mW goal; 28.9 mW
of the gain is the memories' clock pins. Leakage outside the memories is 0.14 mW (SLVT 0.12).
Cells: 62,233 a partition (SLVT 14.61%, hold buffers 3.26% of cell area; CI's ``part_cells``).
Port registers at SS: 185.7 to 207.7 ps after the clock pin, -7.6 to +14.4 ps from the mean.

The top on that partition passed sign-off's slack and electrical checks (trial ``power-top-18``,
bit-identical to CI's build): setup 0.0 ps at the head latch of scan chain 32 as in release 1.1,
hold +1.7 ps at FF. The last hold step put a buffer in front of the ready pins of ``u_part1``
and ``u_part2`` (-1.2 and -2.0 ps on OpenROAD's extraction) and swapped four repeaters' flavour,
which left ``u_part0`` to ``u_part2`` at +2.5 / +16.0, +5.2 / +9.1 and +3.0 / +8.9 ps of hold and
setup by its own reading; ``u_part3`` met its 2 ps target before the step.
The top's full sign-off on the CI layout was running when this was written.

Not run on main's form: ``make signoff`` on a clean checkout, the release runs
(``signoff run --release``), the hand-off views' release record, and the top's flat timing
(``make flat-timing``). CI's clean-clone run at ``690273b`` passed 53 of 53 steps.
Not done: threshold-voltage recovery and downsizing after routing (leakage outside the memories
is 0.14 mW a partition), and hold buffers replaced by skew (0.74 mW in all).
