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
The budget of ``tdo`` and ``tdo_en`` counts from the falling edge of ``tck``.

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
It is a ``core_clk`` input with the generic budget of 40% of the 5 ns shift period: it may change from a rising edge of ``core_clk`` up to 2.0 ns after it, and must then be stable at the pin at least 3.0 ns before the next edge that is to see its new value, the first capture pulse after shift or the first shift edge after capture.
The block's own network, through the partitions to their last SE pin, takes up to 2.18 ns of those 3.0 ns at SS (sign-off's shift mode on the final layouts).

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
west   ``fh_``, ``apb_``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``,
       ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
south  ``ant0_`` to ``ant3_``, each under the partition that drives it, ``ant0_`` at the west
north  none
east   none
=====  =========================================================================================

``tdo_en`` is placed beside ``tdo``, 0.48 um from it on the same layer.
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
The views of release 1.0 are those that ``make signoff`` built from a clean checkout of commit ``109a6aa`` (run record *Release 1.0*), with ``make handoff`` as its steps part_handoff and top_handoff.
Release 1.1's top is written by ``make handoff LEVEL=bsx_top ECO=tap`` into ``build/bsx_top_tap/handoff``, with release 1.0's partition views, which it shares. Its views are those of the ``make signoff`` run in the run record *Release 1.0*, section Release 1.1.

=====================  =================================  =============================================================
View                   File                               Source
=====================  =================================  =============================================================
GDS                    ``LEVEL.gds``                      final layout, streamed with the cells' layouts; the top's
                                                          contains the partition's layout four times, each library
                                                          cell and via drawn once
LEF                    ``LEVEL.lef``                      abstract of the final database, every used layer blocked;
                                                          supply pins on the partition's M6 and the top's M9 straps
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
On the partition's route-14 layout, the hand-off reference register's clock pin lies 0.2 ps ahead of sign-off's at SS and 1.0 ps at FF (the hand-off SPEF, late arrivals).
In the shift SDC of each level ``scan_en`` is free, with the port's budget of 40% of the shift period, so its network to every SE pin is timed, and the clock gates pass the clock.
The top's GDS is the flow's merge with each cell's repeated shapes removed: the merge reads the partition's GDS, which holds its own copy of every library cell and via that it uses, into cells that the top's stream already holds.

``make read-handoff LEVEL=...`` reads the views back as an integrator would.
For every mode at SS and FF, a timer links the netlist with the kit's Liberty, the memories' and (at the top) the partition's hand-off Liberty, reads the SPEF and the mode's SDC, and fails on any name that is not found and on any ``check_setup`` warning.
An input without an input delay passes only when every path from it ends on a ``set_max_delay`` bound, as the reset pins do in the top's func, mbist and tap modes.
The layout viewer then checks that the GDS has the level as its only top cell, with the LEF's size, the LEF's metal layers and a label for every pin, that no two placed cells' boundaries overlap (each cell's own boundary shapes merged first, since some library cells draw two overlapping boxes), that the top holds as many partition cells as its netlist with the partition's full layout, and that both chain files agree with each other and with the netlist.
The results of the last read are in the run record of the hand-off views.

TAP and MBIST
=============

The TAP is an IEEE 1149.1 TAP with a 4-bit instruction register and no boundary-scan register, because the pads belong to the chip.
Through it the tester runs MBIST, which tests any set of the 56 SRAM macros at once with March C-.
Each level has its own MBIST controller, and the top's controller starts the partitions' controllers and collects their results, so the tester sees one start bit, one status and a select and a fail bit for each macro.

``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo`` and ``tdo_en`` change on the falling edge.
Registers shift least significant bit first, so bit 0 of the captured value leaves first and the first bit shifted in ends in bit 0.
Test-Logic-Reset, entered through ``tms``, selects IDCODE and clears MBIST_CTRL on the falling edge of ``tck`` in that state.
``trst_n`` does the same at once, also with ``tck`` stopped.

