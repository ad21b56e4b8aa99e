=========================
Estella-BSX specification
=========================

Estella-BSX is the downlink U-plane beamspace expansion engine of a 64T64R O-RAN radio unit.
It receives beamspace-compressed sections from the eCPRI MAC on one 64-bit AXI4-Stream.
For every tone it multiplies each active beam's coefficient by that beam's 64-antenna weight column, sums the beams, and sends the result to the antenna IFFTs on four 512-bit streams of 16 antennas each.
One engine serves one 273-PRB carrier at 30 kHz subcarrier spacing.
The design is built in ASAP7 with a core clock of 1.35 GHz (740.7 ps).

What is seen at the ports and registers is specified bit by bit in the interface specification.

Levels and sizes
================

The design has two levels.
The top, ``bsx_top``, holds the fronthaul front end, the reorder buffer, the broadcaster, the APB registers, the TAP and its own MBIST controller.
It places one hardened partition, ``bsx_part``, four times as ``u_part0`` to ``u_part3``.
Partition p serves antennas 16p to 16p+15.

========  ================  ==========================================  =============  ==============================
Level     Cells (estimate)  Macros                                      Signal layers  Supply
========  ================  ==========================================  =============  ==============================
bsx_part  68,000            5 fakeram_256x64 (dictionary),              M1 to M6       pins on M6
                            8 fakeram_256x128 (grid)
bsx_top   32,000            2 fakeram7_2048x39 (reorder buffer),        M1 to M7       M8 and M9 mesh, bumps at 50 um
                            2 fakeram_256x64 (descriptors, beam lists)
========  ================  ==========================================  =============  ==============================

The design therefore holds 4 x 68,000 + 32,000 = 304,000 cells and 4 x 13 + 4 = 56 macros.
The partition is hardened once and placed four times, because the flat design would exceed what sign-off takes in one level in ASAP7 (about 110,000 synthesized cells).
Timing and power of the macros come from the kit's abstract SRAM models, and the figures that depend on them are estimates.

The top contains these units.

=====================  ==========  ==============================================================
Unit                   Clock       Contents
=====================  ==========  ==============================================================
bsx_front              core_clk    input slice, parser, unpackers, reorder buffer, descriptor
                                   queue, broadcaster and credit counters
bsx_bcast_reg          core_clk    broadcast registers, one instance a partition (u_bcast0 to 3)
bsx_apb_regs           apb_clk     APB slave, staging registers, commit and configuration
                                   handshakes
bsx_tap                tck         IEEE 1149.1 TAP and its data registers
bsx_mbist_top          core_clk    the top's MBIST controller and the partitions' start and status
bsx_reset_ctrl         all         reset synchronizers
=====================  ==========  ==============================================================

SRAMs, clock gates and synchronizers sit behind wrappers (``bsx_sram_256x64``, ``bsx_sram_256x128``, ``bsx_sram_2048x39``, ``bsx_clock_gate``, ``bsx_sync2``, ``bsx_reset_sync``), and each macro sits behind a ``bsx_mbist_collar``.
The package ``bsx_pkg`` holds the design's constants.

Fronthaul format
================

A packet is one eCPRI message.
It starts with the eCPRI common header and the O-RAN radio application header, which carries the symbol identity ({frameId, subframeId, slotId, symbolId}, 24 bits).
Sections follow back to back up to ``fh_tlast``.
A section header of six bytes gives the section ID, the start PRB, the PRB count and the dictionary set.
Each PRB of a section carries a 16-byte active-beam mask and then, for each active beam in ascending order, an exponent byte and 27 bytes of twelve 9-bit I/Q pairs in tone order.
A PRB with K active beams is therefore 16 + 28K bytes long.
The exact fields, the byte order on the bus and the error rules are in the interface specification.

Errors are handled per PRB, and an error never makes the stream slower than the same data without the error.
A PRB whose data is complete stands.
A truncated PRB and the rest of its section are dropped, and so are sections that overlap or run behind the previous one, run past PRB 272, or belong to a symbol already closed.
Each case is counted in an APB register.
After a core reset the parser discards beats up to and including the first ``fh_tlast``, so that it restarts on a packet boundary.

Top pipeline
============

The core side of the top is a pipeline in the order below.

#. The input slice, a two-entry skid buffer, registers the fronthaul pins at the west edge.
#. The section parser decodes the headers and passes payload bytes through a byte-aligning window to the two unpackers.
#. The mask unpacker turns the 128-bit mask into the ascending list of active beams and its count K.
   It writes the lists into the beam-list memory, eight 8-bit entries a word.
   Sixteen words hold the list of a PRB with all 128 beams active, and the 256-word macro queues the lists of 16 PRBs, enough that the BFP unpacker never waits on the priority encoder.
   On an early ``fh_tlast`` the queue's write pointer returns to where the broken PRB started.
#. The BFP unpacker makes, for each active beam, twelve words for the reorder buffer, one a tone (tone t, beam slot k).
#. The reorder buffer turns beam-major order into tone-major order (below).
#. The descriptor queue holds one descriptor a PRB (below).
#. The broadcaster reads each PRB tone-major and sends one beam-tone a cycle to all four partitions.
#. The broadcast registers, one copy a partition, sit above that partition's north pins and drive it.

Reorder buffer
--------------

The reorder buffer is two fakeram7_2048x39 macros, used as bank 0 and bank 1 of one store of 2,048 rows.
A word holds the coefficient's I and Q (9 bits each), the exponent (4 bits) and the beam index (7 bits), and its upper ten bits are written as zero.

