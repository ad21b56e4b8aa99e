Flat timing across the hierarchy
================================

``make flat-timing LEVEL=bsx_top`` times both final netlists together, each partition
instance with its own parasitics, under the top's constraints, in every mode at SS and
FF (``scripts/flat_timing.tcl``, one layout-tool session a mode and corner). The run
below is on top-route-19 and the partition's route-8, at the commit that adds
top-route-19 to ``runs/runs.csv``. The paths that touch the memories rest on their
typical-only views, so these slacks are estimates.

Results
-------

::

    flat timing func SS: FAIL (setup -91.4 ps, total -94764.6 ps, hold 20.3 ps)
    flat timing func FF: FAIL (setup -0.0 ps, total 0.0 ps, hold -4.5 ps)
    flat timing shift SS: PASS (setup 260.7 ps, total 0.0 ps, hold 20.3 ps)
    flat timing shift FF: FAIL (setup 347.2 ps, total 0.0 ps, hold -15.0 ps)
    flat timing capture SS: FAIL (setup -91.4 ps, total -94764.6 ps, hold 20.3 ps)
    flat timing capture FF: FAIL (setup -0.0 ps, total 0.0 ps, hold -15.0 ps)
    flat timing mbist SS: FAIL (setup -91.4 ps, total -94365.5 ps, hold 20.3 ps)
    flat timing mbist FF: FAIL (setup -0.0 ps, total 0.0 ps, hold -4.5 ps)
    flat timing tap SS: FAIL (setup -91.4 ps, total -94764.6 ps, hold 20.3 ps)
    flat timing tap FF: FAIL (setup -0.0 ps, total 0.0 ps, hold -4.5 ps)

The census of failing ends in func at SS::

    516  ant3_ready -> u_part3/u_output_slice
    516  ant2_ready -> u_part2/u_output_slice
    516  ant0_ready -> u_part0/u_output_slice
    516  ant1_ready -> u_part1/u_output_slice
      1  ant3_ready -> u_part3/u_drain
      1  scan_in -> scan_lockup_head_32/D

and of hold in func at FF, 437 ends from ``u_part1/u_output_slice`` to ``ant1_data``,
with ``ant1_valid`` and ``ant1_last``. In shift and capture at FF the paths from the
32 scan output stages to ``scan_out`` add to these.

Port reference
--------------

The port budgets count from the mean clock arrival at the registers that the
constraints see. Sign-off of the top alone sees the top's registers, while the flat
netlist also holds the partitions' own, and their mean lies later:

==========  ==========  ==========
Registers   SS (ps)     FF (ps)
==========  ==========  ==========
top         294.9       195.3
u_part0     301.1       205.9
u_part1     315.5       220.0
u_part2     366.3       256.7
u_part3     453.6       318.2
all         352.5       244.5
==========  ==========  ==========

With 57.6 ps more reference latency at SS, every ``antN_ready`` input arrives 57.6 ps
later in the flat run than in the top's own sign-off, which reads -28.3 ps on
``u_part3`` alone. The flat misses on ``ant_ready`` are this offset on top of the
window that the top's sign-off lists, and the hold misses at the antenna outputs and
scan outputs at FF are the same offset in the other direction (49.2 ps), which moves
the output budgets' hold reference later than the top's own. The partitions' means
follow their pins' distance from the core_clk port, 152.5 ps apart between
``u_part0`` and ``u_part3`` at SS, which is the partition insertion and the top's
branch to each pin together.

The flat figures judge nothing that sign-off does not. They show that the
reference of the port budgets depends on which registers are counted, and that the
partitions' clock insertion (``part_clock_insertion`` in ``signoff/pending``) sets
both the offset and the ``ant_ready`` window. No change followed from this run.

Not run
-------

The TT corner is not part of the flat run. The clock-domain crossings and the
electrical rules are left to sign-off of each level.

Top-route-26
------------

