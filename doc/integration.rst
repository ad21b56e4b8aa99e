===============================
Estella-BSX integration notes
===============================

Estella-BSX is delivered as one hard block, ``bsx_top``, with its four partitions placed inside it.
It takes the fronthaul from the eCPRI MAC on the west edge and drives the four antenna streams toward the DFE from its south edge.
It needs three clocks, three resets, an APB port, a TAP and the test controls.
Port meanings and register fields are in the interface specification.

Clocks
======

=========  =========  ===================================================================
Clock      Frequency  Use
=========  =========  ===================================================================
core_clk   1.35 GHz   engine, memories, MBIST, scan capture, 200 MHz from the tester in
                      shift
apb_clk    200 MHz    APB slave, 200 MHz from the tester in shift, in phase with core_clk
tck        50 MHz     TAP
=========  =========  ===================================================================

The three clocks are asynchronous to one another, and the block synchronizes its crossings itself.
Port budgets count from the mean arrival of ``core_clk`` at the block's registers, as given in the block's Liberty model.
The fronthaul takes 300 ps of the period outside the block and the antenna streams 410 ps, the APB 2.5 ns and the TAP 10 ns.
The ``tdo`` budget counts from the falling edge of ``tck``.

Resets
======

==========  ===========================  ==========================================================
Reset       Assert                       Release
==========  ===========================  ==========================================================
core_rst_n  at any time, asynchronously  at any time, synchronized inside, with ``core_clk`` running
apb_rst_n   at any time, asynchronously  at any time, synchronized inside, with ``apb_clk`` running
trst_n      at any time, also with       ``tms`` high while it rises, within the TAP budget
            ``tck`` stopped              against ``tck``
==========  ===========================  ==========================================================

``core_rst_n`` and ``apb_rst_n`` catch a pulse of any width, but they take effect only on edges of their clock, so that clock must run.
``trst_n`` acts at once.
Because ``tms`` is high while ``trst_n`` rises, a ``tck`` edge lost to the release leaves the TAP in Test-Logic-Reset.
Each reset can be applied alone at any time, and the outcome is given in the interface specification.

At power-up all three resets are low and may be released in any order.
The core then asks for its configuration, and ``fh_tready`` rises once the transfer completes.
The dictionary macros are not reset, so software must commit every beam that the traffic will use before sending any.
After each core reset the first packet, or the rest of the packet in progress, is discarded.

Test controls
=============

``test_mode`` and ``scan_en`` must be 0 in functional use and during MBIST.
For scan, ``test_mode`` is 1, with ``scan_en`` 1 to shift and 0 to capture.
In test mode the reset pins reach the logic directly for the tester, and the scan outputs are gated on.
``scan_en`` is buffered inside the block.

Scan
====

The block has 36 scan chains, and chain N runs from ``scan_in[N]`` to ``scan_out[N]``.
Chains 8p to 8p+7 run through partition p on its own pins ``scan_in[7:0]`` and ``scan_out[7:0]``, and chains 32 to 35 through the top's own flops.
They are shifted at up to 200 MHz with ``test_mode`` 1, ``scan_en`` 1, and ``core_clk`` and ``apb_clk`` in phase.
The TAP and the reset synchronizer stages (260 flops) are not scanned.

==========  ============================  ================  ==============================================
Chains      Level                         Cells a chain     Lockup latches
==========  ============================  ================  ==============================================
0 to 31     partition, 8 in each, and     1,059 or 1,060    one after the last flop of the partition chain
            the top's output stage
32 to 35    top, APB and core domains     1,150 or 1,151    one ahead of chain 32, one at its APB to core
                                                            change
==========  ============================  ================  ==============================================

Each level's own chains are within 0.1% of their mean length (2% allowed).
The chains are stitched in placement order after global placement, each clock domain in one run, and no run ends on a synchronizer's first stage.
A scan hop longer than 20 um starts with a buffer beside its flop, so that the wire does not load the flop's functional output.

The lockup latches are DLLx1 cells, open while the clock of the flop before them is low.
The latch at the end of each partition chain holds the last bit for half a cycle longer, so whatever samples the chain next may be clocked later than the partition without a hold race.
Chain 32 starts in the APB domain, so its first element is a latch on ``core_clk`` beside ``scan_in[32]``, the clock that the tester's ``scan_in`` is timed on.