A PRB takes 12K words, which are spread over both banks in a checkerboard.
The word of beam slot k and tone t is word w = K t + k of the PRB, and it lies in bank (t + k) mod 2 at row base + floor(w / 2), modulo 2,048.
Each bank therefore holds 6K words of the PRB, at rows base to base + 6K - 1.
The rule places the two words of every pair (w, w + 1) in different banks: for even K the pair never crosses a tone, and for odd K a pair that crosses a tone still changes bank.
Both banks advance together as one circular buffer of 2,048 rows, and a PRB takes 6K of them.

The broadcaster reads the words of a PRB in order, w = 0, 1, 2 and so on, so it changes bank almost every cycle.
It reads two words in a row from one bank only at a tone boundary with even K.
A read owns its bank in that cycle.
The writer keeps a queue of two words for each bank, fed by the BFP unpacker, and writes a bank in every cycle that the broadcaster does not read it, so it writes both banks in a cycle when the broadcaster is idle.
The writer therefore keeps pace with the broadcaster and never waits for the other side to leave a macro.
It reserves a PRB's 6K rows when it starts the PRB, only if they are free, so it never overwrites a row that is not yet read.
A row is freed when the broadcaster issues the second of its two reads, so the rows of a PRB come free in order while it is read.
The writer can therefore start a PRB once enough rows of the PRB under read have been read, and not only after its last read.
The broadcaster never enters a PRB that is not completely written, because its descriptor is written only after its last word has reached both macros.

Two simpler schemes fail the carrier.
A strict ping-pong, with one PRB a macro, lets a K = 25 PRB be written only while a K = 1 PRB is read.
With K alternating 1 and 25 (mean 13) each pair then takes 300 + 308 = 608 cycles and a symbol 82,720 cycles, and with K random from 7 to 19 a symbol takes 50,949 cycles.
Both exceed the 48,214 cycles of a symbol with its cyclic prefix (see `Throughput`_).
Packed runs of whole PRBs in each macro, handed over between writer and broadcaster, still cost about half a PRB at every handover, because one side must wait for the other to finish its current PRB.
With K random from 7 to 19 that gave 161.7 to 170.0 cycles a PRB, against 164 (see the design review).

Descriptor queue
----------------

The descriptor memory is one fakeram_256x64 and holds one descriptor a PRB that has active beams, and one for each end of a symbol.

========  =====================================================================
Bits      Field
========  =====================================================================
10:0      base row of the PRB in the reorder buffer
17:11     K - 1
18        dictionary set
30:19     first tone of the PRB (12 times the PRB number)
31        end of symbol (the other fields are then zero)
63:32     zero
========  =====================================================================

The parser writes a descriptor only once its PRB is complete, and the broadcaster reads it.
A PRB with K = 0 writes no descriptor and takes no reorder space, and its tones go out as zero.
When the queue, the beam-list queue or the reorder buffer has no room, ``fh_tready`` falls.

Broadcaster and chunks
----------------------

A symbol has 273 x 12 = 3,276 tones, numbered 12n + t for tone t of PRB n.
The broadcaster sends them in chunks of 256 consecutive tones, which is the depth of a grid bank.
A symbol is therefore 13 chunks, twelve of 256 tones and a last one of 3,276 - 12 x 256 = 204 tones.
A chunk boundary can fall inside a PRB (PRB 21 holds tones 252 to 263).

For each PRB the broadcaster reads the descriptor and then the reorder words at consecutive addresses, k = 0 to K-1 for t = 0 to 11.
It sends one beam-tone a cycle with the tone's place in its chunk, ``bc_first`` on the tone's first beam and ``bc_last`` on its last.
Every beam-tone carries ``bc_shift``, the APB field ``out_shift``, which is constant within a chunk.
At the end of each chunk the broadcaster sends ``bc_chunk_end`` with ``bc_valid`` low, and ``bc_chunk_len`` marks the 204-tone chunk.
A chunk with no beam-tone at all (PRBs with K = 0, or PRBs that no section covers) is sent as a lone ``bc_chunk_end``.
A chunk with beam-tones starts only when every partition has a free bank and room for another chunk, and a lone chunk end needs only the room (see `Credits`_).

The broadcaster spends one overhead cycle a PRB beside its 12K beam-tones, for the descriptor, and at most eight.
A chunk with beam-tones waits one further cycle at its start while the broadcaster decides whether to set it aside, which is at most 13 cycles a symbol.
A dictionary commit takes five further cycles between two PRBs (see `Registers and commits`_).

Set-aside chunks
----------------

A chunk with few beams can wait long for its drain, for instance behind the zeros of the previous symbol's empty chunks, and while it waits it holds a bank that a heavier chunk behind it could fill.
The broadcaster therefore sets a chunk aside, with its first PRB, when these hold:

* the PRB has at most 64 beams and the chunk has not started,
* some partition has a bank that has not drained yet.

While the next descriptors start later chunks whose first PRBs have at most 64 beams, those PRBs are set aside too, up to four PRBs and 85 beams in all.
A set-aside PRB that crosses a chunk boundary closes the list, and no later PRB joins it.
The set-aside PRBs hold at most 510 reorder rows, so the next two PRBs of up to 768 rows each can always be written while they wait.
The broadcaster then lifts a later chunk of the same symbol into the free bank:

* the chunk of the next descriptor, if that PRB has more beams than each set-aside PRB and does not cross a chunk boundary,
* or the chunk of the newest set-aside PRB, starting with that PRB, if the next descriptor goes on in that chunk, an older PRB is aside and the newest does not cross a chunk boundary.

