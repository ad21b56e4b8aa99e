Bench runs for the clock-gated output slice
===========================================

Commit ``2d14c61`` clocks the partition's 514-bit output register through 17
clock gates, one for every 32 bits, enabled by ``out_free = !out_valid ||
out_ready`` with ``scan_en`` as the test enable. The benches gained runs and
checks for the antenna ready, written from the specification (full rate, a
beat moves exactly when valid and ready are high together, none lost or
repeated, ready adds no latency, valid low while the partition is in reset),
and the sign-off's bench, coverage and mutant checks were run on them at both
levels (``--only lock,design,bench,coverage,mutants``, four threads, in
``build/``), and for the partition with three more seeds
(``--only lock,design,mutants --seed N``). In ``runs/runs.csv`` these are
verif-9 (partition, default draw), verif-10 (top) and verif-11 to verif-13
(partition, seeds 2, 3 and 4), each on the final benches.

The gates were later made to open only when a beat moves into the register (commit ``cceea1f``, route-11 to route-13), and then changed back to the enable above (commit ``42bcace``), because the register then stayed unknown from reset to the first beat (design review DR-24).
The final slice is therefore the one these runs were made on.

New runs and checks
-------------------

Partition bench (``tb/bsx_part_tb.sv``, the extra bench of
``signoff/bsx_part.toml``):

``+test=ready +ready=random``, ``toggle``, ``stall``, ``boundary``
  A sparse symbol and then a dense one, sent back to back, with the antenna
  ready random (50%), toggling every cycle, low for 300 to 800 cycles (longer
  than a chunk takes at full rate, so the sender waits for credits) and high for
  30 to 300, or high but low for 0 to 3 cycles once the beat that ends a chunk
  or carries last is next and for 1 to 4 cycles after it is taken.
