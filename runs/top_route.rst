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
own wiring must keep 72 nm from its pins on M5 and clear of the outer 264 nm of
M6. The first full sign-off found the second assumption broken (top-route-19,
below), and the partition has kept M6 clear within 0.5 um of its pin edges since
route-9 (``flow/bsx_part/pin_bands.tcl``).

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

Route-10 to route-14
--------------------

These runs start from the partition built from main, whose views give 224.9 ps
of insertion at the core_clk pin, against 209.8 ps for the views of route-8.
Route-10 is route-8's flow on them, with the bracket in the scan port buffer
test of ``place_settle.tcl`` closed, which had stopped the flow at detailed
placement. Every figure below is sign-off's, from ``signoff run
signoff/bsx_top.toml --only slack,electrical`` (route-13 and route-14 also with
grid, power and ir) on each run's ``final.def``, unless a line says otherwise.

========  =====================================================================
Run       Change
========  =====================================================================
route-10  route-8's flow
route-11  the flow's mode times the partitions' scan hops by the shift budget;
          the partition pin search took the unbuffered hops for its worst slack,
          put one root delay buffer in and left u_part3's pin 8.5 ps after the
          mean; not signed off (the flow's global route estimate was -380.9 ps)
route-12  the pin search leaves the scan hops out; the hops stay on M6 and M7
route-13  M8 every 8.333 um; setup repair told to close the ends within reach
          and to widen late wires; scan_in to the APB domain held back by the
          reference latency as well
route-14  route-12's flow with M8 and M9 every 8.333 um
========  =====================================================================

Route-13's tree took one root delay buffer, against ten for route-12 and
route-14, because the pin search's least slack fell by 5 ps on the first one
and the search stops as soon as it gains nothing. Its scan outputs missed by
263.8 ps, and the hold bound on scan_in added so much delay that the same path
missed functional setup by 246.8 ps, so both changes were taken out again. A
further run with the close-reachable setting alone (route-15) stopped at one root
delay buffer as well and was not signed off.

==========================================  ==========  ==========  ==========
Sign-off slack (ps)                         route-10    route-12    route-14
==========================================  ==========  ==========  ==========
shift output setup, SS (u_part3 scan_out)   -190.0      -125.1      -131.8
shift output setup, TT                      -65.6       met         -6.2
ant_ready setup, SS (u_part3)               -22.9       -41.1       -26.9
ant_ready hold, FF (u_part3)                -26.6       -5.1        -12.2
ant_ready hold, TT                          met         met         met
front end setup, SS (worst)                 met         -59.8       -27.8
scan_in[32] to APB SI, shift hold SS        -60.7       -66.5       -78.7
static drop VDD / VSS (%)                   2.51/2.71   not run     1.71/1.96
==========================================  ==========  ==========  ==========

Electrical passed all 31 items on every run, and grid all 7 on route-13 and
route-14.

Scan outputs in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's chains end on falling-edge lockup latches, so in shift mode the
hop to ``scan_out`` starts at the falling edge at the partition pin and must
arrive 2 ns (40% of 5 ns) before the next rising edge at the reference
register. From the pin's falling edge this leaves

    2500 - 2000 - 22 + (R - P) = 478 ps + lead

where R is the reference register's clock arrival and P the partition pin's.
The flow's mode bounded the hop by 850 ps from the pin (the bound of 1,146 ps
less the output delay of 296 ps that the tool takes off it), with no lead, and
the flow then saw 347 ps in the partition and 416 ps of wire as met. The
constraints now give the hop the same budget on the core clock: the check
moves to the second rising edge after the falling one, 1.5 periods on, against
an output delay of 1,111 - 500 = 611 ps, so that the tree's lead counts as in
shift mode. Before the tree the output delay allows for 100 ps of lead. In the
flow's mode route-10's path then reads -190.0 ps, as at sign-off.

===================================  ========  ========  ========
u_part3 to scan_out, SS (ps)         route-10  route-12  route-14
===================================  ========  ========  ========
R, reference register                392.2     431.2     434.3
P, u_part3 pin, falling              297.0     288.6     300.1
partition pin to scan_out            347.1     355.5     354.4
wire, buffers                        416 (10)  390 (16)  390 (16)
slack                                -190.0    -125.1    -131.8
===================================  ========  ========  ========

Route-14's worst path::

    2.8001 v u_part3/core_clk (bsx_part)
    3.1545 v u_part3/scan_out[5] (bsx_part)
    3.5441 v scan_out[29] (out)
    5.4343 ^ u_front.u_mask.partial[5][0]$_DFFE_PP_/CLK
    3.4123   output external delay
   -0.1318   slack (VIOLATED)

