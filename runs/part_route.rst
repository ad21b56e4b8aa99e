Partition routing and final layout
==================================

The partition is routed on M2 to M6 with the clock tree on M5 and M6. Global
routing repairs the electrical rules and then setup and hold on its own wire
estimate, at the slow and the fast corner. Decap and filler cells fill the rows
before detailed routing, in every flavour, because a gap takes fill of its
neighbours' implant. The final database is extracted with the platform's rules,
and the stage report reads those parasitics once for each corner and the level's
constraints again, as sign-off does. The views for the top are written from the
final database: the LEF abstract, and a Liberty view for the slow and for the fast
corner, each in a session of its own from the constraints without their driving
cells.

Runs
----

Route-1 took the placement before the scan chains were stitched (place-10) to GDS.
Its first detailed route left 688 violations, one on each partition pin::

    violation type: Width Table
        srcs: net:ant_data[0]
        bbox = (0.1320, 0.0000) - (0.1800, 0.1920) on Layer M5

M5 allows only the widths of its width table (0.024, 0.12, 0.216 um and up), and
the pins were drawn 0.048 um wide. With 0.024 um pins the route closed with no
violation, and the floorplan check still passes.

Route-2 is the same flow on the stitched placement (place-11). Sign-off then failed
its electrical check on the scan outputs::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

Stitching runs after global placement, where the flow has already buffered the
ports, and it puts the test mode gate of each chain straight on its scan_out pin.
A step ahead of placement repair now puts a BUFx4f at each of those pins
(place-12). Route-3 is that placement with the tree of cts-7 (part_cts.rst), and
route-4 the same with the root buffer beside the clock pin and ICGx3 SLVT clock
gates (cts-11). Route-5 added wide trunk wires to route-4 and was set aside.

The full sign-off of route-4 then failed its static drop, 3.2% on both nets
against 0.8%, in the channel between bank B macro 2 and bank A macro 3::

    fail drop/VDD: 3.2194 % (at most 0.8), 22.5 mV at hold9547 (120.987, 70.47)

The M5 straps stood every 5.4 um, and the pair nearest that 5.8 um channel fell
within 1 um of a macro, where the rows and their rails end. The channel's rails
therefore met no M5 strap, and its cells drew their supply along 84 um of rails
and M3 from the channel's ends. Route-6 (place-13) puts the M5 straps every 2.7 um,
which cured VDD, but every fourth VSS strap then lay on an M3 strap of VDD, which
blocked its rail vias (VSS 3.44%). Route-7 (place-14) moves the M5 straps by
0.6 um, clear of the M3 straps, and both nets then have rail vias in every channel.

=======  =========  ============  ========  =========  =========  ========  ===
Run      placement  stage         WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC
=======  =========  ============  ========  =========  =========  ========  ===
route-1  place-10   global route  -10.7     -1,594.6   15.8       0
route-1  place-10   final         -3.6      -64.0      9.7                  0
route-2  place-11   global route  -17.5     -4,888.4   10.0       0
route-2  place-11   final         -3.0      -43.1      8.5                  0
route-3  place-12   global route  -2.1      -13.7      10.0       0
route-3  place-12   final         +5.0      0.0        7.4                  0
route-4  place-12   global route  -8.9      -1,997.1   10.0       0
route-4  place-12   final         -1.7      -22.4      8.5                  0
route-5  place-12   global route  -35.6     -14,926.8  2.8        0
route-5  place-12   final         -9.1      -30.6      7.4                  0
route-6  place-13   global route  -2.0      -31.5      10.0       0
route-6  place-13   final         +3.2      0.0        9.5                  0
route-7  place-14   global route  +3.7      0.0        10.0       0
route-7  place-14   final         +0.3      0.0        9.0                  0
=======  =========  ============  ========  =========  =========  ========  ===

Global routing ends each run with no overflow, after its extra rounds (route-7:
4 tracks short after the reroute, none at the end; the tightest gcell, in the same
channel, is at 96%). Detailed routing of route-3 went from 3,444 violations in its
first round to none in the sixth. The worst final paths of every run are antenna
outputs, whose budget counts from the mean arrival, so a slice register clocked
after the mean loses that time. The flow reads the platform's extraction and
sign-off its own, and sign-off found 5 to 14 ps more setup slack on every routed
run.

Sign-off of the routed layouts
------------------------------

Each routed layout was judged by ``signoff run signoff/bsx_part.toml --only
slack,electrical``, which extracts its own parasitics and reads every mode at SS,
TT and FF, and route-6 and route-7 by every layout and timing check.

=======  ================  ===============  =============================================
Run      setup slack (ps)  hold slack (ps)  other checks
=======  ================  ===============  =============================================
route-1  +8.1              +11.8            electrical passes
route-2  +2.3              +8.1             electrical fails on 8 scan outputs
route-3  +3.9              +6.6             electrical passes
route-4  +12.3             +8.2             full run, see below
route-6  +5.1              +8.2             static drop of VSS 3.44%, the rest passes
route-7  +12.8             +8.9             all 18 pass, drop 0.70% (VDD) and 0.61% (VSS)
route-8  +2.9              +7.6             electrical passes, port buffers included
=======  ================  ===============  =============================================

The one full sign-off ran on route-4 (build/signoff-part). It passed 24 checks,
among them slack, electrical, clocks, routing, DRC, LVS, equivalence, the RTL
proof and power (148.5 mW), and failed three::

    FAIL  gatesim      0 of 12 items passed
    FAIL  ir           0 of 2 items passed
    ERROR record       0 of 1 items passed

