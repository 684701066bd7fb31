.. ============================================================================
.. 111-top-leaf-gates-layout.rst
.. First layout of the top with its leaf gates: power, clocks and timing
.. ============================================================================

==============================================
111 Top, leaf gates laid out (first attempt)
==============================================

1. Run
======

The top of commit ae095b0 (the 17 leaf gates of run 110), on the partition of
run 101, was built from synthesis to GDS and views, and the project's power,
clock-slew and layout scripts were run on it:

.. code-block:: text

   make gds-top views-top
   make power clock-slew layout-figures

Three changes to the clock stages came with it:

- The leaf trees are built with a clock of their own at each root's driver,
  so that the tree builder balances the branches behind the leaf gates with
  the free registers. With the root nets listed instead, each gate's tree
  stood alone, and a trial placement had its gated registers 170 to 190 ps
  behind the gates' own pins. Built so, the gated and free registers of one
  root lay within 22 ps of each other in the same trial.
- The reorder macros' write clocks of each clk_pcie root share one buffer
  west of the middle of their pins, which drives a buffer at each pin
  (run 102).
- scan_clk gets a buffer at its pin ahead of both of its lines (run 102).

The flow took 8.5 minutes at six threads from synthesis to views.

2. Layout
=========

================================== ============== ==============
Figure                             Release 1.0    This run
================================== ============== ==============
setup slack, SS (flow, ECO stage)  +53.5 ps       +64.9 ps
hold slack, FF (flow)              +18.2 ps       +14.9 ps
flat setup / hold, func SS         .              +28.0 / +27.6 ps
flat hold, func FF                 .              +9.45 ps
router violations                  0              0
trunk to gates, SS                 247.3 ps       237.8 ps
insertion, clk_core / clk_pcie     510.7 / 485.6  503.4 / 478.3 ps
skew across the hierarchy          59.5 ps        64.2 ps
skew among the top's own sinks     18.5 ps        31.6 ps
worst clock-path slew, SS          161.7 ps       77.7 ps
================================== ============== ==============

make clock-slew passed every session of both levels (top 77.7 ps at SS,
clk_core_west_1_buffer/A).

3. Power
========

The power script gave the figures below (typical corner, standard cells,
macros excluded, the bench's idle and workload runs).

=============================== ============== ==============
Figure                          Release 1.0    This run
=============================== ============== ==============
top's own cells, idle           6.357 mW       2.467 mW
top's own cells, full load      12.213 mW      11.424 mW
top's own idle ratio            52.05%         21.60%
one partition, idle / full      0.115 / 17.71  0.123 / 17.63 mW
engine, idle ratio              8.21%          3.61%
=============================== ============== ==============

The idle power of the top's own cells was taken apart by cell from the same
activity (per-instance power report, TT).

========================== ============ ============ ============ ============
Cells                      1.0 idle     1.0 full     Run 111 idle Run 111 full
========================== ============ ============ ============ ============
synchroniser flops         0.503        0.479        0.506        0.482
other flops                3.128        3.666        0.138        2.568
leaf trees                 2.076        2.475        0.635        1.900
trunks and root delays     0.492        0.505        0.459        0.476
reorder write clocks       0.123        0.123        0.140        0.140
clock gates                0.002        0.016        0.018        0.089
logic                      0.033        4.948        0.571        5.768
========================== ============ ============ ============ ============

The gates took the other flops from 3.13 to 0.14 mW and the leaf trees from
2.08 to 0.64 mW. The idle logic rose from 0.03 to 0.57 mW. It is dispatch's
channel data multiplexer: its select comes from the quarter count, which
runs in every cycle. In release 1.0 the data registers' enable qualified the
select in synthesis, and with the enable now a clock gate the select and its
38 repair buffers (up to BUFx24) switched in every idle cycle, with the
macros' read data behind them. The leaf trees that stay on serve the 522
synchroniser bits, in clusters of 20 to 33 flops, and the gates' own pins.

4. Result
=========

The top's own cells miss the 15% target at 21.6%. The engine falls from
8.21% to 3.61%, and the top's full load falls by 6.5%, both within their
targets. The next attempt (run 112) holds the multiplexer's select at zero
while its channel takes nothing.