The hop runs some 770 um from the east end of u_part3's north edge to the west
edge, and repair buffers it at about 24 ps for every 48 um even on M6 and M7,
so the wire alone takes 390 ps. More lead would come only from more root delay,
and it would cost the ant_ready setup of the same pin ps for ps. The two slacks
add up to

    723 - 354.4 - 389.6 - D - (P_fall,late - P_rise,early) = -94.9 ps - (D - 21)

for route-14's figures, where D is the delay from the ant_ready port to the pin at
SS (21 ps with no hold cells) and the pin's late falling and early rising arrivals
lie 53 ps apart. Whatever the pin's clock, one of the two misses by at least
47 ps, unless the hop gets some 95 ps faster. Not mended.

Ant_ready window
~~~~~~~~~~~~~~~~

The paths were read with the partition's views, one corner loaded at a time as
sign-off does. With R the reference register's arrival, P the partition pin's
and D the delay from the port to the pin, all derated:

    setup at SS:  D_SS <= 740.7 - 410 - 22 - 63.7 - (R_SS - P_SS)
    hold at FF:   D_FF >= 99.5 + 10 - (R_FF - P_FF)

The partition asks some 63 ps of setup at SS but 99.5 ps of hold at FF, which
hardly changes between corners, and the reference register's arrival and the
pin's share no credit for a common path (the port paths report no
reconvergence pessimism), so 5% of each full clock path counts against the
window on both sides.

=========  ======  ======  ======  ======  ======  ======  ============
route-10   R_SS    P_SS    D_SS    R_FF    P_FF    D_FF    slack SS/FF
=========  ======  ======  ======  ======  ======  ======  ============
u_part0    392.2   176.8   21.2    229.5   134.5   10.0    +7.9/-3.7
u_part1    392.2   182.9   45.3    229.5   144.8   18.5    -9.5/-6.5
u_part2    392.2   188.9   45.3    229.5   154.2   18.5    -2.9/-16.2
u_part3    392.2   244.0   119.7   229.5   196.6   49.9    -22.9/-26.6
=========  ======  ======  ======  ======  ======  ======  ============

At u_part3 hold needs 76.6 ps at FF and setup allows 96.8 ps at SS, a ratio of
0.79. The best buffer of the kit keeps 0.72 of its SS delay at FF (CKINVDCx20,
SLVT; BUFx12f and BUFx16f SLVT 0.65 to 0.66, the HB cells 0.49 to 0.59), and
the derates take this to 0.65, so no cell fits. Moving the pin trades the two
sides at the ratio of the clock cells, about 0.6, and root delay moves R at the
same ratio, so neither opens the window. It would open only with about 70 ps of
wire on the ready net whose delay stays the same at every corner, to within
5 ps, which the router does not hold. The cause lies in the partition, whose
insertion delay of 225 ps (pending row part_clock_insertion, budget 150 ps) sets
the hold it asks at its pin. Left as it is: the flow's pin search and hold repair
decide the split, and route-14 misses by 27 ps of setup and 12 ps of hold at
u_part3.

Static drop
~~~~~~~~~~~

On route-10 the drop was 2.51% (VDD, at the beam-list memory) and 2.71% (VSS, at
the clock branch buffers by the core_clk port), and about 10,000 cell pins west
of the small memories were over 1.6%. The largest currents there ran along the
M8 rows at the bump rows, 50 um apart for each net, and down M7 straps up to
25 um to the rows. M8 and M9 now alternate the nets every 8.333 um, so every
bump still stands on a row and a column of its own net. The first try, with a
pitch of 16.666 um, drifted the top VSS row 15 nm under the bump at
(50, 400), which sign-off then found on no wire; the pitch is now rounded up.

======  ==========  ==========  =====================================
Run     VDD         VSS         largest drop
======  ==========  ==========  =====================================
10      2.51%       2.71%       list memory, clkbuf_branch__u_part1_0
13      1.78%       not run     list memory (M8 only)
14      1.71%       1.96%       list memory, clkbuf_branch__u_part2_0
======  ==========  ==========  =====================================

On route-14 only 8 VDD pins (both small memories and one clock buffer beside
them) are over the limit, but some 1,000 VSS pins are, all in the cluster of
root delay, apb delay and branch buffers at x = 2 to 20 um, y = 335 to 377 um,
some 40 um from the nearest VSS bump column. Not mended: denser M7 straps there,
or the delay buffers spread along the edge, are the next steps.

Other misses found
~~~~~~~~~~~~~~~~~~

