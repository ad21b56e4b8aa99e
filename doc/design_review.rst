=============
Design review
=============

Before design work the plan was read by reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and kept only faults that they could show with a failing case.
Each fault below was fixed in the plan, and the specification carries the fix.
A high severity means the design would fail a requirement, lose data or deadlock, and a medium one that a requirement was at risk.
Testbench runs are named by their plusargs (``+test=NAME``) and run on the top's testbench unless the partition's testbench is named.
CI steps are named as the CI script names them, and run records by their title.

First reading
=============

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - K alternates 1 and 25 (mean 13). With a strict PRB ping-pong of the reorder macros, a K = 25 PRB can only be written while a K = 1 PRB is read, so a pair takes 608 cycles and a symbol 82,720 against 48,214. K random from 7 to 19 gives 50,949.
     - First fixed by packed runs of whole PRBs in each macro, which DR-19 showed to be short. Now a checkerboard of the two macros (DR-19).
     - ``+test=kvary``, which holds every symbol to 273 x 164 cycles with K alternating 1 and 25 and with K random from 7 to 19
   * - DR-2
     - high
     - ``ant0_ready`` falls in cycle T. With a register on each side of the boundary the output slice sees it at T+2, and two beats, perhaps the one with last, are overwritten.
     - The partition's two-entry output slice drives the top's antenna pins, and the top adds no register.
     - ``+test=backpressure``, ``+test=core_reset``, ``+test=apb_reset``; partition testbench ``+test=ready`` (``+ready=random``, ``toggle``, ``stall``, ``boundary``) and ``+test=ready_reset``. Each compares every beat taken with the model, so a lost beat fails.
   * - DR-3
     - high
     - A symbol carries sections for PRBs 0 to 99 only, and traffic then pauses. No descriptor ends the symbol, so chunks 5 to 12 and ``antN_last`` never leave. A chunk whose last PRBs have K = 0 would also keep its credit.
     - A symbol closes at PRB 272, on a section of another symbol, or on the idle timer. A chunk end can travel with ``bc_valid`` low.
     - ``+test=partial``, ``+test=kedge``
   * - DR-4
     - high
     - Software commits beam b and writes STAGE0 for beam b+1 two APB cycles later, while the core waits up to 170 cycles for free slots. Beam b gets the bits of b+1.
     - The core copies the column at the request. APB holds ``PREADY`` low on STAGE and COMMIT writes until the handshake is idle.
     - ``+test=commit``
   * - DR-5
     - high
     - An APB reset in mid-commit clears the request toggle, which the core reads as a new request, and it commits defaults to partition 0, set 0, beam 0. A core reset after a commit clears the acknowledge and repeats the commit with half-rewritten data.
     - Four-phase level request and acknowledge, both zero at reset. A copied commit completes, and the APB side reports a commit failed during a core reset.
     - ``+test=core_reset`` (commit cut by a core reset, resets 1 to 8 cycles after a COMMIT write), ``+test=apb_reset`` (no false commit to beam 0 of set 0, which its traffic uses), ``+test=apb_reset_access`` (a copied commit lands across an APB reset)
   * - DR-6
     - high
     - MBIST started mid-symbol. The broadcaster and drain go on reading March data with ``antN_valid`` high, and afterwards the queues, tone maps and credits no longer match the memories. A pulsed ``mb_start`` cannot abort the partition runs, and a synchronous TAP reset does not act with ``tck`` stopped.
     - A start is accepted only from a drained engine and is otherwise refused. The valids are low during the run, and its end or abort resets the queue state. ``mb_start`` is a level, and ``trst_n`` resets the TAP flops directly.
     - ``+test=mbist`` (start refused under traffic, ``trst_n`` in a run, ``trst_n`` with ``tck`` stopped); partition testbench ``+test=mbist`` (``ant_valid`` low in every cycle of a run, an abort by ``mb_start`` falling, traffic after it)
   * - DR-7
     - high
     - ``fh_tlast`` arrives in the third beam record of PRB 30 of a 40-PRB section. PRBs 0 to 28 are already accumulated, and the queued beam list of PRB 30 pairs with the next packet's first PRB, so every later PRB uses the wrong weights. After a core reset mid-packet the first beat taken is payload read as a header.
     - Errors are handled per PRB, and a descriptor is written only once its PRB is complete. The beam-list write pointer is restored on an early ``fh_tlast``. After a core reset the parser discards beats through the first ``fh_tlast``.
     - ``+test=errors``, ``+test=core_reset``
   * - DR-8
     - high
     - An antenna output has 740.7 - 410 - 22 = 308.7 ps from the top's mean clock arrival. A partition tree that reaches its south-edge output slice 180 ps after a clock pin that itself arrives late leaves too little for clock-to-output and the pin path.
     - A latency budget, with the partition clock pin no later than the top's mean, at most 150 ps insertion to the port registers, and at most 120 ps for clock-to-output and the pin path.
     - CI step ``clock_check`` (partition insertion and pin lead against the budget that replaced this one in the specification, 210 ps and 40 ps); flat timing of top-route-28, met in every mode at SS and FF (run record *Flat timing across the hierarchy*). The trial of the first budget is in the run record *Partition clock tree trial*.
   * - DR-9
     - medium
     - A die height of 185 + 10 + 215 = 410 um leaves no room south of the partitions. An outline of 165 x 215 um has aspect 1.303, above 1.3. The antenna stream is 515 pins, not 514.
     - A 5 um margin under the row (die about 700 x 415 um), a partition of 166 x 215 um, and 515 pins.
     - CI steps ``part_floorplan_check`` and ``top_floorplan_check`` (outlines, aspect from 1 to 1.3, the partitions 5 um above the core's edge, and 515 antenna-stream pins at the partition and for each of the top's four streams, with a planted fault in ``floorplan_faults``).
   * - DR-10
     - medium
     - ``tdo`` is launched on the falling edge at 10 ns, and a 10 ns output budget counted from the rising edge at 20 ns leaves no time in any mode.
     - The ``tdo`` budget counts from the falling edge, as IEEE 1149.1 times TDO, and the constraints state it against that edge with the reason.
     - Sign-off slack in tap mode at SS, TT and FF, which passed on top-route-28 (run record *Top-level routing and final layout*, Full sign-off of top-route-28)
   * - DR-11
     - medium
     - (-512 - 512j)(-256 - 256j) has an imaginary part of 2^18, which needs 20 bits. Shifted by 15 and summed over 128 beams it reaches 2^40 and wraps a 41-bit accumulator to negative full scale.
     - 20-bit products, 35-bit aligned values, 42-bit accumulators.
     - ``+test=kedge`` (128 beams at exponent 15 with every weight -512 - 512j, shifts 26, 25 and 31); partition testbench ``+test=saturate``
   * - DR-12
     - medium
     - No partition port carries ``out_shift``, so the scaling stage of a hardened partition cannot see the APB field.
     - ``bc_shift`` travels on the broadcast, constant within a chunk.
     - ``+test=commit`` (``out_shift`` 3 and 11 between symbols), ``+test=kedge``

