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

Where it stands
---------------

Release 1.2 is not built or signed off. The RTL and flow of this commit carry changes A to F
with the output gates open whenever the register is free, and no power run has measured that
form. Sign-off's slack on the last layouts of the partition and of the top, each with
``--only slack,electrical``:

=============================================  ===============================================
Layout                                         Sign-off slack
=============================================  ===============================================
partition, output gates closed by beat         -2.7 ps setup at SS, ``ant_ready`` to 11 output
                                               gate enables
partition, this commit's RTL                   -3.0 ps setup at SS, ``dw_data[35]`` to
                                               ``write_data[35]``, behind eight hold buffers
partition, the same with a repair margin       -3.5 ps setup at SS, ``ant_ready`` to
of 5 ps                                        ``spare_valid`` through a hold buffer
top of the fold, on release 1.1's partition    -11.2 ps hold at FF, ``ant1_ready`` to
                                               ``u_part1/ant_ready`` (2 endpoints)
=============================================  ===============================================

Every miss is at a port of the partition whose setup and hold windows meet: the ready pin and
the dictionary-write inputs, where hold repair takes most of the setup margin. The top of the
fold misses at the ready pin of ``u_part1`` with the partition of release 1.1, which passed there
in release 1.1, so the window follows the top's clock tree and pin branches as much as the
partition. The global-route estimate read that hold 4.8 ps kinder than sign-off
(-6.4 against -11.2 ps), and the setup on the same pin was +27 ps at that stage.
A trial that buffers the clock of each register that ``ant_ready`` reaches when it is more than
10 ps ahead of the mean (``spare_valid`` was 28 ps ahead) did not complete its layout.
No full sign-off, power run of this commit, make signoff or release run was made.