The bench fails on the synthesized netlist exactly as on the final one, from every
start state, so that fault lies before layout and was not analysed here. The drop
was cured in route-7 as above, and sign-off's layout and timing checks of route-7
(build/signoff-part-final: placement, structure, grid, LVS, equivalence, macros,
electrical, parasitics, slack, corners, routing, power at 150.2 mW, IR drop,
exceptions, constraints, clocks, SDC and DRC) all pass. The drop of VDD leaves
0.1 points under its limit. runs/signoff.csv has no row for the partition yet,
which only a full run with ``--record`` writes.

Route-7 is the layout kept. It holds 64,954 cells (8,835 um2 without taps, decap
and filler) and fills 68% of the core with the memories. The own checks pass on
it: SLVT cells are 14.5% of all (limit 32%), the 5,429 hold buffers 5.1% of the cell
area (limit 7%), the floorplan check passes, and the slack check passes at the tree,
global route and final stages. Its layout is shown in
doc/images/bsx_part_routed.png, drawn by ``make picture LEVEL=bsx_part
PICTURE_OF=final PICTURE_RESOLUTION=0.8``.

Route-8 comes from the same RTL with one change to placement repair. Timing-driven
placement had left a load of ant_ready on the input pin beside the port's buffer, so
that sign-off's electrical check found logic on the port with no buffer in front of
it. The repair after placement now moves every load of a data input's pin behind
that pin's buffer and keeps the net from later repair (``place_repair.tcl``). The
flow's own final figures are -1.0 ps of setup (13.1 ps in all) and +8.1 ps of hold,
and ``--only slack,electrical`` reads +2.9 ps and +7.6 ps with every electrical item
passing. It has 65,269 cells of 8,831.7 um2. The top was built on the views of
route-8 from here on.

Netlist simulation
------------------

The bench failed on the synthesized and the final netlist alike (route-4) because its
antenna monitors read the output slice while the partition's reset pin was still low.
The netlist starts with random register states, and the slice's valid output was
random until the reset reached it. The interface specification leaves the outputs
undefined while a domain's reset pin is low, so the bench's receivers now ignore
them until the pin rises. ``signoff run signoff/bsx_part.toml --only bench,gatesim`` on
route-8 then passed the bench on the RTL (9 runs) and every netlist run (12 of 12) on
the synthesized and the final netlist.

Sign-off of route-8
-------------------

``signoff run signoff/bsx_part.toml --record`` on route-8 (eight threads, about 20
minutes) ended with::

    SIGNOFF PASS bsx_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first full run a few minutes before failed only its record check, on the pending row
that had stood for the missing record; the row was removed and the run repeated. Setup
slack is +2.9 ps and hold +7.6 ps over every mode and corner, the static drop passes its
0.8% share, power is 148.7 mW on the sustained workload, and mutants are caught at 93.3%
(all) and 80.0% (control). Lines from its report::

    ir drop/VDD 0.50743 % (at most 0.8), 3.55 mV at clkbuf_2_0_0_core_clk (81.864, 29.97)
    ir drop/VSS 0.48814 % (at most 0.8), 3.42 mV at clkbuf_2_0_0_core_clk (81.864, 30.24)
    power total 148.7 mW on the run test=workload, mode func, corner TT
    lvs opens 0 of 72024 nets open

The paths that touch the memories rest on their typical-only
views, so those slacks and the power and drop figures are estimates. The figures stand in
runs/signoff.csv. The partition's own targets outside sign-off are met but one: the clock
insertion to the port registers (175.5 to 189.3 ps against 150 ps) stays listed.

Route-9
-------

The top's first full sign-off found ten shorts between neighbouring partition pins
(``runs/top_route.rst``): the partition's router had run M6 wires along its north
edge inside the band where the top lands on the M5 pins from M6. Route-9 is route-8
with M6 blocked within 0.5 um of each edge that has pins, set before global routing
(``pin_bands.tcl``), so placement and the clock tree are route-8's. The flow's own
final figures are -1.2 ps of setup (21.4 ps in all) and +8.0 ps of hold, 65,252 cells.

``signoff run signoff/bsx_part.toml --record`` on route-9 (eight threads, 40 minutes
beside a CI run) ended with::

    SIGNOFF PASS bsx_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    drop/VDD 0.50729 % (at most 0.8), 3.55 mV at clkbuf_2_0_0_core_clk (81.864, 29.97)
    drop/VSS 0.488 % (at most 0.8), 3.42 mV at clkbuf_2_0_0_core_clk (81.864, 30.24)
    total 148.7 mW on the run test=workload, mode func, corner TT
    opens 0 of 72005 signal nets open

Setup slack is +4.6 ps and hold +7.6 ps, mutants are caught at 100% (all, 30 of 30)
and 90% (control, 18 of 20), and the figures in runs/signoff.csv are route-9's. The
clock insertion to the port registers is 175.5 to 190.1 ps and stays listed. Slack of
paths through the memories, power and drop rest on the typical-only memory views and
are estimates.

Not checked
-----------

Route-7 was not given a full sign-off run, only its layout and timing checks, so
gatesim, the bench, mutants and the RTL checks stand as run on route-4. The route
stage's own slack is read from global routes and is pessimistic against the
extracted layout. The kit has no antenna rules. Sign-off asks for a proof or an
assertion of the multicycle paths to the scan outputs (bsx_part.sdc, lines 113 and
114), which this pass did not add. The top has not yet been placed on the views of
route-7.
