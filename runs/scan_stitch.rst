Scan stitching at both levels
=============================

The chains are stitched by flow/common/scan_stitch.tcl after global placement, at
the partition (runs place-7 to place-9) and at the top on the partition's
abstract from place-9 (runs top-place-11 to top-place-14). Every run placed the
netlist of the committed RTL at the slow corner with ideal clocks, as in the
earlier placement records. The figures are from the flow's stage reports after
detailed placement.

Partition
---------

The first stitched run, place-7, failed on paths that stitching had made::

    Startpoint: scan_end_lockup_1 (negative level-sensitive latch clocked by core_clk)
    Endpoint: scan_out[1] (output port clocked by core_clk)
        -24.4   slack (VIOLATED)

    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: start_select[0]$_DFF_P_
        -15.8   slack (VIOLATED)   (hold)

The end latch opens on the falling edge, which leaves 52 ps to reach scan_out
within its 40% output budget at the core period. The tester strobes scan_out
only in shift cycles, so in capture and in the flow the paths to scan_out now get
the six core cycles of one shift period, and the shift bench asserts that the
strobe after a capture edge comes no sooner. The scan inputs had no buffer,
because the flow buffers its inputs before the chains give them loads, so each
now gets one, as the other inputs have. Run place-8 met setup and hold.

In place-8 the worst path was an antenna output whose flop also drove the next
scan input, 7 ps slower than without that load. Run place-9 adds a buffer at the
start of every scan hop longer than 20 um (122 of them), which mattered more at
the top.

Top
---

Run top-place-11 missed setup by 395 ps on a functional path::

    Startpoint: u_bcast3.mb_done$_DFF_P_
    Endpoint: u_mbist.collar_select$_DFFE_PP_
        178.6   433.8 v rebuffer3481/Y (INVx3_ASAP7_75t_SL)
        442.8   876.6 v remap5442/Y (OR4x2_ASAP7_75t_SL)
        -394.8   slack (VIOLATED)

Repair had met every path at 27.9 ps before legalization. It inserted
rebuffer3481 at x = 287 um, but gave it the placement region of the
broadcast registers of partition 3, which starts at x = 531 um, so legalization
moved it 244 um. Stitching had only changed which buffers repair chose. Buffers
that repair places outside their region now leave the region's group before
legalization (flow/bsx_top/region_buffers.tcl), which brought the largest move
down to 61 um. Run top-place-12, which also had the hop buffers, still missed by
103 ps, because legalization moved broadcast registers by up to 52 um inside
their own region. The top now repairs setup once more after legalization, as the
partition already did. Without the region step that repair reached +27.8 ps,
with a largest move of 183 um, so both steps stay.

Top-place-14 places the same netlist with the same flow but without stitching,
for comparison.

Results
-------

============  =========  ========  ========  =========  ======================================
Run           WNS (ps)   TNS (ps)  hold      cell area  change
============  =========  ========  ========  =========  ======================================
place-6       26.3       0.0       14.8      8,170.7    before stitching
place-7       -24.4      -191.4    -15.8     8,157.7    stitched
place-8       16.1       0.0       10.3      8,205.6    scan input buffers, scan_out multicycle
place-9       16.9       0.0       10.7      8,225.8    hop buffers
top-place-10  26.6       0.0       5.2       3,474.2    before stitching
top-place-11  -394.8     -755.4    2.1       3,461.8    stitched
top-place-12  -103.0               4.7                  region buffers, hop buffers
top-place-13  53.0       0.0       15.2      3,414.7    repair after legalization
top-place-14  35.2       0.0       2.3       3,459.7    top-place-13's flow, not stitched
============  =========  ========  ========  =========  ======================================

The partition loses 9.4 ps of setup slack to stitching, all of it on the antenna
outputs, whose flops now also drive a scan input. The top gains, because the
repair after legalization now runs there. The TNS and area of top-place-12 were
not recorded.

Both levels pass make check-scan, check-floorplan, scan-shift and the early
sign-off, and the partition and the top pass make equivalence after stitching.
The chains are 1,058 or 1,059 flops in the partition and 1,151 or 1,152 at the
top (8 lockup latches and 1 lockup latch).

Not checked
-----------

The scan paths were timed only in the flow's merged constraints with ideal
clocks. Shift and capture timing after the clock tree, hold on the scan hops
after the tree, and the partition's end latches against the top's timing
views are left for the runs that build the tree. The shift bench runs without
delays, so it shows the chains' order, length, inversion and gating, not their
timing.
