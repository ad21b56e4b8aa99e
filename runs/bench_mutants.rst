Bench coverage and mutants
==========================

The sign-off's coverage and mutant checks were run at both levels with three
threads (``--only lock,design,bench,mutants`` and ``--only coverage``, each in
its own ``build/`` folder). The bars are those of the checks themselves: 90% of
lines and of branches, 26 of 30 mutants over all modules and 14 of 20 more in
control logic.

Mutant check of the top
-----------------------

The first run at the top (verif-1) ended in an error before any mutant ran,
because the unmutated design, as Yosys reads it, failed the workload run::

    error run: with no mutant on, run test=workload of bsx_tb does not pass on the
    RTL as Yosys reads it: BENCH FAIL ant0 symbol 0 tone 0: antenna 0 I -3699 Q -4020,
    expected I -3115 Q 92

Swapping modules of that netlist back to their RTL one at a time isolated
``bsx_mask_unpack``. Yosys writes its beam-list byte write
(``entries[8*entry +: 8]``) as an indexed part-select with a negative offset,
``_685_[$signed(_112_) +: 64]`` of an 8-bit vector. Verilator 5.046 reads any
such offset as zero, so only byte 0 of a beam-list word was ever written and
every PRB with more than one active beam went out with wrong beams. A
four-line test of that construct gives the byte at offset 0 for every index
in Verilator and at the correct offset in Icarus. The RTL was correct, and the
flaw lies between the check's two tools. For verif-4 to verif-7 the top's
configuration ran ``bsx_mask_unpack`` as written (``[[mutants.keep]]``), which
took its mutants out of the draw.

