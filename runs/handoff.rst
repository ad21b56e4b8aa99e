Hand-off views read back
========================

``make handoff`` was run for both levels on copies of the final layouts (partition route of
07:07, top rebuilt at 09:56), and ``make read-handoff`` read the views back: each mode's
SDC in ``sta`` with the hand-off netlist, SPEF and Liberty at SS and FF, and the GDS, LEF and
chain files in KLayout's Python module (``scripts/read_handoff.tcl``, ``scripts/read_handoff.py``).

Causes and fixes
----------------

The first hand-off netlist was written from the final database with every instance, so a timer
found 22 cell types of taps, decaps and fillers in no Liberty::

    Warning 198: build/bsx_part/handoff/bsx_part.v line 69355, module FILLERxp5_ASAP7_75t_L not found.
    handoff read bsx_part func SS: FAIL (22 unmatched, 0 check_setup warnings, setup 13.0 ps, hold 26.2 ps)

The hand-off now copies the flow's final netlist, which leaves them out.

The partition's GDS, streamed again in the copied build, reached 0.2 um past the die
(``GDS extent (-0.2,0;166,215) differs from the LEF's SIZE 166 BY 215``). The copied
``objects/.../klayout.lyt`` names the LEFs by paths relative to the build's first place, so the
stream found no cell abstracts and placed every flipped cell one width off (17,472 overlapping
cell boundaries). Removing the copied file, so that the flow writes it again, gave a clean
stream. The read-back now also fails on overlapping cell boundaries.

The mode SDCs are now written after the final SPEF is read. Their reference register changed
from ``column[0].u_column.acc_i[0]`` to ``column[2].u_column.acc_i[23]``. Sign-off's own
constraints as read name ``column[14].u_column.acc_i[20]`` at SS and
``column[14].u_column.u_multiply.product_q[2]`` at FF, so the hand-off reference is not
sign-off's, and the latency gap between them was not measured.

Second round: the failures at their causes
------------------------------------------

All four were read on the layouts of route-14 and top-route-30 built in place, before the release.

*Partition, shift mode, 13,346 unconstrained endpoints.* The shift constraints held ``scan_en``
at 1 on the port, which reaches the SE pins of the 20 integrated clock gates. The timer passes
no clock edge through a gate whose SE is held at 1, so the registers behind the gates (756 SI
and 729 D pins, the ``ant_data`` outputs and the chain-end lockup latches) had no clock. The
shift constraints now hold ``scan_en`` at the 8,465 scan flops' SE pins instead, and the gates'
SE pins take it as data with a clock gating check. The read then found none unconstrained, and
the scan outputs, timed for the first time in this read, met their budget by 314.8 ps at SS.
The same file is sign-off's: its slack, clocks, electrical, sdc, constrained, exceptions and
crossings groups passed on route-14 with the change (``--only`` runs, setup +17.2 ps, hold
+3.3 ps as before).

*Top, func, mbist and tap: the reset pins without an input delay.* ``apb_rst_n`` and
``core_rst_n`` are asynchronous there, bounded by ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``, as sign-off's rules for asynchronous inputs have it; an input
delay would make them clocked ports with a hold check. The read-back now runs ``check_setup``
without its input-delay test and accepts an input without a delay only when every path from it
that the timer finds ends on a path delay with a finite slack (3 ends from ``apb_rst_n``, 328
from ``core_rst_n``). A planted fault, the partition's func constraints without the input
delays of ``rst_n``, fails it.

*Top GDS, 9 overlapping cell boundaries.* The stream merge reads the partition's GDS, which
holds its own copy of every library cell and via it uses, into cells that the top's stream
already holds, so 320 cells carried their shapes twice (33,444 shapes) and each copy of a
boundary overlapped the other. The top's final GDS is now written with each cell's repeated
shapes removed (``scripts/gds_unique.py``); the geometry is unchanged. Two overlaps remained:
``OR5x2`` cells draw their boundary as two overlapping boxes in the kit's own layout, so the
read-back now merges each cell's own boundary first and counts overlaps between placed cells
only. A planted fault, one scan flop placed again half a cell to the right, fails it.

*Top GDS, VDD and VSS without labels.* The top's grid made no supply pins, so the stream had
no label for them and the abstract gave every supply shape (93,950) as its pin. The M9 columns,
where the bumps land, are now the top's supply pins: the GDS labels them, and the abstract
gives the 70 columns. Placement and signal wiring are unchanged (identical COMPONENTS and NETS
sections); the columns now run to the die edge.

*Reference register.* On route-14, with the hand-off SPEF, the clock pin of the hand-off SDC's
reference register (``column[2].u_column.acc_i[23]``) arrives 0.2 ps ahead of sign-off's
(``column[14].u_column.acc_i[20]``) at SS, and 1.0 ps ahead of sign-off's at FF
(``column[14].u_column.u_multiply.product_q[2]``), late arrivals.

*Other.* ``make handoff`` merged the top's GDS again on every call, because the partition's
final GDS was copied anew each time; it is now replaced only when its content changes. The
hand-off folder is emptied first, so that no view from an earlier call survives a failed one.
A copied build folder still carries a ``klayout.lyt`` whose LEF paths count from the first
place; the views are built in place.

Results
-------

============  =====================================  =====================================
Level         Passes                                  Fails
============  =====================================  =====================================
bsx_part      func, capture, mbist at SS and FF;      shift at SS and FF
              layout
bsx_top       capture, shift at SS and FF             func, mbist, tap at SS and FF; layout
============  =====================================  =====================================

No read found an unmatched port, pin, cell or net. The failures are these::

    handoff read bsx_part shift SS: FAIL (0 unmatched, 1 check_setup warnings, setup 4312.8 ps, hold 32.4 ps)
      Warning: There are 13346 unconstrained endpoints.
    handoff read bsx_top func SS: FAIL (0 unmatched, 1 check_setup warnings, setup 0.0 ps, hold 28.0 ps)
      Warning: There are 2 input ports missing set_input_delay.   (apb_rst_n, core_rst_n)
    handoff layout bsx_top: FAIL (2 faults)
      9 overlaps of cell boundaries, such as (1.08,1.08;698.868,413.91)
      2 LEF pins without a label in the GDS, such as ['VDD', 'VSS']

The partition's unconstrained ends in shift are 756 SI and 729 D pins and the ``ant_data``
outputs, among others. In func, mbist and tap the top bounds both reset pins by
``set_max_delay`` alone. The top's overlaps and its unlabelled supply pins were not analysed.
The top's GDS holds the partition's full layout in four instances, 700 by 415 um as its LEF,
and its 36 chains agree between the STIL and text files and name ports of the netlist.

Planted faults
--------------

``tests/handoff_faults.sh`` caught both of its faults: a misspelt port after the func SDC
(``port 'scan_enn' not found``) and a partition GDS with its cell instances deleted. The second
was caught by the top-cell check, because the deleted instances leave their cells as top cells,
not by a check of placed cells.

Not checked
-----------

The typical Liberty was not read by a timer. The GDS was not compared with the DEF, and no DRC
or LVS was run on the hand-off GDS. The memories' cells are empty in both GDS files.
