Top-level placement
===================

The top was synthesized from the RTL at full size with the four partitions as
black boxes and placed at the slow corner (SS, 0.63 V, 100 C) with every flop
that has no asynchronous reset swapped to its scan twin, 5% derates
on cells and nets, 10% on the memories and 22 ps of setup uncertainty. Clocks
are ideal. The flow reads the merged mode of the constraints, in which
test_mode, scan_en and the MBIST collar select are free.

The partition has no abstract of its own yet. The top was placed with one
drawn from the partition's floorplan and pin script (166 by 215 um, M6 pins
spread along the north and south edges, M6 supply straps at 5.4 um), so the
positions of the antenna pins, and every figure on a path into or out of a
partition, are estimates. Those paths are untimed until the partition has a
Liberty view.

The last synthesis gave 18,893 cells (4,859 of them flops) and 10,829 um2 of
cell area, of which the macros' own views are not part. After placement the
top holds 23,435 cells and 3,468 um2 apart from taps and macros. About half
of the growth is the 2,254 port buffers, most of them on the 2,060 antenna
pins, and the rest is repair. Cells,
taps and macros fill 54% of the 288,089 um2 core, and standard cells fill 2.9%
of the north strip once its four memories are taken out.

Runs
----

The first run held the reset pins to a clocked budget of 40% in the flow's
mode. Through the test-mode bypass of the synchronizers core_rst_n then
reached every core register in 444 ps across the whole die::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_bcast0.part_bc_valid$_DFF_P_
        -458.2   slack (VIOLATED)

The bypass is used only while the ATE drives the pin. It is now timed as a
clocked input in shift mode, held inactive by case analysis in capture mode,
and bounded by one core period from the pin in the flow and the functional
modes. The second run then showed unsized drivers, since the stock placement
step repairs only slew and load::

    u_front.u_unpack.valid[0]  -> u_front.u_unpack.beam[1]   -86.8
    u_front.u_broadcaster.rd_en -> u_front.u_reorder.left[1][11]  -66.3
    u_mbist.collar_select      -> u_reorder_sram1.u_ram      -61.8

A setup repair before legalization closed these (run 3). Run 3 still placed
the antenna ports' buffers in the channel above the partitions, because no
rows were left below them, which sent each antenna net 230 um north and back.
Rows under the partition row are now kept, and the buffers stand over their
die pins.

That change moved the broadcaster, which was held in a region at the middle
of the row, away from the reorder macros it reads in the same cycle
(run 4)::

    u_front.u_broadcaster.rd_en (QN)                 72.5
    rebuffer4943/Y (INVx3_ASAP7_75t_SL)             328.6
    ...
    u_front.u_reorder.left[0][10]/D                 876.2
        -180.2   slack (VIOLATED)

The region now holds only the broadcaster's bc_* and dw_* output registers,
which feed the four copies of the broadcast registers, and leaves its read
side free beside the reorder macros. The credit counters then moved away
from the broadcast registers, and the credit pulse from u_bcast2 missed by 109 ps (run 5). Adding the
credit counters to the region closed the stage (run 6). The RTL then gained a
registered credit check (credit_ok), which that region split from its logic
(run 7, -92.0 ps). With the region back to the output registers alone, run 8
met the aim. Run 9 is run 8 with apb_rst_n timed as a clocked input in the
flow's mode, so that its removal at the synchronizer gets hold repair.

=====  =========  ============  =========  ==========  ======================================
Run    WNS (ps)   TNS (ps)      hold (ps)  cell area   worst path
=====  =========  ============  =========  ==========  ======================================
1      -458.2     -118,291.3    30.2       3,655.1     core_rst_n bypass
2      -86.8      -11,259.5     44.4       3,656.0     u_unpack.valid to beam
3      -4.7       -4.7          44.3       3,544.7     u_bcast2.cr_free to credit
4      -180.2     -3,038.3      15.1       3,332.4     broadcaster.rd_en to reorder.left
5      -108.9     -186.7        33.8       3,321.6     u_bcast2.cr_free to credit
6      26.5       0.0           47.2       3,332.7     (met)
7      -92.0      -1,136.3      47.9       3,466.2     broadcaster.credit_ok to chunk
8      -2.3       -2.3          46.6       3,496.4     u_bcast2.cr_free to credit_ok
9      -2.8       -2.8          5.1        3,468.0     u_bcast2.cr_free to credit_ok
=====  =========  ============  =========  ==========  ======================================

Runs 1 to 6 placed one netlist, runs 7 to 9 a later one. The aim of the stage
is a worst setup slack no worse than -37 ps (5% of the period).

Run 9 by mode and clock
-----------------------

Each mode's constraints were read on run 9's DEF, with wires estimated from
placement. Every mode's worst core_clk path is the one below, and every other
group meets in every mode.

