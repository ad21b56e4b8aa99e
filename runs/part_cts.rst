Partition clock tree
====================

The partition's tree is built by the layout tool from the clock pin at the middle
of the north edge. Before the tree, the three clock gates are placed at the centre
of the registers they drive, and the 13 memory clock pins are taken off the clock
net. After the tree, each memory is clocked by a BUFx12f of its own beside the
nearest leaf that no clock gate feeds, and that buffer hangs on the leaf's parent
net. The constraints are then read again with the tree marked built, so that the
port budgets count from the mean arrival, and setup and hold are repaired at the
slow and the fast corner at once with a hold margin of 10 ps.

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
and builds the tree again on the same placed database (place-7, before the chains
were stitched), with the repair that follows it. The figures are the flow's
estimate from placement, at the slow corner unless marked.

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
keeps its levels and only sizes the cells in them. A stage costs 25 to 35 ps at
SS whatever the cell, and a sink reached from the north pin passes the port's
driver, a root buffer, a buffer near the centre, four levels of branching and the
leaf. Larger clusters (cts-4) add a level of wire delay at the leaves, and a longer
distance between tree cells (cts-5) changes nothing, since no branch was limited by
it. Clusters of up to 64 within 40 um (cts-7) gave the least spread at the port
registers, the best slack and 37 ps of slew at a register against 61 ps in cts-6,
and are kept.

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

The tool's tree reaches the centre in 52 ps against 95 ps here. Lighter trunk
stages would need as many levels as the tool's tree, so the trunk was not pursued.

Routed figures
--------------

The wires of the routed tree are faster than the placement estimate, by 15 to 24 ps
at the mean. These are the flow's figures after extraction, for the final layouts
of part_route.rst.

=======  ===========================  ============  ===============  ============
Run      Placement                    corner        port registers   from mean
=======  ===========================  ============  ===============  ============
route-1  place-7, chains not stitched  slow (207.9)  203.5 to 217.3   -4.4/+9.4
route-3  place-9, stitched             slow (201.3)  193.8 to 206.6   -7.6/+5.2
route-3  place-9, stitched             fast (126.6)  123.6 to 137.6   -3.0/+11.0
=======  ===========================  ============  ===============  ============

The mean arrival is in brackets. Route-1 was built with the tree settings of cts-6,
route-3 with those of cts-7.

Result
------

The port registers stay within 37 ps of the mean at both corners, but their
insertion misses the 150 ps budget by 44 to 57 ps on the routed layout. The cause
is depth: 8,465 sinks on a die of 166 by 215 um, fed from one pin at its edge, need
six to seven stages of 25 to 35 ps at SS, and the three different attempts above
(cells, clustering, an own trunk) did not remove one. The budget has to be shared
out again at the top, as the trial proposed. The row part_clock_insertion in
signoff/pending carries the figure of route-3.

Not checked
-----------

A trunk with light stages and clock gate copies was estimated but not built. The
attempts cts-1 to cts-8 ran on one thread and the routed runs on four, and the tree
of cts-6 came out the same on both. The clock
slew at typical, which sign-off limits to 60 ps, is judged only by the full
sign-off run.
