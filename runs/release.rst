Release 1.0
===========

Release 1.0 is commit ``109a6aa``. Its layouts, sign-off runs, own checks and hand-off views
below were all made from a clean clone of that commit, with ``build/`` a link to an empty
folder, on one machine at 8 threads (6 for the partition's release run).

Sequence
--------

1. ``make signoff`` (``scripts/signoff.sh``): both levels from the RTL to GDS, the full
   sign-off of each with ``--record``, the project's own checks of the final layouts, and the
   hand-off views of both levels with their read-back. 23 steps, 101 minutes.
2. ``signoff run signoff/bsx_part.toml --release --out build/release_signoff/bsx_part -j 6``,
   started once step 1's partition sign-off had ended (31 minutes, beside the top's sign-off).
3. ``signoff run signoff/bsx_top.toml --release --out build/release_signoff/bsx_top -j 8``,
   after step 1 (51 minutes; its DRC group ended last, at 3,041 s).

Each ``signoff run`` had an output folder of its own that no earlier run had used.

Verdicts
--------

As printed, ``make signoff``'s sign-off steps::

    SIGNOFF PASS bsx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the release runs::

    SIGNOFF PASS bsx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bsx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run, group by group (its survivor notes left out; they are the four that
the run record *Bench mutants* answers)::

    PASS  lock, size, structure, design, equiv, bench (17 of 17), grid, coverage, power,
          placement, crossings (14 of 14), gatesim, parasitics, electrical (31 of 31),
          slack (120 of 120), corners, rtl, lvs, macros, clocks (55 of 55), constrained,
          exceptions, sdc (49 of 49), ir, mutants, routing, drc, levels, goals, record
    N/A   frozen, rebuilt, antenna, faults

In both of the top's runs DRC ran on 588 of the die's 2,940 windows, which the sign-off command
draws itself (its note: ``--seed draws others``); the other windows were not checked. Its note
on 510,355 markers in 16 rules that stock blocks break too, and which it does not judge, stands
in both. Figures resting
on the memories' typical-only views (paths through a memory, power, IR drop) are estimates.

Figures
-------

From ``make signoff``'s sign-off reports (``runs/signoff.csv`` is recorded from them):

============================  ======================  ==========================================
Figure                        bsx_part                bsx_top
============================  ======================  ==========================================
Setup, worst over modes       +17.2 ps (SS)           0.0 ps (a borrowing latch)
Hold, worst over modes        +3.3 ps (FF)            +1.2 ps (FF)
Shift setup                   +314.0 ps (SS)          +258.1 ps (SS)
Static IR drop                0.35% VDD, 0.56% VSS    1.13% VDD, 1.24% VSS
Power (estimate)              148.5 mW                638.3 mW with the partitions
Cells                         63,218                  28,252
Router violations, DRC        0, 0                    0, 0
Timed endpoints               75,344                  62,853
============================  ======================  ==========================================

The partition's timed endpoints rose from 75,324 to 75,344 with the shift constraints that
hold ``scan_en`` at the scan flops (commit ``b2266e4``); its other figures equal those of the
sign-off at ``8f695db``. The top's figures equal those of top-route-30.

Layouts
-------

The partition's final DEF equals route-14's in its COMPONENTS, NETS, SPECIALNETS and PINS
sections. The top's equals top-route-31 (top-route-30 with the M9 supply pins, built in place
from the same files) in all four, and top-route-30 in COMPONENTS and NETS. The hand-off GDS of
each level is byte for byte the GDS that its sign-off run read.

Own checks
----------

``make signoff``'s own steps, each as printed:

=====================  ==============================================================================
Step                   Result
=====================  ==============================================================================
part_route_check       route check drc: pass (0 violations); unrouted: pass (69702 nets routed)
top_route_check        route check drc: pass (0 violations); unrouted: pass (30963 nets routed)
part_legal             legal check placement: pass (148945 instances)
top_legal              legal check placement: pass (452733 instances)
part_cells             SLVT 13.68% (limit 32%), hold buffers 4.28% of cell area (limit under 7%)
top_cells              SLVT 9.41%, hold buffers 5.82%
part_scan_check        scan check bsx_part: PASS
top_scan_check         scan check bsx_top: PASS
part_scan_shift        PASS (8 chains, longest 1059, shifted twice around a capture)
top_scan_shift         PASS (36 chains, longest 1161, shifted twice around a capture)
part_x_check           PASS (4 control outputs known from reset cycle 8 to 64 cycles after release)
top_x_check            PASS (12 control outputs known from reset cycle 8 to 64 cycles after release)
mbist_netlist          PASS (IDCODE 0x1b5e0001, all 56 macros, run of 20516 core cycles (760 TCK),
                       limit 25000, done at status read 1 after 950 TCK)
clock_check            pass, 11 of 11: insertion 191.0 to 206.7 ps (budget 210), partition pins 173.2 to
                       188.3 ps ahead of the top's mean at SS and 104.3 to 112.8 ps at FF
flat_timing            PASS in every mode at SS and FF (setup 0.0 ps, hold +5.5 ps at FF)
=====================  ==============================================================================

The throughput check, added after the release commit, was run on the release's partition
report: ``throughput check: PASS (157.06 cycles a PRB at K = 13, at most 164)``. The count of
antenna-stream pins, also added after it, passed on the in-place build whose final DEFs equal
the release's (515 a stream at both levels).

Hand-off views read back
------------------------

``make handoff`` wrote both levels' views and ``make read-handoff`` read them back (steps
part_handoff, top_handoff, part_read_handoff, top_read_handoff)::

    handoff read bsx_part func SS: PASS (0 unmatched, 0 check_setup warnings, setup 13.0 ps, hold 26.2 ps)
    handoff read bsx_part func FF: PASS (0 unmatched, 0 check_setup warnings, setup 59.1 ps, hold 2.6 ps)
    handoff read bsx_part shift SS: PASS (0 unmatched, 0 check_setup warnings, setup 314.8 ps, hold 26.2 ps)
    handoff read bsx_part shift FF: PASS (0 unmatched, 0 check_setup warnings, setup 396.4 ps, hold 2.6 ps)
    handoff read bsx_part capture SS: PASS (0 unmatched, 0 check_setup warnings, setup 13.0 ps, hold 26.2 ps)
    handoff read bsx_part capture FF: PASS (0 unmatched, 0 check_setup warnings, setup 59.1 ps, hold 2.6 ps)
    handoff read bsx_part mbist SS: PASS (0 unmatched, 0 check_setup warnings, setup 13.0 ps, hold 26.2 ps)
    handoff read bsx_part mbist FF: PASS (0 unmatched, 0 check_setup warnings, setup 59.1 ps, hold 6.3 ps)
    handoff layout bsx_part: PASS (166 by 215 um as the LEF, 12 LEF layers drawn, 688 pins, 8 chains)
    handoff read bsx_top func SS: PASS (0 unmatched, 0 check_setup warnings, setup 0.0 ps, hold 28.7 ps)
    handoff read bsx_top func FF: PASS (0 unmatched, 0 check_setup warnings, setup 0.0 ps, hold 1.8 ps)
    handoff read bsx_top shift SS: PASS (0 unmatched, 0 check_setup warnings, setup 257.5 ps, hold 28.7 ps)
    handoff read bsx_top shift FF: PASS (0 unmatched, 0 check_setup warnings, setup 362.4 ps, hold 1.8 ps)
    handoff read bsx_top capture SS: PASS (0 unmatched, 0 check_setup warnings, setup 0.0 ps, hold 28.7 ps)
    handoff read bsx_top capture FF: PASS (0 unmatched, 0 check_setup warnings, setup 0.0 ps, hold 1.8 ps)
    handoff read bsx_top mbist SS: PASS (0 unmatched, 0 check_setup warnings, setup 0.0 ps, hold 28.7 ps)
    handoff read bsx_top mbist FF: PASS (0 unmatched, 0 check_setup warnings, setup 0.0 ps, hold 1.8 ps)
    handoff read bsx_top tap SS: PASS (0 unmatched, 0 check_setup warnings, setup 0.0 ps, hold 28.7 ps)
    handoff read bsx_top tap FF: PASS (0 unmatched, 0 check_setup warnings, setup 0.0 ps, hold 1.8 ps)
    handoff layout bsx_top: PASS (700 by 415 um as the LEF, 15 LEF layers drawn, 2303 pins, 36 chains)