A lift also needs room in the chunk records for every chunk up to the lifted one.
Otherwise the set-aside PRBs are kept and go on in order at once.
There are two exceptions, in which only the oldest goes on and the rest stay aside.
One is a next descriptor that starts a later chunk with a PRB of at most 64 beams, is not lifted, and finds the list full or would take it past 85 beams, while the newest set-aside PRB does not cross a chunk boundary.
The oldest then goes on again until that PRB fits, and it joins the list.
The other is every partition having both banks free, since a bank then remains for the chunk behind.
A PRB that is kept costs at most its own 12 x 64 + 1 = 769 cycles at ``COLUMNS`` 16.

The list is complete once a chunk is lifted, and no later descriptor joins it.
The lifted chunk walks its PRBs in order, but never one that crosses its end, and never its end itself, while a PRB is aside.
Once the lifted chunk has taken its bank, whenever another bank is free at every partition, at the boundary between two tones of the lifted chunk or while it waits, the broadcaster walks the oldest set-aside PRB, sends its ``bc_chunk_end`` and the lone ends up to the next set-aside or lifted chunk, all with ``bc_defer`` high, and goes back to the lifted chunk's tone.
A set-aside PRB that crosses a chunk boundary is the newest one, only the chunk it crosses into can then be lifted, and its tones in that chunk go with the lifted chunk, without ``bc_defer``.
No dictionary commit is written while a PRB is aside, so each beam-tone still sees the dictionary of its place in the stream.
A set-aside chunk takes ``out_shift`` when it is set aside and keeps that value however it goes on later, walked, kept or lifted.
The reorder rows that the lifted chunk reads while a PRB is aside are withheld until the last set-aside PRB has been read, because the set-aside rows are older in the circular buffer and the writer must not wrap onto them.
A set-aside PRB that goes on, walked or kept, holds the oldest rows, and its rows come free as they are read.

In a partition a chunk marked by ``bc_defer`` is written to the bank other than the fill bank, and its end is recorded with that bank without moving the fill side.
When the chunk is lifted, the fill bank is free or holds the older of the two chunks out, so the lifted chunk takes the first bank released, and each set-aside chunk takes the other bank once the chunk before it has drained.

Symbol closing
--------------

A symbol closes on the first of three events:

* its PRB 272 is complete,
* a section of another symbol arrives,
* the idle timer reaches or passes ``IDLE_TIMEOUT``.

The idle timer counts only cycles in which the parser is between packets, ``fh_tready`` is high and ``fh_tvalid`` is low, and it clears when a beat is accepted.
The parser is between packets from the moment it has queued a packet's last PRB, so a pause inside a packet is not counted.
A symbol held back by back-pressure therefore never times out, and neither does one whose long section is still arriving.
Closing writes an end-of-symbol descriptor, and the broadcaster then sends the symbol's remaining chunks as lone chunk ends. Each symbol leaves as 3,276 tones on each antenna.
A later section of a closed symbol is dropped and counted.

Partition pipeline
==================

A partition retires one active beam of one tone a cycle.
Cycle 0 is the partition's input register.
The beam index reaches the multipliers in four cycles, because each column's weight register holds only one beam ahead.

=====  ============================================================  ============
Cycle  Stage                                                         Place
=====  ============================================================  ============
0      input registers (broadcast, dictionary write)                 north edge
1      MBIST collar and dictionary address into the five macros      north band
2      320-bit read data registered beside each macro                north band
3      weight registers, 20 bits a column                            column top
4      multiply, partial products to carry-save                      column
5      multiply, final add and complex combine                       column
6      alignment, shift left by the exponent (0 to 15)               column
7      accumulate, the one-cycle loop                                column
8      scaling, rounding and saturation to 16-bit I and Q            column foot
9      grid write register and address                               south band
=====  ============================================================  ============

Coefficient, exponent, tone, shift and the first, last, chunk-end and defer flags follow the beam in a delay line, so the grid write and each chunk record take the defer flag of their own beam-tone or chunk end.
Dictionary reads and writes share cycle 1.
The top does not send a beam-tone and a dictionary write in the same cycle, and a write cannot meet a read in a macro.
A dictionary word is 320 bits, with antenna a in bits 20a+19 to 20a and I in the upper ten.
Dictionary macro m holds bits 64m+63 to 64m and sits above the columns that use them.
Five macros of 256 words hold two sets of 128 beams.

Arithmetic
----------

With COLUMNS = 16 each column serves one antenna.
The weight is 10 bits and the coefficient 9 bits, both two's complement.
The widths follow from the extreme case.

* Product.
  The largest magnitude is (-512 - 512j)(-256 - 256j) = 0 + 2^18 j.
  A signed 19-bit number reaches only 2^18 - 1, so the product needs 20 bits.
* Alignment.
  A shift left by up to 15 gives 2^18 x 2^15 = 2^33, which needs 35 bits.
* Accumulation.
  A tone sums up to 128 beams, 2^7 x 2^33 = 2^40, which needs 42 bits.

The accumulate stage holds only ``acc <= first ? x : acc + x``, with no rounding or saturation inside the loop.
Because the accumulator keeps the exact sum, the result does not depend on beam order.
Scaling is an arithmetic right shift by ``bc_shift`` (0 to 26) with round half up and saturation to 16 bits.
A shift of 26 takes the 42-bit sum exactly to 16 bits.

Grid and antenna streams
------------------------

A partition's grid has two banks of 256 tones by 512 bits.
Each bank is four fakeram_256x128 macros, and macro j holds antennas 4j to 4j+3.
The fill side writes each finished tone into the fill bank and marks it in that bank's 256-bit written-tone map.
A chunk end after at least one write moves the fill side to the other bank.
A set-aside chunk (``bc_defer``) is written to the other bank, and its end leaves the fill side where it is (see `Set-aside chunks`_).
The drain keeps each chunk end in a record, in arrival order, with the chunk's length, its bank and whether it wrote, and takes the records in turn.
A chunk that wrote is read from its bank, and a chunk with no write is sent as zeros and holds no bank.
The drain side reads a full bank in tone order through a two-entry output slice with a registered ready to ``ant_data``, ``ant_valid``, ``ant_last`` and ``ant_ready``.
It sends zero for each tone whose map bit is clear, which covers PRBs with K = 0 and PRBs that no section covers.
``ant_last`` marks a symbol's last tone.

