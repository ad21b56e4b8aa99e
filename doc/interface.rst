=====================
Estella-BSX interface
=====================

Estella-BSX takes beamspace-compressed O-RAN sections on a 64-bit AXI4-Stream and sends per-antenna tones on four 512-bit AXI4-Streams.
Software loads the beam weights and the configuration over APB, and MBIST is run through a JTAG TAP.
The top is ``bsx_top`` and each of its four partitions a ``bsx_part``.

Top ports
=========

Every signal is active high unless its name ends in ``_n``.
The antenna streams ``ant1_`` to ``ant3_`` repeat ``ant0_`` and are served by ``u_part1`` to ``u_part3``.

================  ===  =====  ========  ===========================================================
Port              Dir  Width  Clock     Meaning
================  ===  =====  ========  ===========================================================
core_clk          in   1      own       core clock, 1.35 GHz
core_rst_n        in   1      async     core reset, asserted low
apb_clk           in   1      own       APB clock, 200 MHz
apb_rst_n         in   1      async     APB reset, asserted low
tck               in   1      own       TAP clock, 50 MHz
trst_n            in   1      async     TAP reset, asserted low, acts with ``tck`` stopped
tms               in   1      tck       TAP mode select, sampled on the rising edge
tdi               in   1      tck       TAP data in, sampled on the rising edge
tdo               out  1      tck       TAP data out, changes on the falling edge
tdo_en            out  1      tck       TDO pad enable, high while ``tdo`` carries shift data
fh_tdata          in   64     core_clk  fronthaul data, byte j of a beat in bits 8j+7 to 8j
fh_tkeep          in   8      core_clk  byte j valid
fh_tlast          in   1      core_clk  last beat of a packet
fh_tvalid         in   1      core_clk  beat offered
fh_tready         out  1      core_clk  beat accepted when high with ``fh_tvalid``
apb_psel          in   1      apb_clk   APB select
apb_penable       in   1      apb_clk   APB access phase
apb_pwrite        in   1      apb_clk   write when high
apb_paddr         in   12     apb_clk   byte address
apb_pwdata        in   32     apb_clk   write data
apb_pstrb         in   4      apb_clk   write byte lanes
apb_prdata        out  32     apb_clk   read data
apb_pready        out  1      apb_clk   transfer completes
apb_pslverr       out  1      apb_clk   transfer failed, valid with ``apb_pready``
ant0_data         out  512    core_clk  tone of antennas 0 to 15 (layout below)
ant0_valid        out  1      core_clk  beat offered
ant0_last         out  1      core_clk  last tone of a symbol
ant0_ready        in   1      core_clk  beat accepted when high with ``ant0_valid``
test_mode         in   1      static    scan and test control, 0 in functional use
scan_en           in   1      core_clk  scan shift enable, 0 in functional use
scan_in           in   36     core_clk  chain inputs, 8p to 8p+7 partition p, 32 to 35 the top
scan_out          out  36     core_clk  chain outputs, numbered as ``scan_in``, 0 unless
                                        ``test_mode``
================  ===  =====  ========  ===========================================================

Partition ports
===============

Every partition port except the antenna stream is registered inside the partition and on the top's side of the boundary.
The antenna stream comes straight from the output slice's registers, and ``ant_ready`` goes straight into the slice.
All ports are on ``core_clk``.

=============  ===  =====  ===================================================================
Port           Dir  Width  Meaning
=============  ===  =====  ===================================================================
core_clk       in   1      core clock
rst_n          in   1      synchronous reset, asserted low, registered once at the port
bc_valid       in   1      one beam-tone this cycle
bc_beam        in   8      [7] dictionary set, [6:0] beam
bc_coef_i      in   9      coefficient I, two's complement
bc_coef_q      in   9      coefficient Q, two's complement
bc_exp         in   4      exponent, left shift 0 to 15
bc_tone        in   8      tone within the chunk, 0 to 255
bc_first       in   1      first beam of the tone, the accumulator loads
bc_last        in   1      last beam of the tone, the result is written to the grid
bc_chunk_end   in   1      the current chunk is complete, only with ``bc_valid`` low
bc_chunk_len   in   1      with ``bc_chunk_end``, 0 for 256 tones, 1 for a symbol's last
                           chunk of 204 tones
bc_shift       in   5      with ``bc_valid``, output scaling shift 0 to 26
bc_defer       in   1      with ``bc_valid`` or ``bc_chunk_end``, the beam-tone or chunk end
                           belongs to a chunk that ends before the open chunk