Each partition chain leaves the top through an output stage beside its ``scan_out`` pin (``scan_out_stage_N``).
The stage is a scan flop on ``core_clk`` with SE on ``scan_en`` and its own output inverted on D, so it shifts with the chain and holds its value while ``scan_en`` is low.
It counts as the last cell of the chain in both chain files.
The tester must strobe ``scan_out`` in shift cycles only, at least six core cycles after a capture edge.
The constraints give the paths to ``scan_out`` these six cycles in capture mode for this reason.

The scan flops have only an inverted output, so each flop passes its value on inverted.
A chain with an odd number of flops inverts from ``scan_in`` to ``scan_out``, as the parity in the chain files gives it.
Every scan output passes an AND gate with ``test_mode``, so it is 0 in functional use.

Chain files
-----------

The layout flow writes two chain files for each level.
``scan_chains.stil`` gives the chains as STIL scan structures for the pattern generator, with the cells in shift order from ``scan_in``, ``ScanInversion`` as above, and partition cells named through their instance (``u_part0/...``).
Lockup latches add no shift cycle and are not listed there.
``scan_chains.txt`` gives every element of each chain, one line each.

=========================================================  ==========================================================
Line                                                       Meaning
=========================================================  ==========================================================
``chain N in PORT out PORT length L parity P``             chain N with L flops, inverting when P is 1
``... partition INSTANCE BIT stage NAME``                  at the top, a partition's chain through that scan pin and its output stage
``flop NAME DOMAIN P``                                     a scan flop, its clock and the inversion up to its output
``lockup NAME DOMAIN P``                                   a lockup latch on the clock of the flop before it
``gate NAME test_mode P``                                  the AND gate before ``scan_out``
``end N wire_um W hop_buffers H``                          estimated chain wire and buffered hops
=========================================================  ==========================================================

Fronthaul and APB
=================

The fronthaul is a 64-bit AXI4-Stream on ``core_clk``, and the APB slave is APB4 on ``apb_clk`` with a 12-bit address.
Both sit on the west edge, next to the TAP.
A two-entry skid buffer registers the fronthaul pins inside the block.
A fully used carrier at 13 active beams a PRB takes about 29% of the fronthaul's rate.

Antenna streams
===============

Stream ``antN_`` is a 512-bit AXI4-Stream of 515 pins (512 data, valid, last, ready), driven by partition N and leaving the die's south edge below it.
Stream N carries antennas 16N to 16N+15, one tone a beat, 3,276 beats a symbol.

The data, valid and last pins come straight from a two-entry output slice, and ``antN_ready`` goes straight into it.
The block adds no register between the slice and its pins, because a ready delayed by registers on both sides of the boundary would lose beats.
The chip must follow the same rule.
Any pipeline stage between the block and the DFE must be a full register slice that holds two beats, and never a plain register on ready.
``antN_ready`` may be low at any time.
A stream held low stops the engine at the next chunk of 256 tones, and the fronthaul then stops through ``fh_tready``.

Pins by edge
============

=====  =========================================================================================
Edge   Pins
=====  =========================================================================================
west   ``fh_``, ``apb_``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``core_clk``,
       ``core_rst_n``, ``apb_clk``, ``apb_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
south  ``ant0_`` to ``ant3_``, each under the partition that drives it, ``ant0_`` at the west
north  none
east   none
=====  =========================================================================================

The die is about 700 by 415 um.

Power
=====

The block has a mesh on M8 and M9 and takes its supply from bumps at 50 um pitch placed over the die.
Inside, M7 straps reach the partitions, whose own grids are on M6 and below.
The static IR drop inside the block is at most 2.4% of the supply at the workload's power (13 active beams a PRB), with 1.6% in the top and 0.8% in the partitions.
This equals the required 3% at 1.25 times full-load power.
The chip's own drop up to the bumps comes on top of these figures.
The drop analysis takes the 56 macros at 236 mW at full load.

Hand-off views
==============

``make handoff LEVEL=bsx_part`` and ``make handoff LEVEL=bsx_top`` write each level's views from its final layout into ``build/LEVEL/handoff``.
The top's folder holds the top alone, and the partition's views come from the partition's own folder, so an integrator takes both.

=====================  =================================  =============================================================
View                   File                               Source
=====================  =================================  =============================================================
GDS                    ``LEVEL.gds``                      final layout, streamed with the cells' layouts; the top's
                                                          contains the partition's layout four times
LEF                    ``LEVEL.lef``                      abstract of the final database, every used layer blocked
Liberty                ``LEVEL_slow.lib``,                timing model at SS, TT and FF, each written in a session
                       ``LEVEL_typical.lib``,             with that corner alone, from the constraints without
                       ``LEVEL_fast.lib``                 ``set_driving_cell``