The same run on the final layouts of the ready window's closure (partition route-13, top-route-26, ``runs/ready_window.rst``), at the commit that records them::

    flat timing func SS: FAIL (setup -5.0 ps, total -8.5 ps, hold 8.0 ps)
    flat timing func FF: FAIL (setup -0.0 ps, total 0.0 ps, hold -4.5 ps)
    flat timing shift SS: PASS (setup 296.7 ps, total 0.0 ps, hold 8.0 ps)
    flat timing shift FF: FAIL (setup 372.2 ps, total 0.0 ps, hold -4.5 ps)
    flat timing mbist SS: FAIL (setup -5.0 ps, total -8.5 ps, hold 24.3 ps)

capture and tap give the figures of func.

==========================  ====================  ====================
Figure                      top-route-19          top-route-26
==========================  ====================  ====================
setup, func SS              -91.4 ps              -5.0 ps
setup TNS, func SS          -94,764.6 ps          -8.5 ps
failing setup ends, SS      2,066                 2
hold, func FF               -4.5 ps               -4.5 ps
hold, shift FF              -15.0 ps              -4.5 ps
==========================  ====================  ====================

The two setup ends at SS are ``ant3_last`` and ``ant3_valid`` (-5.0 and -3.5 ps).
The top's hold repair put five hold cells (142 ps at SS) on each of these outputs, since u_part3's pin leads the top's mean and the outputs' hold, counted from that mean, came short at FF.
Sign-off of the top alone passes them against the top's own reference register, while the flat run's reference, a register of u_part2 at the mean of all registers, lies a few ps earlier.
At FF the least hold ends are ``fh_tdata[62]`` into the input slice (-4.5 ps) and ``ant0_ready`` into u_part0's valid registers (-3.6 and -2.7 ps), the first for the same change of reference and the second inside the partition, where flat parasitics read a few ps less than its view.
The ready window itself, which failed by up to 91 ps here before, is met.

Top-route-27, with 14 root delay buffers in place of 16, gives::

    flat timing func SS: FAIL (setup -7.5 ps, total -29.3 ps, hold 7.4 ps)
    flat timing func FF: FAIL (setup -0.0 ps, total 0.0 ps, hold -6.1 ps)
    flat timing shift SS: PASS (setup 267.4 ps, total 0.0 ps, hold 7.4 ps)
    flat timing shift FF: FAIL (setup 353.1 ps, total 0.0 ps, hold -6.1 ps)

The setup misses move to ``ant2_ready`` and ``ant3_ready`` into the slices (-7.5 to -6.6 ps), and the hold misses to ``ant3_valid`` and ``ant3_last`` (-6.1 and -4.8 ps), both from the shorter root delay.

Top-route-28 with route-14, whose slice gates open in every free cycle again (``runs/ready_window.rst``), meets flat timing in every mode at both corners::

    flat timing func SS: PASS (setup -0.0 ps, total 0.0 ps, hold 12.7 ps)
    flat timing func FF: PASS (setup -0.0 ps, total 0.0 ps, hold 2.5 ps)
    flat timing shift SS: PASS (setup 243.4 ps, total 0.0 ps, hold 12.7 ps)
    flat timing shift FF: PASS (setup 349.6 ps, total 0.0 ps, hold 2.5 ps)

capture, mbist and tap give the figures of func.
The setup figure of -0.0 ps is a worst slack of zero, which the script counts as met, and the least path that its report lists is ``ant2_ready`` into a clock gate of u_part2's slice, at +0.4 ps.

==========================  ====================  ====================
Figure                      top-route-19          top-route-28
==========================  ====================  ====================
setup, func SS              -91.4 ps              -0.0 ps
setup TNS, func SS          -94,764.6 ps          0.0 ps
hold, func FF               -4.5 ps               +2.5 ps
hold, shift FF              -15.0 ps              +2.5 ps
==========================  ====================  ====================