dw_valid       in   1      dictionary write
dw_addr        in   8      {set, beam}
dw_sel         in   3      dictionary macro 0 to 4
dw_data        in   64     bits 64 sel + 63 to 64 sel of the beam's 320-bit column
cr_free        out  1      one-cycle pulse, the slice took a chunk's last beat (one credit)
mb_start       in   1      run MBIST while high, falling ends or aborts the run
mb_sel         in   13     macro select, sampled when ``mb_start`` rises
mb_done        out  1      run complete, held while ``mb_start`` stays high
mb_fail        out  13     sticky fail per macro, cleared at start, valid with ``mb_done``
ant_data       out  512    tone of the partition's 16 antennas
ant_valid      out  1      beat offered
ant_last       out  1      last tone of a symbol
ant_ready      in   1      beat accepted when high with ``ant_valid``
test_mode      in   1      test control
scan_en        in   1      scan shift enable
scan_in        in   8      chain inputs
scan_out       out  8      chain outputs, 0 unless ``test_mode``
=============  ===  =====  ===================================================================

In ``mb_sel`` and ``mb_fail``, bits 0 to 4 are dictionary macros 0 to 4, bits 5 to 8 grid bank A macros 0 to 3, and bits 9 to 12 grid bank B macros 0 to 3.

The partition relies on the top for these rules.

* ``bc_valid`` and ``dw_valid`` are never high in the same cycle.
* The beams of a tone are sent back to back from ``bc_first`` to ``bc_last``, and each tone of a chunk is sent once. The grid does not rely on their order.
* ``bc_shift`` is constant within a chunk.
* While a chunk is open, ``bc_defer`` may mark up to four earlier chunks with beam-tones, each followed by the lone chunk ends after it, in tone order, all of which end before the open chunk does.
* A chunk starts only when the partition has a credit.
* Nothing is sent on ``bc_`` or ``dw_`` while ``mb_start`` is high.

Fronthaul stream
================

A beat is taken when ``fh_tvalid`` and ``fh_tready`` are high at a rising edge of ``core_clk``.
Byte n of a packet is byte n mod 8 of beat n / 8, and byte 0 is ``fh_tdata[7:0]`` of the packet's first beat.
Only a packet's last beat may have ``fh_tkeep`` partly clear, and then only its upper bytes, so that the kept bytes run from byte 0 of the beat.
Other ``fh_tkeep`` patterns must not be sent.

``fh_tready`` is low while the core is in reset, until the core holds a configuration, during an MBIST run, and while the reorder buffer, the beam-list queue or the descriptor queue has no room.
After each core reset the parser takes and discards beats up to and including the first one with ``fh_tlast``, without counting them.

Packet headers
--------------

========  ======================================  ========================================
Byte      Field                                   Use
========  ======================================  ========================================
0         eCPRI revision and flags                not checked
1         eCPRI message type                      must be 0x00 (IQ data)
2 to 3    eCPRI payload size                      not checked
4 to 5    PC_ID                                   not checked
6 to 7    SEQ_ID                                  not checked
8         direction, version, filter index        not checked
9         frameId[7:0]                            symbol identity
10        {subframeId[3:0], slotId[5:2]}          symbol identity
11        {slotId[1:0], symbolId[5:0]}            symbol identity
========  ======================================  ========================================

The symbol identity is the 24 bits {frameId, subframeId, slotId, symbolId}.
Every section of a packet belongs to its symbol.
Sections follow from byte 12, back to back, up to ``fh_tlast``.

Section header
--------------

Offsets count from the section's first byte.

======  ========  ===================================================================
Offset  Bits      Field
======  ========  ===================================================================
0       7:0       sectionId[11:4]
1       7:4       sectionId[3:0]
1       3         rb, must be 0
1       2         symInc, must be 0
1       1:0       startPrb[9:8]
2       7:0       startPrb[7:0]
3       7:0       numPrb, 0 means every PRB from startPrb up to and including PRB 272
4       0         dictionary set for every PRB of the section
4       7:1       reserved, ignored
5       7:0       reserved, ignored
======  ========  ===================================================================

The section ID has no effect on the antenna data.
The section covers PRBs startPrb to startPrb + N - 1, where N is numPrb, or 273 - startPrb when numPrb is 0.

PRB record
----------

The N PRB records follow the header.
A record with K active beams is 16 + 28K bytes long.