``tdo_en`` is meant as the output enable of the chip's TDO pad, because IEEE 1149.1 asks TDO to be inactive outside the shift states.
It is high exactly while ``tdo`` carries Shift-IR or Shift-DR data.
It rises at the falling edge in Shift-IR or Shift-DR and falls at the falling edge in the Exit1 state that follows, so it is low in Pause, Exit2 and every other state.
``trst_n`` drives it low at once.
``tdo`` is 0 whenever ``tdo_en`` is low.

Instructions
------------

Capture-IR loads 0001, so the four bits out of Shift-IR are 1, 0, 0, 0.
The instruction changes on the falling edge of ``tck`` in Update-IR.
Release 1.0 updated on the rising edge that leaves Update-IR and Update-DR.

======  ============  =======  ==========================================
Code    Instruction   DR bits  Data register
======  ============  =======  ==========================================
0x1     IDCODE        32       captures 0x1B5E0001
0x8     MBIST_CTRL    57       captures its value, takes the shifted one
0x9     MBIST_STATUS  58       captured only, Update-DR has no effect
0xF     BYPASS        1        captures 0
other   BYPASS        1        captures 0
======  ============  =======  ==========================================

Data registers
--------------

============  =====  ============  ====================================================================
Register      Bits   Field         Meaning
============  =====  ============  ====================================================================
IDCODE        31:28  version       1
IDCODE        27:12  part number   0xB5E0
IDCODE        11:1   manufacturer  0 until the chip assigns one
IDCODE        0                    1
MBIST_CTRL    0      start         a rise starts a run, a fall ends the run or aborts it
MBIST_CTRL    56:1   select[55:0]  1 tests macro i, copied when the core accepts the start
MBIST_STATUS  0      done          the run has ended, cleared when the start bit next rises
MBIST_STATUS  1      refused       the start found the engine busy and no macro was tested, held until
                                   the start bit falls
MBIST_STATUS  57:2   fail[55:0]    1 if any read of macro i returned a wrong value, valid with done 1
                                   and held until the next accepted start
============  =====  ============  ====================================================================

MBIST_CTRL takes the shifted value on the falling edge of ``tck`` in Update-DR.
The start bit and the select bits are launched on that edge.
The core sees the start bit through a two-flop synchronizer into ``core_clk``, and the select bits are stable before the synchronized start is seen.
The status reaches MBIST_STATUS through two flops on ``tck``.
The fail bits settle two core cycles before ``done`` rises, so they are stable whenever ``done`` is read as 1.

Macros
------

Select bit i is MBIST_CTRL bit i + 1, and fail bit i is MBIST_STATUS bit i + 2.
The instances are those of the final netlists.
The top's four macros are instances in ``bsx_top``, and the 13 macros of each partition are instances in ``bsx_part`` under ``u_part0`` to ``u_part3``.
Each level is flattened, so the dots belong to the instance name, which the netlist writes as an escaped identifier (``\u_front.u_desc.u_desc_sram.u_ram``).
The slash separates the partition instance from the name inside it, as in the scan chain files.