The reads use the flow's own extraction, not sign-off's, so their slacks differ a little from
sign-off's (hold at FF: +1.8 ps at the top against sign-off's +1.2 ps, +2.6 ps at the
partition against +3.3 ps). The top's reset pins passed as inputs bounded by
``set_max_delay`` alone (3 and 328 ends). How each failure of the first read was found and
fixed is in the run record *Hand-off views read back*.

Not run or not checked
----------------------

- The typical Liberty of either level was not read by a timer.
- No DRC or LVS was run on the hand-off GDS files themselves; each is the file that its
  level's sign-off run read (compared byte for byte).
- The memories' cells are empty in both GDS files; they have abstract views only.
- The LEF and GDS were read by KLayout's Python module only (size, layers, pins, labels,
  overlaps, block instances and chain files), not opened in a viewer by hand.
- The partition's hand-off SPEF serves every corner, as the kit has one set of extraction
  rules.

Release 1.1
===========

Release 1.1 is commit ``ed715b0``. It changes the TAP as a functional ECO on release 1.0's
routed top (run record *ECO of the TAP update edge*): the instruction register and MBIST_CTRL
take their new value on the falling edge of ``tck`` in Update-IR and Update-DR, and the new
output ``tdo_en`` enables the chip's TDO pad. The partitions, the scan chains and the clock trees
of ``core_clk`` and ``apb_clk`` are release 1.0's.

Sequence
--------

1. ``make signoff`` on a clean clone of ``b7d0ad9`` with ``build/`` a link to an empty folder,
   on eight cores with six threads (``SIGNOFF_THREADS=6``): release 1.0's partition and top
   from the RTL, the ECO on the routed top, the full sign-off of the three with ``--record``,
   the own checks of the final layouts, flat timing, and the hand-off views with their
   read-back. A CI run shared the machine for part of it.
2. Once its ECO sign-off had passed, the clone was moved on to ``ed715b0``, whose only changes
   that a build reads are two more checks in the ECO's testbench patch (``+test=tap_update``);
   ``make eco-source`` wrote the patched testbench into the copy, and no synthesis or layout
   was redone. The ECO's own checks of step 1 ran after this, on that testbench.
3. ``signoff run signoff/bsx_top_tap.toml --release --out build/release_signoff/bsx_top_tap -j 8``
   on the same clone at ``ed715b0``, beside the end of step 1.

Release 1.0's configurations were not run with ``--release`` again; its layouts, rebuilt in
step 1, gave the same figures as at its release.

Verdicts
--------

``make signoff``'s sign-off steps, as printed::

    SIGNOFF PASS bsx_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bsx_top_tap: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check had no copy of the locked files to compare with in the first two runs; the
lock was in place for the third, and CI's lock check passed on the same commit. The release run::

    SIGNOFF PASS bsx_top_tap: 31 passed; not applicable: antenna, rebuilt, faults

with every group passed (lock, size, structure, design, frozen, equiv, placement, crossings,
grid, lvs, power, coverage, bench, parasitics, electrical, slack, corners, macros, gatesim, rtl,
clocks, constrained, exceptions, sdc, ir, routing, mutants, drc, levels, goals, record), in 77
minutes. Its mutant draw left two survivors in the MBIST reset conditions (``u_mbist.compare``
and ``u_part1.u_mbist.selected``), within the release bars. DRC ran on 588 of the die's 2,940
windows, as in release 1.0's runs.

