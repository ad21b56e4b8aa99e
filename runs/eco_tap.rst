ECO of the TAP update edge
==========================

Release 1.1 changes the TAP so that the instruction register and MBIST_CTRL take their new
value on the falling edge of ``tck`` in Update-IR and Update-DR, as IEEE 1149.1 has it, and
adds the output ``tdo_en`` beside ``tdo``. It is built as a functional ECO on release 1.0's
routed top (commit ``109a6aa``). The partitions, the scan chains and the clock tree of
``core_clk`` and ``apb_clk`` are untouched.

What changed
------------

The RTL change and the testbench change stand as patches in ``eco/``, and the ECO's
constraints are a patched copy of the top's that names ``tdo_en`` beside ``tdo``. ``make``
applies them to a copy under ``build/bsx_top_tap/source`` (``eco/make_source.py``), so that
``rtl/``, ``tb/``, ``flow/`` and ``signoff/bsx_top.toml`` stay as release 1.0 has them and
``make`` still rebuilds its database.

The ECO stage (``make final LEVEL=bsx_top ECO=tap``) synthesizes the changed RTL and runs two
scripts on release 1.0's routed database:

- ``eco/cone_patch.py`` compares the new synthesis with the start's netlist. A register of the
  new netlist whose name the start lacks is changed where the start has one of the same base
  name, and new otherwise. It copies the fan-in cone of each changed register's data pin, and
  of the new register and port, from the new netlist, joining it to the start's nets at
  registers, ports and the clock leaves. Each changed register keeps its cell and place and
  takes the name that the new synthesis gives it, so that equivalence pairs it.
- ``eco/tap_layout.tcl`` makes the edits in the layout tool, sweeps the start's cells of the
  old cones that no longer drive anything, puts ``tdo_en``'s pin on ``tdo``'s layer 0.48 um
  from it (the nearest free place, found by query), places the added cells at the mean of the
  pins they join and legalizes them with every start cell held, repairs the added nets with
  every start cell and untouched net held, removes the wires of the touched nets, routes
  globally and in detail, and fills.

The kit's only flop with an asynchronous clear takes the rising edge, so each falling-edge
register is that flop behind an inverter. Each ``tck`` leaf that has changed registers gets
one inverter beside them (DR-25), and ``tdo_en_q`` joins the inverter that ``tdo_q`` had.

Difference of the two syntheses, before the layout (``build/bsx_top_tap/eco_cones.txt``)::

    changed registers: 61
    added registers: 1 \u_tap.tdo_en_q$_DFF_NN0_
    added ports: tdo_en
    copied gates: 202
    start cells in the old data cones: 117
    clock leaf clknet_leaf_10_tck: 3 registers behind eco_tap_clock_inverter_1
    ... (22 leaves)

The ECO's own targets are derived from these counts and stand as goals in
``signoff/bsx_top_tap.toml``:

============== ===== =====================================================================
Figure         Bound Derivation
============== ===== =====================================================================
cells_added    511   the 225 cells of logic (202 gates, one register, 22 inverters), as many
                     again for the repair of their nets, and the 61 renamed registers, which
                     the comparison counts as removed and added
cells_removed  178   the 117 start cells of the old cones and the 61 renamed registers
cells_resized  0     every start cell is held
cells_moved    0     every start cell is held
nets_rerouted  1000  the nets of the added cells (at most 450), the changed registers' data
                     and clock nets (122), the 22 leaves and the old cones' nets (about 234),
                     828 in all, and a fifth more for the neighbours that the router moves
============== ===== =====================================================================

Result
------

The stage takes about a minute on eight threads, and a second build from the same inputs
writes the same GDS (``gds_unique: ... final.gds unchanged``).

==================== ======= ==========================================================
Figure               Value   Source
==================== ======= ==========================================================
cells_added          466     sign-off frozen check
cells_removed        150     sign-off frozen check (89 swept, 61 renamed)
cells_resized        0       sign-off frozen check
cells_moved          0       sign-off frozen check
nets_rerouted        753     sign-off frozen check (575 handed to the router)
router violations    0       ``eco_route_drc.rpt``, ``make check-route``
antenna violations   0       ``eco_antenna.rpt``
SLVT share           9.51%   ``make check-cells`` (9.41% before)
hold buffers         5.79%   ``make check-cells`` (5.82% before)
==================== ======= ==========================================================

Of the 405 cells that the stage adds, 202 are copied gates, 22 clock inverters and one
register, and repair put 180 buffers on 120 of the added nets, whose cones now reach across
the north strip. Repair resized no start cell.

Setup and hold, in ps, before (release 1.0's final top) and after (the ECO's), each from a
sign-off run of ``--only slack,electrical`` on this machine:

======= ============== ============== ============== ==============
Mode    Setup SS       Hold SS        Setup FF       Hold FF
======= ============== ============== ============== ==============
func    0.0 / 0.0      28.7 / 28.7    0.0 / 0.0      1.2 / 1.1
shift   258.1 / 258.6  28.7 / 28.7    362.7 / 363.2  1.2 / 1.1
capture 0.0 / 0.0      28.7 / 28.7    0.0 / 0.0      1.2 / 1.1
mbist   0.0 / 0.0      28.7 / 28.7    0.0 / 0.0      1.2 / 1.1
tap     0.0 / 0.0      28.7 / 28.7    0.0 / 0.0      1.2 / 1.1
======= ============== ============== ============== ==============

