Rows freed as read
==================

Set-aside chunks met the light head, but the shapes next to it still missed the target of
273 x 164 = 44,772 core cycles a symbol: with K 1 on PRB 0, K x on PRB 22, K 127 on PRBs 43 to
61, K 126 on PRBs 62 to 69 and 127 - x on PRB 70, every x from 7 to 64 took 44,774 to 45,221
cycles from one ``antN_last`` to the next. Two causes held up the heavy PRBs. Up to about 31
beams PRB 22 was set aside, and its beam-tones went out among the heavy PRBs, where the writer
could not start a PRB until the whole PRB two behind it had been read, so every cycle that the
broadcaster spent on PRB 22 there stopped the writer too. From 32 beams on, the set-aside rule
asked for a chunk out per 128 cycles of set-aside work, which failed before the heavy PRB's
descriptor arrived, so PRB 22 was kept and the heavy chunk waited for a bank behind the previous
symbol's zeros. The front end, at eight cycles for each of the 243 PRBs with K = 0, was busy for
about 44,585 cycles of the symbol, so either wait overran the target.

The RTL change is ``d8afe9d`` and ``eabc23c``. Each attempt was built and measured in the simulator with
``+test=kvary_gathered +light_head +light_shape=wide +wide_beams=x``, which sends five symbols of
one shape. The figure is the longest interval of the four.

Attempts
--------

=====  ==================================================================  ==================
Run    Change                                                              Worst, x = 1 to 64
=====  ==================================================================  ==================
0      before the change (``8d9fc96``)                                     45,221 (x = 32)
1      a reorder row freed at the second of its two reads                  45,016 (x = 32)
2      1, and a chunk set aside whenever a bank has not drained, up to     45,253 (x = 64)
       159 beams, without the rule of a chunk out per 128 cycles
3      2, and an empty mask counted in one cycle, so a PRB with K = 0      44,380 (x = 64)
       costs the front end four cycles rather than eight
4      3, and a light PRB that finds the set-aside list full lets the      44,380 (x = 64)
       oldest go on (``d8afe9d``)
5      4, with the list limited to 85 beams after the review              44,380 (x = 64)
       (``eabc23c``)
=====  ==================================================================  ==================

Run 1 freed rows as the broadcaster reads them. The writer can then start PRB n + 2 once about
a third of PRB n has been read, which keeps it about 1,000 cycles ahead, and up to x = 31 each
symbol after the second took 44,581 cycles. The first interval still took up to 45,016 cycles,
and from x = 32 PRB 22 was kept as before (44,824 at x = 48). Run 2 set PRB 22 aside at every x,
and from the second interval on every shape took 44,581 to 44,722 cycles. The first interval,
which follows a symbol that set nothing aside, took 44,773 to 45,253 cycles from x = 24 on: the
broadcaster finished that symbol 12x cycles later than the one before, and at about 44,585
cycles a symbol the front end left it under 190 cycles to make up. Run 3 took the slack from
the front end. The parser waited for the mask unpacker's three-cycle sum even when the mask was
empty; an empty mask now gives its zero count in the cycle after its second half, and every x
met the target. It also made the five-chunk light head take 45,110 cycles, against 44,732
before: the descriptors of all five light PRBs were now queued before the broadcaster reached
the symbol, the fifth found the list of four full, and the rule of the time kept all four, so
two light chunks took both banks behind the previous symbol's zeros. Run 4 lets the oldest go on
alone in that case, as it already did once both banks were free, and the shape took 44,314.

The review of the change (DR-49 to DR-56) found that with 159 beams aside the lifted chunk had
room for only one PRB of 127 beams, because the rows it reads are withheld until every set-aside
PRB has been walked, and each walk waits for a drain. Run 5 limits the list to 85 beams (510
rows), which leaves room for two PRBs of up to 768 rows. Two shapes were added to the bench for
it, ``five_wide`` (K 64 on the first PRB of each of five light chunks) and ``limit`` (K 64, 64, 64
and 31 on four light chunks), and the light-head figures did not change.

===========================  ===========  ==============  =============
Shape                        ``8d9fc96``  159 beams aside  ``eabc23c``
===========================  ===========  ==============  =============
``+light_shape=five_wide``   44,590       44,437          43,680
``+light_shape=limit``       44,609       44,415          43,718
===========================  ===========  ==============  =============

The empty-mask change alone, on the design of ``8d9fc96``, was also measured: every x met the
target, with 44,721 at x = 64, but the five-chunk shape took 45,199 cycles, and the margin at
x = 64 was 51 cycles. The rows freed as read and the wider set-aside rule were kept, because they
mend the two causes above rather than only widen the front end's margin.