The top's chain 32 starts at the APB read register, and in shift mode scan_in[32]
reaches its SI pin through one buffer, 60 to 79 ps short of hold at SS. The
flow's mode holds the path to 130 ps with ``-ignore_clock_latency``, but the
input delay counts from the reference register, whose latency stays in the
arrival, so the bound is met with no delay at all. In functional mode the same
path is bounded by the core period from the reference register, and route-14
misses it by 48.7 ps of setup. Adding the reference latency to the hold bound
(route-13) broke that setup by 246.8 ps. Not mended. Route-12 and route-14 also
miss two front-end paths at SS (u_mask count -27.8 ps, u_reorder room -25.7 ps on
route-14), which route-10 met. The flow now chases the scan hop, which it cannot
meet, and repair goes by the worst end.

The picture ``doc/images/bsx_top_routed.png`` shows route-14's final layout.


Route-16 to route-19
--------------------

Route-16 is the merged flow of route-14 rebuilt from a clean build on the
partition's route-8. Route-17 starts chain 32 with a lockup latch on ``core_clk``
beside ``scan_in[32]``, since the tester's ``scan_in`` is timed on ``core_clk`` and
the chain's first flop is in the APB domain. The shift hold misses at that pin went
with it. Its shift outputs missed by more, since the flow still chased the hop.

Route-18 ends each partition chain at the top on an output stage beside its
``scan_out`` pin, a scan flop on ``core_clk`` that holds while ``scan_en`` is low
(``doc/integration.rst`` describes the chains).
The hop from ``u_part3`` then runs from the partition's falling-edge latch to the
stage's next rising edge, half a shift period, and the stage launches ``scan_out``
on a rising edge. The shift output misses at SS, TT and FF went, and with the
flow no longer chasing the hop, the front end's two misses were met as well.

Route-19 adds the pipelined beam count of the mask unpacker (its eight-operand sum
had missed by 79.2 ps on a build of route-17's flow) and a mesh of 2 um M8 rows and
M9 columns every 5 um, in place of 1.6 um every 8.333 um, because route-18's drop
sat in the west strip, whose nearest VSS bumps stand 50 um in::

    fail drop/VSS: 1.9429 % (at most 1.6), 13.6 mV at clkbuf_6_4__f_core_clk (37.746, 306.72)

972 VSS pins were over the limit, all within x = 0 to 40 um and y = 300 to 380 um,
against 8 VDD pins, which have a bump column 25 um from the edge.

==========================================  ==========  ==========  ==========  ==========
Sign-off slack (ps)                         route-16    route-17    route-18    route-19
==========================================  ==========  ==========  ==========  ==========
shift output setup, SS (u_part3 scan_out)   -153.1      -273.4      met         met
ant_ready setup, SS (worst partition)       -39.7       -103.2      -8.2        -28.3
ant_ready hold, FF (worst partition)        -1.1        met         -14.4       -27.7
scan_in[32] to APB SI, shift hold SS        -87.9       met         met         met
front end setup, SS (worst)                 not read    -79.2       met         met
static drop VDD / VSS (%)                   not run     not run     1.74/1.94   see below
==========================================  ==========  ==========  ==========  ==========

Electrical passed all 31 items on each run. The ``ant_ready`` window is the one miss
left in every mode. Its setup and hold misses on ``u_part3`` add to -56.0 ps on
route-19 and to -22.6 ps on route-18, so no move of the pin's clock can meet both,
and route-18 and route-19 only differ in where the flow's hold repair left them. The
cause is the partition's clock insertion, analysed for route-10 to route-14 above.

The placed top of route-19 reads -225.6 ps of setup on the hops into the output
stages, since the constraints that placement reads were written before the stitch
added the stages, so their multicycle applies from the clock tree on. The row
``bsx_top_place_setup_slack`` lists it.

Full sign-off of route-19
~~~~~~~~~~~~~~~~~~~~~~~~~

The first full sign-off of the top ran on top-route-19 with eight cores. After
1 h 45 min the kernel stopped it for memory, during DRC (311 of 587 windows done),
with 22 GB resident in the command's own process and two timing runs of other
layouts beside it. Every other group had finished:

=============================================================  ==================
Groups                                                         Result
=============================================================  ==================
lock, size, structure, design, equiv, rtl, grid, parasitics    pass
electrical, corners, bench, coverage, gatesim, mutants, power  pass
ir, exceptions, clocks, constrained, macros, sdc, routing      pass
slack                                                          open, ``ant_ready``
crossings                                                      fail, unlisted
placement                                                      error, no verdict
lvs                                                            fail, 10 shorts
drc                                                            stopped
=============================================================  ==================

The crossings were never listed at the top. Each handshake, the data it qualifies,
the reset pins' synchronizers, ``scan_in`` (held by ``scan_en``) and the test-mode
bypass of the core reset synchronizer now have a ``[[crossing]]`` entry, and the
group passes 14 of 14 on route-19. The bypass is an ``other`` entry that sign-off
does not verify: synthesis folds the bypass mux into the registers' reset gates,
so case analysis does not cut the arc from ``core_rst_n``, and the equivalence
checks with ``test_mode`` held at 0 are what show that no register takes the pin.

The placement check stopped inside the command's OpenROAD::

    RESULT 1 vector::_M_range_check: __n (which is 857) >= this->size() (which is 719)

Row 857, counted from the core's bottom edge, lies at y = 232.5 um, just above the
partitions, but the check's grid holds only the 719 rows that exist, since the top
has no rows across the partitions' band. Removing the 11 rows under the partitions
gave the same error against 707 rows. The layout tool's own ``check_placement``
passes on the same final database, so the item is listed as a fault of the command
(``bsx_top:placement:legal``), and ``make check-legal`` runs that check on each
level's final DEF in CI, with planted faults (a cell off its site grid, two cells
overlapping, a missing DEF).

