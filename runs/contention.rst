Chunk credits and the MBIST start
=================================

Five engine defects were mended in one respin of both levels: a commit copied during an MBIST
run hung the commit handshake, a start that met a packet's first beats dropped that packet, a run
cleared the last closed identity, a run of chunks with no beam-tone paced the broadcaster at one
chunk per 256 output cycles, and ``scan_en`` was timed in no sign-off mode. The RTL change is
``fa36cb1``, the constraints ``6442052``, and the runs that show each defect are in the extra bench
``tb/bsx_contention_tb.sv`` (``74ccce8``). The layouts below were built at eight threads, the last
from ``5793fd4``, which changes the partition's clock repair; the commits after it change the
records only.

Causes and fixes
----------------

Commit during a run. The front end's clear, held through a run, reset the broadcaster's
``commit_armed``, which is set again only while ``cm_valid`` is low, while ``bsx_commit_core``
kept a commit that it had copied. Such a commit was never written, and the acknowledge stayed
high. The same clear cut a commit whose writes had begun a cycle before it. The commit state and
the write pipeline now take the core reset alone, and a commit waits while the start's hold or
the run is on.

Start against a packet. The start was decided on the registered ``engine_idle`` in the cycle the
synchronized start rose, and ``fh_tready`` fell two cycles after the decision, so beats taken in
those cycles were dropped by the clear. A start now first holds ``fh_tready`` low and any commit
not yet begun, and is decided four cycles later, when the flag shows every beat and commit taken
before the hold. The review of the change (DR-34) added an open symbol to the refusal.

Last closed identity. ``closed_valid`` in the parser was cleared by the clear, and now by the
core reset alone.

Lone chunks. A chunk with no beam-tone took a credit and waited for a bank, and the bank came back
only when its 256 zeros had left. Such a chunk now holds no bank: the drain keeps 16 chunk records
in arrival order and sends a chunk with no write as zeros, and the broadcaster counts free banks
and chunks out for each partition, with a log of the kind of each chunk sent, since the returns
come in order. No partition port changed.

``scan_en``. The top's SDC held the port by case analysis in every mode, and the partition's held
every scan flop's SE pin in shift. Both now leave it free in shift with the port's 40% budget of
the 5 ns period. The first top layout with it free missed hold in shift at the APB registers, and
the second at six scan output stages; the flow's mode now repairs the enable's hold at every SE
pin from 20 ps ahead of the core clock's mean, and holds it 130 ps back from the APB registers,
whose tree lies up to 110 ps after the core clock's mean.

Bench runs
----------

Each run was first seen to fail on the RTL before the change (``b474380``), in the simulator and
in Verilator::

    BENCH FAIL mbist_commit, run on no macro, commit at 10 cycles: STATUS.commit_busy still set 2000 core cycles after the run (CORE_STATUS 0x8), expected the commit written after the run
    BENCH FAIL mbist_commit: 17 failures
    BENCH FAIL mbist_packet, packet at T+0.45 ns: run done, ant0 took 0 of the 3276 tones of the symbol, expected the packet held through the run and parsed after it and the symbol whole
    BENCH FAIL mbist_closed: CORE_STATUS.symbol_open 1 after a section of closed symbol 0x3a1482, expected 0
    BENCH FAIL mbist_open, K 0 up to PRB 15: done 1 refused 0 with symbol 0x3a14c3 open, expected the start refused
    BENCH FAIL kvary_gathered: symbol 1 (a) took 44992 cycles after symbol 0 (a), expected at most 44772
    BENCH FAIL kvary_gathered: symbols 3 and 4 (b mirrored, b) took 91938 cycles after symbol 2, expected at most 89544

On ``fa36cb1`` all five pass. The locked bench passes its 12 runs at the top and 10 at the
partition, at 157.06 cycles a PRB at K = 13, and ``+test=mbist`` gives a run of 20,507 core
cycles (20,503 before, the difference being the hold).