=============  ==========================================================================
Offset         Field
=============  ==========================================================================
0 to 15        active-beam mask, beam b in bit b mod 8 of byte b / 8
16 + 28k       exponent of beam slot k in bits 3:0, bits 7:4 ignored
17 + 28k to    twelve I/Q pairs of beam slot k, as one 216-bit string sent most
43 + 28k       significant bit first from bit 7 of the first byte
=============  ==========================================================================

Beam slot k is the k-th active beam in ascending beam order, k = 0 to K-1.
In the 216-bit string, with bit 215 sent first, tone t holds I in bits 215-18t to 207-18t and Q in bits 206-18t to 198-18t.
I and Q are 9-bit two's complement numbers.
For example, tone 0 of beam slot 0 has I = {byte 17 bits 7:0, byte 18 bit 7} and Q = {byte 18 bits 6:0, byte 19 bits 7:6}.

Symbols
-------

A section whose symbol identity differs from the open symbol's, and is not late (see `Errors and counters`_), closes the open symbol and opens its own.
Within a symbol the parser expects sections in rising PRB order.
The next PRB expected is 0 when the symbol opens, and after that one past the symbol's last complete PRB, so a later section can carry the PRBs that a truncated one lost.

A symbol closes on the first of these events:

* its PRB 272 is complete,
* a section of another symbol arrives,
* the idle timer reaches or passes ``IDLE_TIMEOUT`` while it is not 0.

While a symbol is open, the idle timer counts the cycles in which the parser is between packets, ``fh_tready`` is high and ``fh_tvalid`` is low.
A pause inside a packet is not counted, and the count starts once the parser has queued the packet's last PRB, a few cycles after its last beat or later under back-pressure.
It clears when a beat is accepted and when the symbol closes.
A symbol closed by the timer is counted in ``CNT_TIMEOUT``.
The identity of the last closed symbol is kept until the next close or a core reset.

Errors and counters
-------------------

An error never makes the stream slower than the same data without the error.
A PRB whose record is complete stands, and its tones are sent.
A dropped PRB is never sent, and its tones leave as zero.
Each case below is counted once, in the first counter whose rule it breaks, in the order of the table.

=================  ==========================================================================
Counter            Counts
=================  ==========================================================================
cnt_bad_packet     packets with a message type other than 0x00, or shorter than 12 bytes,
                   dropped whole, and sections with rb or symInc set, which are
                   dropped with the rest of their packet
cnt_late           sections whose symbol identity equals that of the last closed symbol,
                   dropped
cnt_range          sections with startPrb above 272, or with numPrb not 0 and
                   startPrb + numPrb above 273, dropped
cnt_order          sections with startPrb below the next PRB expected in the open symbol
                   (overlapping or behind), dropped
cnt_truncated      sections that ``fh_tlast`` cuts short, in the header or before the last
                   PRB is complete. The PRB being received is dropped and the complete
                   PRBs stand.
cnt_timeout        symbols closed by the idle timer
=================  ==========================================================================

A bad or late section, or one that ``fh_tlast`` cuts in its header, neither closes nor opens a symbol.
A section of another symbol that is dropped for range still closes the open symbol and opens its own.
The parser steps over a dropped section by its masks and goes on with the next section of the packet.
A section with startPrb above 272 and numPrb 0 is taken to hold no PRB record, so the next section header follows it directly.
The counters are 16 bits wide, saturate at 0xFFFF, and clear only on a core reset.

Antenna streams
===============

Each antenna stream sends a symbol as 3,276 beats, one a tone, in tone order.
Tone g of a symbol is tone t = g mod 12 of PRB n = g / 12.
``antN_last`` is high on tone 3,275 only.
Symbols follow one another in the order in which they closed, and all beats of a symbol are sent even when few of its PRBs arrived.

Antenna a of a stream (0 to 15, antenna 16N + a of the chip) holds I in bits 32a+15 to 32a and Q in bits 32a+31 to 32a+16 of ``antN_data``, each a 16-bit two's complement number.
A tone of a PRB with no active beam, or of a PRB that was dropped or that no section covered, is zero.
For any other tone the value is computed from the PRB's beam slots k = 0 to K-1, with beam b_k, coefficient (c_I, c_Q) of that tone and exponent e_k, and the weight (w_I, w_Q) of beam b_k in the section's set for that antenna (see `Dictionary`_):

    A_I = sum over k of (w_I c_I - w_Q c_Q) 2^(e_k)

    A_Q = sum over k of (w_I c_Q + w_Q c_I) 2^(e_k)

    y = saturate((A + r) >> s), with r = 0 if s = 0 and r = 2^(s-1) otherwise