LVS joined groups of neighbouring partition pins::

    fail shorts: 10 shorts: _04917_ to _04918_ to _04919_ to _04920_, _05376_ to _05394_ to _05395_ to _05396_, ...

``_04917_`` to ``_04920_`` are ``u_part1``'s ``mb_fail[0]`` to ``mb_fail[3]``, and
the second group its ``bc_first``, ``bc_chunk_len``, ``bc_beam[0]`` and
``bc_beam[1]``. The partition's own router had run 17 M6 segments along the north
edge inside the band that the access copy leaves open (``test_mode`` at
y = 214.928 um from x = 6.1 to 72.8 um, ``bc_beam[2]`` from 84.7 to 96.3 um), and
the top's landings onto the M5 pins overlapped them. Route-9 of the partition
blocks M6 within 0.5 um of each edge with pins before global routing, and a top
built on it passed LVS 7 of 7.

DRC had written 124 of its window reports when it stopped, with 118,747 items,
most of them ``V7.M8.AUX.2`` (40,634), ``V4.M5.AUX.2``, ``V5.M6.AUX.2``,
``V6.M7.AUX.2`` and ``V2.M3.AUX.2``. Sign-off judges them against a stock block's
classes only once every window has run, so no verdict exists.

Route-20
~~~~~~~~

Two attempts on the ``ant_ready`` window came before route-20, both on the
partition's side, where the ready pin fans out to the 514 enables of the output
register. With ready allowed 40 ps ahead of the partition's mean arrival in its
hold budget, the partition padded its shortest ready paths, and its view's hold
at FF fell from 40.1 to 29.2 ps (least table entry). The top on route-19's flow
then read -30.9 ps of setup and -17.8 ps of hold on ``u_part3``. The partition
itself missed its own hold by 12.7 ps after the pin bands were added (its leaves
are setup-bound at SS), and at 30 ps ahead it missed setup by 9.8 ps instead, so
the budget stays at the mean arrival.

The top's clock was the second cause. The search for the partition pins' arrivals
added root delay one buffer at a time and stopped when the partitions' least slack
gained nothing. ``u_part3`` taps the tree beside its pin, so the first buffer delayed
it as well, and the search stopped at one buffer with that pin 12.5 ps after the
mean. ``macro_clocks.tcl`` now adds, in one step, as many buffers as the latest
short partition's branch from the port needs to reach its desired arrival, and
takes a losing step out again. Route-20 took eleven, and every partition pin leads
the top's mean by 147 to 185 ps at SS and 92 to 121 ps at FF.

=====================  ====================  ====================  ====================
ant_ready (ps)         route-19              partition at -40 ps,  route-20
                                             root delay step
=====================  ====================  ====================  ====================
setup SS, u_part0      -4.3                  -0.8                  -26.8
setup SS, u_part1      met                   +3.9                  -26.3
setup SS, u_part2      -12.3                 -5.6                  -30.4
setup SS, u_part3      -28.3                 -20.1                 -20.2
hold FF, worst         -27.7 (u_part3)       -3.3 (u_part1)        -3.6 (u_part2)
=====================  ====================  ====================  ====================