``+test=ready_reset``
  Three resets while the slice holds beats: ready falls once a given tone is
  next (inside chunk 0, the beat ending chunk 0, the symbol's last beat), the
  sending stops once the stream has waited 12 cycles, and rst_n falls in the
  next cycle, twice in a stream of beam-tones. Random beam-tones and chunk ends
  are offered in every cycle of the reset up to the edge on which the port
  register takes the release, and none may be taken. Ready rises during the
  reset or two cycles before its end, so it is high in the first cycle after,
  and the next symbol's first beam-tone is sent in the first cycle after the
  release. That symbol must leave whole and match from its first beat.
``+test=mbist_fail +stuck_macro=_macro +stuck_bit=13``
  Every macro has a stuck read bit; three runs (all, and two halves) must each
  report exactly the macros they selected.
``+test=saturate``
  Sums of 65,535, 65,534, -65,537 and -65,538 in every column with shift 1 and
  0, which round onto both ends of the 16-bit range, one across the carry into
  saturation.

Every partition run now also checks that ``ant_valid`` is low from the second
edge on which the port register holds the reset, that no beat is offered
before its chunk has ended at the ports, that valid stays high from a chunk's
first beat to its last (full rate; the only gap seen is one cycle between
chunks), that the partition never holds more than two credits and has both
back at the end, and that no symbol is left unfinished.

Top bench (``tb/bsx_tb.sv``; ``design.json`` already has the twelve runs the
sign-off allows, so the cases went into existing runs):

``+test=backpressure``
  After the random-ready symbols, a short symbol and a full one with a
  different ready on each stream: toggling (ant0), falling on the beats that end
  a chunk or carry last (ant1), low for stretches longer than a chunk takes
  (ant2), which stops the broadcaster through its credits and then the
  fronthaul (held 16,012 cycles in this phase), and random at 50% (ant3).
``+test=core_reset``
  A core reset while all four slices hold beats: ready falls once tone 100,
  255, 300 or 511 is next, the pin falls once every stream has waited 12
  cycles, ready rises early in the reset on two streams and two cycles before
  its end on all, and the discarded packet is on offer in the first cycle after.
``+test=apb_reset``
  Ready is low on every stream through each APB reset and rises at the first
  core edge after the pin. A third APB reset comes while all four streams wait
  inside chunk 0, and each waiting beat must be taken in the first core cycle
  after the reset.

Every top run now also counts each stream as it leaves (last on beat 3,276 and
only there), checks that valid stays high inside a started chunk, and that no
antenna beat is offered after a core reset before the fronthaul has carried a
beat past the discarded packet. The partition's own bench
(``designs/bsx_part.json``, the top bench seen from the partition) also runs
``+test=core_reset``.

Each check was seen to fail on a planted fault in a copy of the RTL: a lost
reset of the slice's ``out_valid`` or ``spare_valid`` passes every old run of
both benches and fails ``ready_reset`` and ``core_reset``; a lost reset of the
partition's input ``beam_valid`` or ``chunk_end`` fails ``ready_reset``; an
MBIST select bit stuck at 0 fails ``mbist_fail``; the positive rounding carry
left out of the saturation test fails ``saturate``.

Run times
---------

Verilator wall time in the sign-off's bench check, on the shared machine under
load (other sessions' sign-offs ran beside these):

========================================  ===========  ===========
Runs                                      before       after
========================================  ===========  ===========
twelve top runs                           31.0 s       32.5 s
  of which backpressure, core_reset       2.8, 1.7 s   2.9, 2.2 s
partition's own bench (top bench, 6/7)    13.6 s       14.5 s
partition bench, 3/10 runs                0.3 s        0.8 s
========================================  ===========  ===========

Simulated time grew from 64 to 87 us (backpressure) and 53 to 58 us
(core_reset). In ``make bench`` (the simulator) each new partition run takes 0.2 to
1.0 s.

Results
-------

========================================  ==================  ==================
Check                                     bsx_part            bsx_top
========================================  ==================  ==================
bench                                     pass (10 of 10)     pass (17 of 17)
coverage, lines                           100% (274/274)      99.5% (1436/1443)
coverage, branches                        100% (104/104)      99.3% (665/670)
mutants, all (default draw)               30 of 30            28 of 30
mutants, control (default draw)           18 of 20            18 of 20
========================================  ==================  ==================

The survivors are those of the runs before this change: at the partition 95
(a dictionary collar's extra idle reads) and 96 (``bank_accepted`` without
``ant_valid``; ``ant_end`` is never high while ``ant_valid`` is low, a planted
copy passes every run), and at the top 8, 18, 94 and 100, which
``bench_mutants.rst`` answers. The partition's own bench alone gives 28 of 30
and 16 of 20.

Partition draws with other seeds, with the final benches:

======  ============  ============  ==================================================
Seed    all           control       survivors
======  ============  ============  ==================================================
2       30 of 30      17 of 20      91, 100, 102: extra reads of grid bank A
3       28 of 30      20 of 20      8: MBIST abort term, 9: column clock gate SE
4       29 of 30      17 of 20      13, 91, 92, 94 (below)
======  ============  ============  ==================================================

Seed 2's survivors 12 (an MBIST select bit stuck at 0) and 22 (the input
``beam_valid`` without reset), and seed 3's 15 (the positive rounding carry),
survived the first runs and are caught by ``mbist_fail``, ``ready_reset`` and
``saturate``. The others are, by reading the RTL (not by simulation), not
observable at the ports:

* seed 2, 91, 100, 102 and seed 4, 92: grid bank A enabled in more cycles;
  the extra reads reach no register that an output uses.
* seed 3, 8: the March is not aborted when ``mb_start`` falls; it runs on with
  ``test_select`` low, where the collars pass the functional ports, and the next
  start restarts it.
* seed 3, 9: the columns' clock gate always on (``bench_mutants.rst``).
* seed 4, 13: a stage of the last-beam delay line stuck at 1 writes every
  partial sum of a tone, and the last write, the whole sum, stands.
* seed 4, 91: ``chunk_end_pipe[1]`` without reset. A chunk end taken on the edge
  on which the port register first holds the reset reaches stage 1 and is
  cleared by stage 2's reset, unless the reset lasts one cycle, which the top
  never sends (its synchronized core reset lasts several cycles).
* seed 4, 94: ``mb_done`` without the start level falls one cycle later when
  ``mb_start`` falls; the specification gives no cycle count for that.

Mutants placed in the output slice
----------------------------------

Every mutant drawn inside ``bsx_output_slice`` (its own lines and its 17 clock
gates) was caught:

======  =======  ==========================================================  ==============
Seed    Number   Mutant                                                      Caught by
======  =======  ==========================================================  ==============
1       9        clock gate of group 11, test enable stuck at 1              core_reset
1       10       ``out_group[15].data[25]`` inverted                         kedge
1       90       ``out_ready`` stuck at 1 in ``out_free``                    core_reset
1       97       ``spare_valid`` stuck at 0 as the spare data's load enable  core_reset
1       98       ``spare_valid <= 1'b1`` written as 0                        core_reset
2       8        ``in_ready`` stuck at 0                                     kedge (hangs)
3       6        ``out_group[4].data[0]`` stuck at 1                         kedge
3       106      ``out_free`` stuck at 1                                     backpressure
4       8        ``spare_data[169]`` stuck at 0                              core_reset
4       12       clock gate of group 1, clock inverted                       kedge
4       96       ``spare_valid`` stuck at 1                                  top mbist_fail
4       106      ``spare_valid`` inverted as the spare data's load enable    core_reset
======  =======  ==========================================================  ==============

Seed 1 is the default draw. The run named is the first in the sign-off's order
that failed (a hang counts as caught), which puts the top bench's runs, seen
from the partition, ahead of the partition bench's; the top's default draw
placed no mutant in the slice. Mutants that the draw names by a net of the slice
but places elsewhere (a dictionary macro's clock pin, the drain's hold, the
columns' clock gate) are listed with their modules above or were caught.

Not checked
-----------

Gate-level simulation (``gatesim``) of the new runs was not run. The top's
mutants were drawn with the default seed only.
