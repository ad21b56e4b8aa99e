====================
Antenna ready window
====================

Top-route-20 missed setup into every partition's ``ant_ready`` pin by 20 to 30 ps at SS, with hold on the same pins within 4 ps of its limit at FF.
The partition's ready pin fed the load enables of all 514 output registers of the slice, through several buffer levels and the flow's hold cells on the shared stem.
Its timing view asked 90 to 94 ps of setup at SS and 69 to 72 ps of hold at FF at the pin (route-9, least slews).
The top adds its own derated clock spread to that: its reference register for the ready budget lies some 100 ps after the partition's registers at SS and 20 ps before them at FF, because each full clock path is derated by 5% and the partition pin's branch scales less between the corners than the top's root delay chain.

Changes
=======

The runs below were made in this order, each partition run followed by the top on its views, with eight threads.

=============  ==========================================================================================
Run            Change
=============  ==========================================================================================
route-10       output register behind 17 clock gates, enable ``!out_valid || ant_ready``
top-route-21   the top on route-10's views
route-11       gates open only when a beat moves in; the end lockup latch of a chain takes the clock ahead
               of the gate; ready's minimum input delay 40 ps, so that no hold cell stands inside
top-route-23   the top on route-11's views
route-12       ready budget -40 to 530 ps from the top's figures of top-route-23
top-route-24   the top on route-12's views; hold into a partition counts at ant_ready alone in the search
               for the partition pins' arrivals
route-13       ready budget 0 to 530 ps, since route-12 missed its own hold by 37.1 ps at -40 ps
top-route-25   the top on route-13's views; top hold margin 10 ps; the apb delay chain balanced at FF
top-route-26   rows over the whole core (``runs/top_rows.rst``); 70 ps of data delay on the held handshake
               data into the core in the flow's mode
top-route-27   the pin search weighs hold out of the partitions, which takes the root delay to 14 buffers
route-14       gates open again in every free cycle, as on route-10; a buffer on every input port
top-route-28   the top on route-14's views
=============  ==========================================================================================

Route-14 undoes route-11's narrower enable.
With it the output register loaded nothing from reset to the first beat, and the four-state reset check found ``ant_last`` unknown on both levels (first X at core cycle 8 on the partition, 51 on the top).
Keeping last and the chunk-end flag out of the gated groups, as plain registers with a reset, cost the partition 12.6 ps of its own ready setup, and as plain registers loading in every free cycle 20.4 ps once ant_ready had its port buffer, which the flow had left out and sign-off's electrical check asks for (flow reports of two trial layouts).

Route-12 shows where the partition's own hold cells went.
With ready's minimum input delay at 0, the flow had put two hold cells (17.5 and 11.5 ps at FF, 45 and 30 ps at SS) on the net behind the out_free gate, which feeds the valid registers and one clock gate.
At FF those endpoints kept 49 ps of hold slack, while the credit register, whose path bypasses the cells, set the pin's hold.
The cells lengthened the slowest path at SS and delayed no path that bound hold.

Partition view at the ready pin
===============================

Least table entries of the partition's Liberty views (rise and fall), each corner written in a session of its own.

=========  ===============  ===============  ============
Run        setup, SS (ps)   hold, FF (ps)    own slack
=========  ===============  ===============  ============
route-9    90.2, 93.6       71.5, 69.0       +4.6 / +7.6
route-10   50.3, 75.2       68.7, 77.2
route-11   17.2, 12.1       111.0, 112.0
route-12   -20.9, -23.9     100.0, 102.5     hold -37.1
route-13   -19.3, -19.0     102.5, 100.8     +3.2 / +8.1
route-14   -36.5, -37.7     91.6, 103.1      +17.2 / +3.3
=========  ===============  ===============  ============

Own slack is the partition's sign-off slack (setup at SS / hold at FF), where it was run.
For route-12 the flow's final report is given instead.

Top
===

``signoff run signoff/bsx_top.toml --only slack,electrical`` on each top run, worst ready figures over the four partitions:

============  ============  ============  ============  ===========================================
Run           setup, SS     hold, FF      root delay    other misses
============  ============  ============  ============  ===========================================
top-route-20  -30.4         -3.6          11 buffers
top-route-21  -15.4         -10.2         14            hold at TT -1.4 ps on ant1_ready
top-route-23  -8.4          -8.8          16
top-route-24  +22.8         -1.0          16            hold in shift at FF -9.1 ps, held APB data
top-route-25  +17.5         +1.0          16            hold in shift at FF -8.8 ps, held APB data
top-route-26  +26.9         +4.1          16            hold cells 10.5% of the top's cell area
top-route-27  +7.6          -0.9          14
top-route-28  +20.9         +0.5          14            none
============  ============  ============  ============  ===========================================

On top-route-28 every mode passes setup and hold at every corner, and electrical passes 31 of 31 items::

    PASS  electrical   31 of 31 items passed, 348 s
    FAIL  slack        120 of 121 items passed, 350 s
            fail pending/hold/*/FF: nothing fails under the pending row bsx_top:slack:hold/*/FF: remove the row
    figures: period_ns=0.7407 setup_slack_ns=0 hold_slack_ns=0.000462

The one failing item was the pending row of top-route-27, which then left ``signoff/pending``.
The setup figure of 0 is the borrowing head lockup latch of chain 32.
The ready figures of each partition on top-route-28, from the same layout and parasitics:

==========  ============  ============
Partition   setup, SS     hold, FF
==========  ============  ============
u_part0     +37.0         +0.5
u_part1     +36.1         +0.5
u_part2     +20.9         +9.4
u_part3     +22.5         +10.7
==========  ============  ============

Root delay
==========

Top-route-26 took 16 root delay buffers of about 14.5 ps at SS and 8.7 ps at FF, and its partition pins led the top's mean by up to 140 ps at FF.
The outputs' hold, counted from the top's mean, then took 3,253 hold cells on the antenna outputs of u_part1 to u_part3, 10.5% of the top's cell area against under 7%.
The search for the pins' arrivals counted hold into the partitions at ant_ready, whose hold cells in front of the pin are four nets, while an early pin costs cells on all 515 outputs of a partition.
It now leaves hold into a partition to the repair and weighs hold out of it, and takes 14 buffers.

=====================================  ============  ============
Figure (top-route-28, worst of four)   SS            FF
=====================================  ============  ============
antenna outputs, setup                 +120.1 ps
register hops out, hold                              +33.4 ps
register hops in, hold                               +39.0 ps
register hops in, setup                +188.0 ps
ready, setup and hold                  +20.9 ps      +0.5 ps
hold cells, share of cell area         4.85%
=====================================  ============  ============

Ready's hold at FF binds what is left.
Each buffer taken out moves the top's reference register earlier against the partition pins by about 14.5 ps at SS and 8.7 ps at FF, which gives ready setup and takes its hold, and hold cells in front of the pin take back about 1.5 ps at SS for every ps they give at FF.
The antenna outputs keep 120 ps of setup at SS, so the 14 buffers are kept for ready's hold and the hops into the partitions, and no run was made with fewer.

Not run
=======

The top's full sign-off ran on top-route-27 (``runs/top_route.rst``), not on top-route-28.
Top-route-28 has sign-off's slack and electrical checks and the project's own checks.