The sums are exact, the shift is arithmetic, and the result saturates to -32,768 and 32,767.
The shift s is the ``out_shift`` that was in use when the tone's chunk started, or when it was set aside (see the specification), with values above 26 taken as 26.

A beat is taken when ``antN_valid`` and ``antN_ready`` are high at a rising edge of ``core_clk``.
``antN_valid`` never waits for ``antN_ready``, and data and last hold while a beat waits.
``antN_ready`` may change in any cycle, and no path leads from it to the stream's outputs within the cycle.
The four streams are independent, and each can fall up to two chunks with beam-tones, or 15 chunks in all, behind another before the engine stops.

Credits
-------

The top keeps two counters a partition: free banks, at 2 after a core reset, and chunks sent and not yet returned, at 0.
A chunk with beam-tones starts at its first beam-tone only when every partition has a free bank and fewer than 15 chunks out, and then takes one of each.
A lone ``bc_chunk_end`` (a chunk with no beam-tone) needs and takes only a chunk, and the partition sends its zeros without a bank.
Each ``cr_free`` pulse returns the partition's oldest chunk in tone order, and its bank if that chunk had beam-tones.
A return and a chunk start in one cycle add up: the chunks out are unchanged, and the free banks gain one if the returned chunk had beam-tones and lose one if the started chunk has.
The fill side never finds its bank full, and a stream held by ``antN_ready`` stops the broadcaster at the next chunk boundary.

APB
===

APB timing
----------

The slave follows APB4.
A transfer completes in its first access cycle, with no wait state, except in these cases.

=============================================  ===============================================
Access                                         Wait
=============================================  ===============================================
write to STAGE0 to STAGE9 or COMMIT            ``apb_pready`` low until the commit handshake
                                               is idle (``STATUS.commit_busy`` clear)
read of 0x100 to 0x118 (core-backed)           ``apb_pready`` low while the read crosses to
                                               the core and back, a count that is not fixed
any access during the APB reset                ``apb_pready`` low
=============================================  ===============================================

``apb_pslverr`` is high with ``apb_pready`` in these cases, and low otherwise.

* The address is not in the register map, which includes all addresses with ``apb_paddr[1:0]`` not 0.
  A read returns 0 and a write is ignored.
* A core-backed register is read while the core is in reset, or the core enters reset during the read.
  The read returns 0.

A write to a read-only register is ignored without error.
On a write, byte lanes whose ``apb_pstrb`` bit is low keep their value.
Any write to COMMIT starts a commit, and any write to CONFIG or IDLE_TIMEOUT starts a configuration transfer, whatever ``apb_pstrb`` holds.

Register map
------------

=================  ==================  ==========  ==========  ==========================================
Address            Name                Access      Reset       Fields
=================  ==================  ==========  ==========  ==========================================
0x000              CONFIG              RW          0           [4:0] out_shift
0x004              IDLE_TIMEOUT        RW          0x0000FFFF  [23:0] core cycles, 0 disables the timer
0x008              STATUS              RO, W1C     0           [0] commit_busy, [1] commit_failed,
                                       bit 1                   [2] core_in_reset, [3] config_pending
0x00C              COMMIT              RW          0           [6:0] beam, [7] set, [9:8] partition
0x040 + 4i         STAGE0 to STAGE9    RW          0           [31:0] bits 32i+31 to 32i of the column
0x100              CNT_BAD_PACKET      RO, core                [15:0]
0x104              CNT_TRUNCATED       RO, core                [15:0]
0x108              CNT_ORDER           RO, core                [15:0]
0x10C              CNT_RANGE           RO, core                [15:0]
0x110              CNT_LATE            RO, core                [15:0]
0x114              CNT_TIMEOUT         RO, core                [15:0]
0x118              CORE_STATUS         RO, core                [0] engine_idle, [1] symbol_open,
                                                               [2] mbist_active, [3] cfg_valid
=================  ==================  ==========  ==========  ==========================================

Bits not named read 0 and ignore writes.
The counters read 0 after a core reset.

=================  ===========================================================================
Field              Meaning
=================  ===========================================================================
out_shift          output scaling shift. Values above 26 read back as written and are used
                   as 26.
commit_busy        the commit handshake is not idle. It also reads 1 for the two cycles after
                   the APB side leaves reset.
commit_failed      sticky, set when a commit is lost to a core reset, cleared by writing 1
core_in_reset      ``core_rst_n`` as seen through a reset synchronizer on ``apb_clk``, which
                   covers the core's own reset period
