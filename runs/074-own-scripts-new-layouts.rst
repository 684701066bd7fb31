.. ============================================================================
.. 074-own-scripts-new-layouts.rst
.. Project's own sign-off scripts on the layouts of commit 874a8f6
.. ============================================================================

==============================================
074 Own scripts on the new layouts
==============================================

1. Run
======

The project's own scripts ran on the partition of run 028 and on the top
that the flow builds with the grid of run 072 (denser grid, no crosstalk
repair, hold cells), with the commands below. They ran first on the layout
of commit 874a8f6, whose M5 straps were 0.12 um wide, and the figures of
that layout are given in the last column.

.. code-block:: text

   make -k layout-figures
   make -k scan-shift
   make -k four-state
   make -k power

2. Results
==========

The table below gives each script's figure against run 080, which read the
layouts before.

=================================== ============ ============ ============ ========
Figure                              Run 080      This run     874a8f6      Result
=================================== ============ ============ ============ ========
scan shift, partition, 4 chains     3332/3332/   2501/2501/   same         pass
                                    3331/7       2500/2500
scan shift, top, 20 chains          pass         0 failing    0 failing    pass
four-state, no unknown control      pass         0 errors     0 errors     pass
output after reset
flat setup WNS, func SS             +30.7 ps     +15.7 ps     +21.6 ps     pass
flat hold WNS, func FF              +10.7 ps     +9.7 ps      +9.7 ps      pass
flat hold WNS, shift FF             +10.7 ps     -5.6 ps      -12.4 ps     fail
clk_core insertion, SS              508.2 ps     535.1 ps     540.6 ps     pass
clk_pcie insertion, SS              468.0 ps     489.4 ps     497.2 ps     pass
clk_core skew across the hierarchy  129.8 ps     74.7 ps      74.5 ps      pass
skew in the top, SS (core, pcie)    95.5 ps      24.2, 29.2   27.5, 36.9   pass
skew in a partition, SS             51 ps        51.6 ps      51.6 ps      pass
regional gates, spread, SS (core,   4.4 ps       13.1, 10.9   10.2, 16.4   pass
pcie)
partition-internal insertion, SS    233.1 ps     all four     all four     pass
                                                 within 0.3   within 0.3
trunk, gates (budget 260 ps)        245.9 ps     271.6 ps     277.3 ps     fail
trunk, ports (budget 290 ps)        275.1 ps     301.6 ps     307.0 ps     fail
idle power of the engine            8.00%        8.15%        8.18%        pass
SLVT share (partition / top)        6.5% / 9.2%  9.6% / 2.9%  9.6% / 4.5%  pass
utilisation, top placed             52.9%        52.2%        52.2%        pass
channels between partitions         3.02 um      3.02 um      3.02 um      pass
=================================== ============ ============ ============ ========

The skew closes because the reorder macros' read clocks no longer run
ahead of dispatch (commit 3f9e3b4). The top's own cells idle at 51.6% of
their full load, which is not judged since the target is the engine's.

3. Misses
=========

**Trunk.** The routed clk_core trunk reaches the gates 60 ps after its
placed figure (run 073). The total insertion keeps 65 ps to 600 ps at SS,
but the split of the specification is missed by up to 11.6 ps at the gates
and 11.6 ps at the ports (17.3 and 17.0 ps on the layout of 874a8f6). The clk_pcie trunk keeps its budgets.

**Shift-mode hold in flat timing.** At FF in shift mode the paths from a
partition's clk_pcie flops to its clk_core synchronisers read -5.6 ps
(-12.4 ps on the layout of 874a8f6, shown here)
(u_channel2/u_fifo.read_gray[0] to g_read_sync[0].u_sync.stage1, D pin).
Both ends are on scan_clk, which splits at the pin into the two clock
muxes. The launch takes the early arrival at the clk_pcie gate (268.3 ps)
and the capture the late arrival at the clk_core gate (319.4 ps), about
300 ps of paths that share nothing, so the derates of 0.95 and 1.05 alone
cost about 30 ps. The longer clk_core trunk took the rest of the 10.7 ps
that run 080 had. The partition's own sign-off does not see it, because
its two clock ports are balanced inside it, and the top's sign-off times
the partition on its views.

4. Not checked
==============

The trunk and the shift-mode hold were not repaired in this run. The power
figures rest on the typical-only SRAM models and are estimates for the
macros, which the target excludes.
