Set-aside chunks
================

A symbol whose first chunks carry few beams and whose heavy PRBs follow missed the target of
273 x 164 = 44,772 core cycles: K 1 on PRBs 0 and 22, K 127 on PRBs 43 to 61 and K 126 on PRBs
62 to 70 took 45,592 cycles from one ``antN_last`` to the next. Chunks 0 and 1 took both grid
banks within a few cycles, and could not drain until the previous symbol's nine lone chunks had
left at one tone a cycle. Chunk 2, which holds the heavy PRBs, waited for a bank while the
broadcaster idled, and the writer, whose reorder buffer holds fewer than three heavy PRBs, stalled
behind it. The RTL change is ``c5f2dd6`` and ``f9f948f``, the partition's clock repair ``06c79ef``,
and the runs are in the extra bench ``tb/bsx_contention_tb.sv``.

Attempts
--------

Each attempt was built and measured with ``+test=kvary_gathered +light_head`` in the simulator.

=====  ==============================================================  =================
Run    Change                                                          Light head
=====  ==============================================================  =================
0      before the change (``f63206f``)                                 45,592
1      lift the next chunk into the last free bank when the light      45,593
       chunk gets it, if the next descriptor is already queued
2      set the light chunk aside before it takes a bank and wait for   44,719
       the next descriptor (``c5f2dd6``)
3      final form after the first reading (``f9f948f``)                44,718
=====  ==============================================================  =================

Attempt 1 never lifted: the heavy PRB's descriptor reached the queue 1,866 cycles after the light
chunk's bank came free, because the writer was still parsing the K = 0 PRBs of the first section
and then writing PRB 43 at one word a cycle. Attempt 2 met the bound and stopped the search for
the issue's shape. The first reading of the change (DR-37 to DR-42) then found three nearby shapes
that still missed, and the walk of a set-aside PRB at PRB boundaries delayed the writer: with 64
beams on PRB 22 the writer waited 775 cycles for rows withheld behind it, and the symbol took
45,455 cycles, worse than the 44,832 before the change. The final form sets aside up to four
PRBs, lifts the newest set-aside chunk where the next descriptor goes on in it, walks set-aside
PRBs between two tones as soon as a bank is free, and sets aside or lifts only while the drain is
far enough behind. The second reading (DR-43 to DR-48) changed the documents and added the
five-chunk shape.

Bench runs
----------

Symbol intervals with every ``antN_ready`` high, last to last, the first symbol left out:

================================================  ===========  ===========
Shape (sum of K 3,549 in each)                    ``f63206f``  ``f9f948f``
================================================  ===========  ===========
light head, K 1 on PRBs 0 and 22                  45,592       44,718
light PRB 42 crossing into the heavy chunk        45,597       44,718
three light chunks (PRBs 0, 22, 44)               45,464       44,724
five light chunks (PRBs 0, 22, 44, 64, 86)        45,441       44,732
K 2 on PRB 22 (``+light_shape=wide``)             45,580       44,722
K 6 on PRB 22                                     not run      44,761
K 9 on PRB 22                                     45,496       44,799
K 16 on PRB 22                                    45,412       44,882
K 32 on PRB 22                                    45,220       45,221
K 48 on PRB 22                                    45,024       45,025
K 64 on PRB 22                                    44,832       44,833
K 52 on PRBs 0 to 67 (a after a)                  44,320       44,320
b mirrored and b, as a pair                       89,431       89,431
================================================  ===========  ===========

The shapes with 9 beams or more on PRB 22 still miss. The front end spends about eight cycles on
each of the 243 PRBs with K = 0, so it is busy for about 44,585 cycles of such a symbol, and the
set-aside PRB's beam-tones then fall among the heavy PRBs, where the writer waits for the rows the
broadcaster frees. From K 32 on the PRB is kept, and the symbol takes its old figure plus the
decision cycle. These stay open.

