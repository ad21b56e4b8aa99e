Partition placement
===================

The partition was synthesized from the RTL at full size and placed at the slow
corner (SS, 0.63 V, 100 C) with every flop swapped to its scan twin, the
clock gates of the RTL, 5% derates on cells and nets, 10% on the memories and
22 ps of setup uncertainty. Clocks are ideal. The flow's constraints leave the
test controls free, so func, capture and MBIST paths are all timed at 740.7 ps.

Synthesis gave 57,333 cells (8,560 of them flops) and 7,350 um2 of cell area.
After the scan swap and placement repair the partition holds about 60,200
cells and 8,250 um2, against the 8,400 um2 that the floorplan assumed, so the
starting utilization is 66.0% of the 34,858 um2 core.

Runs
----

The first run timed scan_en at the functional period. Its 8,560 scan enable
pins took the first hundred paths::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_output_slice.spare_data[262]$_DFFE_PP_
        739.1 v load_slew6560/Y (BUFx5_ASAP7_75t_R)
        -112.7   slack (VIOLATED)

The enable changes only between shift cycles at 5 ns and is held at 0 in the
other modes, so the flow now gives its paths six cycles. The second run then
showed the real paths. The stage ends with repair of the electrical rules
alone, and no path had been repaired for setup::

    u_output_slice.out_valid     -> ant_valid            -161.8
    ant_ready                    -> u_output_slice.out_valid  -142.6
    u_mbist.u_march.expect_bit   -> u_grid.mismatch[6]   -133.4
    column[5].u_column.shift_reg -> sample_i[10]         -114.8

The third run adds setup repair and a second detailed placement at the end of
the stage. The fourth is the same flow, run again after a change to the clock
tree settings. Setup repair closed every internal path but the multiplier's
first stage in the fourth run. What is left is the antenna stream, whose 120 ps
budget for clock-to-output and the pin path is missed by up to 34 ps::

    u_output_slice.out_data[140]/QN (SDFHx1_ASAP7_75t_SL)    56.4
    _074868_/Y (INVx4_ASAP7_75t_SL)                          75.0
    rebuffer7015/Y (BUFx6f_ASAP7_75t_SL)                    141.5
    ant_data[140] (out)                                     146.9
        -26.9   slack (VIOLATED)

========  =========  ===========  ========  ==========  ===============
Run       WNS (ps)   TNS (ps)     hold      cell area   worst path
========  =========  ===========  ========  ==========  ===============
place-1   -112.7     -23,158.9    12.1      8,529.3     scan_en
place-2   -161.8     -43,459.8    12.0      8,490.1     ant_valid
place-3   -26.9      -4,604.9     14.8      8,260.9     ant_data[140]
place-4   -34.7      -5,517.7     14.8      8,240.9     multiplier
========  =========  ===========  ========  ==========  ===============

Both repaired runs meet the stage's aim of -37 ps (5% of the period). They
differ by 8 ps between two runs of the same flow and netlist.

The antenna outputs are limited by the flop's inverted output. The slice
registers are SDFH cells with only QN, so each output bit passes the flop, an
inverter and the port buffer. Clock-to-QN alone is 56 ps at SS. The slice
registers also feed their own hold multiplexers, which adds load on the flop.

Early sign-off
--------------

The early sign-off on place-4's DEF first failed its sdc check, because the
clock port had no driving cell (``driver/func: core_clk: no set_driving_cell``
in each mode). With the driver set on every input it passed::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          38 of 38 items passed
    SIGNOFF PARTIAL bsx_part (not signed off): 5 passed

The 8,560 scan inputs without a driver are allowed until the chains are
stitched. That run read the corrected constraints on a layout placed with the
earlier ones, which differ only in the clock port's driver.

Pins on M5 (place-5, place-6)
-----------------------------

The floorplan check then found every partition pin off its edge::

    pin ant_data[100] on the west edge, expected south
    floorplan check pin_sides: FAIL (684 of 688 pin shapes off their edge)

The pin script had asked for M6, a horizontal layer, on the north and south
edges, and the pin placer moved all 688 pins onto the west and east edges
(PPL-0070 for each). The antenna outputs therefore left the die 80 um or more
from the output slice, which explains most of the antenna misses above. With
the north and south pins on M5, the highest vertical layer under the M6
limit, all pins stand on their edges and the stage met timing (place-5).
Place-6 is the same flow on the RTL as committed, with the multiplier split
at coefficient bit 4 and the drain's look-ahead.

========  ========  ========  =========  ==========
Run       WNS (ps)  TNS (ps)  hold (ps)  cell area
========  ========  ========  =========  ==========
place-4   -34.7     -5,517.7  14.8       8,240.9
place-5   23.3      0.0       15.3       8,333.0
place-6   26.3      0.0       14.8       8,170.7
========  ========  ========  =========  ==========

Place-6 holds 59,372 cells, 8,465 of them scan flops, and starts at 66.6%
utilization. Its placed netlist was proved equal to the RTL with scan_en and
test_mode held at 0 (44 s on six threads, with the synthesis stages as hints).

Not checked
-----------

Hold was read at the slow corner only, and with ideal clocks. Routing,
congestion, the fast corner, the power grid and its drop, and every sign-off
mode but the flow's merged one were not run at this stage. The scan chains are
not stitched, so shift paths were not timed.
