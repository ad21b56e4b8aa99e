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
