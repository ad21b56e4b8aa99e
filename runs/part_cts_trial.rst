Partition clock tree trial
==========================

The trial builds the tree on the placed partition (place-3, then place-4) at
the slow corner, from the clock pin at the middle of the north edge, and
measures the insertion delay to the port registers and their spread around
the mean arrival of all 8,560 flops. The latency budget of the top allows the
partition at most 150 ps of insertion to its port registers, and a port
register may lie at most 37 ps from the mean. Port registers are those that a
port reaches through buffers and inverters alone (2,100 to 2,300 of them,
most of them in the output slice). No timing repair followed the tree.

========================  ===========  ===========  ============
Figure                    trial 1      trial 2      budget
========================  ===========  ===========  ============
buffers                   LVT          SLVT
clock wire estimate       platform     M5
mean arrival, all flops   257.3 ps     214.2 ps
port register insertion   252.0-268.5  207.4-224.7  at most 150
from the mean             -5.3/+11.2   -6.8/+10.5   within 37
tree depth                             7 to 8
setup WNS after the tree  -365.8 ps    -334.9 ps
hold WNS after the tree   -26.0 ps     -25.5 ps
========================  ===========  ===========  ============

From the tree step of trial 2::

    [INFO CTS-0010]  Clock net "core_clk" has 8573 sinks.
    [INFO CTS-0018]     Created 320 clock buffers.
    [INFO CTS-0901]  Latency 211.9 - 229.8 ps, skew 17.9 ps, largest slew at a register 37.8 ps, wire 13978 um
    clock trial: 8560 registers, mean arrival 214.2 ps; 2282 port registers, insertion 207.4 to 224.7 ps, from the mean -6.8 to +10.5 ps

The budget does not hold. The spread of the port registers is well inside
37 ps, but their insertion is 57 to 75 ps over 150 ps even with SLVT buffers
and the M5 wire estimate. A tree of 8,573 sinks at SS needs seven to eight
levels of buffers from a pin at one edge of a 166 by 215 um block. The DR-8
budget therefore has to be shared out again at the top: the top must deliver
the partition's clock pin about 75 ps ahead of its own mean arrival, which the
top's tree can do because the partitions are its deepest sinks, or the
antenna output budget must be measured against the partition's later arrival.

Setup after the tree is dominated by the enable of the grid's write clock gate
(u_grid.u_write_gate): a NOR2xp33 on a long wire gives its enable pin a slew of
1,163 ps, and the gate's clock arrives 80 ps after the edge while the enable's
register is clocked at 238 ps. The trial skips repair, so this is a figure for
the next stage and not a fault of the tree. The antenna outputs read -54 ps
here, against -34 ps with ideal clocks on place-4, because the slice registers lie 10 ps
after the mean.

Not checked
-----------

The tree was not routed and its wires were estimated, so insertion will
change after routing. Hold was not repaired, the fast corner was not run, and
the macros' clock pins were left on the tree that the builder chose.
