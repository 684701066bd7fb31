.. ============================================================================
.. 062-top-global-route-overflow.rst
.. Global-route overflow at the top and its cure by placement density
.. ============================================================================

==============================================
062 Top, global-route overflow
==============================================

1. Run
======

The top was routed globally on M2 to M7, clocks on M4 to M6, with every
third M7 track blocked, after its trunks and leaf trees (runs 061 and 064).
Overflow is counted in gcell edges whose usage passes the capacity that is
left after the reserve on each layer, as the router's congestion report lists
them. The stage stops when more than 50 edges overflow after repair.

.. code-block:: text

   make groute-top

2. First route
==============

With the placement density of the partition (0.60) and its 20% reserve on
every layer, the route overflowed in two places.

.. code-block:: text

   groute: 2475 of 7425 M7 tracks blocked
   groute: 12929 gcell edges over capacity
   corners: slow       setup wns   -262.0  tns   -18947.8

The table below gives the overflow by region, in gcell edges.

=================================================== ========= ==============
Region                                              Edges     Tracks over
=================================================== ========= ==============
bus band, mostly under channels 1 and 2              7,089     19,198
reorder macros and their pin channels               5,840     10,268
=================================================== ========= ==============

Placement had packed the top's cells into three clusters, dispatch west of
the centre and ingress among the macros at up to 60% in 20 um squares, and
egress under the gap between channels 1 and 2 at 57%, while the east half of
the strip stayed nearly empty. The channels' 2,048-bit egress bus and the
dispatch data come down from the partitions' south edges into those clusters,
and over the macros only M6 runs east and west, at 6 to 8 tracks a gcell.
The strip's own cells cover about a fifth of it, so the placer's density and
the router's reserve were lowered in two steps.

3. Figures
==========

The table below gives the three routes. Setup and hold are read on global
routes at the SS and FF corners in both modes.

=================================== =========== =========== ===========
Figure                              0.60, 20%   0.45, 10%   0.35, 5%
=================================== =========== =========== ===========
overflow, first pass (edges)        12,929      2,067       31
overflow after repair (edges)       not run     1,636       27
tracks over, after repair           not run     2,651       27
edges over the full capacity        not run     not counted 15
setup WNS, SS, before repair (ps)   -262.0      -195.5      +10.5
setup WNS, SS, after repair (ps)    not run     -6.4        +24.8
hold WNS, FF, func / shift (ps)     not run     +10.6/+10.6 +10.2/+10.2
cells after repair                  not run     47,183      48,775
=================================== =========== =========== ===========

The first route was stopped in repair, since it could not pass. At 0.35 the
27 edges left are single tracks, 15 of them beyond the full capacity, all
between the two reorder macro groups (x 126 to 151 um, y 1 to 41 um), where
the macros' read and write wires cross on M6. They are left to the detailed
router (run 065), which must finish without markers. With the reorder macros
moved for their pins (run 065), the route had 16 edges before repair and 17
after it. The final run, with its hold margin of 20 ps, had 2 edges before
and after repair, setup at +57.6 ps and hold at +20.0 ps at FF.

4. Not checked
==============

The overflow was not measured with the detailed router's own guides. The
placement density was tried at three values only.