The output slice drives the top's antenna pins directly, and the top adds no register on the antenna streams.
A ready delayed by a register on each side of the boundary would reach the slice two cycles late, and two beats would be lost.

The slice's spare and output registers are clocked through gates, one for each 32 data bits and one for ``ant_last`` and the chunk-end flag.
The output data gates open whenever the register is free, that is when it is empty or ``ant_ready`` is high, and a waiting beat holds because its gates stay shut.
The gate of ``ant_last`` and the chunk-end flag opens on the same condition and during reset, and these two bits have a synchronous reset, so they are known from reset on.
The spare's gates open when a beat arrives while the spare is empty.
``ant_ready`` thus reaches only the output gates' enables, the two valid registers and the credit return.
With ready on the enable of every output register, the pin's paths fanned out to 514 registers through several buffer levels, and their delay at the slow corner against their delay at the fast one left the top no clock arrival at which both were met (see `Clock latency budget`_).

Credits
-------

The partition pipeline has no back-pressure.
The broadcaster keeps two counts for each partition, its free banks (two after reset) and its chunks sent and not yet returned (at most 15, which the drain's 16 records hold).
A chunk with beam-tones takes a bank and a chunk at its first beam-tone, and a lone chunk end takes only a chunk.
A partition returns one credit on ``cr_free`` each time its output slice has taken the last beat of a chunk.
The returns come in tone order, so the broadcaster logs the kind of each chunk in tone order, 16 entries deep, and reads from the log whether a return frees a bank.
A lifted chunk's entry is written ahead, at the place that the set-aside chunks and the lone chunks between them leave for it.
A stalled IFFT therefore stops the broadcaster at the next chunk boundary, and the fronthaul then stops through ``fh_tready``.
A run of chunks with no beam-tone doesn't wait for banks: its zeros leave while the broadcaster goes on, and the next chunk with beams fills a bank as soon as one is released.

Registers and commits
=====================

The APB slave runs at 200 MHz with a 12-bit address.
Software writes a beam's 320-bit column into ten staging registers and then writes the commit register, naming partition, set and beam.
The APB side copies the column and target into a holding register and raises a level request.
The core copies them, acknowledges at the copy, and the broadcaster writes the five 64-bit words back to back in one partition.
It does so only when no beam-tone is due in the next five cycles, that is in a PRB's overhead cycles or while idle.
A commit is therefore atomic, and no PRB sees part of the new column.
The request and acknowledge then return to zero. Both are zero at reset, which keeps a reset of either side from making a false request.
APB holds ``apb_pready`` low on a staging or commit write until the previous commit's handshake is idle.

The set used by a section comes from its header, and software can load one set while traffic uses the other.
A commit to the set in use takes effect in broadcast order.

The configuration (``out_shift`` and ``IDLE_TIMEOUT``) reaches the core through a four-phase level handshake of the same kind, idle at zero.
A transfer starts only on an APB write or on a request from the core after a core reset.
``fh_tready`` stays low until the core holds a configuration.
The register map and the steps of both handshakes are in the interface specification.

TAP and MBIST
=============

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the instructions BYPASS, IDCODE (the default), MBIST_CTRL and MBIST_STATUS.
The instruction and MBIST_CTRL are updated on the falling edge of ``tck`` in Update-IR and Update-DR.
Release 1.0 updated on the rising edge that leaves Update-IR and Update-DR.
Test-Logic-Reset selects IDCODE and clears MBIST_CTRL on the falling edge in that state.
``tdo`` and ``tdo_en`` also change on the falling edge.
``tdo_en`` is high exactly while ``tdo`` carries Shift-IR or Shift-DR data, and the chip uses it as the output enable of its TDO pad.
The block has no boundary-scan register, because its pads belong to the chip.
The TAP flops are not scanned.
The state register and the falling-edge registers (instruction, MBIST_CTRL, ``tdo`` and ``tdo_en``) are reset directly by ``trst_n``, which lets the TAP reset with ``tck`` stopped.

Release 1.1 is built as an ECO on the routed top of release 1.0, whose RTL is kept unchanged so that release 1.0 can still be rebuilt.
The fan-in cones of the changed registers are synthesized from the changed RTL and inserted into the routed database.
The kit has no falling-edge flop with an asynchronous clear, so each falling-edge register is the rising-edge flop behind an inverter on its clock.
Each leaf of the ``tck`` tree that drives changed registers gets one inverter beside them, which keeps the tree's cells and places and adds one inverter delay.
The ``tdo_en`` pin is added beside ``tdo`` (see `Pins`_).
Only added and resized cells are placed, and every other cell is held in place.

MBIST runs March C-, ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0), at one operation a cycle on all selected macros at once.
Every level has its own controller.
The top's controller drives its four macros and runs the four partition controllers through ``mb_start``, a level held for the whole run. Dropping it aborts them.
It collects their ``mb_done`` and ``mb_fail`` bits.
Each macro has its own select and fail bit, 56 of each.
The start bit and the select bits are launched together on the falling edge of ``tck`` in Update-DR.
The start bit reaches ``core_clk`` through a two-flop synchronizer, and the select bits are stable before the synchronized start is seen.

