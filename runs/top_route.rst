Top-level routing and final layout
==================================

The top is routed on M2 to M7, with the clock trees on M5 to M7, above the
partitions' M6 supply pins and below the M8 and M9 mesh. Global routing keeps a
fifth of each layer in reserve (the platform keeps a quarter), and is followed by
repair of the electrical rules, then setup and hold at the slow and the fast
corner on the global routes (``route_repair.tcl``). Decap and filler fill the
rows before detailed routing, decap first, so that the router sees them. The
final database is extracted with the platform's rules and streamed with the
partition's GDS (``build/bsx_part/final.gds``) into ``build/bsx_top/final.gds``.
The kit memories have no layout of their own and stay empty in the stream, as
the platform allows for them.

The router reads a copy of the partition abstract (``part_access.py``). The
abstract blocks M1 to M6 over the whole block, pins included, and the router
found no access point on any of the 2,752 partition pins::

    [ERROR DRT-0073] No access point for u_part0/ant_ready (bsx_part). 2752 pins have none

The copy leaves each pin open on M5 with the 72 nm wide-wire spacing around
it, and leaves M6 open in a band as deep as those openings along the north and
south edges, where the via onto a pin lands. Sign-off's macros check compares the
layout with that copy (``part_lef`` in ``signoff/bsx_top.toml``). The partition's
own wiring is assumed to keep 72 nm from its pins on M5 and clear of the outer
264 nm of M6, which only a DRC run on the merged GDS can confirm.

Runs
----

Route-1 stopped at pin access as above. Route-2, with the copy, ended global
routing one track over on one gcell edge at the east edge of the broadcaster's
region, where the legalizer had piled up the cells that it keeps out of the
region. The region overlapped the broadcast registers' regions. It now stands
above them, as the floorplan notes intend, and route-3 had no overflow. Its
detailed route ended with 2,060 violations, one on each antenna pin::

    Violations left: 2060 Width Table on M7.
      5 at ( 5.74 0.00 ) - ( 7.09 0.19 ): more nets than tracks

M7 takes only the widths of its width table (32, 160, 288 nm and up), and the
antenna pins were drawn 64 nm wide. At 32 nm route-4 closed with no violation.

The first sign-off of route-4 (placed abstract, no partition views) failed shift
mode only. Core_rst_n reached its synchronizer's asynchronous pins 68 ps short of
removal, and 378 crossings between core_clk and apb_clk missed hold by up to
203 ps, because the apb tree came 250 ps before the core tree. The flow's mode
now holds core_rst_n back from the synchronizers by 120 ps, and the apb tree is
delayed to the core tree (``runs/top_cts.rst``). Route-5 then missed shift hold by
3 ps on eight endpoints.

Route-6 is the first layout on the partition's views. Its sign-off failed the
partition scan hops in the functional modes, where test_mode is 0 and the
partition gates each scan output with it (``scan_out_gate_N``, an AND2 on the
chain's last lockup latch, in the partition's final netlist), and scan_in reaches
only the SI pin of a chain's first flop. The partition's view keeps both arcs,
so these hops are now false paths in func, mbist and tap. Route-7 then left
the handshake synchronizers' first stages 65 ps short of hold in shift mode,
where the two trees' derated arrivals at a launching and a capturing register lie
up to 110 ps apart; the flow's mode now holds those paths to 130 ps of data delay.

Route-8 is the final layout. Global routing ended with no overflow (tightest
gcell 105% of what detailed routing fills, none of the die above), and detailed
routing with no violation.

=======  ==============  ========================  ========  =========  ========  =====
Run      partition view  timing from               WNS (ps)  hold (ps)  overflow  DRC
=======  ==============  ========================  ========  =========  ========  =====
route-2  none            router                                         1         0
route-3  none            router                                         0         2,060
route-4  none            sign-off, extracted       +70.0     -202.8     0         0
route-5  none            sign-off, extracted       +49.1     -3.0       0         0
route-6  route of pback  sign-off, extracted       -1,009.2  -40.4      0         0
route-7  route of pback  sign-off, extracted       -150.3    -65.4      0         0
route-8  route of pback  global route estimate     -1.7      -11.4      0         0
route-8  route of pback  sign-off, extracted       -121.7    -27.1      0         0
=======  ==============  ========================  ========  =========  ========  =====