The byte write was then written as eight writes, each under a compare of the
entry number with its slot, which is the same function without a variable
part-select (commit of the mask unpacker after 5893dc0). The ``keep`` entry was
removed, and the top's mutant check (verif-8, six threads, 472 s) drew from
every module again and passed with 28 of 30 and 18 of 20. Its four survivors
are 8, 18, 95 and 101 of that draw, which the table below answers (the top's
MBIST compare, partition 1's ``selected``, the column clock enable and the BFP
unpacker's unreachable ``words[1]`` write).

Survivors and the runs that answer them
---------------------------------------

======  =====  ==================================================  ==========================================
Level   Draw   Mutant                                              Answer
======  =====  ==================================================  ==========================================
top     all    ``first_tone[6]`` of the BFP unpacker inverted at   caught: fronthaul stalls of 1 to 80 cycles
               its flop, which toggles it in every hold cycle      inside packets (backpressure, random), so
                                                                   the unpacker waits an odd number of cycles
top     ctrl   broadcaster ``commit_step`` not cleared by a        caught: core resets at 1 to 8 cycles after
               core reset or MBIST                                 a COMMIT write, each followed by a whole
                                                                   commit that the last symbol uses
part    all    reset write of ``valid_pipe[1]`` moved to stage 3   caught by the partition bench: resets in a
                                                                   stream of beam-tones, with random fields
part    ctrl   partition March ends one element early (done        caught by the partition bench: run length
               rises at the start of the last r0)                  2,560 to 2,592 cycles (2,309 seen)
part    ctrl   last March element made (r0, w1)                    caught by the partition bench (2,820 seen)
top     all    ``compare`` and ``check_q`` of the top's MBIST      not observable: both are loaded from reset
               lose their reset                                    registers in every cycle
top     all    ``selected`` of partition 1's MBIST loses its       not observable: loaded at every start, and
               reset                                               unused while no run is active
top     ctrl   column clock enable of partition 1 held on          not observable: a bubble carries zero
                                                                   coefficient and exponent into the columns
top     ctrl   BFP unpacker ``words[1]`` not written on a pop      unreachable: a returning read with a pop
               that meets a returning read with two words held     always finds one word (line 194, below)
part    ctrl   dictionary macro 1 enabled in every cycle           not observable: the extra reads go to no
                                                                   register (idle reads)
part    ctrl   ``bank_accepted`` without ``ant_valid``             not observable: ``ant_end`` is never high
                                                                   with ``ant_valid`` low
======  =====  ==================================================  ==========================================

The first failing line of each caught survivor, from the mutant runs of verif-5
and verif-6::

    top 14, test=random:      BENCH FAIL ant1 symbol 0 tone 164: antenna 0 I 1103 Q 26, expected I 0 Q 0
    top 105, test=core_reset: BENCH FAIL ant3 symbol 1 tone 0: antenna 0 I -4245 Q 2970, expected I -2189 Q 531
    part 14, stream:          BENCH FAIL ant: tone 54 antenna 0 I -9302 Q -4008, expected I 0 Q 0
    part 101, mbist:          BENCH FAIL mbist all macros: done after 2309 cycles, expected 2560 to 2592
    part 110, mbist:          BENCH FAIL mbist all macros: done after 2820 cycles, expected 2560 to 2592

The partition's own survivors need a stream of the partition's ports that the
top never sends, or a view of ``mb_done`` that the top's longer March hides. The
partition bench (``tb/bsx_part_tb.sv``) is therefore an extra bench of the
partition's configuration. It drives every field with random values whenever
its strobe is low, resets the partition in a stream of beam-tones, checks
sparse symbols tone by tone against the reference arithmetic, keeps credits as
the top does, and times the partition's March against 2,560 operation cycles
with 32 cycles allowed for the port registers, start and compare. It runs
``+test=stream`` (two seeds) and ``+test=mbist``, 0.1 s together. An extra
bench does not count at a release, and the partition's own bench alone meets
both bars.

Other runs and checks were added where the specification defines behaviour
that no run reached: a stuck grid bit in every partition (``mbist_fail``) with
the MBIST status read back clear after a core reset, a core-backed read cut by
a core reset (PSLVERR and zero), counters and CORE_STATUS read back to back,
TAP scans through Pause-IR, Pause-DR and both Exit2 states, Capture-DR straight
to Exit1-DR and an IR update with no shift, a packet shorter than its headers,
an out-of-range section with numPrb 0, a dropped section cut inside a record,
a cut in the first half of a mask, a PRB cut in the first bytes of its seventh
record while every slot is full, a four-cycle idle timeout, and a core reset in
test mode that reaches the core on the first edge. Each new check was seen to fail on a
changed copy of one RTL file (planted fault) or by the mutant it catches.

Results
-------

========================  ===================  ===================
Figure                    before (verif-1-3)   after (verif-5-7)
========================  ===================  ===================
top, mutants all          error                28 of 30
top, mutants control      error                18 of 20
partition, mutants all    29 of 30             30 of 30
partition, control        16 of 20             18 of 20
top, lines                98.0% (1395/1423)    99.5% (1416/1423)
top, branches             95.2% (633/665)      99.2% (660/665)
partition, lines          100% (269/269)       100% (269/269)
partition, branches       100% (106/106)       100% (106/106)
twelve top runs           17.5 s               15.2 s
========================  ===================  ===================

The top's mutant figures after the ``keep`` and before the new runs were 27 of
30 and 17 of 20 (verif-4). Run times are the sums of Verilator's wall time over
the twelve runs in the sign-off's bench check, three at a time, and vary by a
few seconds with the machine's load. The partition's own bench alone reaches
29 of 30 and 16 of 20 in verif-6, and 100% of lines and branches in verif-7.

Not reached
-----------

These points of the top stay uncovered. The first and the last are faults of
the line counter, and no run can reach the others.

* ``bsx_apb_regs.sv:170`` and ``171``, the clear of ``captured`` at the end of
  an access. A short standalone simulation shows the statement running at every
  access, but Verilator's counter for it stays at zero.
* ``bsx_bfp_unpack.sv:194`` to ``197``, the else arm. A pop needs a loaded word
  and a read is issued only with fewer than two words, so a returning read
  always meets exactly one.
* ``bsx_broadcaster.sv:115``, the clamp of ``out_shift`` above 26. The APB side
  clamps the value before it crosses, so the broadcaster never sees one.
* ``bsx_parser.sv:296``, a kept section that goes on past PRB 272. Such a section
  is out of range and never kept.
* ``bsx_parser.sv:317`` and ``318``, the default state, which no encoding reaches.
* The increment in the parser's counter function, which the counters' readback
  shows running while its line counter stays at zero.

Not checked
-----------

Gate-level simulation (``gatesim``) was not run. Beside the sign-off's Verilator,
the twelve top runs and the three partition runs also pass in the simulator
that ``make bench`` runs (``tools/README.rst``), with the same 157.06 cycles a
PRB.