March C- makes 10 operations a word, and the 2,048-word reorder macros set the length at 10 x 2,048 = 20,480 cycles.
The 256-word macros finish in 2,560 cycles.
Start synchronization, the compare pipeline and the status take at most 500 more. A run therefore ends within 20,980 core cycles of the 25,000 allowed.

The synchronized start first holds the fronthaul (``fh_tready`` falls) and any commit not yet begun, and four cycles later, when the registered drained-engine flag shows every beat and commit taken before the hold, the start is decided.
It is accepted only from a drained engine with no symbol open (the parser between packets, descriptor queue and reorder buffer empty, broadcaster idle, no chunk outstanding at any partition, and no beat waiting in an output slice), and is otherwise refused with a status bit and the hold released.
A run would otherwise cut an open symbol on the antenna streams.
A commit held by a run is written after it.
During the run ``fh_tready`` and all ``antN_valid`` are low.
The end of a run, or an abort, resets the queues, tone maps, credits and symbol state, but not the last closed identity, and the dictionary must then be reloaded.
The collar select of each macro is a register output, which the modes fix by case analysis, except where the table below leaves it free.

Clocks, resets and modes
========================

Clocks
------

=========  ========  ===============  =====================================================
Clock      Period    Frequency        Contents
=========  ========  ===============  =====================================================
core_clk   740.7 ps  1.35 GHz         datapath, memories, MBIST, core side of crossings
apb_clk    5 ns      200 MHz          APB slave, staging and holding registers
tck        20 ns     50 MHz           TAP controller and its registers
=========  ========  ===============  =====================================================

The three clocks are asynchronous.
Every crossing goes through ``bsx_sync2`` (two flops), a four-phase level handshake with held data, or a reset synchronizer.
Clock gates are ``bsx_clock_gate`` (an ICGx1 with ``scan_en`` on SE) and gate by valid or idle.
Every gate is open while ``scan_en`` is high, so scan shift clocks every register and memory.
The partition's gates are listed under `Power`_.
A partition has ``core_clk`` alone.

Resets
------

``core_rst_n`` and ``apb_rst_n`` each pass through a ``bsx_reset_sync``, which has two flops with asynchronous assert and synchronous release followed by two plain flops.
The internal reset therefore asserts and releases on a clock edge, and all paths from it are timed.
The core reset reaches each partition through a register on each side of its port.
``trst_n`` has no synchronizer and resets the TAP flops directly, with its recovery and removal timed against ``tck``.
All other flops have a synchronous reset, since ASAP7's scan flops have no asynchronous one.
In test mode the synchronizers pass the reset pins through, so that the tester controls them.

The table gives what each reset does alone.
The interface specification gives the full outcome at the ports.

==========  ======  ====================================================================================
Reset       Domain  Effect of this reset alone
==========  ======  ====================================================================================
core_rst_n  core    Drops sections in flight, queued PRBs and grid contents, returns credits and symbol
                    state to their reset values and clears the counters and the core's configuration.
                    ``fh_tready`` and ``antN_valid`` are low. Core-backed APB reads end with PSLVERR.
                    A commit whose five writes have not all landed is reported as failed. A running
                    MBIST stops. The dictionary keeps its contents.
apb_rst_n   apb     Returns the APB registers to their reset values and holds ``apb_pready`` low. The core
                    keeps its last configuration. A commit that the core has copied completes, and one
                    not yet copied is dropped. After release the APB side starts no handshake until it
                    sees the synchronized acknowledges low.
trst_n      tck     Puts the TAP in Test-Logic-Reset, also with ``tck`` stopped, clears MBIST_CTRL and
                    drives ``tdo`` and ``tdo_en`` low. A running MBIST aborts, and the dictionary must
                    then be reloaded.
==========  ======  ====================================================================================

Modes
-----

The top is timed in five modes and the partition in the first four.

=======  ========  =======  =====  ===========================================================
Mode     core_clk  apb_clk  tck    Held by case analysis
=======  ========  =======  =====  ===========================================================
func     740.7 ps  5 ns     20 ns  test_mode 0, scan_en 0, MBIST collar selects 0
shift    5 ns      5 ns     20 ns  test_mode 1, scan_en free with the port's 40% budget
capture  740.7 ps  5 ns     20 ns  test_mode 1, scan_en 0
mbist    740.7 ps  5 ns     20 ns  test_mode 0, scan_en 0, MBIST collar selects 1 (partition: free)
tap      740.7 ps  5 ns     20 ns  test_mode 0, scan_en 0, MBIST collar selects free
=======  ========  =======  =====  ===========================================================

In shift mode ``core_clk`` and ``apb_clk`` come from the tester in phase and are timed together.
In tap mode the collar selects are left free, and the paths from the TAP through the MBIST controller to the macros are timed in both positions.
In the partition's mbist mode its collar select is left free as well. Held at 1, it holds the flush of the drain and the output slice, and with it the enables of the two map gates and the control gate, at 1, and a timer that holds a clock gate's enable at 1 may pass no edge through it, which left 514 registers untimed in the hand-off read-back. Free, the mode times the collars' test paths together with the functional ones.

Scan
====

The design has full scan.
Each partition has eight chains and the top four, stitched in placement order after global placement and balanced to within 2% of their level's mean length.
The top's chains hold the core and APB domains, each domain contiguous.
A negative-level lockup latch (DLLx1) stands at each change of clock domain and at the end of each partition chain.
The tester drives ``scan_in`` and strobes ``scan_out`` in the timing of ``core_clk``, so a top chain that starts in the APB domain starts with a lockup latch on ``core_clk``.
At the top each partition chain ends on an output stage beside its ``scan_out`` pin, a scan flop on ``core_clk`` that holds its value while ``scan_en`` is low.
The stage gives the 770 um hop from the farthest partition half a shift period, from the partition's end latch to the stage's rising edge, and adds one shift cycle to the chain.
The TAP and the reset synchronizer stages are not scanned.

