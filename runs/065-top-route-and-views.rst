.. ============================================================================
.. 065-top-route-and-views.rst
.. Detailed routing of the top to GDS and views, and sign-off's figures
.. ============================================================================

==============================================
065 Top, route, GDS and views
==============================================

1. Run
======

The top was taken from its global routes (run 062) through detailed routing,
fill, extraction, the final DEF and netlist, the GDS merge with the
partition's routed layout, and its own LEF, Liberty and SPEF at each corner,
one session a corner. Timing after routing is read from extracted wires in
both modes at the SS and FF corners.

.. code-block:: text

   make gds-top views-top

2. Faults on the way
====================

**Clock wire on M7.** The first detailed route put 104 clock wire shapes on
M7. The router's clock layers reach only the nets that it takes for clock
nets, so every clock net is now held to M4 to M6 by name, and the trunks to
M5 and M6. The routing stage counts clock wire on M7 and wire on a reserved
track, and stops on either.

**Reorder macro pins.** The route then left 1,140 markers after 7 rounds,
all at the west edges of two of the sixteen reorder macros, where the vias of
neighbouring pins on one M5 track shorted (V5 cut shorts at x = 193.968 um,
every few pins up the edge). With 309 shorts, extraction refused the layout.

The macro's pins are 24 nm squares on its west edge, and its supply stripes
start 48 nm in. Which columns failed followed the distance of the macro's
edge from the nearest M5 track. Wider pin channels (10 um) and columns on the
M5 tracks both made it worse (about 2,500 and 4,500 markers). In every route,
columns whose edge lay 30 nm east of an M5 track were clean. The column pitch
and group gap are now whole multiples of 0.432 um and the first column
stands at that offset, and the route left 6 markers.

**Pins off the die.** The last 6 markers were the pins ``clk_core``,
``clk_pcie`` and ``pcie_rst_n``, which the floorplan centres on the die's
edge, half outside it and off their tracks. The trunk stage now moves each
onto the nearest track of its layer with its outer edge on the die's edge,
as the partition's clock tree stage does for its clock ports.

**Test input trees.** The trunk stage moves the gates, their enable
registers and the clk_pcie mux away from the trees that placement built for
``scan_en`` and ``scan_mode``, which then reached them with up to 478 ps of
slew. The clock tree stage rebuilds those trees, but the final layout still
shows the misses of section 4.

3. Figures
==========

The table below gives the routed top at each stage of the final run.

============================== =========== =========== =========== =========
Figure                         Clock tree  Global      Routed      Target
                                           route
============================== =========== =========== =========== =========
setup WNS, SS (ps)             +61.9       +57.6       +76.0       0
setup TNS, SS (ps)             0           0           0           0
hold WNS, SS / FF (ps)         +41.0/+20.0 +49.0/+20.0 +48.2/+13.0 0
hold WNS, shift, SS / FF (ps)  +41.0/+20.0 +49.0/+20.0 +48.2/+13.0 0
overflow (gcell edges)                     2                       50
router markers                                         0           0
clock wire on M7                                       0           0
wire on reserved M7 tracks                             0           0
antenna violations                                     0           0
cells, with fill                                       342,973
============================== =========== =========== =========== =========

The figures are those of the final run, with the hold margin of 20 ps of
section 4. The layout before it, with the partition's 10 ps, routed with
setup at +8.1 ps and hold at +24.7 ps (SS) and +9.6 ps (FF).

Detailed routing took about 2 minutes, and the chain from placement to views
about 12 minutes at six threads. The GDS holds the partition's routed layout
as the ``dce_channel`` cell, and the reorder macros stay empty cells.

4. Sign-off's figures
=====================

The sign-off command was run on five checks of the layout with the 10 ps
hold margin, with the configuration pointing at the final DEF and GDS and at
the partition's routed views and GDS.

.. code-block:: text

   signoff run signoff/dce_top.toml --only slack,clocks,electrical,sdc,constrained -j 4

The table below sets its figures against the flow's on the same layout.

=================================== ============ ============
Figure                              Flow         Sign-off
=================================== ============ ============
setup WNS, func, SS (ps)            +8.1         +16.7
setup WNS, func, TT (ps)            not read     +206.1
setup WNS, func, FF (ps)            +298.3       +306.6
hold WNS, func, SS / FF (ps)        +24.7/+9.6   +24.5/-2.5
hold WNS, shift, SS / FF (ps)       +24.7/+9.6   +24.5/-2.5
slew over the limit, SS (pins)      19           19
=================================== ============ ============

Clocks passed (16 of 16 items). The other four checks failed as listed
below.

=============== ================================================================
Check           Failing items
=============== ================================================================
slack           hold at FF in both modes, one scan hop from an ingress register
                to an egress register's SI pin, -2.5 ps
electrical      slew on ``scan_en`` at the channel 2 and 3 gates and enable
                registers (885 ps at SS) and on ``scan_mode`` at the clk_pcie
                mux
constrained     ``scan_out[0]`` to ``scan_out[15]`` unconstrained in both modes
sdc             no port entry gives ``scan_out`` an output budget
=============== ================================================================

The hop joins the two clk_pcie leaf trees, which were levelled at SS only and
lie apart at FF. Sign-off read it 12 ps lower than the flow, so the top's
hold repair now keeps 20 ps. The slew misses are on nets that the trunk stage
stretched and that no repair had seen on routed wires, and the global route
stage now repairs slew before timing. The last two come from the partitions'
scan outputs, which are gated by ``scan_en`` and hold no arc in the
partition's view (run 060), and from the sign-off configuration's port
entries, which this run did not change.

The final layout, with 20 ps of hold margin, was checked again for slack
and electrical only.

.. code-block:: text

   signoff run signoff/dce_top.toml --only slack,electrical -j 4

=================================== ============ ============
Figure                              Flow         Sign-off
=================================== ============ ============
setup WNS, SS (ps)                  +76.0        +58.2
hold WNS, func, TT (ps)             not read     -5.6
hold WNS, func and shift, FF (ps)   +13.0        -15.5
hold endpoints missed at FF         0            3 of 10,755
slew over the limit, SS (pins)      11           19
=================================== ============ ============

Both checks still fail. The hold misses are all scan hops from ingress
registers into egress ``SI`` pins, which cross from the ingress leaf tree to
the egress one. The two views part on the ingress tree's tap line. The flow
reads 65 ps on the wire from the buffer at the clk_pcie mux to the tap and
52 ps through the tap buffer to the leaf root, where sign-off reads 21 and
10 ps, so at FF sign-off clocks the ingress registers about 100 ps earlier
than the flow does (152 against 259 ps). More hold margin in the flow cannot
close a difference of that size. The tap line's 180 um wire and its
non-default rule are the first suspects, but the cause was not found. The
slew misses are unchanged.

5. Not checked
==============

The whole sign-off run, with DRC, LVS, power and drop, was not run on the
top. Flat timing across the levels was not run. The views were written but
not read back by anything.
