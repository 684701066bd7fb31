.. ============================================================================
.. 007-top-power-grid.rst
.. Top power grid against the reserved M7 tracks
.. ============================================================================

=====================================
007 Top, power grid and M7 tracks
=====================================

1. Run
======

``make floorplan-top`` was run on the top's first complete netlist, with
dispatch and the 16 reorder macros in place. The grid builder stopped.

.. code-block:: text

   [WARNING PDN-0232] The grid "partitions - u_channel1" (Instance) does not contain any shapes or vias.
   [WARNING PDN-0232] The grid "partitions - u_channel2" (Instance) does not contain any shapes or vias.
   [WARNING PDN-0232] The grid "partitions - u_channel3" (Instance) does not contain any shapes or vias.
   [ERROR PDN-0233] Failed to generate full power grid.

2. Cause
========

The partitions' M6 supply pins reach the M9 straps through stacks that pass
M7, where every third track is blocked for the chip's buses. Three faults
came together, each found by building the grid with the blockages removed,
which passed:

* The builder chose the kit's wide rule for the M6 to M7 cut, a bar 0.288 um
  long across M7, which cannot fit between two reserved tracks 0.192 um apart.
* The M9 straps lay a quarter pitch from the core edge, so their centre lines fell
  between M7 tracks, and a different offset against the tracks in each
  partition. Only the first partition's crossings happened to clear.
* The builder refuses a stack wherever the whole strap crossing holds a
  blockage, even one that the stack's own metal would clear. With 1.6 um
  straps every crossing holds eight reserved tracks.

3. Fix
======

The M6 to M9 stacks now use single columns of the plain cut
(``-max_columns 1``, wide rules barred), which leaves 0.032 um of M7 centred
on the strap. The M9 pitch (19.968 um) and the gap from a VDD to a VSS strap
(1.088 um) are whole periods of the reserved tracks, every strap is centred
on a free track, and the pairs sit in the widest gap between the partitions'
edges taken modulo the pitch, so no strap meets a partition's pins only in
part. The reserved tracks are blocked after the grid is built, and the
floorplan then checks that every supply shape on M7 keeps the layer's spacing
from them. Stacks left at partial crossings with the top's own M6 straps are
removed, with the short channel straps and pins that hung on them alone.

The table below gives the grid before and after the change.

==================================== ============ ==================
Figure                               Before       After
==================================== ============ ==================
partition grids with stacks          1 of 4       4 of 4
stacks on each partition's pins      n/a          370
M7 supply shapes, all clear          n/a          5,176
stacks removed at partial crossings  n/a          225
VDD and VSS connected                no           yes
==================================== ============ ==================

.. code-block:: text

   pdn: M9 straps at 17.376 + n x 19.968 um, pair gap 1.088 um
   floorplan: 2421 of 7262 M7 tracks reserved
   floorplan: 225 vias of partial crossings and 10 straps removed, 5176 supply shapes on M7 clear of the reserved tracks
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

4. Not checked
==============

The grid was not checked by the design rules of M7 to M9, and its static
drop was not computed. Section 5 of run 008 estimates the drop.
