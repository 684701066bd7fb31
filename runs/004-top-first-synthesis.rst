.. ============================================================================
.. 004-top-first-synthesis.rst
.. First synthesis of the top with the partitions as black boxes
.. ============================================================================

=====================================
004 Top, first synthesis
=====================================

1. Run
======

``make synth-top`` synthesized the top with ``dce_channel`` as a black box.
The top's RTL was not complete: dispatch still read undriven channel buses and
gate requests, and the reorder buffer held no macros.

.. code-block:: text

   Warning: [WIR-001] rtl/dce_dispatch.sv:26: ch_in_data[511:0] is read but has no driver
   Note: [FLOW-040] 6483 cells, 1590 of them registers, area 963.9; the clock of
   1000 ps is met with 81 ps to spare

2. Result
=========

The count stands against the plan's 15,000 cells of the top's own logic.

=================== ======== =========
Figure              Run      Plan
=================== ======== =========
cells               6,483    15,000
registers           1,590
reorder macros      0        16
=================== ======== =========

The floorplan of the top needs the 16 reorder macros and stops without them,
so ``make floorplan-top`` was not taken further on this netlist. The count is
not yet a sizing figure.