======================================  ===============  ===============
Symbol interval (core cycles)           ``b474380``      ``fa36cb1``
======================================  ===============  ===============
a after a                               44,992           44,320
b after a (not judged)                  46,011           45,225
b mirrored after b (not judged)         45,939           43,432
b after b mirrored                      45,999           45,999
b mirrored and b, as a pair             91,938           89,431
light head after light head             not run          45,592
======================================  ===============  ===============

Shapes: a is K 52 on PRBs 0 to 67, K 13 on PRB 68 and 0 after; b is K 127 on PRBs 0 to 26 and
K 120 on PRB 27; light head is K 1 on PRBs 0 and 22, K 127 on PRBs 43 to 61 and K 126 on PRBs 62
to 70 (``+test=kvary_gathered +light_head``). Every one has a sum of K of 3,549.

Two figures miss 273 x 164 = 44,772 and stay open. A front-loaded symbol after its mirror image
carries the difference of their tails, which leave at one tone a cycle after the last PRB with
beams, so that interval is at least about 45,400 on any engine that sends its tones in order; the
bench judges the pair. The light head's first two chunks take both banks behind the previous
symbol's nine lone chunks, and its third chunk, which holds the heavy PRBs, waits for a bank:
the broadcaster's own work is 12 x 3,549 + 30 + 13 = 42,631 cycles, so about 2,960 of the 45,592
are that wait. A fill that follows the drain inside a bank does not help there, since
the first chunk has not begun to drain, and chunks taken out of order would change the reorder
buffer's read order; neither was built. Every symbol still fits the symbol period of 48,214 cycles.
The sign-off accepts one list of open items, and the project's (the testbench's) is locked, so
these two stand in the README's open items.

Layouts
-------

The partition of ``6442052`` (``contention-part-1``) passed sign-off's slack and electrical checks
at once. The top took three layouts; the first is release 1.2's trial form of ``690273b`` with only
the constraints changed::

    contention-top-1  fail hold/shift/FF: -0.024608 ns (at least 0), scan_en to u_commit_apb.hold_data[248]$_DFFE_PP_/SE; 62 of 15071 endpoints miss
    contention-top-2  fail hold/shift/FF: -0.017419 ns (at least 0), scan_en to scan_out_stage_10/SE; 6 of 15242 endpoints miss
    contention-top-3  PASS  slack        120 of 120 items passed

``contention-top-2`` also failed flat timing in shift (hold -9.5 ps at FF, ``scan_en`` to the
stages' SE), and ``contention-top-3`` passed it in every mode at SS and FF.

The partition's full sign-off on ``contention-part-1`` then failed the static drop, and CI's
clock check failed its insertion::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.91743 % (at most 0.8), 6.42 mV at clkbuf_leaf_1_core_clk (81.756, 76.95)
            fail drop/VSS: 0.91414 % (at most 0.8), 6.4 mV at clkbuf_leaf_1_core_clk (81.756, 76.68)
    clock check partition insertion slow: FAIL (port registers 180.2 to 213.1 ps after the clock pin, budget 210.0 ps)

The new netlist's tree put the tap driver of eight grid memories' gate buffers at the top corner
of a grid macro, where the eight BUFx12f stood on it. Each now stands a quarter of the way toward
its gate, at most 12 um, and the drop read 0.52% on VDD and 0.42% on VSS (``contention-part-2``).
The late port registers were the far corner's output slice group, 211 to 213 ps after the clock
pin: its gate's own BUFx12f loaded the long wire above it. The output gate buffers drive only
their gate, and their size set the far group's insertion:

==========  ===================  ===============================  =====================
Buffer      Insertion (SS)       Partition sign-off setup / hold  Flat timing, SS setup
==========  ===================  ===============================  =====================
BUFx24      181.3 to 224.7 ps    not run                          not run
BUFx16f     181.3 to 218.3 ps    not run                          not run
BUFx12f     180.1 to 211.3 ps    not run                          not run
BUFx6f      179.6 to 201.8 ps    +9.0 / +6.7 ps                   -4.9 ps (ready pins)
BUFx4f      181.3 to 205.4 ps    +12.4 / +6.1 ps                  met
==========  ===================  ===============================  =====================

The figures of ``contention-part-2`` in ``runs/runs.csv`` are the flow's own timing after its ECO;
the others are sign-off's. With BUFx6f the lighter load left the whole subtree earlier, and flat timing missed setup from
``ant1_ready`` to ``ant3_ready`` into the slices' control gates, through the top's and the
partition's hold cells. BUFx4f is kept (``5793fd4``, ``contention-part-3`` and
``contention-top-4``).

