Partition clock tree
====================

The partition's tree is built by the layout tool from the clock pin at the middle
of the north edge, with BUFx24, BUFx16f and BUFx12f SLVT buffers, leaf clusters of
up to 64 registers within 40 um, and 60 ps of slew. Before the tree, the three
clock gates are placed at the centre of the registers they drive and sized to
ICGx3 SLVT, and the 13 memory clock pins are taken off the clock net. After the
tree, the root buffer is moved beside the clock pin, and each memory is clocked by
a BUFx12f of its own beside the nearest leaf that no clock gate feeds, hung on
that leaf's parent net. The constraints are then read again with the tree marked
built, so that the port budgets count from the mean arrival, and setup and hold are
repaired at the slow and the fast corner at once with a hold margin of 10 ps.

The clock latency budget of the design review (DR-8) allows at most 150 ps of
insertion to the port registers at the slow corner, and every port register must
lie within 37 ps of the mean arrival of all 8,465 flops at every corner. Port
registers are those that a port other than scan_en and test_mode reaches through
buffers and inverters alone (664 before the scan chains were stitched, 672 after,
most of them in the output slice along the south edge). Figures are midway between
early and late arrival, with the 5% derates of the constraints.

Attempts
--------

The trial (runs/part_cts_trial.rst) put the port registers 207 to 225 ps after
the pin with a tree of seven to eight levels. Each attempt below changes one idea
and builds the tree again on the same placed database, with the repair that
follows it. The figures are the flow's estimate from placement, at the slow corner.
The first set ran on place-10, before the chains were stitched.

=====  ====================================================  =========  ==============  ===========  =========
Run    Tree                                                  mean (ps)  port registers  from mean    setup WNS
=====  ====================================================  =========  ==============  ===========  =========
cts-1  BUFx12f/x8/x4f SLVT, wires at M5/M6 values            216.5      212.8 to 243.1  -3.8/+26.6   -24.4
cts-2  adds BUFx24 and BUFx16f SLVT                          219.7      216.2 to 241.8  -3.5/+22.1   -7.6
cts-3  SLVT inverters and buffers, picked by the tool        219.6      217.4 to 232.5  -2.2/+12.9   -8.8
cts-4  leaf clusters of 40 within 60 um                      228.8      225.2 to 253.9  -3.6/+25.2   -8.8
cts-5  160 um between tree cells                             216.5      212.8 to 243.1  -3.8/+26.6   -24.4
cts-6  BUFx24/x16f/x12f SLVT, 70 ps slew                     225.8      222.1 to 238.5  -3.7/+12.7   -9.0
cts-7  as cts-6, clusters of 64 within 40 um, 60 ps slew     216.7      210.8 to 223.5  -5.9/+6.8    +2.4
cts-8  own trunk: root, centre, quadrants, 16 tile taps      249.2      213.3 to 236.8  -36.0/-12.5  not run
=====  ====================================================  =========  ==============  ===========  =========

Larger and faster cells (cts-2, cts-3) do not shorten the tree, because the tool
keeps its levels and only sizes the cells in them. Larger clusters (cts-4) add wire
delay at the leaves, and a longer distance between tree cells (cts-5) changes
nothing, since no branch was limited by it. Clusters of up to 64 within 40 um
(cts-7) gave the least spread at the port registers, the best slack and 37 ps of
slew at a register against 61 ps in cts-6, and are kept.

The own trunk (cts-8) drives a BUFx24 at the pin, one at the centre and one in each
quadrant, and each quadrant feeds four tiles of 41.5 by 53.75 um. In each tile a
BUFx16f serves the free registers and a copy of each clock gate serves its own, and
the tool builds the tree below each tap. The trunk's stages are heavy, so each costs
far more than a stage of the tool's tree::

    clktrunk_root/Y (BUFx24)     29.2    38.4
    clktrunk_centre/Y (BUFx24)   56.6    95.1    52 fF over the H
    clktrunk_0_0/Y (BUFx24)      64.6   159.7    45 fF
    clktap_0_0/Y (BUFx16f)       49.8   209.5
    clkbuf_leaf_8/Y (BUFx12f)    29.9   239.5

The tool's tree reaches the centre in 52 ps against 95 ps here, and lighter trunk
stages would need as many levels as the tool's tree. The trunk was built by a
scratch script that is not kept in the flow.

