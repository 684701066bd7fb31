.. ============================================================================
.. 001-channel-first-synthesis.rst
.. First synthesis of the channel partition and its size
.. ============================================================================

=====================================
001 Channel partition, first synthesis
=====================================

1. Run
======

The partition was synthesized with ``make synth-channel`` at RECENT_BYTES = 48,
against its functional constraints at the SS corner, with every register kept
and clock gates inferred. The count stands against the plan's 26,000 cells.

.. code-block:: text

   Note: [FLOW-040] 39517 cells, 9239 of them registers, area 8947.5; the clock
   of 1000 ps is missed by 462 ps, at clk_core, clk_pcie by 316 ps

2. Cause and fix
================

The partition comes out 52% over its plan. A sixth of the count is kept
registers (9,239), and the history and FIFO paths are wide. The outline is
sized from this netlist, so the partition is about 96 x 192 um in place of the
first estimate of 78 x 156 um. The limit of twice the planned count holds.

The clk_pcie miss came from the FIFO's line storage, which reaches the egress
ports through the read-side multiplexer. That path crosses from clk_core and was
held to the crossing bound of one clk_core period, less the ports' output
delay, which no path can meet. The constraints now bound it to one clk_pcie
period, against which the output delay counts, and the miss is gone. The
clk_core miss is in the RTL (run 002).

The table below gives the counts before and after the change of constraints.
The RTL moved on between the two runs.

============================ =========== =========== =========
Figure                       First run   Second run  Plan
============================ =========== =========== =========
cells                        39,517      39,990      26,000
registers                    9,239       9,314
area incl. macros (um2)      8,947.5     8,980.4
clk_core miss, estimate (ps) 462         500
clk_pcie miss, estimate (ps) 316         none
============================ =========== =========== =========

3. Sizing depth
===============

The partition was then synthesized once at each accepted depth, from one
state of the RTL, by setting DCE_RECENT_BYTES. The counts are listed below.

============= ======== ========== ================= ====================
RECENT_BYTES  Cells    Registers  Area incl. macros  clk_core miss (ps)
============= ======== ========== ================= ====================
40            38,807   9,111      8,827.7            463
48            38,430   9,314      8,765.7            369
56            39,837   9,517      8,952.1            436
64            40,746   9,720      9,127.6            467
============= ======== ========== ================= ====================

Registers grow by 203 for each 8 bytes of depth, while the cell count moves by
a few percent with the netlist's own spread. Depth 48 comes nearest the plan,
and every depth stays about 12,000 cells over it.

4. Not checked
==============

The counts are before scan, taps and repair. Equivalence against the RTL was
not run.