==========================================  ===============  ===================
Figure                                      ``690273b``      ``5793fd4``
==========================================  ===============  ===================
Partition setup, sign-off, every mode, SS   +12.2 ps         +12.4 ps
Partition hold, sign-off, SS, TT and FF     +8.7 ps          +6.1 ps
Partition insertion to port registers, SS   185.7-207.7 ps   181.3-205.4 ps
Partition cells                             62,233           61,338
Partition SLVT share                        14.61%           15.20%
Partition hold buffers (cell area)          3.26%            2.27%
Top setup, sign-off, every mode, SS         0.0 ps           0.0 ps
Top hold, sign-off, SS, TT and FF           +1.7 ps          +4.2 ps
Top cells                                   26,688           27,269
Top SLVT share                              7.12%            7.88%
Top hold buffers (cell area)                2.98%            4.05%
Flat timing, every mode, SS and FF          not run          setup 0.0, hold +0.2 ps
MBIST on the final netlist                  20,502 (1.1)     20,506 cycles
==========================================  ===============  ===================

The top's 0.0 ps is the borrowing head latch of scan chain 32, as before.

``scan_en`` at SS in shift on the final layouts: in the partition the network reaches its last
SE pin 1,522 ps after the port, with +1,349 ps of setup slack and at least +95 ps of hold; at the
top the partitions' pins see it 470 ps after the port, and the partition's view asks 1,460 ps of
setup there, which leaves +820 ps. So the block's network takes up to 2.18 ns of the 3.0 ns that
the port's budget leaves before the next edge. On the final netlist the
first status read saw ``done`` with a wait of 747 cycles of ``tck`` and not with 746, as before.

Full sign-off of both levels on ``5793fd4``::

    figures: power_mw=115.59 setup_slack_ns=0.012436 hold_slack_ns=0.006094 cell_area_um2=8438.7
    SIGNOFF PASS bsx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=499.5 setup_slack_ns=0 hold_slack_ns=0.004184 cell_area_um2=3769.2
    FAIL  crossings    17 of 18 items passed
            fail other/core_rst_n: core_rst_n: matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL bsx_top (not signed off): 28 passed; failed: crossings

The partition's static drop read 0.52% on VDD and 0.42% on VSS, and the top's 0.87% and 1.15%.
An earlier top run on the same layout had also failed crossings with 75 unlisted crossings in
shift: with ``scan_en`` free there, the search follows the test-mode bypass of ``core_rst_n``,
which the tester drives on the clock that ``core_clk`` and ``apb_clk`` share in shift, into the
APB domain's reset synchronizer and registers. Two entries for shift were added, and the
func-mode entry for the bypass, which matched nothing on this netlist, was removed (``a97d95a``).
``signoff run signoff/bsx_top.toml --only crossings`` then passed 17 of 17 items on the same
layout. A whole top run with that configuration, ``make signoff`` on a clean checkout and the
release runs were not done.

CI: a local run of ``.ci/run`` on a clean clone of ``5793fd4``, with an empty environment and
home, passed 53 of 53 steps in 2,290 s beside the partition's full sign-off, and its layouts are
bit for bit those above. The clone of ``2d2f2d3`` before it (output gate buffers BUFx6f) was
stopped when that change was superseded, and the one of ``e1ff3eb`` failed the clock check and
its planted faults (insertion 213.1 ps), 51 of 53.