config_pending     set by a write to CONFIG or IDLE_TIMEOUT, or by a request from the core,
                   and clear once a transfer carrying the latest values has completed. It
                   also reads 1 for the two cycles after the APB side leaves reset.
engine_idle        no section in flight, descriptor queue and reorder buffer empty,
                   broadcaster idle, no chunk outstanding at any partition, and no beat
                   waiting in an output slice
symbol_open        a symbol is open in the parser
mbist_active       an MBIST run holds the engine
cfg_valid          the core holds a configuration
=================  ===========================================================================

Dictionary
----------

Each partition holds two sets of 128 beams.
The weight column of a beam is 320 bits, and antenna a of the partition (chip antenna 16p + a) takes bits 20a+19 to 20a, with w_I in the upper ten bits and w_Q in the lower ten, both two's complement.
STAGEi holds bits 32i+31 to 32i. Antenna 0 is then STAGE0[19:0], and antenna 1 is {STAGE1[7:0], STAGE0[31:20]}.
A full 64-antenna beam takes four commits, one a partition.
Dictionary macro m of the partition holds bits 64m+63 to 64m.

Commit handshake
----------------

A commit writes the ten STAGE registers into one beam of one set in one partition.
Request and acknowledge are levels, both 0 when idle and at reset.

#. Software writes STAGE0 to STAGE9, and then COMMIT with the partition, set and beam.
#. The COMMIT write copies the STAGE registers and the target into a holding register and raises the request.
   ``commit_busy`` is set.
#. The core sees the request, copies the holding register into its own, and raises the acknowledge.
#. The APB side sees the acknowledge and drops the request.
#. The broadcaster writes the five 64-bit words to the partition back to back (``dw_sel`` 0 to 4, same ``dw_addr``), in cycles in which no beam-tone is due in the next five, that is in a PRB's overhead cycles or while idle.
#. The core drops the acknowledge once the five writes are done and the request is low.
#. The APB side sees the acknowledge low, and the handshake is idle. ``commit_busy`` clears.

Steps 4 and 5 can come in either order.
If the core is in reset, or enters reset, before the commit's five writes have landed, the APB side drops the request, ends the handshake and sets ``commit_failed``.
A COMMIT write while the core is in reset therefore fails at once.
A commit whose five writes landed just before the reset can also be reported as failed, and repeating it is harmless.

Configuration transfer
----------------------

The configuration is ``out_shift`` and ``IDLE_TIMEOUT``.
It reaches the core through a second four-phase level handshake, idle at 0 on both sides.

#. A transfer is wanted after any write to CONFIG or IDLE_TIMEOUT, and whenever the APB side sees the core's request for a configuration, which the core raises from its reset until it holds one.
#. When the handshake is idle, the APB side copies both registers into a holding register and raises the request.
#. The core copies the holding register at the request, sets ``cfg_valid``, and raises the acknowledge.
#. The APB side drops the request when it sees the acknowledge.
#. The core drops the acknowledge when the request falls, and the handshake is idle.

A write that arrives during a transfer completes at once and is carried by a further transfer.
``fh_tready`` stays low until ``cfg_valid`` is set.
A new ``out_shift`` applies from the first chunk that starts or is set aside after the core has copied it, and a new ``IDLE_TIMEOUT`` from the cycle after the copy.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register.
``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo`` and ``tdo_en`` change on the falling edge.
``tdo_en`` is high exactly while ``tdo`` carries Shift-IR or Shift-DR data, and the chip uses it as the output enable of its TDO pad.
It rises at the falling edge in Shift-IR or Shift-DR and falls at the falling edge in the Exit1 state that follows.
It is therefore low in every other state, Pause and Exit2 included, and ``tdo`` is 0 whenever ``tdo_en`` is low.
Registers are shifted least significant bit first.
Bit 0 of the captured value leaves first, and the first bit shifted in ends in bit 0.
Capture-IR loads 0001.

==========  ============  ========  ============================================================
Code        Instruction   DR bits   Data register
==========  ============  ========  ============================================================
0x1         IDCODE        32        captures 0x1B5E0001, the default after Test-Logic-Reset
0x8         MBIST_CTRL    57        bit 0 start, bits 56:1 select[55:0]
0x9         MBIST_STATUS  58        bit 0 done, bit 1 refused, bits 57:2 fail[55:0]
0xF         BYPASS        1         captures 0
other       BYPASS        1         captures 0
==========  ============  ========  ============================================================