Bench runs
----------

=====  ===========  ========  ========  ========  ===========
x      ``8d9fc96``  Run 1     Run 2     Run 3     ``eabc23c``
=====  ===========  ========  ========  ========  ===========
1      44,718       44,597    44,597    43,900    43,900
2      44,722       44,589    not run   43,904    43,904
6      44,761       44,580    not run   43,943    43,943
9      44,799       44,594    44,594    43,981    43,981
16     44,882       44,677    44,677    43,937    43,937
24     44,978       44,773    44,773    43,906    43,906
31     45,062       44,857    44,857    43,990    43,990
32     45,221       45,016    44,869    44,002    44,002
40     45,121       44,920    44,965    44,092    44,092
48     45,025       44,824    45,061    44,188    44,188
56     44,929       44,728    45,157    44,284    44,284
64     44,833       44,632    45,253    44,380    44,380
=====  ===========  ========  ========  ========  ===========

All 64 values of x were run on ``8d9fc96``, ``d8afe9d`` and ``eabc23c``. Before the change x = 1 to 6 met
the target and x = 7 to 64 took 44,774 to 45,221 cycles. After it every x passes, at 43,888 to
44,380 cycles. The extra bench runs ``+wide_beams=16`` and ``+wide_beams=32`` in the top's
sign-off configuration fail on ``8d9fc96`` (44,882 and 45,221 cycles) and pass on ``eabc23c``.

The other figures, on ``eabc23c``:

================================================  ===========  ===========
Run                                               ``8d9fc96``  ``eabc23c``
================================================  ===========  ===========
K = 13, cycles a PRB (``+test=workload``)          157.08       157.17
K 52 on PRBs 0 to 67, a after a                   44,320       43,504
light head (K 1 on PRBs 0 and 22)                 44,718       43,900
light PRB 42 crossing into the heavy chunk        44,718       43,901
three light chunks                                44,724       44,039
five light chunks                                 44,732       44,314
b mirrored and b, as a pair                       89,431       87,573
b after b mirrored                                45,999       45,450
MBIST run, core cycles (``+test=mbist``)          20,507       20,507
================================================  ===========  ===========

At K = 13 the first PRB of a chunk is now set aside whenever the chunk before it still holds a
bank, 14 times in ``+test=workload``, and the broadcaster then waits for the next descriptor,
which lies in the same chunk, before it keeps the PRB. Run 2 is the step that moved the figure
from 157.08 to 157.17 cycles a PRB.

Mutants
-------

The top's mutant draw in the CI run at ``1a4fd87`` passed its bars and left six survivors: 18,
28, 96, 99 and 105, which stood in the draw at ``85d2ee9`` too, and 93, which is new because the
line it sits on changed.

- 93 turns the condition of the ``heaviest_last`` update: the register follows every descriptor
  seen while the broadcaster waits, and not the PRBs that join the list. It changes which chunk
  is lifted in some orders of arrival, never a tone, and the set-aside run still met every one of
  its expectations with it planted in a scratch copy (18 keeps against 17, 35 resumes against
  36). No run's throughput depends on it, so it stays a survivor.
- 99 keeps ``lift_from_aside`` at its first value, so a lifted chunk takes either the current
  ``out_shift`` or the one saved with the newest set-aside PRB, whichever chunk was lifted. No
  run changed ``out_shift`` while a PRB was aside (DR-41). ``+test=shift_aside`` now does, in
  three rounds: a write while two PRBs are aside and before the newest one's chunk is lifted, a
  write before the symbol, and a write while one PRB is aside and before a heavier PRB lifts the
  next chunk. Its first version had only the first two rounds, and the CI run at ``7a45ac2`` left
  99 a survivor, because the mutant runs start registers at random and ``lift_from_aside`` came up
  high. With the third round the run fails at the ports with the register held at either value
  in a scratch copy::

      held low:  BENCH FAIL ant0 symbol 1 tone 264: antenna 0 I -26 Q 181, expected I -205 Q 1445
      held high: BENCH FAIL ant0 symbol 5 tone 264: antenna 0 I 514 Q -4011, expected I 64 Q -501

  The CI run at ``c612ebf`` caught 99, and its survivors are 18, 28, 93, 96 and 105.