The scan ports stand in the RTL of both levels.
At the top ``scan_in[35:0]`` and ``scan_out[35:0]`` carry bits 8p to 8p+7 for partition p and bits 32 to 35 for the top's own chains.
The partition has ``scan_in[7:0]`` and ``scan_out[7:0]``.
The scan outputs are tied to zero in the RTL, connected by scan insertion, and gated by ``test_mode``.

Each level's final scan-inserted netlist is proved equivalent to its RTL with ``scan_en`` and ``test_mode`` held at 0, which is a conditional equivalence in the sense of *Scalable Conditional Equivalence Checking: An Automated Invariant-Generation Based Approach*, section Conditional Sequential Equiv Checking (CSEC).
The netlist matches the RTL only under these care conditions, because with scan enabled every flop takes its scan input.
A scan output that a chain drives is left out of the comparison on both sides, since the RTL ties it to zero.

Clock latency budget
====================

Port budgets count from the mean clock arrival at each level's registers.
The distant DFE takes 410 ps of the 740.7 ps period and the uncertainty 22 ps, which leaves this much from the top's mean arrival to an antenna pin:

    740.7 - 410 - 22 = 308.7 ps

With 5% OCV on the path, 308.7 / 1.05 = 294 ps remain for the nominal delay.
That delay is split as follows.

====================================================================  ======================
Part                                                                  Budget
====================================================================  ======================
partition clock pin against the top's mean arrival, SS                40 ps or more earlier
partition insertion delay to its port registers, SS                   210 ps
output slice clock-to-output and the pin path                         120 ps
total                                                                 290 ps
====================================================================  ======================

The budget leaves 4 ps in hand.
Registers on port paths must lie within 37 ps (5% of the period) of their level's mean at each corner, so the output slice gets no useful skew.
At the fast corner the partition pin must come no later than the top's mean.

The first split gave the partition 150 ps of insertion with its pin at the top's mean.
The partition's tree passes six stages of 20 to 50 ps from its north pin to 8,465 sinks, and no tree design brought its port registers under 175 ps (``runs/part_cts.rst``).
The split above comes from the closed interface timing of route-14 and top-route-28.
There the top's root delay, which its register hops into and out of the partitions need anyway, puts each partition pin 160 to 184 ps ahead of its mean at SS and 103 to 114 ps at FF.
The port registers lie 191.0 to 206.7 ps after the pin at SS, and -3.0 to +12.7 ps (SS) and -2.1 to +15.9 ps (FF) from the partition's mean.
The antenna outputs keep 120 ps of setup at SS at the top, and flat timing across both levels is met in every mode at SS and FF (``runs/flat_timing.rst``).
``scripts/check_clock.tcl`` checks the insertion and the pin lead on each layout.

Antenna ready
-------------

``antN_ready`` reaches the top's pins between 0 and 410 ps after the top's mean arrival, and the partition's ready pin a short wire later.
Sign-off derates each full clock path by 5%, and the top's reference register shares no credited path with the partition pin.
Against the partition's own mean arrival, ready therefore comes later at the slow corner and earlier at the fast one than at the top's pins.

========================================================  ==========  ==========
Figure (top-route-23, u_part3)                            SS          FF
========================================================  ==========  ==========
reference register against the partition's registers      +101 ps     -19 ps
top's input buffer and wire to the partition pin          19 ps       10 ps
ready at the partition pin, from its mean arrival         up to 531   from -9
========================================================  ==========  ==========

The reference register is taken late and the partition's registers early at SS, and the other way round at FF.
The partition takes ready up to 530 ps after its mean arrival (its maximum input delay), so that its ready paths are repaired for speed.
It takes ready no earlier than its mean arrival (minimum input delay 0).
The top's hold cells on the ready net, in front of the pin, supply the difference, because there they delay every ready path alike.
Hold cells inside the partition lay on the branches to the valid registers only, and lengthened the slowest path at the slow corner without delaying the fastest at the fast one.

Floorplan
=========

Partition
---------

The partition's area follows from its macros and cells.

=====================  =====  ===============  ============
Item                   Count  Size (um)        Area (um2)
=====================  =====  ===============  ============
fakeram_256x64         5      16.72 x 42       3,511
fakeram_256x128        8      16.72 x 84       11,236
cells (68,000)                                 about 8,400
total                                          23,150
=====================  =====  ===============  ============

At 66% starting utilization the core needs 23,150 / 0.66 = 35,070 um2, which at aspect 1.295 is 164.6 x 213.1 um.
The outline is rounded up to 166 x 215 um (35,690 um2), which leaves room for the core margin.
Its aspect is 215 / 166 = 1.295, inside the limit of 1.3 (165 um would give 1.303).

Data flows north to south.
The north band holds the input registers, the five dictionary macros (42 um tall) spread across the width above their columns, and the read registers.
The middle band holds the columns in antenna order from west to east.
The south band holds the grid macros (84 um tall) in back-to-back pairs, bank A macro j beside bank B macro j under antennas 4j to 4j+3, so four pairs take 4 x 2 x 16.72 = 134 um of the width.
Along the south edge lie the output slice and the 515 antenna-stream pins (512 data, valid, last, ready).
All other partition pins (173) are on the north edge.
The signal pins are drawn on M5, and the top reaches each of them by a via from M6, so the partition keeps its own M6 wiring out of a 0.5 um band along both pin edges.
Macro pins face the channels, and signals reach them over the macros on M5 and M6.

Top
---