Route-8 in figures: 25,579 standard cells of 3,586.7 um2 apart from fill and taps,
406,866 decap and filler cells, 792 hold cells (67.7 um2, 1.89% of the cell area),
2,934 SLVT cells (11.5%), 275,160 um of signal wire (17,108 um on M7) and
256,819 vias. The cell figures come from ``make check-cells`` on ``final.def``.

Sign-off of route-8
-------------------

``signoff run signoff/bsx_top.toml --only slack,electrical`` on route-8's
``final.def``. Electrical passed all 31 items. Slack by mode and corner, in ps:

========  ==============  ==============  ==============
Mode      SS setup, hold  TT setup, hold  FF setup, hold
========  ==============  ==============  ==============
func      +1.1, +1.8      +109.4, -15.5   +156.5, -27.1
shift     -121.7, +1.8    +12.6, -15.5    +89.0, -27.1
capture   +21.7, +1.8     +109.4, -15.5   +156.5, -27.1
mbist     +1.1, +1.8      +109.4, -15.5   +156.5, -27.1
tap       +1.1, +1.8      +109.4, -15.5   +156.5, -27.1
========  ==============  ==============  ==============

Two misses remain, both listed in ``signoff/pending``:

- Hold into the partitions' ant_ready pins at FF (u_part3 -27.1, u_part2 -14.5,
  u_part1 -12.1, u_part0 -8.5 ps) and TT (u_part3 -15.5 ps, two more within
  3 ps). Ant_ready may change from 0 to 410 ps after the mean, and the
  partition's view asks for 71.7 ps of setup at SS and 79.3 ps of hold at FF at
  its pin, with some 40 ps of derated spread between the reference register and
  a partition's pin on top. Setup at SS keeps 35 ps at u_part3, less than the
  hold cells for 27 ps at FF would take there.
- Shift-mode output setup from u_part3's scan outputs to scan_out[24] to [31] at
  SS, -121.7 ps on 21 endpoints. The chains end on falling-edge lockup latches,
  which leave half the 5 ns period less the 2 ns output budget, and the scan pins
  stand on the west edge, 600 um from u_part3::

      2.7877 v u_part3/core_clk (bsx_part)
      3.1043 ^ u_part3/scan_out[2] (bsx_part)
      ...
      4.0178 ^ scan_out[26] (out)

Power and drop
--------------

``signoff run signoff/bsx_top.toml --only power,ir`` on route-8. Power passed
(44.1 mW on the bench's sustained workload, activity from a run without cell
delays, the memories at their ``power.macro_mw``), and static drop failed against
the top's share of 1.6%::

    fail drop/VDD: 2.5709 % (at most 1.6), 18 mV at clkbuf_7_2__f_core_clk (37.746, 358.83)
    fail drop/VSS: 2.8724 % (at most 1.6), 20.1 mV at clkbuf_7_2__f_core_clk (37.746, 359.1)

The average drop on VDD is 1.0 mV, so this is one spot, the rows just west of
and above the beam-list memory. Its current comes down from the M8 row at
y = 375 um through M7 and the M5 straps at x = 44.8 and 50.2 um, which also feed
the memory's M4 rails (3 mW each by ``power.macro_mw``). Not mended: denser M5
and M6 straps around the memories, or M8 straps closer than the bumps' 50 um
there, are the next things to try. The drop was not run again on route-9.

Not run
-------

The full sign-off was not run (memory): DRC, LVS, routing, antenna, grid, clocks,
sdc, equivalence and the rest of the groups are unchecked on this layout. The
typical view of the partition, which sign-off needs for TT, was written from the
partition's final database with the partition run's own view script for this
run; the partition's flow writes only the slow and fast views.