The IDCODE holds version 1 in bits 31:28, part number 0xB5E0 in bits 27:12, manufacturer 0 in bits 11:1, and 1 in bit 0.
The manufacturer field is assigned at chip integration.

The instruction is taken on the falling edge of ``tck`` in Update-IR.
MBIST_CTRL captures its current value in Capture-DR and takes the shifted value on the falling edge of ``tck`` in Update-DR.
Release 1.0 updated on the rising edge that leaves Update-IR and Update-DR.
MBIST_STATUS is captured only, and its Update-DR has no effect.
Test-Logic-Reset, entered through ``tms``, clears MBIST_CTRL and loads IDCODE on the falling edge of ``tck`` in that state.
``trst_n`` does the same and drives ``tdo_en`` low at once, asynchronously and also with ``tck`` stopped.
``tms`` must be high while ``trst_n`` rises.

MBIST
=====

MBIST runs March C- on the selected macros, all at once, at one operation a core cycle.

Macro numbering
---------------

The select and fail bits number the 56 macros as follows.

=============  ==========================================================================
Bit            Macro
=============  ==========================================================================
0              reorder bank 0
1              reorder bank 1
2              descriptor queue
3              beam-list memory
4 + 13p + m    partition p, macro m, with m as in ``mb_sel``
=============  ==========================================================================

Partition 0 therefore has bits 4 to 16, partition 1 bits 17 to 29, partition 2 bits 30 to 42 and partition 3 bits 43 to 55.
Select bit i is MBIST_CTRL bit i + 1, and fail bit i is MBIST_STATUS bit i + 2.

Run
---

A run starts when the start bit of MBIST_CTRL rises.
The start bit and the select bits are launched together on the falling edge of ``tck`` in Update-DR.
The core sees the start bit through a two-flop synchronizer into ``core_clk`` and copies the select bits at the synchronized edge, by which time they are stable.

* The synchronized start holds ``fh_tready`` low and any commit not yet begun for four core cycles, and is then decided.
* If the engine is not drained (``engine_idle`` low) or a symbol is open (``symbol_open`` high), the start is refused and the hold released.
  ``refused`` is set until the start bit falls, and no macro is touched.
  A packet that the parser has begun keeps the engine busy, so such a packet goes on after the refusal.
* If the start bit falls during the hold, the hold is released with neither ``done`` nor ``refused`` set, and no macro is touched.
* Otherwise ``mbist_active`` is set, ``fh_tready`` and all ``antN_valid`` are low, and the selected macros are tested.
  Each partition gets ``mb_start`` high with its 13 select bits.
* The run ends within 10 x 2,048 + 500 = 20,980 core cycles of the synchronized start.
  ``done`` is set, and each fail bit is set if any read of its macro returned a wrong value.
  ``mbist_active`` falls.
* ``done`` and the fail bits hold until the start bit falls and rises again.
  The fail bits are stable whenever ``done`` is seen through the TAP.
* The start bit falling during a run aborts it, whether by an MBIST_CTRL write, by Test-Logic-Reset or by ``trst_n``.
  ``done`` stays 0 and the fail bits are not valid.

The end of a run or an abort resets the queues, the written-tone maps, the credit counters and the symbol state, and keeps the last closed identity.
A commit held by the run is written after it.
Every selected macro loses its contents.
After a run that selected any dictionary macro of a partition, every beam of that partition must be committed again before traffic.
A run with no select bit set ends with ``done`` and no fail bit.
A core reset stops a run and clears the status.
If the start bit is still high when the core leaves reset, the core takes it as a new start.

Resets
======

Each reset pin acts on its own domain.
The internal reset of ``core_rst_n`` or ``apb_rst_n`` asserts on the second edge of its clock after the pin falls and releases on the fourth or fifth edge after the pin rises.
The partitions see the core reset two edges later.
No port accepts a transfer while the logic behind it is in reset.
Until the reset reaches them, the outputs of a domain keep their earlier state, or at power-up whatever state its registers powered up in.
A receiver must therefore ignore the outputs of a domain from the fall of its reset pin until the pin is high and the fifth edge of its clock after the fall has passed.
At power-up the pin must stay low for at least eight edges of its clock.

core_rst_n alone
----------------

* ``fh_tready`` falls on the third edge after the pin falls and all ``antN_valid`` on the fifth, a beat offered and not taken included.
* Sections in flight, queued PRBs, the grid, the credit counters, the symbol state, the last closed identity and the counters return to their reset values.
  The symbol in progress is not completed, and the antenna streams restart with a new symbol.