The four partitions sit in a row 5 um above the core's south edge, ``u_part0`` at the west, with 10 um channels.
The row is 4 x 166 + 3 x 10 = 694 um wide, and the die about 700 um.
The north strip is set by the 166.6 um tall reorder macros and is about 185 um, which leaves about 18 um for their keep-out and the routing to the partitions' north pins.
The die height is 5 + 215 + 10 + 185 = 415 um.

Placement rows cover the whole core and are cut around every macro with a 2 um halo.
Each channel between partitions keeps row pieces of about 5.9 um with a tap cell at both ends, under a placement blockage, so the channels carry only the top's wires.
The 11 rows under the partition row (3 um of the 5 um margin) hold the antenna ports' buffers, right above their die pins.
The margins at the west and east ends of the partition row are under 2 um and keep no rows.

The north strip holds the parser, the unpackers and the reorder macros near the west edge, where the fronthaul, APB and TAP pins are.
The broadcaster is at the middle of the row, and each partition's broadcast registers are above that partition.
The top's macros take 2 x 20.33 x 166.6 + 2 x 16.72 x 42 = 8,180 um2 and its cells about 4,000 um2, against 700 x 415 - 4 x 35,690 = 147,740 um2 outside the partitions.
Top utilization is therefore low (about 8%), because the reorder macros set the strip height, and the strip is filled with decap.

Pins
----

========  =====  ==============================================================================
Level     Edge   Pins
========  =====  ==============================================================================
bsx_top   west   fronthaul, APB, TAP, clocks, resets, ``test_mode``, ``scan_en``, scan ports
bsx_top   south  ``ant0_`` to ``ant3_``, each below its partition
bsx_part  north  every port but the antenna stream
bsx_part  south  ``ant_data``, ``ant_valid``, ``ant_last``, ``ant_ready``
========  =====  ==============================================================================

The top routes each partition's antenna pins straight down to the die pins below them.
``tdo_en`` is placed beside ``tdo``, 0.48 um from it on the same layer.

Power grid and IR drop
======================

The partition grid has M1 and M2 rails and straps on M3, M5 and M6, with its supply pins on M6.
The top has straps on M7 over the partitions and M8 and M9 as a mesh, fed by bumps at 50 um pitch (about 14 by 8 sites over the die) that the sign-off configuration names as power sources. The M9 columns are the top's VDD and VSS pins and run to the die edge, so that its GDS labels them and its abstract gives them as its supply pins.
The top's M5 straps stand every 2.7 um, as in the partition, so that no row cut short by a memory's halo runs more than one strap pitch past a strap of each net.
The static drop analysis at the top draws a partition's current at the middle of each supply pin shape of its abstract, so the top's copy of the abstract gives each M6 stripe as pieces one M5 strap pitch long, where the partition's grid feeds it.

The requirement is a static drop of at most 3% per rail at 1.25 times full-load power (13 active beams a PRB).
Drop is linear in current, so the limit is 3% / 1.25 = 2.4% at the workload's power.
The drops of the two levels add, so the limit is divided as 0.8% for the partition and 1.6% for the top.
The macros are taken at 3 mW for each 256x64 and 5 mW for each larger one, which is 5 x 3 + 8 x 5 = 55 mW a partition and 236 mW for the design.

Power
=====

Power is measured by sign-off on the final netlist with extracted parasitics at TT, with the activity of the testbench's sustained workload (``+test=workload``, K = 13 on every PRB, ``func`` mode, 1.35 GHz).
Each memory adds its specified figure (3 mW for a 256x64 and 5 mW for a larger one) to what its Liberty view gives.
The kit's memory views charge 1.345 pJ at every rising and every falling edge of the clock pin, whatever ``ce_in`` is, so a memory clocked in every cycle takes 3.63 mW beyond its specified figure.
The goals are at most 139.0 mW for each partition and 600 mW for the design, and the top's own share (the design less its four partitions) must not exceed release 1.1's 44.4 mW.

Every memory of the partition is therefore clocked through its own gate, which opens only in cycles in which the memory's chip enable (after its MBIST collar) is high.
A grid memory is written once for each finished tone and read once for each drained tone, and a dictionary memory is read for each beam-tone.
The other gates close register groups in cycles in which they would load nothing new.

=========================================  ==========  ====================================================
Gate                                       Registers   Open in the cycle when
=========================================  ==========  ====================================================
``u_column_gate``                          5,008       a beam-tone is in cycles 2 to 7
``u_shift_gate``                           160         the tone's last beam enters the accumulators
``u_sample_gate``                          512         the tone's last beam leaves the accumulators
``u_dictionary.u_read_gate``               320         read data is due from the dictionary
``u_dictionary.macro_gate[m]`` (5)         memory      that memory is enabled
``u_grid.u_write_gate``                    512         a finished tone reaches the grid write stage
``u_grid.macro_gate[m]`` (8)               memory      that memory is enabled
``u_drain.u_map_gate_a``, ``_b``           256 each    its bank is written, released or flushed
``u_output_slice`` spare gates (16)        32 each     a beat arrives while the spare is empty
``u_output_slice`` output gates (16)       32 each     the output register is free (ready on the enable,
                                                       the register term on the test enable)
``u_output_slice.u_control_gate``          2           the output register is free, or in reset
=========================================  ==========  ====================================================

A gate in front of a memory is placed beside its memory and takes its clock from the register tree, so the memory is clocked with the registers that feed and read it.
Each output gate has a clock buffer of its own beside it, fed from the net above its leaf, so that the output registers stay within the 210 ps budget at port registers.
Measured on main's partition (``5793fd4``, an estimate since the memories have typical views only): 115.59 mW on the workload, against 148.48 mW in release 1.1.

Throughput
==========

