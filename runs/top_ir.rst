Static drop at the top with the partitions' current
===================================================

Since signoff 1.6d the drop analysis at the top counts each partition with the power of its own run (148.5 mW on route-14) and draws that current through the top's grid.
On top-route-28 the static drop failed on both nets, at 5.40% on VDD and 5.83% on VSS against the 1.6% that the specification leaves the top.

Cause
-----

The analysis gives a hardened block its current at one node in the middle of each supply pin shape.
The partition's abstract has each of its 40 M6 stripes a net as one shape, 164 um long and 0.288 um wide, so each partition's 212 mA came in at 40 nodes a net, all at the partition's middle.
The current file of top-route-28's run shows it: on every VDD stripe of u_part1 the node at x = 262.008 um feeds about 5.3 mA into the two stripe segments to the nearest M7 straps, 5 um away on either side, while the segments further out carry under 0.6 mA::

    M6,256.8800,116.0570,M6,262.0080,116.0570,2.526e-03
    M6,262.0080,116.0570,M6,267.6800,116.0570,2.705e-03
    M6,246.0800,116.0570,M6,256.8800,116.0570,4.826e-04
    M6,181.2800,116.0570,M6,192.0800,116.0570,4.039e-05

Such a 5 um stripe segment is 6.7 ohm, so about 18 mV of the 37.8 mV on VDD was in the stripe alone.
In the layout the partition's grid feeds each stripe from an M5 strap every 2.7 um, and the top's 15 M7 straps over a partition take the current out along the whole stripe.

Fix
---

The top's copy of the partition's abstract (``flow/bsx_top/part_access.py``) now gives each supply stripe as 61 pieces of 2.7 um, one M5 strap pitch, so the analysis draws the current where the partition's grid feeds the stripe.
The metal is unchanged.
A scratch run of the power grid generator on top-route-28's floorplan with whole stripes and with pieces built the same 1,240 M6 to M7 vias on u_part1, also with pieces of 0.9 um that fall under the straps, because the generator merges a pin's shapes.

With the partitions' current spread, the worst point of VSS on top-route-29 was a clock buffer in the north strip, 12.2 mV at (37.7, 360.7) um.
It stood on a row that the halo of the beam-list memory cuts short at x = 38.3 um, while the last VSS strap that the row reached stood at 33.7 um, so the buffer drew its current along 4.6 um of M1 and M2 rails.
Top-route-28 had the same spot at 16.0 mV at (37.7, 300.2) um, hidden under the partitions' figures.
The top's M5 straps now stand every 2.7 um, as in the partition, so no row runs more than 2.7 um past a strap of each net.

Results
-------

``signoff run signoff/bsx_top.toml --only slack,electrical,ir`` on each run, and the full run where named.

===============================  ============  =============  ==============
Figure                           top-route-28  top-route-29   top-route-30
===============================  ============  =============  ==============
static drop VDD                  5.40%         1.45%          1.13%
static drop VSS                  5.83%         1.749%         1.24%
worst point of VSS               u_part3       row end at     root delay
                                               the memory     buffer, west
partition nodes, VDD/VSS (mV)    37.8/40.8     6.5/7.7        6.5/7.7
slack, every mode and corner     pass          pass           pass
===============================  ============  =============  ==============

On top-route-30 the worst VDD point is the beam-list memory's node (7.9 mV) and the worst VSS point is a root delay buffer on the west edge (8.7 mV), 50 um from the nearest VSS bump.

The partitions' own drop (0.35% on VDD and 0.56% on VSS on route-14) comes on top of the top's figure, within the 2.4% that the two levels share.
The drop figures rest on the memories' typical-only views and are estimates.

Full sign-off from a clean checkout
-----------------------------------

``make signoff`` ran on a clean clone of commit ``8f695db`` with an empty build folder and eight threads.
It rebuilt both levels from the RTL, and their placements equal those of route-14 and top-route-30, which were built in place from the same files (the COMPONENTS sections of the final DEFs are identical).
The partition's full sign-off passed::

    SIGNOFF PASS bsx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's step stopped at once on a folder that an interrupted earlier run had left (``SIGNOFF ERROR: ... holds files that signoff did not write``).
The folder was removed and the same command, ``signoff run signoff/bsx_top.toml --record --out build/signoff/bsx_top -j 8``, ran again in the clone on the same layouts::

    PASS  slack        120 of 120 items passed, 584 s
    PASS  ir           2 of 2 items passed, 1196 s
    PASS  lvs          7 of 7 items passed, 1426 s
    PASS  drc          3 of 3 items passed, 3298 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS bsx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 59 minutes. Power is 638.3 mW with the four partitions, an estimate.
``runs/signoff.csv`` holds the figures that both runs recorded.

The own checks of the run passed (18 of 18 steps: route, legality, cells, scan, scan shift, four-state reset, MBIST through the TAP on both final netlists, clock latency and flat timing in every mode at SS and FF).
