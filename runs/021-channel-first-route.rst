.. ============================================================================
.. 021-channel-first-route.rst
.. First routed partition, from the clock tree to GDS and views
.. ============================================================================

==========================================
021 Channel partition, first route
==========================================

1. Run
======

``make gds-channel views-channel`` took the placed partition through the clock
trees, repair on global routes, detailed routing, fill, the final DEF and
GDS and the views of three corners. Timing after routing is read from
extracted wires, in both modes at the SS and FF corners.

2. Faults on the way
====================

**Clock ports off the track grid.** The first detailed route ended with four
markers that no iteration removed, all at the two clock ports.

.. code-block:: text

   violation type: Outside Die         srcs: net:clk_core  on Layer M3
   violation type: RightWayOnGridOnly  srcs: net:clk_pcie  on Layer M5
   [WARNING DRT-9910] 4 violations are left after 6 rounds; this layout does not close.

The floorplan puts each clock port centred on the die's edge, so half of it
lies outside the die, and 11 nm off the M5 track grid. The clock tree stage
now moves both ports onto the nearest M5 track with their lower edge on the
die's edge, before the tree is built. The router then ends with none.

**Fill.** Fillers of one flavour stopped the fill (DPL-0050, no fillers for
SLVT), because a gap takes the implant of its neighbours. Fillers and decaps of
all three flavours are now given.

**Shift constraints read before their scenes.** Shift mode was read before
its scenes existed, so the ports' budgets found no register arrivals and took
no reference pin. Every scan input then showed up to 168 ps of hold, and
repair on global routes added about 2,950 buffers for it. The scenes are now
defined before the file is read.

.. code-block:: text

   corners: shift_slow hold  wns   -167.6  tns  -151196.2
   scan_in[2] (in) ... u_parser.u_command_queue.entries[180]$_SDFFE_PP0P_/SI

**Port buffers.** Outputs were driven straight from the egress multiplexer
and inputs fed several cells, so 708 outputs and 103 inputs had no buffer of
their own. The clock tree stage now buffers every port before the tree (156
inputs and 712 outputs).

3. Figures
==========

The table below gives the partition at each step of the last run. The global
route column is read after its repair, apart from the clock figures. Global
route overflow is counted against the capacity that is left after the 20%
reserve on each layer, one track on each edge that is listed. Against the
full capacity there is none.

============================== ========== ========== ========== =========
Figure                         Clock tree Global     Routed     Target
                                          route
============================== ========== ========== ========== =========
setup WNS, slow (ps)           +17.0      +20.8      +27.9      0
setup TNS, slow (ps)           0          0          0          0
hold WNS, slow (ps)            +23.3      +29.7      +28.4      0
hold WNS, fast (ps)            +10.0      +10.0      +9.5       0
hold WNS, shift, slow (ps)     +23.3      +29.7      +22.7      0
hold WNS, shift, fast (ps)     +10.0      +10.0      +9.5       0
insertion, clk_core, SS (ps)   256.1      261.3      246.6      300
insertion, clk_pcie, SS (ps)   226.2      228.3      225.4      300
skew, clk_core, SS (ps)        50.5       57.9       54.6       70
worst clock-pin slew (ps)      55.0       55.4       54.9       60 at TT
overflow, gcell edges                     2                     0
router markers                                       0          0
antenna violations                                   0          0
cells, without fill            46,720     47,522     47,522
area incl. macros (um2)        10,615     10,700     10,700
============================== ========== ========== ========== =========

Repair on global routes recovered 14 ps of setup that the routes had cost
(-14.0 ps before it) and added 863 hold buffers. Detailed routing took 18 s,
and the whole chain from placement to views takes about 3.5 minutes.

4. Not checked
==============

Slew was read at SS and FF, not at the typical corner of sign-off's limit.
The routed figures use the kit's one set of extraction rules for both
corners. The views were written but not read back into the top.