netlist                ``LEVEL.v``                        final scan-inserted netlist without taps, decaps and fillers;
                                                          the top's instantiates ``bsx_part`` as a cell
SPEF                   ``LEVEL.spef``                     extraction of the final layout, for every corner
SDC                    ``LEVEL_MODE.sdc``                 the level's constraints in one mode (func, shift, capture,
                                                          mbist, and tap at the top), written on the extracted layout
scan chains            ``LEVEL_scan_chains.stil``,        chain definitions, as in the Scan section
                       ``LEVEL_scan_chains.txt``
=====================  =================================  =============================================================

The kit has one set of extraction rules, so the flow extracts once and the same SPEF serves SS, TT and FF.
The sign-off configuration names no RC corner of its own.
The memories have abstract views only, so their cells in the GDS are empty and their timing is an estimate.
The port budgets in each SDC count from one register's clock pin, picked at SS, while sign-off picks that register again at each corner.

``make read-handoff LEVEL=...`` reads the views back as an integrator would.
For every mode at SS and FF, a timer links the netlist with the kit's Liberty, the memories' and (at the top) the partition's hand-off Liberty, reads the SPEF and the mode's SDC, and fails on any name that is not found and on any ``check_setup`` warning.
The layout viewer then checks that the GDS has the level as its only top cell, with the LEF's size, the LEF's metal layers and a label for every pin, that no two cell boundaries overlap, that the top holds as many partition cells as its netlist with the partition's full layout, and that both chain files agree with each other and with the netlist.
The results of the last read are in the run record of the hand-off views.

TAP and MBIST
=============

The TAP is an IEEE 1149.1 TAP with a 4-bit instruction register and no boundary-scan register, because the pads belong to the chip.
Its IDCODE is 0x1B5E0001, and its manufacturer field is 0 until the chip assigns one.
Its instructions are IDCODE (0x1), MBIST_CTRL (0x8), MBIST_STATUS (0x9) and BYPASS (0xF and every other code).
Registers shift least significant bit first, and ``tdo`` changes on the falling edge of ``tck``.

MBIST runs March C- on any set of the 56 macros at once, and a run of all of them takes at most 20,980 core cycles.
A start is refused unless the engine is drained, and traffic is held for the whole run.
Every macro tested loses its contents.

Running MBIST
-------------

The TMS values below start and end in Run-Test/Idle.

#. Stop the fronthaul, keep all ``antN_ready`` high, and wait until ``CORE_STATUS`` reads ``engine_idle`` 1 and ``symbol_open`` 0.
   A symbol still open would otherwise be cut short by the run.
#. Reset the TAP with ``trst_n``, or with five ``tck`` cycles at TMS 1, and then give TMS 0.
#. Load MBIST_CTRL into the instruction register.
   Give TMS 1, 1, 0, 0 to reach Shift-IR, shift 0x8 as TDI 0, 0, 0, 1 with TMS 1 on the last bit, and then give TMS 1, 0.
   The first two bits out on ``tdo`` are 1 and 0.
#. Start the run.
   Give TMS 1, 0, 0 to reach Shift-DR, and shift 57 bits, first a 1 (start) and then select bits 0 to 55, with TMS 1 on the last bit.
   Give TMS 1 (Update-DR, the run starts) and then 0.
   Select bit i chooses macro i as numbered in the interface specification, and 56 ones select every macro.
#. Wait at least 800 ``tck`` cycles (16 us) in Run-Test/Idle.
#. Load MBIST_STATUS (0x9, TDI 1, 0, 0, 1) as in step 3, then reach Shift-DR and shift out 58 bits.
   The first bit out is done, the second refused, and the next 56 are the fail bits of macros 0 to 55.
#. Read the result.
   With done 1 and no fail bit, the selected macros passed.
   With refused 1 the engine was not drained, so end the run as in step 8 and start again from step 1.
   With done 0 the run is still going, so repeat step 6 later.
#. End the run by loading MBIST_CTRL and shifting 57 zeros, then Update-DR.
   The status holds until the next start.
#. Reload the dictionary over APB.
   Every beam of a partition whose dictionary macros were selected must be committed again (ten STAGE writes and a COMMIT write a beam) before traffic resumes.

Lowering the start bit during a run, Test-Logic-Reset or ``trst_n`` aborts the run.
The engine's queues, tone maps, credits and symbol state are reset at the end of each run and each abort, and the configuration is kept.