- 18, 96 and 105 are of the kinds answered in ``runs/bench_mutants.rst`` (an MBIST select's
  reset, the column clock enable, the BFP unpacker's list flush). 28, the input slice's enable
  without its ``clear`` term, was not analysed in this change.

Layouts
-------

Both levels were built again at eight threads from ``eabc23c``. The partition's RTL did not
change, and its final DEF is identical to that of ``06c79ef``. The top's netlist changed in the
front end and the broadcaster, and the new top needed no change of its scripts. Both levels then
passed their whole sign-off with ``--record``::

    SIGNOFF PASS bsx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ===============  ===============
Figure                                      ``06c79ef``      ``eabc23c``
==========================================  ===============  ===============
Partition setup, sign-off, every mode, SS   +13.8 ps         +13.8 ps
Partition hold, sign-off, SS, TT and FF     +0.07 ps         +0.07 ps
Top setup, sign-off, every mode, SS         0.0 ps (latch)   0.0 ps (latch)
Top hold, sign-off, SS, TT and FF           +2.4 ps          +5.1 ps
Partition power, workload (estimate)        115.74 mW        115.66 mW
Top power with partitions (estimate)        500.74 mW        500.3 mW
Top static drop, VDD and VSS                0.86%, 1.12%     0.86%, 1.10%
Top cells, SLVT share, hold buffers         30,026, 9.21%,   28,608, 8.27%,
                                            5.44%            3.34%
==========================================  ===============  ===============

The top's worst hold end is ``ant0_ready`` to the partition pin at FF, with 5.1 ps. A local run
of ``.ci/run`` on a clean clone of ``1a4fd87`` built the same layouts and passed 52 of its 53
steps. The planted fault of the top's equivalence check looks for a gate of a few kinds in front
of a broadcast register, and the new netlist drives those registers through buffers, inverters
and one NOR2xp33, so no fault was planted and the step failed. ``0de3840`` adds the NOR2xp33 and
INVx1 kinds, and the step then catches the fault (``not equivalent: the designs differ at
u_part0.dw_valid``). Scan shift through every chain, the four-state reset check and MBIST through
the TAP on the final netlists (20,506 core cycles) passed in that run.

Flat timing
-----------

``make signoff`` on a clean clone of ``7a45ac2`` (empty environment and home) rebuilt both
levels with the same final DEFs, printed ``SIGNOFF PASS bsx_part: 28 passed`` and ``SIGNOFF PASS
bsx_top: 29 passed``, and passed 22 of its other 23 steps. Flat timing failed at SS::

    flat timing func SS: FAIL (setup -7.3 ps, total -11.6 ps, hold 13.4 ps)
    flat timing mbist SS: FAIL (setup -2.2 ps, total -2.5 ps, hold 13.4 ps)

    setup misses by start and end
         3  ant3_ready -> u_part3/u_output_slice
         1  ant2_ready -> u_part2/u_output_slice

capture and tap gave the figures of func, and every mode passed at FF. The worst end was
``u_part3/u_output_slice.spare_valid`` (-7.3 ps), and u_part2's was -1.9 ps, while the same
ready paths had 15.2 to 28.1 ps of hold at FF. The flat run counts the top's port budgets from
the mean clock arrival of every register of both levels (462.2 ps at SS), 8.2 ps later than the
mean of the top's own registers that the top's sign-off takes (454.0 ps), and it times the
partitions' clock trees with the derate, which their timing views leave out. It therefore read
these pins about 15 ps shorter of setup than the top's own view, where u_part3's ready pin had
7.4 ps. The top's pin-hold step keeps a floor of setup at the ready pins when it tunes the
repeaters in front of them, and that floor was 2 ps. At 18 ps (``2284ea3``) the step makes four
repeaters faster and no wire changes:

=================  ==========================  ==========================
Ready pin          top's view, hold FF / setup  top's view, hold FF / setup
                   SS, floor 2 ps               SS, floor 18 ps
=================  ==========================  ==========================
``u_part1``        7.1 / 15.9 ps               4.9 / 25.4 ps
``u_part2``        5.6 / 13.0 ps               4.0 / 20.1 ps
``u_part3``        14.7 / 7.4 ps               12.3 / 18.3 ps
=================  ==========================  ==========================

Flat timing on that layout passes in every mode at SS and FF, with setup 0.0 ps (the head latch
of scan chain 32) and hold +1.6 ps at FF (``u_part3`` to ``ant3_data[260]``). The flat run was
made on main's build of ``2284ea3``, and a scratch clone with an identical final DEF gave the
same figures.

The top's whole sign-off on that layout (``signoff run signoff/bsx_top.toml --record``) printed
``SIGNOFF PASS bsx_top: 29 passed``, with hold +4.1 ps at FF (``ant2_ready`` to u_part2's pin),
500.3 mW and a static drop of 0.86% and 1.10%, and a local run of ``.ci/run`` on a clean clone of
``2284ea3`` passed 53 of 53 steps with the same final DEFs. ``make signoff`` was not run again on
it.