===  ==========  ============  ================  ============  ===========================================
Bit  MBIST_CTRL  MBIST_STATUS  Memory            Words x bits  Instance
===  ==========  ============  ================  ============  ===========================================
0    1           2             reorder bank 0    2,048 x 39    ``u_front.u_reorder.u_reorder_sram0.u_ram``
1    2           3             reorder bank 1    2,048 x 39    ``u_front.u_reorder.u_reorder_sram1.u_ram``
2    3           4             descriptor queue  256 x 64      ``u_front.u_desc.u_desc_sram.u_ram``
3    4           5             beam-list memory  256 x 64      ``u_front.u_mask.u_list_sram.u_ram``
4    5           6             dictionary 0      256 x 64      ``u_part0/u_dictionary.u_macro0.u_ram``
5    6           7             dictionary 1      256 x 64      ``u_part0/u_dictionary.u_macro1.u_ram``
6    7           8             dictionary 2      256 x 64      ``u_part0/u_dictionary.u_macro2.u_ram``
7    8           9             dictionary 3      256 x 64      ``u_part0/u_dictionary.u_macro3.u_ram``
8    9           10            dictionary 4      256 x 64      ``u_part0/u_dictionary.u_macro4.u_ram``
9    10          11            grid bank A 0     256 x 128     ``u_part0/u_grid.u_bank_a_macro0.u_ram``
10   11          12            grid bank A 1     256 x 128     ``u_part0/u_grid.u_bank_a_macro1.u_ram``
11   12          13            grid bank A 2     256 x 128     ``u_part0/u_grid.u_bank_a_macro2.u_ram``
12   13          14            grid bank A 3     256 x 128     ``u_part0/u_grid.u_bank_a_macro3.u_ram``
13   14          15            grid bank B 0     256 x 128     ``u_part0/u_grid.u_bank_b_macro0.u_ram``
14   15          16            grid bank B 1     256 x 128     ``u_part0/u_grid.u_bank_b_macro1.u_ram``
15   16          17            grid bank B 2     256 x 128     ``u_part0/u_grid.u_bank_b_macro2.u_ram``
16   17          18            grid bank B 3     256 x 128     ``u_part0/u_grid.u_bank_b_macro3.u_ram``
17   18          19            dictionary 0      256 x 64      ``u_part1/u_dictionary.u_macro0.u_ram``
18   19          20            dictionary 1      256 x 64      ``u_part1/u_dictionary.u_macro1.u_ram``
19   20          21            dictionary 2      256 x 64      ``u_part1/u_dictionary.u_macro2.u_ram``
20   21          22            dictionary 3      256 x 64      ``u_part1/u_dictionary.u_macro3.u_ram``
21   22          23            dictionary 4      256 x 64      ``u_part1/u_dictionary.u_macro4.u_ram``
22   23          24            grid bank A 0     256 x 128     ``u_part1/u_grid.u_bank_a_macro0.u_ram``
23   24          25            grid bank A 1     256 x 128     ``u_part1/u_grid.u_bank_a_macro1.u_ram``
24   25          26            grid bank A 2     256 x 128     ``u_part1/u_grid.u_bank_a_macro2.u_ram``
25   26          27            grid bank A 3     256 x 128     ``u_part1/u_grid.u_bank_a_macro3.u_ram``
26   27          28            grid bank B 0     256 x 128     ``u_part1/u_grid.u_bank_b_macro0.u_ram``
27   28          29            grid bank B 1     256 x 128     ``u_part1/u_grid.u_bank_b_macro1.u_ram``
28   29          30            grid bank B 2     256 x 128     ``u_part1/u_grid.u_bank_b_macro2.u_ram``
29   30          31            grid bank B 3     256 x 128     ``u_part1/u_grid.u_bank_b_macro3.u_ram``
30   31          32            dictionary 0      256 x 64      ``u_part2/u_dictionary.u_macro0.u_ram``
31   32          33            dictionary 1      256 x 64      ``u_part2/u_dictionary.u_macro1.u_ram``
32   33          34            dictionary 2      256 x 64      ``u_part2/u_dictionary.u_macro2.u_ram``
33   34          35            dictionary 3      256 x 64      ``u_part2/u_dictionary.u_macro3.u_ram``
34   35          36            dictionary 4      256 x 64      ``u_part2/u_dictionary.u_macro4.u_ram``
35   36          37            grid bank A 0     256 x 128     ``u_part2/u_grid.u_bank_a_macro0.u_ram``
36   37          38            grid bank A 1     256 x 128     ``u_part2/u_grid.u_bank_a_macro1.u_ram``
37   38          39            grid bank A 2     256 x 128     ``u_part2/u_grid.u_bank_a_macro2.u_ram``
38   39          40            grid bank A 3     256 x 128     ``u_part2/u_grid.u_bank_a_macro3.u_ram``
39   40          41            grid bank B 0     256 x 128     ``u_part2/u_grid.u_bank_b_macro0.u_ram``
40   41          42            grid bank B 1     256 x 128     ``u_part2/u_grid.u_bank_b_macro1.u_ram``
41   42          43            grid bank B 2     256 x 128     ``u_part2/u_grid.u_bank_b_macro2.u_ram``
42   43          44            grid bank B 3     256 x 128     ``u_part2/u_grid.u_bank_b_macro3.u_ram``
43   44          45            dictionary 0      256 x 64      ``u_part3/u_dictionary.u_macro0.u_ram``
44   45          46            dictionary 1      256 x 64      ``u_part3/u_dictionary.u_macro1.u_ram``
45   46          47            dictionary 2      256 x 64      ``u_part3/u_dictionary.u_macro2.u_ram``
46   47          48            dictionary 3      256 x 64      ``u_part3/u_dictionary.u_macro3.u_ram``
47   48          49            dictionary 4      256 x 64      ``u_part3/u_dictionary.u_macro4.u_ram``
48   49          50            grid bank A 0     256 x 128     ``u_part3/u_grid.u_bank_a_macro0.u_ram``
49   50          51            grid bank A 1     256 x 128     ``u_part3/u_grid.u_bank_a_macro1.u_ram``
50   51          52            grid bank A 2     256 x 128     ``u_part3/u_grid.u_bank_a_macro2.u_ram``
51   52          53            grid bank A 3     256 x 128     ``u_part3/u_grid.u_bank_a_macro3.u_ram``
52   53          54            grid bank B 0     256 x 128     ``u_part3/u_grid.u_bank_b_macro0.u_ram``
53   54          55            grid bank B 1     256 x 128     ``u_part3/u_grid.u_bank_b_macro1.u_ram``
54   55          56            grid bank B 2     256 x 128     ``u_part3/u_grid.u_bank_b_macro2.u_ram``
55   56          57            grid bank B 3     256 x 128     ``u_part3/u_grid.u_bank_b_macro3.u_ram``
===  ==========  ============  ================  ============  ===========================================