The locked benches pass at both levels (``signoff run ... --only design,bench``), at 157.08 cycles
a PRB at K = 13 (157.06 before: each chunk with beams waits one cycle for the set-aside decision).
``+test=set_aside`` sends 21 symbols of random shapes, first with every stream ready and then
with each stream held low in its own way, while commits run to the unused set::

    set_aside: 72 PRBs set aside (29 behind another, 4 across a chunk end), 16 lifts (13 of a set-aside PRB's chunk, 9 over lone chunks), 22 resumed (4 before a PRB across the lifted chunk's end), 16 merged, 208 beams of a tail in the lifted chunk
    set_aside: 21 kept (drain too close 6, before the symbol end 5, in the same chunk 8, before a crossing PRB 0, before a PRB no heavier 2, other 0), 6 gone on with both banks free, 31 walked after a keep
    set_aside: 133 commits sent, 133 written, 21 of them held behind a set-aside PRB, 241669 core cycles
    BENCH PASS

Three faults planted by hand in scratch copies each failed it: the partition's write bank ignoring
``bc_defer`` (wrong tones at the antennas), the credit log written at the set-aside place for the
lifted chunk (a bank never returned, the engine stopped), and the lifted chunk's held walk
restored one row off (wrong tones). The event counts come from a probe bound into the
broadcaster; where sign-off simulates a netlist of the design there is no broadcaster to bind to,
and only the tones are checked there. Not run: an ``out_shift`` change while a chunk is aside, and
a core reset or MBIST run during a lift.

Layouts
-------

The partition's netlist moved its clock tree: the builder gave the root a single child at the
middle of the block, and nine memory-gate buffers hung on the trunk net below it (63 fF), so the
long wires to the north edge took 62 to 64 ps each and the port registers came 192.8 to 216.9 ps
after the clock pin, over the 210 ps budget. Removing the root's single child was tried and made
it worse (193.1 to 224.2 ps), because the root then drove the whole trunk. The memory-gate buffers
of a tap net now hang on a copy of its driver, and the port registers lie 189.9 to 209.9 ps after
the pin (``06c79ef``).

======================================  ==================  ==================  ==================
Partition layout                        ``setaside-part-1``  ``setaside-part-2``  ``setaside-part-3``
======================================  ==================  ==================  ==================
Clock repair                            as at ``5793fd4``   root's child        memory taps on a
                                                            removed             copy of the driver
Port-register insertion, SS             192.8-216.9 ps      193.1-224.2 ps      189.9-209.9 ps
Registers' mean arrival, SS             201.7 ps            203.5 ps            200.2 ps
======================================  ==================  ==================  ==================

The figures of ``setaside-part-1`` in ``runs/runs.csv`` are the flow's own timing after its ECO,
those of ``setaside-part-3`` and ``setaside-top-1`` sign-off's. Both levels then passed their whole
sign-off with ``--record`` on the layouts of ``06c79ef``::

    SIGNOFF PASS bsx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ===============  ===============
Figure                                      ``5793fd4``      ``06c79ef``
==========================================  ===============  ===============
Partition setup, sign-off, every mode, SS   +12.4 ps         +13.8 ps
Partition hold, sign-off, SS, TT and FF     +6.1 ps          +0.07 ps
Top setup, sign-off, every mode, SS         0.0 ps (latch)   0.0 ps (latch)
Top hold, sign-off, SS, TT and FF           +4.2 ps          +2.4 ps
Flat timing hold at FF                      +0.2 ps          +8.2 ps
Partition power, workload (estimate)        115.59 mW        115.74 mW
Top power with partitions (estimate)        499.5 mW         500.74 mW
Partition static drop, VDD and VSS          0.52%, 0.42%     0.35%, 0.44%
Top static drop, VDD and VSS                0.87%, 1.15%     0.86%, 1.12%
Cells, partition and top                    61,338, 27,269   62,662, 30,026
==========================================  ===============  ===============

The partition's hold is thin: its worst end is ``ant_ready`` to the output slice's valid register
at FF, with 0.07 ps against the port's budget, and at the top the same ready path reads +2.4 ps.
Flat timing, the clock check, scan shift through every chain, the four-state reset check and
MBIST through the TAP (20,506 core cycles on the final netlist, 20,507 in the bench) passed on
these layouts, and equivalence of each final netlist with its RTL passed in sign-off and in CI. A
local run of ``.ci/run`` on a clean clone of ``14eb79d`` passed 53 of 53 steps in 3,088 s, and
``make signoff`` on a clean clone of ``85d2ee9`` passed 24 of 24 steps in 7,651 s, with both
sign-offs passing again and final DEFs identical to those above. Not run: the release runs.