Second reading
==============

The corrected plan was read again for hazards across resets, clock domains and the symbol timer.
The cases below were found, and their fixes are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - high
     - The idle timeout counted from a symbol's last section. A ready stall of 15,000 cycles with a timeout of 10,000 closed a symbol that only back-pressure held back, and a timer started at a long section's header could expire inside that section. The rest of the symbol was then lost.
     - The timer counts only cycles with no section open, ``fh_tready`` high and ``fh_tvalid`` low. A later section of a closed symbol is dropped and counted in ``cnt_late``.
     - ``+test=backpressure``, ``+test=partial``
   * - DR-14
     - high
     - After an APB reset, the acknowledge of the old commit could complete a new commit, which was then lost.
     - The core raises the acknowledge at the copy and holds it until the five writes are done and the request is low. After its reset the APB side waits for a low synchronized acknowledge. A copied commit completes, and one not yet copied is dropped.
     - ``+test=apb_reset_access``, which resets the APB side while the broadcaster cannot write a copied commit and writes a new commit from the first cycle after. ``+test=apb_reset`` does not hold the acknowledge across its resets and forgets its cut commit, so it does not show this case.
   * - DR-15
     - high
     - A toggle crossing of the configuration changed or lost it when one side alone was reset.
     - A four-phase level handshake, idle at zero, started only by an APB write or by the core's request after a core reset. ``fh_tready`` stays low until the core holds a configuration.
     - ``+test=apb_reset`` (a reset during a transfer), ``+test=apb_reset_access`` and ``+test=core_reset`` (the core's request after its reset, with the traffic after it at the APB's ``out_shift``)
   * - DR-16
     - high
     - A reset asserted asynchronously into logic with synchronous resets reaches flops at random times within a cycle, and could corrupt a dictionary word.
     - Two plain flops follow each core and APB reset synchronizer, so internal resets assert and release on a clock edge and their paths are timed.
     - Sign-off slack and crossings on top-route-28, with the synchronizers' recovery and removal timed (run record *Top-level routing and final layout*, Full sign-off of top-route-28). ``+test=core_reset`` shows only the logic, since a simulation without delays cannot show a reset that lands at random within a cycle.
   * - DR-17
     - high
     - A release synchronizer on ``trst_n`` made the TAP miss the first ``tck`` edges, so an IDCODE read with TMS 0, 1, 0, 0 right after the release failed.
     - The TAP flops are reset directly by ``trst_n``, with TMS high while ``trst_n`` rises, and recovery and removal are timed against ``tck``.
     - ``+test=mbist`` and ``+test=tap_reset`` (IDCODE read with TMS 0, 1, 0, 0 from the first ``tck`` edge after the release, also after a reset with ``tck`` stopped); sign-off slack in tap mode on top-route-28
   * - DR-18
     - high
     - A dictionary commit split around a PRB that uses the beam gave that PRB weights that were neither old nor new.
     - Commits are atomic. The five writes go back to back, only in overhead cycles (five of each PRB's eight) or while idle.
     - ``+test=commit``

Implementation
==============

Cases found while the units were built and measured.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - high
     - DR-1's packed runs of whole PRBs in each reorder macro cost about half a PRB at every handover of a macro, because either the broadcaster waits for the writer to finish its PRB or the writer idles. The writer (12K cycles a PRB) gains only a cycle or two a PRB on the broadcaster, so it never builds a lead. A unit bench of the front end measured 161.7 to 170.0 cycles a PRB for K random from 7 to 19 (seeds 3 to 10), against 164.
     - The two macros form one store in a checkerboard: word w = K t + k of a PRB lies in bank (t + k) mod 2 at row base + floor(w / 2). The broadcaster's read owns its bank each cycle and the writer writes the other, so no handover exists. The same bench then measured 154.2 to 160.5 cycles a PRB.
     - ``+test=kvary``. ``+test=workload`` reports the cycles a PRB at K = 13 (157.17 in the sign-off record), and the CI step ``part_throughput`` holds that figure to 164 (``scripts/check_throughput.py``, with planted faults in ``throughput_faults``).
   * - DR-20
     - medium
     - Partition pins on M6, a horizontal layer, cannot stand on the north and south edges. The pin placer moved all 688 onto the west and east edges, far from the output slice, and the antenna outputs missed their budget by 34 ps after placement.
     - North and south pins are placed on M5. Placed slack rose to +23.3 ps.
     - The pin side check of CI step ``part_floorplan_check``; placed slack in CI step ``part_place_slack``

Output slice clock gates
========================

The antenna ready window at the top (DR-21) changed the partition's output slice after the RTL freeze.
The change was reviewed as the plan was, from the requirements, the specification and the change alone, by working the cases below through it.
Cases that showed no fault: ready falling on a chunk-end beat or the cycle after it, with exactly one credit for the end beat; both entries full for many cycles; a flush with the spare entry full and ready low; X after power-up on valid, last and the credit; scan shift and capture through the gates; MBIST, during which the gates load zeros with valid low; port registers within the 37 ps rule; equivalence with the test controls held functional.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-21
     - high
     - Ready fanned out to the load enables of all 514 output registers. At the partition pin it asked 94 ps of setup at SS and 71 ps of hold at FF, and the top's clock figures (its reference register against the partition pin, each derated by 5% over its full path) left no arrival at which both held. Top-route-20 missed setup by 20 to 30 ps at SS with hold within 4 ps at FF on every partition.
     - The output register is clocked through 17 clock gates, one for every 32 bits, and ready reaches only their enables, the two valid registers and the credit. The partition's ready budget is derived from the top's clock figures (530 ps at SS), so that its ready paths are repaired for speed, and hold cells stand in front of the pin at the top.
     - Sign-off slack of top-route-28 and the partitions' ready figures (run record *Antenna ready window*); the testbench runs of DR-2
   * - DR-22
     - medium
     - A scan chain ending on a gated flop of the slice took its end lockup latch, placed by the ``scan_out`` pin at the north edge, onto that gate's clock net. The gated branch then spanned the partition, and the tree clocked that gate early, which cost its enable about 8 ps of setup from ready.
     - The end latch takes the clock net ahead of the gate. In shift the test enable holds every gate open, so the latch still closes before the flop launches.
     - CI steps ``part_scan_shift`` and ``top_scan_shift`` (shift through every chain of the final netlists, without delays); the partition view's ready setup (run record *Antenna ready window*, Partition view at the ready pin)
   * - DR-23
     - medium
     - The gates now hold a waiting beat, which a load enable did before, while the specification allowed clock gates only by valid or idle.
     - The specification names the slice's gates as the hold of a waiting beat (Clocks, Grid and antenna streams).
     - The check in both testbenches that a beat waiting on ready low neither changes nor is withdrawn, in partition testbench ``+test=ready`` (all four patterns) and ``+test=ready_reset``, and in ``+test=backpressure`` and ``+test=core_reset``
   * - DR-24
     - low
     - With out_free as the enable the gates never close in the workload, where ready stays high, so the change saves no clock power although valid is high in 7% of cycles.
     - Partly fixed for release 1.2. The spare's gates open only when a beat arrives, and ``ant_last`` and the chunk-end flag sit behind a gate of their own with a synchronous reset, so they are known from reset on. The output data gates still open whenever the register is free, because both ways of closing them by beat cost ``ant_ready`` its setup margin (run record *Power recovery*). Measured: the slice's registers and gates took 1.91 mW on release 1.1's partition, and 0.30 mW on the trial layout whose output gates also closed by beat. The landed form has no power run yet.
     - CI steps ``part_x_check`` and ``top_x_check`` (control outputs, ``ant_last`` among them, known after reset on the final netlists), seen to fail on planted faults in CI step ``x_check_faults``; sign-off power of the partition

TAP update edge
===============

Release 1.1 moves the TAP's instruction register and MBIST_CTRL to the falling edge of ``tck`` in Update-IR and Update-DR and adds ``tdo_en``, as an ECO on release 1.0's routed top.
The change was reviewed as the plan was, from the requirements, the specification and the change alone, before the ECO was built.
The reviewer simulated the release 1.0 TAP and the changed one side by side and checked the kit's cells and the output constraint on small netlists.
Cases that showed no fault: ``trst_n`` asserted or released before, at and after the falling edge in Update-DR (the clear always wins, and a start pulse that the core catches is the abort that the specification already gives); ``tck`` stopped high or low in Update-DR; Update-DR straight into Select-DR-Scan and a capture of MBIST_CTRL right after an update; an IR update followed at once by Capture-DR; the start and select bits into ``core_clk``, launched on one edge and copied at least two core cycles after the first stage saw the start; ``tdo_en`` in all 16 states and after ``trst_n``; the half-cycle paths of tap mode, with about 10 ns of margin for setup and for hold; Test-Logic-Reset through TMS in a run; scan, whose chains do not include the TAP.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-25
     - medium
     - The kit's only flop with an asynchronous clear (DFFASRHQNx1) takes the rising edge, and its falling-edge flops have no clear, so the 62 falling-edge registers need an inverted ``tck``, which the tree does not have. One INVx2 for all of them adds 134 to 170 ps with 20 fF of wire and a falling slew of 331 ps against the kit's 320 ps, and moving ``tdo_q`` onto it would shift a port register by about 100 ps.
     - Each ``tck`` leaf with changed registers gets one inverter beside them (22 in all), so the tree keeps its cells and places and the registers' insertion grows by one inverter. ``tdo_en_q`` shares the inverter that ``tdo_q`` already had.
     - Sign-off slack, slew and capacitance in tap mode at SS, TT and FF on the ECO's top, and its frozen clock tree (run record *ECO of the TAP update edge*); CI step ``eco_routed_timing``
   * - DR-26
     - medium
     - Naming ``tdo_en`` in the top's constraint file breaks the rebuild of release 1.0, whose RTL has no such port, and CI fails on a constraint that matches nothing.
     - Release 1.0's constraints stay as they are. The ECO's constraints are a patched copy that make writes, and only the ECO's configuration reads it.
     - CI steps ``top_routed_timing`` and ``eco_routed_timing`` of release 1.1, and the hand-off read-back of both tops, which fail on an unmatched name or an unconstrained end. From release 1.2 the change stands in the RTL and the top's own constraints, and CI step ``top_routed_timing`` covers it.
   * - DR-27
     - low
     - The ``tdo`` budget, which ``tdo_en`` now shares, is checked against the falling edge a full period after launch, while the next device samples at the rising edge half a period after it. A 9.9 ns path inside the block would pass and leave the board 0.1 ns.
     - None in release 1.1. DR-10 settled the budget's reading, and a 10 ns share outside the block does not fit half a period at 50 MHz at all. The measured clock-to-output of both pins at SS (run record *ECO of the TAP update edge*) leaves the board almost all of the half period.
     - Tap-mode output paths in the ECO's sign-off timing reports
   * - DR-28
     - low
     - The documents and the testbench describe release 1.0: update edges, the edge on which the MBIST run starts, its measured length, and no ``tdo_en`` in the port tables, the testbench or the four-state reset check.
     - The specification, the interface and the integration note give release 1.1's edges and ``tdo_en``. The testbench follows the TAP state from the pins and checks ``tdo_en`` at both edges of every cycle of every run, and the four-state check counts ``tdo_en`` among the control outputs.
     - ``+test=tap_update``, ``+test=tap_enable``, ``+test=tap_update_reset`` and the all-macro ``+test=mbist_fail`` run, extra runs of the top's configuration from release 1.2; CI steps ``top_x_check`` and ``mbist_netlist``; release 1.1's TAP mutant draw (28 of 30 caught), which left CI when the change moved into the RTL, and the top's own draw in CI step ``top_function``

Clock gating for power
======================

Release 1.2 gates the memories' clocks by their chip enables and closes register groups that load nothing new (specification, Power).
The planned change was reviewed from the requirements, the specification and the plan, with the RTL as it was being changed, before the layouts that judged it.
Cases that showed no fault: the memory gates' enables at SS, which come from registers and never from ``ant_ready``; the last beat of a chunk with ready falling on it; every gate in scan shift (SE on ``scan_en``) and in capture; MBIST with selected and unselected memories and an abort; a core reset with gates closed, where every new enable is known two edges after reset; the accumulate loop and the four-cycle beam-index path, which keep their registers and clock; hold at FF with the memories clocked later; the partition's clock insertion to its port registers; read data used only after a clocked read.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-29
     - high
     - A plain register for ``ant_last`` and the chunk-end flag puts ``ant_ready`` on two D pins through an OR3 and an AO32, and a beat term in the 16 output gate enables adds an AND. The trial layout missed setup at SS by 9.7 ps at ``out_control[1]``, against +21.0 ps on the gate enables in release 1.1, and the specification says ready reaches only gate enables, the valid registers and the credit return.
     - The two bits sit behind a gate of their own, opened when the register is free or in reset. The beat term was tried in the output gate enables and behind a shared gate, and undone both times (run record *Power recovery*). The output gates now take ready alone on their enable and ``!out_valid || scan_en`` on their test enable, so ready reaches them through no logic; the partition's ready paths read +11.0 ps after the timing ECO, and both levels' sign-off slack passed on the trial layouts of that form (run record *Power recovery*, *Closing the ready window*).
     - Partition sign-off slack at SS at every endpoint from ``ant_ready`` (CI step ``part_routed_timing``); the top's ready figures (CI step ``top_routed_timing``); CI steps ``part_x_check`` and ``top_x_check``

Chunk credits and the MBIST start
=================================

A chunk with no beam-tone now holds no grid bank, and an MBIST start holds the engine for four cycles before it is decided (specification, Credits and TAP and MBIST).
Both changes were reviewed from the requirements and the plan alone, before the layouts that judged them.
Cases that showed no fault: the stated throughput, symbol and MBIST figures recomputed; uniform K = 13; K 52 on PRBs 0 to 67 and K 127 on PRBs 0 to 26 in steady state, with at most 11 and 13 chunks out; a chunk boundary inside PRB 21; the 204-tone chunk as a chunk with beams and as a lone chunk end; back-pressure on one stream, which stops the broadcaster after two chunks with beams or 15 in all; the 15 and 16 entry limits; the kinds of chunk agreeing at both ends of the boundary; the banks alternating alike on the fill and drain sides; a core reset with chunks outstanding; a start with chunks outstanding or a beat in a slice; a commit meeting a start; a start bit left high across a core reset.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-30
     - medium
     - K 1 on PRBs 0 and 22, K 127 on PRBs 43 to 61, K 126 on PRBs 62 to 70 and 0 elsewhere (mean 13). Each symbol's chunks 0 and 1 take both banks within a few cycles and wait behind the previous symbol's nine lone chunks, so chunk 2, which holds the heavy PRBs, waits about 2,700 cycles for a bank. A symbol then takes 45,592 cycles, against 273 x 164 = 44,772.
     - First left open, since a fill that follows the drain inside a bank does not help while chunk 0 has not begun to drain. Mended later by set-aside chunks, which fill the heavy chunk first and the light ones later, out of tone order, with the partition told by ``bc_defer`` (DR-37 to DR-48). The shape now takes 43,900 cycles.
     - ``+test=kvary_gathered +light_head``, which fails before set-aside chunks (run record *Set-aside chunks*)
   * - DR-31
     - low
     - The interface's credit rule said that a return in the cycle a chunk starts leaves the counts unchanged. That holds for the chunks out, but a lone return meeting a chunk with beams leaves one bank fewer, and a return that frees a bank meeting a lone chunk end leaves one more. Built as written, a bank would be filled while it drains, or the broadcaster would stop for good.
     - The interface gives the net rule, and the broadcaster adds a freed bank and takes a started one in the same count.
     - ``+test=kvary_gathered`` and the partition's ``+test=ready`` runs, which mix lone chunks and chunks with beams under back-pressure; no run is known to place a return and a start in one cycle
   * - DR-32
     - low
     - The broadcaster's lower bound counted a descriptor for every PRB, but a PRB with K = 0 has none, and it named only lone chunk ends where every chunk end takes a cycle. K 52 on PRBs 0 to 67 takes 42,514 cycles, below the stated minimum of 42,718.
     - The specification gives 12K + 1 cycles a PRB with beams and one a chunk end, and the largest sum of K that can fit.
     - Specification, Throughput
   * - DR-33
     - low
     - The target's measure was not stated. Between symbols of different shape the interval from one ``antN_last`` to the next also holds the difference of their tails, so K = 13 followed by K 52 on PRBs 0 to 67 gives about 44,810 cycles, and a front-loaded symbol after its mirror image at least 45,400 on any engine that sends one tone a cycle in order.
     - The specification states the measure: between symbols of one shape, and over two symbols for an alternating pair. The interval after a change of shape stays among the project's open items, with its figure.
     - ``+test=kvary_gathered``
   * - DR-34
     - high
     - Symbol X is sent in packets of 16 PRBs and the MAC pauses after PRB 63, which ends chunk 2. If the engine drained with the symbol open, a start would be accepted and the run's end would reset the symbol state, so the next packet would open X again from PRB 0. In the design a chunk that ends with a PRB is ended only by the next descriptor, so that case stays busy. The reachable case is a symbol whose first section holds PRBs with K = 0 only, which write no descriptor: the engine reads drained with the symbol open, the start was accepted, and if a section of another symbol followed the run, the open symbol was never sent.
     - A start is refused while a symbol is open, as the integration notes' sequence already waits for ``symbol_open`` 0.
     - ``+test=mbist_open``, which starts in the pause of both cases and fails on the RTL before the change in the second
   * - DR-35
     - low
     - The plan was silent on a start bit that falls during the four-cycle hold, which only ``trst_n`` can make.
     - The hold is released with neither ``done`` nor ``refused``, and no macro is touched.
     - None: no run lets the start bit fall inside the four cycles. The decision takes the start level as it stands then.
   * - DR-36
     - low
     - "No section in flight" was not defined. A packet's first two beats, taken just before the hold, complete no section, so the engine could read as drained, and the plan did not say where the parser stands after the run.
     - A packet in progress keeps the engine busy: the start is refused, and the packet goes on. The interface says so.
     - ``+test=mbist_packet``

Set-aside chunks
================

A light chunk that would wait for the last bank behind an undrained one is now set aside, and a heavier chunk behind it lifted into the free bank (specification, Set-aside chunks).
The change was reviewed from the requirements, the plan and the change alone, first in a form with one set-aside PRB of at most eight beams, walked at PRB boundaries of the lifted chunk, and again in its final form.
Cases that showed no fault in the first reading: the light head's banks, records and rows; lone chunks between the set-aside and the lifted chunk; the next descriptor being the symbol end or in the same chunk; bank choice at the partition in every order of releases; an MBIST start, which is refused; a core reset or run end in each phase; the record limit and the 16-entry log; a lifted chunk parked before a crossing PRB; the 204-tone chunk; symbols of K 0 alone.
Cases that showed no fault in the second reading: two to four light chunks ahead of a heavy one; a crossing set-aside PRB and its lifted chunk; the newest set-aside chunk lifted; each reason to keep; both banks freeing with several PRBs aside; bank choice with different ``antN_ready`` in every order of releases; a commit and an MBIST start while PRBs are aside; a reset or run end in each phase; the record limit with lone chunks between set-aside chunks; deadlock through withheld rows or a waiting lifted chunk; the 204-tone chunk; the 769-cycle bound and the 13 decision cycles.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-37
     - high
     - The set-aside PRB was to be walked at the first PRB boundary after a bank is released. A lifted chunk that already waits at a boundary (its next PRB crosses its end, or the writer waits for withheld rows) when the bank frees has no later boundary, so the engine would stop.
     - The walk is a level condition: whenever a bank is free at every partition, at any boundary between two tones of the lifted chunk or while it waits.
     - ``+test=set_aside``, which counts resumes while the lifted chunk waits before a crossing PRB (4 in its run) and checks that every credit returns at the end of each phase
   * - DR-38
     - medium
     - Shapes near the light head still missed with one PRB of at most eight beams aside: K 1 on PRB 42, which crosses into the heavy chunk (45,597 cycles before the change); K 9 to 64 on PRB 22 (45,496 to 44,832); three light chunks, K 1 on PRBs 0, 22 and 44 ahead of heavy PRBs from 64 (45,464).
     - Up to four PRBs of at most 64 beams are set aside, a crossing one as the newest with only the chunk it crosses into lifted, and the newest set-aside chunk is lifted when the next descriptor goes on in it. The crossing and three-chunk shapes take 44,718 and 44,724 cycles. K 2 to 6 on PRB 22 met the target, and K 7 to 64 were mended later by rows freed as read (DR-49 to DR-56), at 43,888 to 44,380 cycles for K 1 to 64.
     - ``+test=kvary_gathered +light_head`` with ``+light_shape=cross``, ``three``, and ``wide`` with ``+wide_beams=16`` and ``32``; every K from 1 to 64 by hand (run record *Rows freed as read*)
   * - DR-39
     - medium
     - The rows freed while a PRB is aside are withheld. With 64 beams on the set-aside PRB the writer waited 775 cycles for them at the lifted chunk's first boundary, and the symbol took 45,455 cycles, worse than the 44,832 before the change.
     - A set-aside PRB is walked between two tones as soon as a bank is free, and a chunk is set aside and lifted only while each partition has a chunk out for every 128 cycles of the set-aside PRBs, since their cycles come twice if they go late. That shape took 44,833. The rule of a chunk out per 128 cycles was later replaced by rows freed as read and a limit of 85 beams aside (DR-49, DR-50), and the shape now takes 44,380.
     - ``+light_shape=wide +wide_beams=64`` and the light-head runs (run record *Set-aside chunks*)
   * - DR-40
     - medium
     - A dictionary commit waits while a PRB is aside, so with one stream held low for 100 us no commit is written and the next STAGE write holds ``apb_pready`` low, and the contention table's "next PRB boundary" was no longer true. Before the change a commit also waited while a PRB waited inside its start for a bank.
     - A commit must not land between a set-aside PRB and the chunks after it, so it still waits, and the contention table says until the set-aside PRB has been sent.
     - ``+test=set_aside``, which sends commits throughout, counts those held behind a set-aside PRB and checks that each is written and seen in the tones
   * - DR-41
     - low
     - ``out_shift`` changed while a chunk is aside: the lifted chunk took the old value and the set-aside chunk, though earlier in tone order, the new one.
     - A set-aside chunk takes ``out_shift`` when it is set aside, and the interface says so.
     - ``+test=shift_aside``, which writes ``out_shift`` while two PRBs are aside and before the newest one's chunk is lifted, and checks every tone at the port
   * - DR-42
     - low
     - The Throughput count left out the one-cycle decision at each chunk start, up to 13 cycles a symbol, so a sum of K of 3,727 fits only with its beams in at most five chunks. The cost bound of a kept PRB was given at ``COLUMNS`` 16 without saying so. The first bank released after a lift is not always the fill bank: the fill bank may already be free.
     - The specification's Throughput and Set-aside chunks sections were corrected.
     - Specification, Throughput and Set-aside chunks
   * - DR-43
     - medium
     - The interface allowed one chunk marked by ``bc_defer`` and said that tones rise within a chunk, but up to four set-aside chunks are walked while one chunk is lifted, and the tail of a crossing set-aside PRB reaches the lifted chunk after its later tones. A partition bench written from the interface would forbid both. The specification's delay line did not name the defer flag.
     - The interface allows up to four deferred chunks in tone order and says the grid does not rely on tone order within a chunk. The delay line carries the defer flag with each beam-tone and chunk end.
     - ``+test=set_aside`` at the top (29 PRBs set aside behind another, 208 beam-tones of crossing tails in its run). The locked partition bench drives no ``bc_defer``, which reads 0 there.
   * - DR-44
     - medium
     - Only the first set-aside PRB was checked against the drain. Four PRBs of K 64 hold 1,536 rows, so a following PRB of 768 rows could not be written and no lift could be decided, and they would go one at a time as both banks freed, about 2,800 cycles later than without set-aside.
     - The drain condition was checked again after each PRB set aside, which bounded them to 159 beams and 954 rows. It is now a limit of 85 beams and 510 rows (DR-50).
     - Specification, Set-aside chunks; ``+test=set_aside``, which checks the limit on every PRB set aside
   * - DR-45
     - medium
     - Five light chunks ahead of the heavy one fill the four-entry list, so the fifth would be kept and the heavy chunk wait for a bank as before (45,441 cycles before the change).
     - Measured rather than changed: once both banks free, the oldest set-aside PRB goes on and the list takes the next, and a symbol of that shape took 44,732 cycles. Once the front end sped up, all five light PRBs were queued before the broadcaster reached them and the shape took 45,110, so the oldest now also goes on alone when a light PRB finds the list full, and the shape takes 44,314.
     - ``+test=kvary_gathered +light_head +light_shape=five``
   * - DR-46
     - low
     - The walk's order against the lifted chunk's first beam-tone was not stated. If a set-aside PRB were walked first into the bank the lifted chunk is due to take, it would write a bank that may still drain.
     - A set-aside PRB is walked only after the lifted chunk has taken its bank, and the specification says so.
     - Specification, Set-aside chunks; ``+test=set_aside`` with streams held low at different times
   * - DR-47
     - low
     - The rule lifting the newest set-aside chunk was undefined when that PRB crosses a chunk boundary, and the ``out_shift`` of a chunk set aside and later kept or lifted was ambiguous between the interface and the specification.
     - A crossing PRB is never lifted with its own chunk. A set-aside chunk keeps the ``out_shift`` it took when set aside, however it goes on.
     - Specification, Set-aside chunks; ``+test=shift_aside`` (DR-41)
   * - DR-48
     - low
     - The Throughput section said 30 PRBs carry more than 3,700 beams, where 29 can carry 3,712, and gave about 12 cycles a beam for every set-aside PRB, while PRBs of K 32 and more are kept and add only the decision cycle.
     - Both statements were corrected.
     - Specification, Throughput

Rows freed as read
==================

The set-aside rule was changed again to meet the light head with more beams on its second light PRB (specification, Reorder buffer, Set-aside chunks and Throughput): reorder rows now come free as they are read, a light chunk is set aside whenever a bank has not drained, without the rule of a chunk out per 128 cycles, and an empty mask costs the front end four cycles.
The change was reviewed from the requirements, the specification, the interface and the change alone, by two readers, one following traffic and the row accounting, one following limits, errors and mode changes.
Cases that showed no fault: a row split by a walk at an odd-K tone boundary, the tail of a crossing set-aside PRB read before its head, the keep and kept paths, a circular wait between writer and broadcaster without set-aside, four and six light chunks of 40 beams, a truncated packet inside or just after an empty mask, a dropped section of empty masks, an empty PRB 272, a symbol of K = 0 alone, the idle timer, a core reset, MBIST start and abort while PRBs are aside, ``out_shift`` between a set-aside and a lift, the chunk-record and credit-log limits, the 769-cycle cost of a kept PRB, the decision cycle, the MBIST run length, and the figures 43,600, 238 of 762 rows and 87,573.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 30 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-49
     - medium
     - The specification withheld every reorder row read while a PRB is aside, which would include the rows of the oldest set-aside PRB when it goes on alone. Five light chunks of 64 beams ahead of heavy ones would then hold 1,536 rows with only 768 in the list, the heavy PRB could not be written, and the symbol would take at least 46,326 cycles.
     - The design withholds only the rows that the lifted chunk reads, and the specification now says so: a set-aside PRB that goes on, walked or kept, holds the oldest rows, and they come free as read.
     - ``+light_shape=five_wide``, 43,680 cycles (run record *Rows freed as read*); ``+test=set_aside``, in which the oldest goes on alone 14 times with every tone checked
   * - DR-50
     - medium
     - With 159 beams aside (954 rows) the lifted chunk gets room for one PRB of 127 beams, since its rows are withheld until every set-aside PRB has been walked, and each walk waits for a drain. K 64 on PRBs 0, 22 and 43 and K 31 on PRB 64 ahead of heavy PRBs leaves the writer idle for at least 2,400 cycles, against about 1,170 in hand.
     - The list holds at most 85 beams (510 rows), so the lifted chunk's first two PRBs of up to 768 rows fit. That shape took 44,415 cycles at 159 beams and takes 43,718 at 85.
     - ``+light_shape=limit``; ``+test=set_aside``, whose probe checks the limit on every PRB set aside
   * - DR-51
     - high
     - The rule by which the oldest goes on alone let a light PRB join behind a set-aside PRB that crosses a chunk boundary. The crossing PRB is then no longer the newest, its tones in the next chunk have no lifted chunk to go with, and they would leave as zeros.
     - A crossing set-aside PRB closes the list, and the specification says so. The design neither joins nor lets the oldest go on behind a crossing PRB, and keeps the list instead.
     - Specification, Set-aside chunks; ``+test=set_aside`` sets aside 4 crossing PRBs with every tone checked, though no check counts a join behind one
   * - DR-52
     - high
     - Nothing limited the rule by which the oldest goes on alone to the time before a lift. With a stream held low and the list full, a light PRB beyond the lifted chunk could join, and could then neither be walked with ``bc_defer`` before the lifted chunk's end nor let that end go.
     - The list is complete once a chunk is lifted. The design decides joins only while it waits for a lift.
     - Specification, Set-aside chunks; no run counts a light PRB arriving after a lift
   * - DR-53
     - low
     - The rule did not say what happens when the light PRB still does not fit after the oldest has gone on.
     - The oldest goes on again until the PRB fits.
     - ``+test=set_aside``, 6 PRBs over 85 beams in its run
   * - DR-54
     - low
     - The Throughput section explained the light head's margin by rows freed as read, while the rows that the lifted chunk reads are withheld as long as a PRB is aside.
     - The section now says that the 85-beam limit leaves room for the lifted chunk's first two PRBs, and that rows come free as read once the set-aside PRBs have been walked.
     - Specification, Throughput; the ``wide`` runs
   * - DR-55
     - low
     - The contention table made a commit wait "until it has been sent" while a PRB is aside, but the list can roll on as the oldest goes on and later light PRBs join.
     - The commit waits until no PRB is aside, at the latest the end of the symbol.
     - ``+test=set_aside``, 24 commits held behind a set-aside PRB
   * - DR-56
     - low
     - The Throughput section let a symbol with a sum of K of 3,727 fit in 273 x 164 cycles, but the front end alone takes about 45,700 cycles for it.
     - The bound is given for both the broadcaster and the front end, about 3,706 with beams on every PRB and 3,647 with 30 PRBs of beams.
     - Specification, Throughput
