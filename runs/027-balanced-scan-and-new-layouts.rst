.. ============================================================================
.. 027-balanced-scan-and-new-layouts.rst
.. Balanced scan chains, lockup latches and the new layouts of both levels
.. ============================================================================

==================================================
027 Balanced scan chains and new layouts
==================================================

1. Change
=========

Each level's chains were stitched one clock tree at a time, so the partition
had chains of 3,332, 3,332, 3,331 and 7 flops, and test time followed the
longest. The stitch now orders a level's flops tree after tree, each tree in
snake order, and cuts the list into chains of equal length. A DLLx1 lockup
latch, open while the launching flop's clock is low, stands wherever a chain
passes to another clock tree (the clock root, and at the top the regional
gate). Both levels were laid out again from synthesis, the top also with the
reorder macros under the M9 strap pairs and their read clocks level with
dispatch (run 071).

.. code-block:: text

   scan: chain 0 on clk_core, 2501 flops, 0 lockup latches
   scan: chain 3 on clk_core+clk_pcie, 2500 flops, 1 lockup latches
   scan: chain 17 on u_clock_ctrl.u_core_mux.u_mux+u_clock_ctrl.u_fab_mux.u_mux+u_clock_ctrl.u_pcie_mux.u_mux, 1115 flops, 2 lockup latches

2. Results
==========

The table below gives the flow's figures of the two layouts (partition of
commit 9b0338a, top of commit 3f9e3b4) beside those of the layouts before.
Times are in ps.

=============================== =================== ===================
Figure                          Before              Now
=============================== =================== ===================
partition chains                3332/3332/3331/7    2501/2501/2500/2500
partition lockup latches        0                   1
top's own chains                1555/1368/1367/169  1115/1115/1115/1114
top lockup latches              0                   2
partition setup SS / hold FF    +19.8 / +8.9        +21.6 / +9.7
top setup SS / hold FF          +76.0 / +13.0       +92.6 / +18.5
router markers, both levels     0                   0
top regional gates from the pin 238.6 to 245.9      235.8 to 248.6
top partition ports             261.7 to 275.1      258.7 to 278.6
gates of one clock apart        4.4 / 3.8           6.8 / 8.0
reorder macro clock pins        381.6               468.1
=============================== =================== ===================

The partition's chains were judged by ``signoff run --only
structure,crossings,equiv,rtl``: structure failed once on the new latch,
which was not yet listed, and passes with it listed; crossings, equivalence
and the comparison with the RTL passed. The scan shift script passes through
all four chains and the latch (``make scan-shift-channel``: SCAN SHIFT PASS,
4 chains, 0 failing). The flow's equivalence stage left the latch without a
partner in its paired mode (exit 2) and now matches registers freely.

3. Not run
==========

The top's scan shift, four-state simulation, flat timing, clock insertion
and skew scripts have not been run on these layouts. The partition's whole
sign-off run on its new layout was started and had passed 23 checks, none
failed, when this record was written.