A PRB with K active beams takes at most 12K + 8 core cycles in the partitions, one cycle a beam-tone and eight overhead cycles.
At K = 13 that is 164 cycles a PRB and 273 x 164 = 44,772 cycles (33.2 us) a symbol.
A symbol with its cyclic prefix lasts 0.5 ms / 14 = 35.7 us, which is 48,214 core cycles, so the engine has 7% in hand.
The same must hold when K varies around a mean of 13, which the checkerboard reorder buffer provides, because its writer waits for the broadcaster only for rows.
The broadcaster itself takes 12K + 1 cycles for each PRB with beams, one cycle for each of the 13 chunk ends and one for the start of each chunk with beams, and a PRB with K = 0 takes none.
The front end takes four cycles for each PRB with K = 0, for its 16 mask bytes, the count and the PRB's end, because an empty mask skips the mask unpacker's four-cycle count, and about one beside the 12K words of a PRB with beams.
A gathered symbol with 30 PRBs of beams and 243 without therefore keeps the front end busy for about 43,600 cycles.
A symbol with N PRBs of beams and a sum of K of S keeps the broadcaster busy for at least 12S + N + 13 cycles and the front end for about 12S + N + 4(273 - N), so a symbol fits in 273 x 164 cycles only up to a sum of K of about 3,706 when every PRB carries beams, and about 3,647 when 30 do.

The K = 0 PRBs of a gathered pattern fall in lone chunk ends, whose zeros take 256 output cycles a chunk, and since such a chunk holds no bank the broadcaster goes on meanwhile to the next symbol's first chunk with beams.
Only two chunks with beams can wait behind such zeros, one in each bank, so where a symbol's first chunks carry few beams and its heavy PRBs follow, the light chunks are set aside and the heavy one behind them lifted (see `Set-aside chunks`_).
A set-aside PRB's beam-tones then go among the heavy PRBs, where the broadcaster and the writer both move about one word a cycle, and each of its beams holds the broadcaster about 12 cycles.
The reorder buffer holds fewer than three PRBs of 127 beams.
While PRBs are aside, the rows that the lifted chunk reads are withheld, and the writer can fill only the room that the 85-beam limit leaves for the lifted chunk's first two PRBs.
The set-aside PRBs are walked as banks come free, in the light head during the lifted chunk's first PRB.
From then on rows come free as they are read, and the writer can start PRB n + 2 once about a third of PRB n has been read, so it stays ahead through the delay, and the broadcaster makes the delay up in the K = 0 PRBs at the symbol's end.
With K 1 on PRBs 0 and 22, K 127 on PRBs 43 to 61 and K 126 on PRBs 62 to 70, a symbol takes 43,900 cycles, with K 1 on PRB 42 in place of PRB 22 (a light PRB crossing into the heavy chunk) 43,901, and with three light chunks (K 1 on PRBs 0, 22 and 44, heavy PRBs from 64) 44,039 (run record *Set-aside chunks*).
Five light chunks (K 1 on PRBs 0, 22, 44, 64 and 86, heavy PRBs from 107) take 44,314.
With K 1 to 64 on PRB 22 (and 127 - K on PRB 70, to keep the mean) a symbol takes 43,888 to 44,380 cycles (run record *Rows freed as read*).

The target is measured from one ``antN_last`` to the next, with every ``antN_ready`` high, between two symbols of the same shape, and over two symbols for a pair of shapes that alternate.
Between symbols of different shape the interval also holds the difference of their tails after the last PRB with beams, which leave at one tone a cycle.
A front-loaded symbol (K 127 on PRBs 0 to 26, K 120 on PRB 27) after its mirror image therefore takes at least 45,400 cycles on any engine that sends its tones in order (45,450 in ``+test=kvary_gathered``), though the pair fits in 2 x 44,772 (87,573).

At K = 13 a PRB is 16 + 28 x 13 = 380 bytes of fronthaul.
In 164 cycles the 8-byte stream can carry 1,312 bytes, so the traffic takes 29% of its rate.

Sizing parameter
================

``COLUMNS`` in ``bsx_pkg`` is the number of multiply columns in a partition.
It is 16 (one antenna a column) or 8 (two antennas a column, taken in alternate cycles).
The broadcaster reads the same parameter and sends one beam-tone every 16 / COLUMNS cycles.
At COLUMNS = 8 a PRB takes 24K + 8 cycles, so a full carrier holds 6 active beams on average (273 x 152 = 41,496 cycles a symbol), and the design nears 190,000 cells.

Targets
=======

Timing is taken at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

====================  ===================================================  ===========================
Target                Value                                                Measured by
====================  ===================================================  ===========================
uncertainty           22 ps setup, 10 ps hold, all modes                   sign-off
port budgets          fronthaul 300 ps, antenna 410 ps, APB 2.5 ns,        sign-off
                      TAP 10 ns (``tdo`` and ``tdo_en`` from the falling
                      edge)
skew at port regs     within 37 ps of the level's mean                     sign-off
throughput            at most 164 cycles a PRB at K = 13                   testbench, +test=workload
varying K             each symbol within 273 x 164 cycles                  testbench, +test=kvary
SLVT share            at most 32% of cells                                 project script
hold buffers          under 7% of cell area                                project script
static IR drop        0.8% partition, 1.6% top, at workload power          sign-off
workload power        at most 139.0 mW a partition and 600 mW for the      sign-off goals
                      design, the top's own share at most 44.4 mW
scan                  8 chains a partition and 4 at the top, each within   project script
                      2% of its level's mean
MBIST                 at most 25,000 core cycles                           testbench, +test=mbist
floorplan             partition aspect 1 to 1.3, 66% starting              floorplan check in CI
                      utilization, channels at most 10 um
====================  ===================================================  ===========================