========  ==============  ==============  ==============  ==============
Mode      core_clk setup  apb_clk setup   tck setup       worst hold
========  ==============  ==============  ==============  ==============
func      -3.0 (1 end)    1,634.3         9,368.4         46.1
shift     2,343.8         1,634.3         9,368.4         2.2 (removal)
capture   -3.0 (1 end)    1,634.3         9,368.4         5.1 (removal)
mbist     -3.0 (1 end)    1,634.3         9,368.4         31.8
tap       -3.0 (1 end)    1,634.3         9,368.4         31.8
========  ==============  ==============  ==============  ==============

TNS equals WNS wherever one endpoint fails. The removal figures are
apb_rst_n at u_reset.u_apb_sync, repaired after the clock tree. The remaining
path is a credit pulse that crosses 250 um from the broadcast registers of
partition 2 into the broadcaster's credit check::

    u_bcast2.cr_free$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)      162.1
    rebuffer5334/Y (INVx8_ASAP7_75t_L)                    414.9
    _30998_/CON (FAx1_ASAP7_75t_L)                        506.4
    u_front.u_broadcaster.credit_ok$_DFF_P_/D             697.4
        -3.0   slack (VIOLATED)

Run 10
------

Run 10 places the committed RTL on the partition's own abstract, written from
place-6 (pins on M5 at the partition's north and south edges), with the TAP
and the reset synchronizer stages kept out of scan (4,604 of 4,864 flops are
scan flops). The credit pulses are now registered a second time beside the
broadcaster, which removes the last failing path of run 9.

=====  =========  ============  =========  ==========  ======================================
Run    WNS (ps)   TNS (ps)      hold (ps)  cell area   worst path
=====  =========  ============  =========  ==========  ======================================
9      -2.8       -2.8          5.1        3,468.0     u_bcast2.cr_free to credit_ok
10     26.6       0.0           5.2        3,474.2     (met)
=====  =========  ============  =========  ==========  ======================================

Synthesis of run 10's netlist reported a worst slack of -797 ps with ideal
clocks, from the front end's clear register through the parser's fill count
into its input ready (u_front.clear to u_front.u_parser.in_ready), and took
the clock as out of reach for the whole level. Placement repair closed it, so
the RTL path is long but not beyond repair. It is the first RTL item for the
next pass, because a missed clock in synthesis lowers the quality of every
other path.

Run 15: synthesis no longer gives up the clock
----------------------------------------------

Placed again on this machine from the same commit, run 10's flow read -122.2 ps
and -2.5 ps of hold, on a path that run 10 did not show::

    u_bcast2.mb_done (SDFHx1 QN)        148.3
    rebuffer3457/Y (INVx1_ASAP7_75t_SL) 264.2
    rebuffer3456/Y (INVx3_ASAP7_75t_R)  389.5
    ...
    u_mbist.collar_select/D             817.9   -122.2 (VIOLATED)

The cause lay in synthesis, which had taken the clock as out of reach and
sized the whole level only for what it could meet, so that small changes gave
a different netlist. Its log named the latest path as running from test_mode,
and then, once that was bounded, from core_rst_n, into the parser's fill
registers. In the flow's merged mode both pins were bounded by one core period,
and in test mode they reach every core register through the reset
synchronizers' bypass, so synthesis took the reset fan-out as a core-clock
path. The bypass is used only in shift, which times core_rst_n at the 5 ns
shift period, and test_mode changes only between patterns. Both are now
bounded by the shift period in the merged mode, while scan_en keeps the core
period. The parser's fill level also became a thermometer that a take shifts
down and a beat shifts up, with the state choosing the take size and the late
go only choosing between taking and keeping, and the march engine's address
steps no longer share an add-subtract ripple chain.

===========================  ======================  ==========================
Figure                       run 10's flow, again    run 15 (commit 90076f4)
===========================  ======================  ==========================
synthesis, ideal worst       -731 ps                 -54.5 ps
synthesis estimate           clock out of reach      missed by 7 ps
placed WNS                   -122.2 ps               +43.2 ps
placed hold                  -2.5 ps                 +16.1 ps
cells after placement        23,754                  24,266
===========================  ======================  ==========================

Run 15's placement repair also fixes hold at the APB reset synchronizer,
whose removal check was 5.3 ps short with apb_rst_n arriving at no minimum
delay. The partition, which shares the march engine, placed at +16.8 ps setup
and +15.3 ps hold from the same commit, and its equivalence with the RTL
passed.

Early sign-off
--------------

The early sign-off on run 9's placed DEF passed every check that it runs::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  24 of 24 items passed
    PASS  sdc          49 of 49 items passed
    SIGNOFF PARTIAL bsx_top (not signed off): 5 passed

It notes 4,819 scan pins without a driver, since the top's chains are not
stitched yet, and no Liberty for bsx_part, so the partitions' paths and
unclocked pins were not judged.

Not checked
-----------

No clock tree, routing, parasitic extraction or drop analysis was run on the
top. The supply mesh and the bump sources in the sign-off configuration were
checked only for their vias over the partitions (5,453 between M6 and M7).
Port budgets on the antenna streams, the partition scan pins and the
broadcast, dictionary, credit and MBIST hops wait for the partition's timing
views. The fill settings (decap first) have not been exercised.
