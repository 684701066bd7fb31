.. ============================================================================
.. 063-top-band-pins-and-keep-outs.rst
.. Bus band, pin layers, macro keep-outs and reserved M7 tracks
.. ============================================================================

==============================================
063 Top, band, pins and keep-outs
==============================================

1. Run
======

The floorplan check was run on each placement of run 060, and the top's
global and detailed routing stages measured the reserved M7 tracks again on
their own databases. The figures below are from the final placement (density
0.35) and the routed layout of run 065.

.. code-block:: text

   make check-floorplan-top
   make route-top

2. Floorplan
============

The check measures the partitions, the bus band and the reorder macros as
listed below.

=============================== ==================== ====================
Figure                          Measured             Target
=============================== ==================== ====================
die                             475.2 x 366.7 um     1.3:1, long side south
partitions                      4, R0, north edge    4, R0, north edge
gap between partitions          3.02 um              12 um at most
partitions' south edge          y = 164.16 um
bus band depth                  60.0 um              55 um at least
bottom of the band              y = 104.16 um
reorder macros' north edge      y = 71.42 um         below the band
clearance to the band           32.7 um             0 or more
reorder macros                  16, R0, pins west    pins face ingress
macro edges off the M5 tracks   30 nm, all columns
=============================== ==================== ====================

3. Pins
=======

The check holds every port to its side and layers. The clock pins stand as
the table below gives.

=========== ======= ================== ========================
Pin         Layer   Place (um)         Side
=========== ======= ================== ========================
clk_core    M6      x = 0, y = 183.31  west, middle
clk_pcie    M5      x = 236.60, y = 0  south, middle
clk_fab     M6      x = 0, y = 122.50  west
scan_clk    M4      x = 0, y = 122.54  west
=========== ======= ================== ========================

The trunk stage moves ``clk_core``, ``clk_pcie`` and ``pcie_rst_n`` a few
nanometres onto their tracks, inside the die (run 065). The signal pins use
M3 (819 shapes) and M5 (510) on the south edge and M4
(100) and M6 (67) on the west edge. No signal pin lies above M7.

4. Reserved tracks
==================

Every third M7 track over the whole outline is blocked at the floorplan,
after the power grid. The stages after it count the blockages again, since a
lost one would let the router onto the chip's tracks.

=========================================== =========== ===========
Figure                                      Floorplan   Routed
=========================================== =========== ===========
M7 tracks                                   7,425       7,425
blocked for the chip                        2,475       2,475
supply shapes on M7, all clear of them      5,188       5,188
signal wires on a reserved track                        0
clock wires on M7                                       0
=========================================== =========== ===========

The clock trunks keep to M5 and M6 at twice the width and spacing of those
layers, and the leaf trees to M4 to M6, so no clock net is given M7.

5. Not checked
==============

The checker reads the placed database. Design rules of M7 to M9 around the
reserved tracks are left to sign-off's DRC, which was not run on the top.