The 0.0 ps of setup is the borrowing head latch of scan chain 32 in both. The worst TAP path
in sign-off's reports is the recovery of ``trst_n`` at the MBIST_CTRL registers, with 821 ps,
and the half-cycle paths into and out of the falling-edge registers had about 8.3 ns in the
stage's own report on global routes. In the stage's report on global routes at SS, ``tdo_en`` reaches its pin 548 ps after
the falling edge of ``tck`` at the port, 300 ps of it in the clock tree (DR-27).

The clock report of the ECO's top gives the same arrivals of ``core_clk`` at the top's
registers and at the partitions' pins as release 1.0's, to the tenth of a picosecond, and
``scripts/check_clock.tcl`` passes on it.

Equivalence
-----------

``make equivalence LEVEL=bsx_top ECO=tap NETLIST_STAGE=6_final`` proves the ECO's final
netlist equal to the changed RTL, with the guidance of the ECO's own synthesis::

    equivalence bsx_top_tap: PASS

It first ended without an answer after 385 s ("no relation between the registers was found")
while the changed registers kept their release 1.0 names, whose suffix names the rising
edge. With the names of the new synthesis it passes in 10 s. Sign-off's ``equiv`` compares
the final netlist with that synthesis (``files.synth``) as well.

Release 1.0's final netlist checked against the changed RTL fails, so the proof depends on
the change. As it stands the check rejects it at once for the missing port
(``unmatched-top-ports port tdo_en of the golden ... is no port of the candidate``). With
``tdo_en`` taken off the reference (``EQ_REMOVE_PORTS=tdo_en``, release 1.0's hints)::

    equivalence bsx_top_tap: FAIL (not equivalent: the designs differ at
    u_front.u_mask.u_list_sram.u_ram.we_in in frame 22615; ...)

The difference is an MBIST write enable deep in a run, which release 1.0's MBIST_CTRL starts
half a ``tck`` cycle later. That run was made once, by hand, and is not a CI step.

Sign-off
--------

The full sign-off of ``signoff/bsx_top_tap.toml`` in ``make signoff`` from a clean clone
(run record *Release 1.0*, section Release 1.1)::

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 145 changes
            note: placement: frozen.except allows 150 changes
    PASS  mutants      2 of 2 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed
            note: the deck ran on 588 of the die's 2940 windows; --seed draws others
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS bsx_top_tap: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 1.0's partition and top passed in the same run (27 and 28 passed), so the levels check
found the partition's PASS on the same GDS and RTL.

Own checks on the ECO's top
---------------------------

All passed on the layout above: router violations and unrouted nets, placement legality,
cells, the placed floorplan checks, scan (the chain files are release 1.0's, and the check
finds them in the layout), scan shift through all 36 chains, the four-state reset check
(13 control outputs, ``tdo_en`` among them), MBIST through the TAP on the final netlist
(20,502 core cycles, ``done`` at the first status read after 950 ``tck`` cycles; 747 was
the shortest first wait that saw it, against 748 on release 1.0), and the clock check.

Tests of the change
-------------------

The testbench patch follows the TAP's state from the pins in every run, and checks ``tdo_en``
and ``tdo`` after each falling edge and at each rising edge, and both low 1 ps after ``trst_n``
falls. Three new runs (``+test=tap_update``, ``+test=tap_enable``, ``+test=tap_update_reset``)
and a run of ``+test=mbist_fail`` with a stuck bit in all 56 macros stand in the ECO's
configuration as an extra bench list. The update edge of MBIST_CTRL is seen at ``fh_tready``,
which moves 6 core cycles after the falling edge in Update-DR; each new check was seen to fail
on a changed copy of the TAP (release 1.0's edges, the rising edge into Update-DR, ``tdo_en``
high in Exit1-DR, without its reset or on the rising edge, and others, 13 in all).

The TAP's own mutant draw (``signoff/bsx_top_tap_mutants.toml``, every other child module of the
top kept out of the draw; CI step ``eco_tap_mutants`` at ``de56545``)::

    all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Four TAP survivors of earlier draws (the Test-Logic-Reset condition, fail bit 24 into the
status synchronizer, the ``tdi`` entry of MBIST_STATUS, and select bits loaded outside
Update-DR) each got a better test. The two that survive are on the top's own pins of modules
kept out of the draw (``core_clk`` at ``u_config_core``, ``idle_timeout[7]`` at
``u_config_apb``), outside the change, and got no test. Counted by the design's own bench alone,
which is what binds at a release, the draw catches 80%. The full draw of the ECO's
configuration passed in ``make signoff``.

Not checked
-----------

- The instruction register's edge shows at no pin, and the testbench does not reach inside
  the design, so only its effects are tested (the capture after Update-IR and the IDCODE
  after a reset).
- A first full sign-off of the ECO's top in the working tree was stopped by the machine's
  out-of-memory killer after about 50 minutes, while another whole sign-off shared the
  machine. It decided nothing, and the full sign-off in ``make signoff`` passed (run record
  *Release 1.0*, section Release 1.1).
- The ECO reuses release 1.0's scan chain files and clock tree. They are compared with the
  layout by the scan check and by sign-off's frozen clock tree, not built again.
