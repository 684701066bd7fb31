.. ============================================================================
.. 067-top-buffers.rst
.. Repair and hold buffers of the top, by bus and stage
.. ============================================================================

==============================================
067 Top, repair and hold buffers
==============================================

1. Run
======

The top's placed, clock tree, global route and routed databases of run 065
were read with the router. Every repair and hold buffer was traced up its
buffer tree to the driver and down to the loads, and each tree was given to a
bus by the units at its two ends. Synthesis names its gates by number, so a
gate is given to the units of the named registers, partitions, macros or
ports within six levels of it. A buffer is given to the stage of the first
database that holds its name, and the wire of a tree is read from its routed
shapes.

The trials of section 5 ran the stages from the floorplan to global routing
in a copy of the tree at four threads, judged at placement and at global
routing.

2. Buses
========

The table below gives the buffer trees of the routed top by bus. The repair
buffers are split by the step that made them: timing-driven global
placement, the repair of slew and load after it, and the repairs after the
clock tree. The hold buffers are split between the repair after the tree and
the repair on global routes.

================================ ====== ====== ====== ====== ====== ====== ====== ======
Bus                              Nets   Repair Global Slew   After  Hold   After  Global
                                               place- and    the           the    routes
                                               ment   load   tree          tree
================================ ====== ====== ====== ====== ====== ====== ====== ======
partitions to egress             3,252  7,236  3,675  1,653  1,908  4      1      3
dispatch to partitions           590    2,820  2,311  20     489    45     41     4
egress to ``m_axi`` ports        777    2,336  2,077  0      259    100    91     9
ingress to reorder macros        635    1,683  1,238  0      445    257    192    65
reorder macros to dispatch       575    1,043  752    0      291    0      0      0
register block and ``ahb``       360    1,094  510    298    286    273    194    79
inside dispatch                  525    935    736    15     184    194    168    26
inside ingress                   787    748    733    0      15     358    164    194
inside egress                    195    609    492    2      115    175    151    24
test inputs and scan outputs     38     747    516    99     132    0      0      0
clock control                    222    524    353    15     156    230    211    19
``s_axi`` ports to ingress       823    364    288    3      73     3,680  2,224  1,456
between ingress and dispatch     272    55     49     0      6      984    692    292
credit port                      82     104    103    0      1      27     25     2
partitions, other                36     108    62     24     22     0      0      0
other                            275    370    302    18     50     90     18     72
**total**                        9,444  20,776 14,197 2,147  4,432  6,417  4,172  2,245
================================ ====== ====== ====== ====== ====== ====== ====== ======

The buses between the partitions, dispatch, egress, the reorder macros and
the AXI ports carry 15,118 of the 20,776 repair buffers. The hold buffers sit
mostly on the ``s_axi`` inputs and on the scan hops between ingress and
dispatch.

The counts differ a little from run 064, which classed the final netlist
after the scan enable ECO, and the column "after the tree" is the net of the
6,138 buffers that the setup repair there removed and the 6,001 that it put
in.

3. Lengths and layers
=====================

The table below gives the buffered trees of the buses, with the median span
from driver to the farthest load, the median routed wire of a tree and its
layers.

================================ ======== ======== ======== ======== ====== ====== ======
Bus                              Buffers  Span     Wire     Wire a   M2 to  M4 to  M7
                                 a net    (um)     (um)     buffer   M3     M7
                                                            (um)
================================ ======== ======== ======== ======== ====== ====== ======
partitions to egress             2.2      89       98       45       33%    67%    1%
dispatch to partitions           5.2      208      216      44       26%    74%    5%
egress to ``m_axi`` ports        3.4      143      143      41       30%    70%    7%
ingress to reorder macros        3.0      80       111      37       15%    85%    7%
reorder macros to dispatch       1.8      90       101      58       19%    81%    6%
================================ ======== ======== ======== ======== ====== ====== ======

The longest buffered nets run 288 um (partitions to egress), 418 um
(dispatch to partitions) and 389 um (ingress to the macros). A repair buffer
stands every 37 to 58 um of wire. The bus runs east and west on M4 and M6 as
planned, and M7 carries at most 7% of the wire, since a third of its tracks
are the chip's and the rest run north and south.

Placement and the repairs before global routing price every signal wire at
the platform's single value (32.3 ohm and 0.173 fF a micron), which is close
to M3. The bus is routed on M4 (20.3 ohm) and M6 (11.9 ohm), so the
estimates ask for more repeaters than the routed wire would.

4. Causes
=========

4.1 Crosstalk repair
--------------------

The router's repair buffers nets that run into or over hardened blocks
against crosstalk unless it is told not to, and no sign-off check times
crosstalk. At the top every bus ends at a partition pin or a reorder macro
pin, or starts at one, so the cure reaches all of them. Turned off, the
buffers of placement fell from 20,547 to 8,679 and the area that
timing-driven placement adds from +53% to +17.5% (section 5).

4.2 Buffers of timing-driven placement
--------------------------------------

Timing-driven global placement repairs the netlist at overflows of 0.3 and
0.18 and keeps the result, while the top's cells, 3.9% of the core, are
still spreading towards their units. The repair of slew and load after
placement and the setup repair after the clock tree then find these buffers
in place. With the first pass kept out of the netlist, placement leaves
3,643 buffers for slew alone, and the setup repair after the tree adds what
the real clock and places need.

