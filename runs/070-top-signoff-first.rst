.. ============================================================================
.. 070-top-signoff-first.rst
.. First whole sign-off runs of the routed top
.. ============================================================================

==========================================
070 Top, first whole sign-off
==========================================

1. Runs
=======

The sign-off command was run whole on the routed top twice, each time from a
clean copy of the commit with the top's synthesized netlist, final DEF and
GDS, the partition's routed views and GDS, and the partition's passing run
(run 025) beside it.

.. code-block:: text

   signoff run signoff/dce_top.toml -j 5 --record

The first run, on the layout of the first top route, stopped every netlist
check at the netlist's reading: a trunk buffer and its output net had one
name, which a Verilog module cannot hold. The trunk cells now take a
``_buffer`` suffix. The second run, on the layout of commit cf36c6f, read
everything, and its results follow.

2. Results
==========

The second run took 108 minutes at five jobs, most of it in DRC. It passed
27 checks and failed two, as listed below. Its figures were 18,988
synthesized cells, setup slack +88.6 ps, hold slack +14.8 ps, 203.9 mW on
the workload with the four partitions, and 32 bytes a core cycle; they are
recorded in runs/signoff.csv.

.. code-block:: text

   PASS  structure    7 of 7     PASS  crossings   14 of 14    PASS  equiv     6 of 6
   PASS  rtl          6 of 6     PASS  slack       42 of 42    PASS  clocks   16 of 16
   PASS  lvs          7 of 7     PASS  power        6 of 6     PASS  routing   6 of 6
   PASS  bench       18 of 18    PASS  coverage     3 of 3     PASS  gatesim  24 of 24
   PASS  mutants      2 of 2     PASS  sdc         23 of 23    PASS  constrained 19 of 19
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 17 pins over; worst u_clock_ctrl.core_enable[3]$_SDFF_PP1_/SE 0.9128 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.4236 % (at most 2), 24 mV at u_rob.g_group[0].g_macro[5].u_macro.u_macro
           fail drop/VSS: 3.146 % (at most 2), 22 mV at u_rob.g_group[0].g_macro[7].u_macro.u_macro
           note: static, with ideal supplies: VDD over its 23 pin shapes on M9; VSS over its 23 pin shapes on M9
   PASS  drc          3 of 3 items passed, 6447 s
           note: the deck ran on 356 of the die's 1776 windows; --seed draws others
           note: 133513 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL dce_top (not signed off): 27 passed; failed: ir, electrical

3. Causes and what followed
===========================

**Electrical.** The trunk stage moves the regional gates, their enable
registers and the clk_pcie mux away from the trees that placement built for
scan_en and scan_mode, and repair skips the held internal nets. The ECO stage
of run 066 rebuffers both trees on the routed database. On the rebuilt layout
of commit 9b460fc, every slew, capacitance and port-buffer item of electrical
passes and slack passes 42 of 42, in a run of those checks alone.

**IR drop.** The top's share of the 3% budget is 2%. The mesh is fed at the
bump sites on M9, 23 a rail at the 40 um pitch that was estimated for the
bump array, and the worst drop lies at the reorder macros in the south strip.
A denser feed over the macros, or stronger straps down to them, is the next
step; the drop is listed in signoff/pending.

**Scan output budget.** The run passed sdc with a functional output budget of
0 for scan_out, but the early run on the synthesized netlist refused it, so
the budget became 400 ps and then 100 ps. At 400 ps the path from the east
partition's scan_out to the west edge (about 860 ps) broke the bound, which
sets 1000 ps less the budget.

4. Not checked
==============

The partition is timed by its Liberty views at the top; flat timing across
the hierarchy is the project's own script (run 080). The DRC deck ran on 356
of the die's 1,776 windows, as the command draws them. The layout after the
ECO stage (commit 9b460fc) has had only slack, electrical, sdc, constrained,
clocks, routing, exceptions and parasitics run on it, not a whole run. The reorder macros have
no drawn layout, so LVS took them as their LEF pins, and their power and
paths rest on typical views and are estimates.