Figures
-------

From the ECO's sign-off in step 1 (``runs/signoff.csv`` rows ``bsx_top_tap``), beside release
1.0's top from the same run:

============================  ==========================  ==========================
Figure                        bsx_top (release 1.0)       bsx_top_tap (release 1.1)
============================  ==========================  ==========================
Setup, worst over modes       0.0 ps (a borrowing latch)  0.0 ps (the same latch)
Hold, worst over modes        +1.2 ps (FF)                +1.1 ps (FF)
Static IR drop                1.13% VDD, 1.24% VSS        1.13% VDD, 1.24% VSS
Power (estimate)              638.31 mW                   638.35 mW
Cell area                     3,847.2 um2                 3,868.9 um2
Timed endpoints               62,853                      62,868
Bench coverage                99.5% lines, 99.3% branches 99.5% lines, 99.3% branches
Cells added, removed          \                           466, 150 (goals 511, 178)
Cells resized, moved          \                           0, 0 (goals 0, 0)
Nets rerouted                 \                           753 (goal 1,000)
============================  ==========================  ==========================

Own checks of the ECO's top
---------------------------

``make signoff``'s steps on the ECO's top, each as printed (all passed):

=====================  ==============================================================================
Step                   Result
=====================  ==============================================================================
eco_final              the ECO stage and the flow's final step (66 s)
eco_route_check        route check drc: pass (0 violations); unrouted: pass (31279 nets routed)
eco_legal              legal check placement: pass (453258 instances)
eco_cells              SLVT 9.51% (2,718 of 28,568 cells), hold buffers 5.79% of cell area
eco_floorplan_check    floorplan check: all passed (the placed design's checks, on the final DEF)
eco_scan_check         scan check bsx_top: PASS (release 1.0's chain files against the ECO's layout)
eco_scan_shift         PASS (36 chains, longest 1161, shifted twice around a capture)
eco_x_check            PASS (13 control outputs known from reset cycle 8 to 64 cycles after release)
eco_mbist_netlist      PASS (IDCODE 0x1b5e0001, all 56 macros, run of 20502 core cycles (760 TCK),
                       limit 25000, done at status read 1 after 950 TCK)
eco_clock_check        pass, 11 of 11, the same figures as release 1.0's top
eco_flat_timing        PASS in every mode at SS and FF (setup 0.0 ps, hold +5.4 ps at FF; release 1.0's
                       top in the same run: +5.5 ps)
eco_equivalence        equivalence bsx_top_tap: PASS (the final netlist against the changed RTL)
=====================  ==============================================================================

Hand-off views read back
------------------------

``make handoff LEVEL=bsx_top ECO=tap`` and ``make read-handoff LEVEL=bsx_top ECO=tap`` (steps
eco_handoff and eco_read_handoff)::

    handoff read bsx_top func SS: PASS (0 unmatched, 0 check_setup warnings, setup 0.0 ps, hold 28.7 ps)
    handoff read bsx_top func FF: PASS (0 unmatched, 0 check_setup warnings, setup 0.0 ps, hold 1.1 ps)
    handoff read bsx_top shift SS: PASS (0 unmatched, 0 check_setup warnings, setup 257.3 ps, hold 28.7 ps)
    handoff read bsx_top shift FF: PASS (0 unmatched, 0 check_setup warnings, setup 363.3 ps, hold 1.1 ps)
    handoff read bsx_top capture, mbist and tap: as func, at SS and FF
    handoff layout bsx_top: PASS (700 by 415 um as the LEF, 15 LEF layers drawn, 2304 pins, 36 chains)

The 2,304 pins are release 1.0's 2,303 and ``tdo_en``. Each read also gives the worst setup
slack by kind of endpoint; at SS in every mode but shift: flops +51.3 ps, outputs +121.1 ps,
memory and partition inputs +8.5 ps, and the head latch of chain 32 0.0 ps.
