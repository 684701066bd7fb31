.. ============================================================================
.. 091-handoff-views.rst
.. Hand-off views of both levels, read back, and the trunk report
.. ============================================================================

==============================================
091 Hand-off views and their read-back
==============================================

1. Run
======

The hand-off views were built and read back on the layouts of run 027
(partition of commit 9b0338a, top of commit 3f9e3b4), copied into a clean
export of the tree, with the top's placed database held as it stood
(``-o``), since the only later change to placement joins the partition's
lockup latch to the supplies and leaves the final layout unchanged.

.. code-block:: text

   make -o build/dce_top/placed.odb handoff
   make clock-insertion

The final DEF, netlist and GDS of both levels were written again and came
out byte for byte as before. Each level now has timing views at SS, TT and
FF in both modes, and the top's LEF leaves the reserved M7 tracks open. The
run took 9 minutes, and the clock script 3 more.

2. Faults on the way
====================

**Shift view of the partition.** The shift constraints put scan_clk on both
clock ports, and the first shift view related every arc to clk_core: clk_pcie
lost its clock pin, and 1,424 clock-to-output arcs were written against
2,762 in the functional view. The view session now keeps each clock on its
first port and gives the others a clock of the same period, and the shift
view has both clock pins and all 2,762 arcs.

**Reserved tracks in the top's LEF.** The abstract writer covered M7 with
one obstruction over the whole outline, which closed the chip's tracks. The
M7 obstruction is now cut into 2,476 strips that leave each of the 2,475
tracks open 0.096 um wide, and the LEF states the tracks in a comment.

3. Results
==========

The trunk report passes at both corners. The table below gives its figures
and those of the clock script on the present layouts, against the same
figures of run 080 on the layouts before. Times are in ps at SS.

=================================== ============ ============ ========
Figure                              Run 080      This run     Limit
=================================== ============ ============ ========
regional gates from the pin         238.6-245.9  235.8-243.9  260
partition clock ports from the pin  261.7-275.1  258.6-273.4  290
partition-internal insertion        233.1        233.5        280
spread between placements           0.1          0.2          5
insertion, clk_core / clk_pcie      508.2/468.0  506.9/473.1  600
skew across the hierarchy           129.8        62.7         100
skew inside the top, clk_core       95.5         20.0         80
=================================== ============ ============ ========

The read-back of every view passed: the GDS holds the partition cell four
times and fill at both levels (292,161 and 65,103 cells), all 892 and 1,496
signal pins of the outlines have ports in every view, and no reserved track
is obstructed. Paths through the partition's ports timed on its views and
flat agree within 0.65 ps at SS and 0.44 ps at FF where a clock edge times
them. Crossings bounded with ``-ignore_clock_latency`` read 188 to 196 ps
pessimistic on the views (the partition's insertion inside the arcs), and
the top's 2,000 ps handshake bound applies on the views only.

.. code-block:: text

   compared clock 115 view_minus_flat min -0.65 mean -0.08 max 0.38
   compared bound 45 view_minus_flat min -1842.60 mean -742.12 max 210.83
   reserved_m7 2475 tracks at 0.016 + k * 0.192 um, 2475 obstructions, 0 tracks blocked

4. Not checked
==============

Read alone in a wrapper at SS, the top's functional view misses the 1,000 ps
bound on scan_out[19] by 189.4 ps, because its arc holds the insertion that
the bound ignores. No whole sign-off run, scan shift or drop analysis was
run on these layouts.