Running MBIST
-------------

The tester holds these pins from step 1 to the end of step 10.

===============  ==============  ==========================================================================
Pin              Held at         Because
===============  ==============  ==========================================================================
``test_mode``    0               the mbist mode is timed with it at 0
``scan_en``      0               the mbist mode is timed with it at 0
``core_rst_n``   1               a core reset stops the run and clears the status
``apb_rst_n``    1               step 1 reads CORE_STATUS over APB
``trst_n``       1 from step 2   ``trst_n`` aborts the run
``core_clk``     1.35 GHz        the wait of step 6 is derived for this rate
``tck``          50 MHz          the waits are counted in ``tck`` cycles
``fh_tvalid``    0               the engine must stay drained until the start is accepted
``antN_ready``   1               the output slices must drain
APB              no STAGE or     a commit being written keeps the broadcaster busy, which refuses the start
                 COMMIT write
===============  ==============  ==========================================================================

The steps count ``tck`` cycles from 1.
In each cycle the tester sets ``tms`` and ``tdi`` after the falling edge and takes ``tdo`` at the rising edge.
Both kinds of scan start and end in Run-Test/Idle.

* An IR scan takes 10 cycles with TMS 1, 1, 0, 0, 0, 0, 0, 1, 1, 0.
  The code goes in on ``tdi`` in cycles 5 to 8, and ``tdo`` gives 1, 0, 0, 0 in the same cycles.
* A DR scan of n bits takes n + 5 cycles with TMS 1, 0, 0, then n - 1 zeros and a 1, then 1, 0.
  Bit k goes in on ``tdi`` and the captured bit k comes out on ``tdo`` in cycle k + 4.
  The register is captured on the rising edge of cycle 3.

The run follows these steps.

#. Drain the engine.
   With ``fh_tvalid`` low and every ``antN_ready`` high, read CORE_STATUS until ``engine_idle`` is 1 and ``symbol_open`` is 0 (bits 0 and 1).
   A symbol still open would otherwise be cut short by the run.
#. Reset the TAP.
   Hold ``trst_n`` low with TMS 1, and raise it while ``tck`` is high, with TMS still 1.
   Then give one cycle with TMS 0, which enters Run-Test/Idle (1 cycle).
#. Read IDCODE with a DR scan of 32 bits and ``tdi`` 0 (37 cycles).
   ``tdo`` gives 0x1B5E0001.
