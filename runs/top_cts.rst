Top-level clock tree
====================

The core_clk port stands on the west edge of the 700 by 415 um die, so the
register tree reaches the far end of the north strip and the far partition
about 300 ps after the port at SS. The tree builder balances the top's own
registers (3,831 sinks in eight levels, 9 ps of skew in its own estimate), and
everything else is joined to it by hand in the clock tree hooks of
``flow/bsx_top``:

- ``clock_prepare.tcl`` cuts the clock pins of the four memories and of the four
  partitions before the tree is built, since the builder would give them a macro
  tree of their own.
- ``macro_clocks.tcl`` drives each of those pins through a branch of BUFx12f
  repeaters, 80 um apart, from the tree net that comes nearest the pin's target.
  A memory's target is the mean arrival at the top's registers. A partition's
  target starts at the mean less its insertion delay and then moves to where the
  least of its worst setup and hold slacks, into and out of the partition, is
  largest. Every partition pin must lead the mean by 15 ps at each corner, which
  the plan's clock latency section asks for.
- Where the far partition would need its pin earlier than a branch from the port
  can deliver it, buffers go in ahead of the tree's root, for as long as the
  partitions' least slack gains by them. Port budgets count from the mean, so this
  delay costs the ports nothing directly, but it widens the derated spread between
  a port's reference register and the registers on its path.
- The apb_clk tree is delayed by the same cells until its mean meets core_clk's,
  because shift mode times the crossings between the two clocks as synchronous.
- ``clock_finish.tcl`` reads the constraints again with the tree marked built,
  repairs setup and hold at both corners, and ``clock_report.tcl`` writes the
  arrival at each partition and memory pin against the mean
  (``reports/.../clock_top.rpt``).

The partition's insertion delay is the rise value of ``max_clock_tree_path`` on
its clock pin in the slow view, at 20 ps of slew: 209.8 ps for the views of the
partition's route that were used here. Before the views existed, the clock tree
trial on the placed partition stood in (215 ps).

Runs
----

Top-cts-1 is the stock tree with the memories' pins hung afterwards on the
nearest leaf, with the placed partition abstract and no partition timing. The
reorder memories' pins lie up to 107 um from any leaf and were clocked late::

    slow   u_front.u_reorder.u_reorder_sram0.u_ram/clk     419.6  +117.0
    slow   u_front.u_reorder.u_reorder_sram1.u_ram/clk     453.9  +151.3

and u_part3's pin came 10.8 ps (SS) and 12.9 ps (FF) after the mean, because
nothing on the die is further from the port. Top-cts-2 puts the memories and the
partitions on branches of their own and adds three root delay buffers, so that
u_part3 leads the mean by 48.6 ps (SS) and 26.7 ps (FF), and the memories lie
within 31 ps of it.

The partition's views then made every path into and out of the partitions
timed. Top-cts-3 read -830.8 ps on scan_en, whose tree inside the partition
gives a setup time of 1.22 ns at its pin, and on the partitions' scan outputs,
which end on falling-edge lockup latches. Both hops are now bounded as shift mode
uses them (see the constraints). With the pins at the mean less the insertion
delay alone, the antenna ready inputs missed setup by up to 89 ps, since the
partition's own window on ant_ready (some 70 ps of setup at SS and as much hold
at FF at its pin) is narrow, so the pins are now placed by their slacks. An early version counted hold
margins as the stock repair does and padded every end that met hold narrowly,
which took 5,379 hold cells at the tree and 5,818 at global routing; the top's
repair steps now pass the layout tool's option for mending only the ends that
miss (``HOLD_REPAIR_ARGS`` in ``tools/tools.mk``).

Top-cts-4 is the final tree:

=================  =========  =========  ==================================
Pin                SS (ps)    FF (ps)    from
=================  =========  =========  ==================================
register mean      430.2      292.1      8 root delay buffers
u_part0/core_clk   -153.5     -98.6      clknet_2_0_0, 145 um, 2 repeaters
u_part1/core_clk   -159.9     -102.4     root delay, 371 um, 5 repeaters
u_part2/core_clk   -154.6     -96.0      root delay, 547 um, 7 repeaters
u_part3/core_clk   -140.4     -85.8      port, 724 um, 10 repeaters
desc memory        +4.3       +16.9
list memory        +16.2      +28.3
reorder memory 0   -18.4      +3.1
reorder memory 1   +31.0      +38.0
apb_clk mean       422.1      281.5      25 delay buffers
=================  =========  =========  ==================================

Partition pins are given against the register mean, so the partitions' port
registers come about 55 to 70 ps after the top's at SS. The figures are the
flow's, from placement parasitics after the tree's repair.

========  ==============  =========  =========  ==========  ===========  ==========
Run       partition view  WNS (ps)   hold (ps)  cell area   hold cells   root delay
========  ==============  =========  =========  ==========  ===========  ==========
cts-1     none            +15.2      +10.9      3,552.6
cts-2     none            +30.7      +9.2       3,486.7     309          3
cts-3     route of pback  -830.8     +2.7
cts-4     route of pback  -3.8       -22.2      3,547.7     564          8
========  ==============  =========  =========  ==========  ===========  ==========

The stage's remaining misses are the antenna ready inputs of the partitions
(setup and hold on the same paths), which global routing and the extracted
layout settle as told in ``runs/top_route.rst``.

Placement
---------

The clock tree starts from placement run top-place-17. Two changes to the
placement hooks came with it. The legalizer keeps other cells out of the
broadcaster's region, and moved drivers that the first repair had placed there
by up to 130 um, so setup is now repaired again on the legal placement
(``place_settle.tcl``). The pre-legalization repair aims 15 ps past the clock,
which closes the remaining full-adder path of the mask unit's beam count
(-6.3 ps otherwise). On the netlist before the parser fix the first change took
placement from -122.2 to +35.8 ps (top-place-16); top-place-17 is the merged RTL
at +14.4 ps setup and +10.5 ps hold.

Not checked
-----------

The tree's arrivals were not compared with a flat timing of both levels. The
skew at the partitions' own registers, and the ports' registers against the mean
(the sign-off check clocks), were not run.
