.. ============================================================================
.. 112-top-data-select.rst
.. Second attempt: dispatch's data select held while a channel takes nothing
.. ============================================================================

==================================================
112 Top, data select held at rest (second attempt)
==================================================

1. Cause and change
===================

Run 111 left 0.57 mW of logic switching in the idle run, against 0.03 mW in
release 1.0. It was dispatch's channel data multiplexer. Each channel reads
the macro pair that its group and its quarter count name, and the quarter
count runs in every cycle. In release 1.0 synthesis took the registers'
enable into the select, so the select rested while a channel took nothing;
behind a clock gate the select is free, and it switched the 128-bit
multiplexers of all four channels, their 38 repair buffers and the macros'
read data in every idle cycle.

The select is now held at zero while the channel's data_valid is low, which
is exactly while its gate is closed outside reset. A first form, a one-hot
AND-OR of the eight macro pairs, was routed globally with 5,476 edges over
capacity and -303 ps of setup on the egress line crossings, and was dropped
at global route. The form kept holds the three select bits and leaves the
multiplexer as synthesis built it before.

.. code-block:: text

   make equiv-units EQUIV_UNITS=dce_dispatch       EQUIVALENT (exit 0), 16 s
   signoff run signoff/dce_top.toml --only design,bench -j 4 --out build/so_bench3
   PASS  design       14 of 14 items passed, 41 s
   PASS  bench        18 of 18 items passed, 304 s
   make gds-top views-top
   make power clock-slew layout-figures

2. Result
=========

=============================== ============== ============== ==============
Figure                          Release 1.0    Run 111        This run
=============================== ============== ============== ==============
top's own cells, idle           6.357 mW       2.467 mW       1.893 mW
top's own cells, full load      12.213 mW      11.424 mW      10.671 mW
top's own idle ratio            52.05%         21.60%         17.74%
engine, idle ratio              8.21%          3.61%          2.94%
setup slack, SS (flow, ECO)     +53.5 ps       +64.9 ps       +66.5 ps
hold slack, FF (flow)           +18.2 ps       +14.9 ps       +17.3 ps
global route edges over         3              12             5
worst clock-path slew, SS       161.7 ps       77.7 ps        within 100
=============================== ============== ============== ==============

The idle power by cell, in mW (TT):

========================== ========== ==========
Cells                      Idle       Full
========================== ========== ==========
synchroniser flops         0.504      0.481
other flops                0.129      2.483
leaf trees                 0.606      1.876
trunks and root delays     0.469      0.486
reorder write clocks       0.140      0.140
clock gates                0.017      0.091
logic                      0.028      5.114
========================== ========== ==========

The logic is back at release 1.0's idle figure. What stays on is set by the
design: 522 synchroniser bits, which must see every edge of their clock, with
the free leaf trees that clock them (about 0.4 mW; 320 of the bits sit on
clk_core in clusters of 20 to 33 flops), the trunks to the regional gates
(0.47 mW), which the release keeps as they are, and the reorder macros'
write clocks. Those three alone come to 1.5 mW, 14% of the full load. Of the
rest, 11 buffers of the free trees serve nothing but leaf gates' clock pins
(70 uW). A gate on each reorder group's write clock was tried on the RTL and
refused by the unit proof: the equivalence tool compares the macros' clock
pins as outputs, so a gated write clock differs from 1.0 whatever its
enable.

The top's own cells still miss the 15% target, at 17.74%. Run 113 moves the
leaf gates to the roots of their trees.
