Rows beside the partitions
==========================

The top's floorplan used to destroy every placement row that met the
partitions' band (4.08 to 223.08 um from the die's south edge), so the rows
stopped under the partition row and started again above it: 1,692 row pieces on
717 of the core's 1,529 row positions. Sign-off's placement check stopped inside
the command on that layout. Signoff 1.6d was run again on a fresh build of the
unchanged floorplan (top-route-21, from the partition's views of the same
commit), and it still stopped::

    RESULT 1 vector::_M_range_check: __n (which is 857) >= this->size() (which is 719)
    error legal: check_placement gave no verdict

Rows now cover the whole core. The floorplan script cuts them around every
macro with the halo of the tap step (MACRO_ROWS_HALO_X and _Y, 2 um), so each
10 um channel between two partitions keeps 812 row pieces of 5.886 um, and the
tap step puts a tap cell at both ends of each piece. A placement blockage over
each channel keeps every other cell out, since the channels carry only the
top's wires. The first try blocked the whole pieces, and the detailed placer
refused the fixed taps under a hard blockage, so the blockage now leaves out one
tap width at each end. The 11 rows under the partition row are kept for the
antenna ports' buffers, as before. The margins at the west and east ends of the
partition row are under 2 um wide, inside the halo, and keep no rows.

top-route-22 is that floorplan, built from the floorplan stage on. Sign-off's
placement check runs on it and passes::

    PASS  placement    4 of 4 items passed, 40 s
    legal pass check_placement: clean
    taps pass 12.42 um (at most 30), from FILLER_1000_10237 at (553.878, 271.08) to a tap; 0 cells are too far

The slack and electrical groups were run on both layouts, one run at a time.

=======================================  ===================================  ===================================
Figure                                   top-route-21 (rows cut away)         top-route-22 (rows kept)
=======================================  ===================================  ===================================
row pieces, row positions with a row     1,692 on 717                         4,128 on 1,529
row pieces in the channels               0                                    3 x 812
tap cells                                12,346                               17,218
logic cells in the channels              0                                    0
placed cells, cell area (sign-off)       25,155, 3,576.6 um2                  26,168, 3,659.8 um2
sign-off placement                       error, no verdict                    pass, 4 of 4
worst setup, SS                          -15.4 ps, ``ant3_ready`` into        -15.3 ps, ``ant3_ready`` into
                                         ``u_part3`` (1 end)                  ``u_part3`` (2 ends)
worst hold, FF                           -10.2 ps, ``ant1_ready`` into        -6.2 ps, ``ant2_ready`` into
                                         ``u_part1`` (3 ends)                 ``u_part2`` (3 ends)
worst hold, TT                           -1.4 ps, ``ant1_ready`` into         +4.9 ps
                                         ``u_part1``, not listed
sign-off slack                           fail                                 open (every miss listed)
sign-off electrical                      pass, 31 of 31                       pass, 31 of 31
worst slew at SS                         0.203 ns                             0.161 ns
router violations, unrouted nets         0, 0                                 0, 0
signal wire length                       293,883 um                           292,831 um
=======================================  ===================================  ===================================

Every miss is on the ``ant_ready`` window, which stands in ``signoff/pending``
with the figures of top-route-20; the floorplan change moves it by a few
picoseconds either way. The repair on the global routes added 1,089 buffers
and resized 2,886 cells on top-route-22, against 359 and 321 on top-route-21.
Nine in ten of its slew buffers (1,015 of 1,143) stand within 19 um above the partition row.
That is 83 um2 (2.3%) more cell area and the lower worst slew above. The cause
was not traced further.

The unchanged floorplan first stopped in the clock tree step, since the root
delay step that a loss takes out again looked its buffers up by the names it
had asked for, and the layout tool appends a number to those. The step now reads
the names off the root's input, and top-route-21 was built with that fix.

Checks on top-route-22: ``make check-floorplan`` (all passed on the floorplan
and the placed design), ``make check-legal`` (pass, 450,138 instances),
``make check-route`` (0 violations, 28,877 nets routed), the early sign-off
(placement 2 of 2 with 0% of the rows and 0 cells over 30 um from a tap; sdc,
constrained and exceptions pass), and the planted faults of the floorplan and
legality checks (4 and 3 caught, 0 missed), which read the partition and needed
no change. A buffer moved by hand into a channel's row piece fails
``make check-legal`` (not placed in a row), so the blockage is held by that
check. The partition took 3 min 23 s to its views, the top 2 min 56 s from the
floorplan to GDS, sign-off's placement check 41 s and its slack and electrical
groups 5 min 12 s (6 min 12 s on top-route-21).

Sign-off's grid and routing groups also ran on top-route-22 and pass (7 of 7
in 5 min 24 s, and 6 of 6 in 11 min 44 s), so the M1 and M2 rails that the
power grid now draws on the channel rows are joined to the grid and break no
router rule. Not run on top-route-22: the rest of the full sign-off (DRC, LVS,
IR drop, power, antenna, clocks and the other groups), flat timing, the netlist
simulations, equivalence and the clock check.
