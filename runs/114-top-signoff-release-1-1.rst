.. ============================================================================
.. 114-top-signoff-release-1-1.rst
.. Whole top run on the gated layout, own scripts and hand-off
.. ============================================================================

==================================================
114 Top, whole sign-off with the leaf gates
==================================================

1. Run
======

The top of run 112 (commit 1afd0c6 for the RTL, 2e7e1da for the flow), on
the partition of run 101, was judged whole and then handed off:

.. code-block:: text

   signoff run signoff/dce_top.toml -j 8 --record --out build/signoff/dce_top
   make scan-shift four-state gatesim-top handoff

The run took 82 minutes at -j 8.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 510 s
   FAIL  gatesim      22 of 24 items passed, 1569 s
   PASS  mutants      2 of 2 items passed, 3103 s
   ERROR power        0 of 1 items passed, 1222 s
   ERROR ir           0 of 1 items passed, 1222 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  faults       6 of 6 items passed, 697 s
   SIGNOFF FAIL dce_top (not signed off): 26 passed; failed: gatesim, power, ir, levels; not applicable: frozen, antenna, rebuilt, record

2. Figures
==========

============================ ============== ==============
Figure                       Release 1.0    This run
============================ ============== ==============
setup slack, SS              +78.8 ps       +64.3 ps
hold slack, FF               +16.8 ps       +15.9 ps
mutants, all / control       26 of 30 /     27 of 30 /
                             19 of 20       19 of 20
coverage, lines / branches   99.68 / 99.33% 99.69 / 99.34%
project faults               6 of 6         6 of 6
synthesized cells            18,988         19,203
placed cells                 34,569         34,862
static drop, VDD / VSS       1.93% / 1.69%  not made
============================ ============== ==============

The worst setup path is u_channel0/eg_data[348] into egress's head register
behind its leaf gate (+64.3 ps), and every gate enable meets setup at SS
within that figure, with no multicycle exception in the constraints.

3. Failures
===========

levels: the partition's run 101 was made before the last RTL change
(rtl/dce_dispatch.sv, run 112), which the partition does not use but whose
file the check compares. The partition was judged whole again on the same
layout (run 115), after which the top's levels check passes alone.

gatesim, power and ir: the bench's workload run fails on the top's
synthesized and final netlists in Verilator, with one clk_pcie cycle
without m_axi_awvalid in the steady window, from three random starts and
from all ones; power and ir take their activity from that run and stop.
Traces of the synthesized netlist and of the RTL in Verilator, from zeros,
first differ in ingress at the clk_pcie edge at 90 ns: the line registers
behind u_line_gate take line 3 of stream 2 in the RTL and line 2 in the
netlist, and the landed bit of the next edge follows them. The burst gate
passes the same edges in both, and its AXI inputs are the same, so the
difference is in a value that a gated register takes, not in an edge. From
there the netlist's window runs differently (dispatch sees stream 6's
frontier at Gray 0x008 at 118 ns and sends a credit at 138 ns that the RTL
sends later). The same
synthesized netlist in the simulator, which schedules by the language's
rules, gives port traces identical to the RTL's over the whole workload run
(3,701 clk_pcie cycles), and the RTL passes in both. (A first such run read
the RTL's dce_top beside the netlist's, and the simulator took the RTL's; the
comparison given here read the netlist alone, whose internal names a probe
reached.) The leaf-gated registers
behind the scan clock multiplexer are taken one edge out of step in
Verilator's build of the flat netlist. Two small designs with the same
multiplexer and latch gates, one with a gated register capturing a free one
and one with two gated groups, one capturing the other, ran alike in
Verilator and in Icarus, so the exact trigger was not isolated. The items stand in signoff/pending with
'tool:' reasons, and these stand in (run 116 later found the cause: the
netlist's build draws the bench's random numbers in another order, and the
RTL misses the same way under most other write orders):

- make gatesim-top runs all 12 bench tests on both netlists in the
  simulator: 24 of 24 pass (with egress's head gate held shut in a copy of
  the netlist, the workload run fails).
- make power gives the top's own cells 1.893 mW idle and 10.671 mW at full
  load (run 112) from the simulator's runs of the final netlist.
- make ir-top solves the static drop of both rails with the power of the
  simulator's workload run on the final netlist (TT, the top's own cells and
  reorder macros, 76.2 mW) fed at the configuration's 972 VDD and 891 VSS
  bump points: 1.72% on VDD and 1.74% on VSS, against the top's 2%. It leaves
  out the partitions' current, which enters at their own pins; release 1.0's
  whole run read 1.93% and 1.69% on the same grid. Fed at four points a rail
  it fails (47.45% and 40.67%).

4. Own scripts and hand-off
===========================

Scan shift passes through all 20 chains of the top with the partitions'
netlists, the four-state simulation passes, make clock-slew passes both
levels (77.7 ps at SS), and the layout figures pass (runs 111 and 112).
make handoff wrote the views, the standalone constraints of both levels and
modes, and read them back: each standalone file gives the same clocks and
port slacks as its original without the helper, the PCIe controller's clock
point is 426.9 ps at SS (271.1 ps at FF), and views and flat timing agree
within 2.3 ps on clocked paths in functional mode. In shift mode the views
read the scan_out ports up to 63 ps pessimistic against flat, as in release
1.0.