* The core loses its configuration and requests one when it leaves reset.
  ``fh_tready`` rises once the transfer completes.
* The first beats after release are discarded through the first ``fh_tlast``.
* Core-backed reads end with PSLVERR until the APB side sees the core out of reset.
* A commit whose five writes have not all landed is lost and sets ``commit_failed``.
  If the reset arrives between its writes, the beam's column is partly new and must be committed again.
* A running MBIST stops.
* The dictionary keeps its contents.

apb_rst_n alone
---------------

* ``apb_pready`` is low during the reset.
  An access started in the first cycle after the pin rises waits until the internal reset releases, and is then served.
  The APB registers return to their reset values.
* The core keeps the configuration in use, which can then differ from CONFIG and IDLE_TIMEOUT as read, until software writes them.
* A commit that the core has copied completes.
  One not yet copied is dropped.
  Software cannot tell which, and should repeat the commit, which is harmless.
* A configuration transfer that the core has copied takes effect, and otherwise the core keeps its previous values.
* After release, the APB side starts no handshake until it sees each acknowledge low.
  A STAGE or COMMIT write in that time waits, and any other access is served at once.
* Traffic is not affected.

trst_n alone
------------

* The TAP enters Test-Logic-Reset at once, also with ``tck`` stopped.
  MBIST_CTRL clears, IDCODE is selected, and ``tdo`` and ``tdo_en`` are 0.
* The first rising edge of ``tck`` after the release is already taken, so an IDCODE read can begin at once with TMS 0, 1, 0, 0.
* A running MBIST aborts, with the outcome given under `Run`_.
* Traffic, registers and commits are not affected.

Testbench cases
---------------

Each reset alone is asserted in the top's testbench (``bsx_tb``) and, for the core reset, in the partition's (``bsx_part_tb``), with the test chosen by ``+test=NAME``.
Every run of the top's testbench also requires ``fh_tready`` low on the first four ``core_clk`` edges after ``core_rst_n`` rises and ``apb_pready`` low on the first four ``apb_clk`` edges after ``apb_rst_n`` rises, and it starts with an IDCODE read on the first ``tck`` edges after ``trst_n`` rises.
Antenna data and the counters are compared with the reference model throughout.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Reset
     - Asserted in mid-traffic, and checked after
     - Access in the first cycle after the reset
   * - ``core_rst_n``
     - ``+test=core_reset``: in mid-packet with a commit in flight and a core-backed read in its handshake, while every output slice holds beats, and 1 to 8 cycles after a COMMIT write.
       Checked: PSLVERR with zero data on the cut read and on reads during the reset, ``core_in_reset`` and ``commit_failed`` set, ``fh_tready`` and every ``antN_valid`` low during the reset, no antenna beat before new fronthaul data, repeated commits whole, and the next symbols against the model.

       ``+test=core_reset_mbist``: in an MBIST run of the top's four macros with the start bit left high.
       Checked: the run stops, a whole new run follows with no fail bit, and the dictionaries keep their contents.

       Partition testbench ``+test=ready_reset``: three resets while the output slice holds beats.
       Checked: ``ant_valid`` low from the second reset edge, no beat before a chunk of the next symbol has ended, and that symbol whole with no stale tone.
     - ``+test=core_reset``: a fronthaul beat waits in the first cycle after the pin rises, once inside the cut packet and once as the first beat of a new packet, with every ``antN_ready`` high.
       It is not taken in the first four edges, and its packet is discarded through its ``fh_tlast`` without being counted.

       Partition testbench ``+test=ready_reset``: random beam-tones and chunk ends up to the edge on which the port register takes the release, none of them taken, and the next symbol's first beam-tone in the cycle after.
   * - ``apb_rst_n``
     - ``+test=apb_reset``: just after a COMMIT write, just after a CONFIG write, and while every antenna stream waits on ready.
       Checked: ``apb_pready`` low during the reset, CONFIG and IDLE_TIMEOUT at their reset values, ``cfg_valid`` still set, the core's ``out_shift`` kept in the traffic, and each waiting antenna beat taken in the first core cycle after the reset.
       The cut commit is written again and not checked itself.

       ``+test=apb_reset_access``: a core-backed read in its handshake, and a commit that the core has copied and cannot write while every antenna stream waits on ready.
       Checked: the cut read served after the reset with the counter's value, the copied commit landed, and ``commit_failed`` clear.
     - ``+test=apb_reset``: a read of IDLE_TIMEOUT and a CONFIG write.

       ``+test=apb_reset_access``: a read of CNT_LATE with its value, a CONFIG write that reads back, and STAGE0 to STAGE9 and COMMIT while the core still holds the old acknowledge.
       No write completes in 300 APB cycles, and once the old commit lands the new one lands whole.
   * - ``trst_n``
     - ``+test=mbist``: in Run-Test/Idle during traffic, and in an MBIST run of every macro.
       Checked: the run aborted (``fh_tready`` back within 300 core cycles, ``done`` clear) and traffic against the model once the dictionary is loaded again.

       ``+test=tap_reset``: in Shift-DR of MBIST_CTRL with a start bit shifted in, once with ``tck`` running and once with it stopped, during traffic and a commit.
       Checked: ``tdo`` low 1 ns after the pin falls, MBIST_CTRL captured as 0, neither ``done`` nor ``refused``, the commits landed with ``commit_failed`` clear, CONFIG unchanged, and traffic against the model.

       ``+test=tap_update_reset`` (release 1.1): in Update-IR and in Update-DR of a start before the falling edge, in Update-DR 8 ns after it, with ``tck`` stopped low and stopped high in Update-DR, and Test-Logic-Reset through TMS in a run.
       Checked: no start before the update edge, a run stopped within 300 core cycles after it, IDCODE selected, MBIST_CTRL captured as 0, neither ``done`` nor ``refused``, and traffic against the model.
       Every run of release 1.1's testbench also checks ``tdo`` and ``tdo_en`` low 1 ps after the pin falls.
     - ``+test=mbist`` and ``+test=tap_reset``: the first rising ``tck`` edge after the release takes Test-Logic-Reset to Run-Test/Idle with TMS 0, and an IDCODE read with TMS 0, 1, 0, 0 follows.
       ``+test=tap_reset`` also does this after a reset with ``tck`` stopped.