With the root delay every partition sits near the same point of its window, and the
setup and hold misses of each pin add to -23 to -34 ps. That sum is set by the
corners, not by where the pin's clock lies: the partition's ready window at its pin
is some 80 ps of setup at SS and 70 ps of hold at FF, and the delays in front of the
pin (the top's clock paths, with 5% derate on their full length since the port's
reference register and the pin share no credit, and the top's hold cells) grow
about twice as much from FF to SS as the partition's own clock tree. Five attempts
have missed it (three tree designs in the partition, its hold budget, the top's
root delay), so the miss stands in ``signoff/pending`` with route-20's figures.

Full sign-off of route-20
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bsx_top.toml --record`` on top-route-20 ran alone with eight
cores for 2 h 10 min (31 GB resident at its peak) and ended with::

    SIGNOFF FAIL bsx_top (not signed off): 26 passed; failed: levels; open: placement, slack

DRC passed (587 windows), as did LVS, crossings (14 of 14), routing, grid, IR drop
(1.34% VDD and 1.31% VSS against 1.6%), power (44.4 mW), equivalence, the RTL
proof, bench, gatesim, coverage and mutants. Slack is open on the ``ant_ready``
window and placement on the command's own fault, both listed. Levels failed
because ``make handoff`` streamed the partition's GDS again after the partition's
run of route-9 had judged it; the layout is the same, and the row
``bsx_top:levels:bsx_part`` stands until a partition run precedes the top's.

Not run
-------

Before top-route-19 the full sign-off was not run (memory): DRC, LVS, routing, antenna, clocks, sdc,
equivalence and the rest of the groups are unchecked on route-8 and on route-10 to
route-14; grid, power and ir ran on route-13 and route-14 only. The router's own
violation counts of route-10 to route-14 were not read. The
typical view of the partition, which sign-off needs for TT, was written from the
partition's final database with the partition run's own view script for this
run; the partition's flow writes only the slow and fast views.

Full sign-off of top-route-27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bsx_top.toml --record`` on top-route-27, after the partition's full run of route-13 (``SIGNOFF PASS bsx_part: 28 passed``), with eight cores for 1 h 4 min::

    OPEN  slack        115 of 120 items passed, 687 s
            fail hold/func/FF: -0.000926 ns (at least 0), ant1_ready to u_part1/ant_ready
    FAIL  ir           0 of 2 items passed, 1431 s
            fail drop/VDD: 5.37 % (at most 1.6), 37.6 mV at u_part1 (262.008, 113.357)
            fail drop/VSS: 5.797 % (at most 1.6), 40.6 mV at u_part3 (613.98, 112.973)
    PASS  drc          3 of 3 items passed, 3826 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL bsx_top (not signed off): 27 passed; failed: ir; open: slack

DRC, LVS, levels, placement, crossings, grid, routing, clocks, equivalence and the function groups passed.
Slack was open on u_part1's ready hold, which top-route-28 closes (``runs/ready_window.rst``).

The static drop failed for a reason new to this run.
The power check now counts each partition with the 147.6 mW of its own run (634.6 mW in all, against the top's own 44.4 mW on top-route-20), and the drop analysis draws that current through the top's grid.
In the analysis's voltage file each partition is one instance with one VDD and one VSS node, near its middle (262.0, 113.4 um for u_part1), and the worst drop of each net sits exactly there: 37.6 mV on VDD under u_part1 and 40.6 mV on VSS under u_part3, against the 1.6% (11.2 mV) that the specification leaves the top.
The next worst points are the top's own cells in the rows under the partitions, at up to 19.7 mV (2.8%) beside those nodes, while the north strip stays under 7 mV.
Either the top's grid over the partitions (M7 straps of 0.544 um at 10.8 um pitch onto the partitions' M6 pins) is too weak for about 210 mA a partition, or the analysis feeds each partition's current into one node where the partition draws it over its whole area, or both.
Which one was not settled in this run, and the miss stands in ``signoff/pending``.

Full sign-off of top-route-28
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bsx_top.toml --record`` on top-route-28, after the partition's full run of route-14 (``SIGNOFF PASS bsx_part: 28 passed``), with eight cores for 55 min::

    PASS  slack        120 of 120 items passed, 466 s
    OPEN  ir           0 of 2 items passed, 1258 s
            fail drop/VDD: 5.4007 % (at most 1.6), 37.8 mV at u_part1 (262.008, 113.357)
            fail drop/VSS: 5.831 % (at most 1.6), 40.8 mV at u_part3 (613.98, 112.973)
    PASS  drc          3 of 3 items passed, 3320 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN bsx_top (not signed off): 28 passed; open: ir

Every group but the listed static drop passes, slack among them (setup and hold in all five modes at SS, TT and FF).
Power is 638.4 mW with the four partitions on the sustained workload, an estimate.
