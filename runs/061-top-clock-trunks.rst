.. ============================================================================
.. 061-top-clock-trunks.rst
.. Clock trunks, regional gates and leaf trees of the top
.. ============================================================================

==============================================
061 Top, clock trunks and leaf trees
==============================================

1. Run
======

The trunk stage builds both fast clocks' trunks by script on the placed top,
and the clock tree stage builds the leaf trees below them and repairs setup
and hold at the SS and FF corners in both modes. Arrivals are late arrivals
of a rising edge with the 5% derates, counted from the pin.

.. code-block:: text

   make trunk-top cts-top

2. Structure
============

Each clock mux stands at its pin with a buffer beside it. clk_core runs from
the west pin down the west edge and east along M6, 7 um below the partitions,
to the middle of the four clk_core pins. clk_pcie runs from the south pin
north along M5 to a line 11 um below the partitions. From each centre two
nodes feed the pairs of channels, and a leg rises to each regional gate,
which stands in the row under its partition clock pin with its enable
inverter and register beside it. The reorder read side's gate stands just
above the middle of the macros and sits behind as many buffers as the
channel gates. Trunk nets carry twice the width and spacing of M5 and M6 and
keep to those layers.

The top's own registers fall into groups around their units, one for
clk_core and two for clk_pcie (ingress in the west, egress at the centre).
Each group has a leaf root at its middle, fed from the nearest trunk buffer,
and its tree is built below that root. Each root is then delayed until its
registers lie at the partitions' mean, the mean arrival at the partition
pins plus the midpoint of the partition's own tree from its view (184 ps for
clk_core and 182 ps for clk_pcie at SS, with the late derate). clk_fab's
registers are delayed to the same time, so that in shift mode its crossings
need no hold buffers. The reorder macros' read clocks are held 80 ps ahead of
dispatch, and their write clocks hang on the leaf roots, a tree's depth ahead
of the ingress registers.

In shift mode scan_clk reaches all three muxes. It runs along the west and
south edges to the clk_pcie mux, and a folded line of the same buffers feeds
the two muxes at the west edge. Small steps then bring each partition's two
ports level in shift mode, which the partition's own trees are balanced for.

3. Steps
========

The table below gives the trunk stage's own figures at SS for each change,
at the clk_core gate and port of channel 0.

============================================ ======== ======== ============
Change                                       Gate     Port     Shift ports
                                             (ps)     (ps)     apart (ps)
============================================ ======== ======== ============
60 um steps, mux drives the first segment    287.8    317.1    130
buffer at each mux, 100 um steps             228.4    257.7    21
130 um steps, shift balance at the gates     216.1    245.3    27
folded scan line, one-sided balance          216.0    245.4    10 / 4
leaf groups tapped from the nearest buffer   216.1    245.5    7 / 2
============================================ ======== ======== ============

The mux (AO22x2) drove a 63 um segment with 110 ps of slew, and 70 ps of the
first run was in it. Fewer, longer stages gained the rest. The shift-mode
balance first alternated sides, since one BUFx2 step was larger than its
window, and a chain of small buffers matched at SS missed by 20 ps at FF. The
folded line of trunk buffers scales like the line to the clk_pcie mux.

Note that the trunk stage reads its own new nets about 30 ps faster than a
new session does on the same database (247.3 ps at the channel 0 gate). The
figures of section 4 are from extracted wires.

4. Routed figures
=================

The table below gives the trunk report of the final routed top (run 065)
from extracted wires, at each regional gate's clock pin and the partition
pin behind it, in functional mode.

============ ======== ======== ======== ======== ======== ======== ======== ========
Channel      clk_core gate and port              clk_pcie gate and port
------------ ----------------------------------- -----------------------------------
.            gate SS  port SS  gate FF  port FF  gate SS  port SS  gate FF  port FF
============ ======== ======== ======== ======== ======== ======== ======== ========
u_channel0   235.1    264.6    162.6    178.0    239.3    262.5    163.0    175.0
u_channel1   235.4    264.9    162.8    178.2    239.5    263.1    163.2    175.3
u_channel2   240.1    269.9    166.2    181.7    244.3    268.0    167.2    179.4
u_channel3   238.7    267.9    164.9    180.2    242.5    265.5    165.4    177.3
============ ======== ======== ======== ======== ======== ======== ======== ========

The reorder read side's gate is reached at 235.0 ps (SS) and 164.4 ps (FF),
and its macros at 374.8 ps and 252.6 ps. The table below sets the figures
against their budgets at SS.

=================================== ============ ============ ==========
Figure                              clk_core     clk_pcie     Budget
=================================== ============ ============ ==========
latest regional gate (ps)           240.1        244.3        225
spread of the gates (ps)            5.1          5.0          25
latest partition port (ps)          269.9        268.0        270
insertion to any register (ps)      465.9        465.9        600
=================================== ============ ============ ==========

Every gate is 10 to 19 ps later than its budget, while the ports and the
insertion stay within theirs. The router keeps the trunk's double width only
where the cuts allow, and wrote about 2,200 um of the trunk nets at the least
width, so the 130 um segments are slower than the stage planned, with up to
122 ps of slew at their ends.

In shift mode each partition's clk_pcie port is reached 18 to 19 ps after its
clk_core port at SS and 7 to 10 ps after it at FF (411.9 against 430.4 ps and
278.6 against 288.2 ps at channel 1), against 7 and 2 ps at the trunk stage.

5. Leaf trees
=============

The table below gives the late arrival at the registers of each leaf tree
of the final routed top at SS, from extracted wires. The least figure of a
clk_pcie tree is a reorder macro's write clock, held ahead of its registers.

================== ======== ======== ======== ======== ========
Leaf root          Pins     Least    5th %    Mean     Latest
================== ======== ======== ======== ======== ========
clk_core_leaf_0    1,561    445.1    449.7    454.7    465.9
clk_pcie_leaf_0    1,366    413.7    453.6    456.8    465.9
clk_pcie_leaf_1    1,389    421.5    458.6    460.6    463.0
================== ======== ======== ======== ======== ========

The top's registers lie within about 20 ps of one another. The partitions'
registers lie between their port arrival plus the least and the most of the
partition's own tree, about 420 to 497 ps at SS, so every top register is
within 52 ps of every partition register. The clock-pin slew is within 60 ps
at every register and macro, but 25 pins of the network are over it at SS,
all of them buffer inputs: the reorder macros' write-clock buffers (up to
170 ps, fed over long wires from the leaf root), the ingress leaf root and
the ends of the longest trunk segments (up to 122 ps). The flow's own slew
report had walked the clock network only as far as the clock muxes and
reported 33.7 ps. It now passes them.

6. Not checked
==============

Flat timing across the levels was not run, so the window of 100 ps between
the top's registers and every partition register rests on the partition's
view. Slew was read at SS and FF, not at the typical corner of sign-off's
limit.