``+test=core_reset_mbist`` first failed on the frozen RTL.
The drained-engine flag left reset clear and was still clear in the first cycle after the release, which is when the start bit, still high, is seen to rise, so the start was refused (``refused`` set, no run).
The flag now leaves reset set, since the reset empties every queue, and the test passes.

Contention and ordering
=======================

The table gives the outcome wherever two requests can meet on one address or resource.

===========================  ===========================  ==============================================
Resource                     Requests                     Outcome
===========================  ===========================  ==============================================
reorder bank                 BFP unpacker write,          The broadcaster's read owns its bank in that
                             broadcaster read             cycle, and the writer writes the other bank.
                                                          Neither waits for a handover (checkerboard
                                                          banks, see the specification).
beam-list memory             mask unpacker write,         The write takes the port, and the read waits
                             BFP unpacker read            one cycle. Neither is lost, and a list is
                                                          never read before it is written.
descriptor queue             parser write,                The write takes the port, and the read waits
                             broadcaster read             one cycle. Descriptors are read in the order
                                                          written, never before the PRB is complete.
dictionary macro             commit write,                Never in the same cycle. A commit's five
                             beam-tone read               writes land between PRBs or while idle.
dictionary set in use        commit, traffic              Broadcast order. Every beam-tone broadcast
                                                          before the first of the five writes uses the
                                                          old column, and every later one the new.
commit against traffic       commit, PRB stream           The commit waits for the next PRB boundary
                                                          or idle cycle, and while PRBs are set aside
                                                          until none is, at the latest the end of the
                                                          symbol. Traffic is not slowed.
credit counters              ``cr_free``, chunk start     Both count (see `Credits`_).
grid bank                    fill, drain                  Never the same bank. A bank is filled only
                                                          after its drain released it.
engine                       MBIST start, traffic         The start holds the fronthaul for four cycles
                                                          and is then refused unless drained. Traffic
                                                          is held for the whole run.
engine                       MBIST start, commit          A commit being written keeps the broadcaster
                                                          busy, so the start is refused. A commit that
                                                          arrives during a run is written after it.
APB slave                    access, pending commit       STAGE and COMMIT writes wait with
                                                          ``apb_pready`` low. Other accesses are served.
STAGE registers              two writes, commit copied    The commit carries the values of its COMMIT
                                                          write. Both writes wait in turn and land in
                                                          order after the handshake is idle.
CONFIG, IDLE_TIMEOUT         write, transfer              The write completes at once, and a further
                                                          transfer carries it.
commit and configuration     both handshakes              Independent, and their order is free.
out_shift                    new value, chunk             Applies from the next chunk that starts or
                                                          is set aside. A chunk never mixes two
                                                          values.
===========================  ===========================  ==============================================
