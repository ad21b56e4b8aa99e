Partition routing and final layout
==================================

The partition is routed on M2 to M6 with the clock tree on M5 and M6. Global
routing repairs the electrical rules and then setup and hold on its own wire
estimate, at the slow and the fast corner. Decap and filler cells (RVT only) fill
the rows before detailed routing. The final database is extracted with the
platform's rules, and the stage report reads those parasitics once for each corner
and the level's constraints again, as sign-off does.

Runs
----

Route-1 took the placement before the scan chains were stitched (place-7) to GDS.
Its first detailed route left 688 violations, one on each partition pin::

    violation type: Width Table
        srcs: net:ant_data[0]
        bbox = (0.1320, 0.0000) - (0.1800, 0.1920) on Layer M5

M5 allows only the widths of its width table (0.024, 0.12, 0.216 um and up), and
the pins were drawn 0.048 um wide. With 0.024 um pins the route closed with no
violation, and the floorplan check still passes.

Route-2 is the same flow on the stitched placement (place-8). Sign-off then failed
its electrical check on the scan outputs::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

Stitching runs after global placement, where the flow has already buffered the
ports, and it puts the test mode gate of each chain straight on its scan_out pin.
A step ahead of placement repair now puts a BUFx4f at each of those pins
(place-9). Route-3 is that placement with the tree of cts-7 (part_cts.rst), and
route-4 the same with the root buffer beside the clock pin and ICGx3 SLVT clock
gates (cts-11), which is the layout kept. Route-5 added wide trunk wires to route-4
and was set aside.

=======  =========  =============  ========  =========  ==========  ========  ===========
Run      placement  stage          WNS (ps)  TNS (ps)   hold (ps)   overflow  DRC
=======  =========  =============  ========  =========  ==========  ========  ===========
route-1  place-7    global route   -10.7     -1,594.6   15.8        0
route-1  place-7    final          -3.6      -64.0      9.7                   0
route-2  place-8    global route   -17.5     -4,888.4   10.0        0
route-2  place-8    final          -3.0      -43.1      8.5                   0
route-3  place-9    global route   -2.1      -13.7      10.0        0
route-3  place-9    final          +5.0      0.0        7.4                   0
route-4  place-9    global route   -8.9      -1,997.1   10.0        0
route-4  place-9    final          -1.7      -22.4      8.5                   0
route-5  place-9    global route   -35.6     -14,926.8  2.8         0
route-5  place-9    final          -9.1      -30.6      7.4                   0
=======  =========  =============  ========  =========  ==========  ========  ===========

Global routing ends each run with no overflow, after its extra rounds (route-4:
10,194 tracks short after the first routes, 8 after the reroute, none at the end;
the tightest gcell is at 87%). Detailed routing of route-3 went from 3,444
violations in its first round to none in the sixth. The worst final paths of every
run are antenna outputs, whose budget counts from the mean arrival, so a slice
register clocked after the mean loses that time. The flow reads the platform's
extraction and sign-off its own, and sign-off found 5 to 14 ps more setup slack on
every routed run.

Sign-off of the routed layouts
------------------------------

Each routed layout was judged by ``signoff run signoff/bsx_part.toml --only
slack,electrical``, which extracts its own parasitics and reads every mode at
SS, TT and FF.

=======  =================  ================  ==========================
Run      setup slack (ps)   hold slack (ps)   electrical
=======  =================  ================  ==========================
route-1  +8.1               +11.8             pass
route-2  +2.3               +8.1              fail, 8 scan outputs
route-3  +3.9               +6.6              pass
route-4  +12.3              +8.2              pass
=======  =================  ================  ==========================

Route-4 holds 63,546 cells (8,694 um2 without taps, decap and filler) and fills
68% of the core with the memories. Decap and filler fill the rest of the rows. Its layout is shown in
doc/images/bsx_part_routed.png, drawn by ``make picture LEVEL=bsx_part
PICTURE_OF=final PICTURE_RESOLUTION=0.8``.

Not checked
-----------

The route stage's own slack is read from global routes and is pessimistic against
the extracted layout by 7 to 14 ps. Antenna rules were checked by the router only.
The timing views and abstract were written from route-4, but the top has not yet
been placed on them.