#. Load MBIST_CTRL with an IR scan of 0x8, which is ``tdi`` 0, 0, 0, 1 (10 cycles).
#. Start the run with a DR scan of 57 bits (62 cycles), first the start bit 1 and then select bits 0 to 55, all 1 to test every macro.
   ``tdo`` gives the register's earlier value, which is 0 after step 2.
   The run starts on the falling edge of ``tck`` in Update-DR, in the last cycle.
#. Wait 950 cycles in Run-Test/Idle with TMS 0.
#. Load MBIST_STATUS with an IR scan of 0x9, which is ``tdi`` 1, 0, 0, 1 (10 cycles).
#. Read the status with a DR scan of 58 bits and ``tdi`` 0 (63 cycles).
   ``tdo`` gives ``done`` in cycle 4, ``refused`` in cycle 5 and fail bit i in cycle i + 6.
#. If ``done`` and ``refused`` are both 0, give 100 cycles in Run-Test/Idle with TMS 0 and repeat step 8, at most five times.
   The instruction stays MBIST_STATUS.
#. End the run with an IR scan of 0x8 and a DR scan of 57 zeros (72 cycles).
   ``tdo`` gives the value written in step 5, and the status holds until the next start.

With ``done`` at the first read, steps 2 to 10 take 1,205 cycles (24.1 us).

==========  ===========  ======================================================================================
``done``    ``refused``  Result
==========  ===========  ======================================================================================
1           0            The run is complete. Each selected macro whose fail bit is 1 failed, and every other
                         selected macro passed. The failing instance is the one of its bit in the table of
                         macros.
0           1            The start was refused because the engine was not drained or a symbol was open, and no
                         macro was tested.
                         The fail bits still hold an earlier result and must be ignored. End the run with step
                         10, drain the engine and start again from step 1.
0           0            Seen after the fifth repeat of step 9, the run has not ended and the device fails.
                         End the run with step 10.
==========  ===========  ======================================================================================

Any other result fails the device.

The netlist testbench follows these steps, and its planted faults (``tests/mbist_netlist_faults.sh``) show that it fails on a stuck read bit in each of the 56 macros as that macro's fail bit, on a first wait too short for the run, and on a start refused while the front end's drained-engine register is held at busy.

Wait
----

A run of all macros takes 20,507 core cycles in the testbench's ``+test=mbist`` run and 20,506 in the netlist testbench on the final netlist (``make mbist-netlist``), from the rising edge into Update-DR in step 5 to the return of ``fh_tready``, four of them the hold in which the start is decided.
Its length does not depend on the selection, because the top's engine always sweeps the 2,048 words of the reorder macros.
At 1.35 GHz (740.7 ps) a run therefore takes 15.19 us, which is 760 cycles of ``tck``.

The wait of step 6 is this run with a margin of 25%, 950 cycles (19.0 us).
The margin is chosen so that the wait also covers the 25,000 core cycles that the specification allows for a run (926 cycles of ``tck``), so the sequence holds for any netlist that meets the specification.
The measured run fills the wait at a ``core_clk`` of 1.08 GHz.
The 13 cycles from the end of the wait to Capture-DR in step 8 cover the two flops that bring the status into the ``tck`` domain.
In the netlist simulation of the final netlist the first read saw ``done`` with a wait of 747 cycles, and not with 746 (748 and 747 on release 1.0).
The repeats of step 9 add up to 815 cycles for a slower ``core_clk``.

After the run
-------------

Every macro tested loses its contents.
The end of a run, or an abort, resets the engine's queues, tone maps, credits and symbol state, and the configuration is kept.
Before traffic resumes, every beam of a partition whose dictionary macros were selected must be committed again over APB (ten STAGE writes and a COMMIT write a beam).

Lowering the start bit during a run, Test-Logic-Reset or ``trst_n`` aborts the run, and ``done`` then stays 0 and the fail bits are not valid.
A core reset stops a run and clears the status.
If the start bit is still high when the core leaves reset, the core takes it as a new start.