The routed layout of cts-7 on the stitched placement (route-3) then showed where
the time goes, in sign-off's report at SS::

    core_clk (in)                            27.6     27.6   10.2 fF, 51 ps edge
    clkbuf_0_core_clk/Y (BUFx12f)            23.0     50.5
    u_column_gate.u_cell/GCLK (ICGx1 RVT)    36.0     86.5
    clkbuf_0__009811_/Y (BUFx12f)            23.5    110.0
    ...
    clkbuf_leaf_53__009811_/Y (BUFx12f)      34.7    212.5

The port's driver, a BUFx4 in the constraints, charged 10 fF of wire between the pin
and the root buffer, and the RVT x1 clock gate stood in front of two thirds of the
registers. The second set of attempts ran on place-12, the stitched placement, where
cts-7's settings give a mean of 224.0 ps and port registers at 221.0 to 232.2 ps.

======  ====================================================  =========  ==============  ===========  =========
Run     Tree (each with the settings of cts-7)                mean (ps)  port registers  from mean    setup WNS
======  ====================================================  =========  ==============  ===========  =========
cts-9   root buffer moved beside the clock pin                218.2      215.0 to 226.4  -3.3/+8.2    +4.5
cts-10  clock gates sized to ICGx2 SLVT                       213.5      207.7 to 221.9  -5.8/+8.4    +0.3
cts-11  root beside the pin, gates ICGx3 SLVT                 197.6      195.4 to 207.2  -2.2/+9.6    -6.9
cts-12  root beside the pin, gates ICGx5 SLVT                 200.3      197.9 to 210.7  -2.4/+10.4   -5.9
======  ====================================================  =========  ==============  ===========  =========

Cts-11 is kept. Its worst setup paths are antenna outputs, which close after
routing. A last attempt (route-5) routed every tree net that reaches no register
0.12 um wide on M5 and 0.16 um on M6, the next widths of their width tables. The
wider wires' capacitance cancelled their lower resistance at SS, and the port
registers spread further, so the rule is not used.

Routed figures
--------------

The wires of the routed tree are faster than the placement estimate, by 15 to 24 ps
at the mean. These are the flow's figures after extraction, for the final layouts
of part_route.rst, with the mean arrival in brackets. Route-6 and route-7 differ
from route-4 only in the power grid (part_route.rst), which moved the placement.

=======  ================  ============  ==============  ==========
Run      tree              corner        port registers  from mean
=======  ================  ============  ==============  ==========
route-1  cts-6, place-10   slow (207.9)  203.5 to 217.3  -4.4/+9.4
route-3  cts-7, place-12   slow (201.3)  193.8 to 206.6  -7.6/+5.2
route-4  cts-11, place-12  slow (179.0)  173.7 to 184.9  -5.4/+5.9
route-4  cts-11, place-12  fast (124.5)  121.3 to 131.7  -3.2/+7.2
route-5  wide trunk wires  slow (178.5)  166.1 to 185.7  -12.4/+7.2
route-5  wide trunk wires  fast (113.7)  106.3 to 118.7  -7.4/+4.9
route-6  cts-11, place-13  slow (179.7)  172.7 to 188.8  -7.0/+9.1
route-7  cts-11, place-14  slow (189.1)  181.0 to 201.1  -8.1/+12.0
route-7  cts-11, place-14  fast (133.9)  130.1 to 148.4  -3.7/+14.6
=======  ================  ============  ==============  ==========

Result
------

The port registers stay within 37 ps of the mean at both corners, but their
insertion misses the 150 ps budget. On the layout kept (route-7) it is 181.0 to
201.1 ps at SS, 31 to 51 ps over. The root at the pin and the faster clock gates
took 20 ps off on the same placement (route-3 to route-4), and the new power grid's
placement gave 10 to 16 ps of it back. The remaining cause is depth: 8,465 sinks on
a die of 166 by 215 um, fed from one pin at its edge, pass six stages of 20 to 50 ps
at SS, the longest where a stage drives 60 to 100 um of wire towards the south edge.
Cell sizes, clustering, an own trunk and wide wires did not remove a stage. The
budget has to be shared out again at the top, as the trial proposed, and the row
part_clock_insertion in signoff/pending carries the figure of route-7.

Not checked
-----------

A trunk with light stages and clock gate copies was estimated but not built. The
attempts cts-1 to cts-12 ran on one thread and the routed runs on four, and the
tree of cts-6 came out the same on both.