.. code-block:: text

   before   [INFO GPL-0107] Timing-driven: repair_design delta area: 1651.652 um^2 (+52.46%)
            [INFO GPL-1013] Total timing-driven delta area: 1671.74 (+53.10%)
   after    [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)
            [INFO RSZ-0038] Inserted 3643 buffers in 2756 nets.

4.3 Floorplan
-------------

Dispatch and egress stand at the centre of the strip and the partitions'
ports at their south ends across the whole width, so the dispatch and egress
buses run 90 to 210 um at the median, and the ``m_axi`` pins on the east half
of the south edge lie about 140 um from egress. These lengths follow the plan
(1,024 bus bits a side) and were left as they are. With the repairs above
turned off, the partition-to-egress bus keeps 0.97 buffers a net and the
dispatch bus 1.6.

4.4 Buffer sizes and wire length
--------------------------------

The repair buffers are small: BUFx3 (8,325), BUFx2 (5,072), BUFx5 (4,321)
and BUFx4 (1,729) make up 94% of them. No setting bars the larger buffers,
and no maximum wire length is given, so the 699 ``max_length`` buffers come
from the router's own default. Neither was changed.

4.5 Hold repair
---------------

The platform's bar on weak cells (``*xp*_ASAP7*``) also bars the kit's hold
cells HB1xp67 to HB4xp67, so hold repair builds chains of BUFx2 (4,825) and
BUFx4 (1,569). At FF and 20 ps of input slew into 1.5 fF, BUFx2 gives 17.7 ps
and HB4xp67, of about the same area, 49.0 ps.

The ``s_axi`` inputs take 3,680 hold buffers, 57% of all. Their budget
counts from the mean clock arrival, whose reference register
(``u_egress.outstanding[5]``) is clocked at 272.5 ps early at FF, while the
ingress registers are clocked at 306.6 ps late, without common-path credit
between the two. With 10 ps of uncertainty, 6 ps of library hold and the
20 ps margin, an input needs about 70 ps, and the port buffer and the gate
give about 35 ps.

5. Trials
=========

The table below gives the stages up to global routing in the copy of the
tree. Each trial adds one change to the one before it, and the last is the
proposal. The flow's own run (six threads) is given for reference.

=================================== ========= ========= ========= ========= =========
Figure                              Run 065   Base,     Crosstalk Hold      Placement
                                    (6        4 threads repair    cells     repair
                                    threads)            off                 kept out
=================================== ========= ========= ========= ========= =========
repair buffers, placed              20,795    20,547    8,679     8,679     3,643
repair buffers, global route        20,776    20,587    7,781     7,870     6,374
hold buffers, clock tree            4,172     4,196     3,985     2,123     2,555
hold buffers, global route          6,417     7,584     7,004     4,381     4,449
port buffers                        1,153     1,155     1,421     1,421     1,421
top cells without taps, placed      40,828    40,580    28,654    28,654    23,677
top cells without taps, global      48,707    49,712    36,489    33,939    32,630
route
setup WNS, placed, clk_core (ps)    +9.8      +17.4     +76.4     +76.4     -61.2
setup WNS, placed, clk_pcie (ps)    -12.3     -43.0     -146.0    -146.0    -114.0
setup WNS, global route, clk_core   +115.9    +133.5    +112.5    +71.5     +68.4
(ps)
setup WNS, global route, clk_pcie   +35.4     +55.0     +59.0     +75.6     +91.2
(ps)
setup TNS, global route (ps)        0         0         0         0         0
hold WNS, FF, global route (ps)     +20.0     +20.0     +20.0     +20.0     +20.0
overflow (gcell edges)              1         1         10        2         2
SLVT share                          9.2%      7.2%      1.3%      1.3%      12.0%
=================================== ========= ========= ========= ========= =========

The placement's timing is read on ideal clocks before the tree, and the
setup repair after the tree closes it at every stage that follows. The
proposal takes the top from 49,712 to 32,630 cells without taps at global
routing, 34% fewer, with setup, hold and overflow all met.

The remaining cells are 18,989 of logic, 1,044 tie cells (one for each of
the reorder macros' 1,024 write-mask pins and 20 others), 6,374 repair
buffers, 4,449 hold buffers, 1,421 port buffers and 353 clock cells.

With the proposal and a hold margin of 10 ps in place of 20, hold repair
put in 3,685 buffers, 764 fewer, but the clk_pcie setup on global routes
fell to -160.8 ps before repair, whose setup pass added 496 buffers. The top
came to 32,362 cells, 268 fewer, at +44.6 ps and +33.5 ps of setup, so the
margin was left at 20 ps. Joining the write-mask ties was tried
on the placed database with fanouts of 16 and 32 and wire limits up to
100 um, and the router joined none.

6. Not checked
==============

The proposal has not yet entered the flow; the layouts of commits 9b0338a
and 3f9e3b4 were built without it.


Nothing after global routing was run on the trials: no detailed routing, no
extraction, and neither sign-off's slack and electrical checks nor the early
sign-off on the placed DEF. The trials ran at four threads, against the
flow's six, and the base trial differs from the flow's own run by 1,005
cells. Sign-off times no crosstalk, and the buses now run with fewer
repeaters beside one another, which no check of the project looks at. The
partition was not changed or run. The classes rest on instance names, and a
tree with loads in several units is given to one bus.
