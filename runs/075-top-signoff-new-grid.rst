.. ============================================================================
.. 075-top-signoff-new-grid.rst
.. Whole sign-off run of the top on the denser grid
.. ============================================================================

==============================================
075 Top, whole sign-off run on the new grid
==============================================

1. Run
======

The top of commit 874a8f6 (grid of run 072 with 0.12 um M5 straps, repair
settings of run 073) was judged by a whole run, from an export of that
commit with its layout, views and synthesis netlist, and with the
partition's folder of run 028, whose layout every commit since rebuilds
byte for byte.

.. code-block:: text

   signoff run signoff/dce_top.toml -j 5 --record --out build/signoff/dce_top

The layout that the flow now builds, with 0.216 um M5 straps, was judged
afterwards with ``--only structure,crossings,electrical,slack``.

2. Result
=========

The whole run took 132 minutes and ended as below. It failed the four
checks listed after it. The other 26 passed: among them DRC, LVS, slack
(42 of 42), equivalence, gatesim (24 of 24), bench (18 of 18), coverage,
mutants, the six project faults and the levels check against the
partition's run 028. Its figures are in runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL dce_top (not signed off): 26 passed; failed: structure, crossings, ir, electrical; not applicable: frozen, antenna, rebuilt, record

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 73 s
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": rebuffer8136.A
   FAIL  crossings    13 of 14 items passed, 153 s
           fail synchroniser/u_regs.hs_req: u_regs.hs_req[1] to u_clock_ctrl.g_hs_sync[1].u_req_sync.stage1: stage 1 of 2 (...) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_17_0, u_clock_ctrl.g_hs_sync[1].u_req_sync.stage2
   FAIL  electrical   11 of 13 items passed, 1876 s
           fail slew/func/SS: 75 pins over; worst rebuffer119/A 0.4135 ns (at most 0.32), rebuffer134/A 0.4135 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed, 3244 s
           fail drop/VDD: 2.1056 % (at most 2), 14.7 mV at u_rob.g_group[0].g_macro[6].u_macro.u_macro (162.13, 19.104)

The run of four checks on the present layout read:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 61 s
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": rebuffer8136.A
   FAIL  crossings    13 of 14 items passed, 128 s
           fail synchroniser/u_regs.hs_req: u_regs.hs_req[2] to u_clock_ctrl.g_hs_sync[2].u_req_sync.stage1: ...
   FAIL  electrical   7 of 13 items passed, 445 s
           fail slew/func/SS: 67 pins over; worst u_clock_ctrl.core_enable[3]$_SDFF_PP1_/SE 1.12 ns (at most 0.32), ...
   PASS  slack        42 of 42 items passed, 446 s

3. Causes
=========

**Undriven pin.** The timing-driven passes of global placement buffer the
scan inputs, which the stitch then takes off those trees. Each tree is left
with no load, and one chain of four inverters (rebuffer8136 to 8139) with
no driver either. The same repair leaves rebuffer120, an INVx1, driving nine
such inverters, which is the slew of the first run. The trees hold 170
cells at the top and 13 in the partition.

**Synchroniser.** The stitch keeps a chain's end off a synchroniser's first
stage, but not the place where a chain leaves one clock tree for another.
Chain 17 of the top leaves the clk_core tree at a first stage, so the first
stage feeds the lockup latch as well as its second stage.

**Slew at the scan enables.** In the present layout one BUFx2 (rebuffer10)
drives the scan enables of 16 flops of clock control and dispatch over the
routed wire. The ECO stage read 0 test inputs over 320 ps on its own
extraction, so the wire differs from what it assumed. This was not traced
further.

**Drop.** With 0.12 um M5 straps VDD reads 2.11%. The grid keeps 0.216 um
straps, which read 1.935% (run 072).

4. Fix tried
============

Both stitch faults were fixed in the scripts and the layout built again:
the unconnected inverters and buffers are removed after the stitch, and
every tree's part of a chain ends off a first stage. Removing the 170 cells
changed the netlist enough that the repair on global routes put its
buffers below the partitions' clock ports, with 1,798 gcell edges over
capacity after it (50 allowed), at (229.1, 160.7) um, where the bus band,
the trunk's centre and the partitions' ports meet. The change was taken
back, and the top's structure, crossings and electrical items stay open
(signoff/pending). The next layout needs those fixes together with room for
the repair there.

5. Not checked
==============

The present layout, with 0.216 um M5 straps, has had only the runs of the ir
check (run 072) and of the four checks above, not a whole run.
