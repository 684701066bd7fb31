.. ============================================================================
.. 073-top-buffers-applied.rst
.. Top repair settings of run 067 taken, cell counts and trunk
.. ============================================================================

==============================================
073 Top, repair settings and cell counts
==============================================

1. Change
=========

Run 067 traced the top's 20,776 repair buffers to crosstalk repair on the
buses into the partitions and macros, and its 6,417 hold buffers to chains
of BUFx2, since the bar on weak cells also bars the kit's hold cells. The
top's placement now turns the router's crosstalk repair off (no sign-off
limit times crosstalk) and its two hold repairs take HB1xp67 to HB4xp67.
The partition keeps its settings, and its rebuilt layout is byte for byte
that of run 028 (GDS md5 ad097faac7c4...).

Run 067 also kept the buffers of timing-driven placement out of the netlist.
With the denser grid of run 072 that left 127 gcell edges over capacity
after the repair on global routes (50 allowed), below the partitions'
clock ports at x = 160 to 240 um, where the setup repair then put 2,414
buffers. Those buffers are kept again, and the repair on global routes then
left 12 edges over capacity.

2. Result
=========

The table below compares the top's cells and timing with the layout of run
027. Counts are of the final DEF, without fill, decap and tap cells. The
layout is the one that the flow builds with the grid of run 072 (M5 straps
of 0.216 um); the layout of commit 874a8f6, with 0.12 um M5 straps, is given
beside it.

================================= ============ ============ ============
Figure                            Run 027      This run     874a8f6
================================= ============ ============ ============
top cells                         50,066       34,660       33,102
buffers (BUF*)                    30,035       5,443        5,090
hold cells (HB*)                  0            5,024        3,860
cells after global placement      40,759       28,143       28,093
cells after the clock tree        46,775       31,568       31,701
cells after global routing        49,993       34,588       33,010
gcell edges over, global route    25           4            12
setup WNS, SS, routed             +92.6 ps     +13.3 ps     +52.1 ps
hold WNS, FF, routed              +18.5 ps     +17.7 ps     +15.7 ps
router markers                    0            0            0
================================= ============ ============ ============

The setup and hold figures are the flow's, after the ECO stage.

3. Trunk
========

The routed clk_core trunk reaches the regional gates up to 271.6 ps from the
pin at SS (spread 13.1 ps) and the partitions' clk_core ports up to 302.0
ps, against the specification's 260 and 290 ps. At the trunk stage the
gates sit at 217.1 ps, as before, so the 55 ps come from the routed trunk
and its legs under the denser M5 and M6 grid of run 072. The route of
commit 3f9e3b4 added 31 ps. The trunk budgets stay open (signoff/pending).

4. Not checked
==============

The trunk's routed wire was not compared segment by segment with run 027,
and no trunk change was tried on the new grid.
