.. ============================================================================
.. 110-top-leaf-gates-plan.rst
.. Leaf clock gates of the top: closed shares, proofs and synthesis
.. ============================================================================

==============================================
110 Top, leaf clock gates before layout
==============================================

1. Change
=========

Run 082 found that synthesis takes no enable of a register whose clock
passes a logic cell, and every clock of the top passes the scan clock
multiplexer at its root. Its trial with seven hand-placed gates on 2,374 bits
came to an estimated 29 to 33% idle ratio for the top's own cells. Release
1.1 puts 17 leaf gates into the RTL of ingress, dispatch, egress and the
register block, on 3,884 of the top's 4,475 register bits (specification,
section 3.8). The 591 bits left on ungated roots are 522 synchroniser stages,
14 free-running bits, 21 registers that decide gate enables and the clock
control unit's other 34.

Run 082 left a second effect unexplained: with the multiplexer replaced by a
wire, the top still took gates on only 80 bits, and on 1,235 once the
crossing limits were also taken out of the constraints. The cause is a
documented rule of synthesis's clock gating: an enable that lies on a path
for which the constraints make an exception keeps its multiplexer. The
crossing limits are set_max_delay exceptions, and their paths run from the
pointer, request and line registers into the enables of the registers that
capture them, so those registers were not gated. The registers that stayed
ungated even then (egress head and spare, dispatch's channel data and read
addresses) take their data from the partitions' lines and the reorder
macros, whose paths the constraints also bound; that was not traced further.
The leaf gates of the RTL do not depend on either rule.

2. Closed shares
================

The bench's idle and workload runs were repeated with a monitor that counts,
at every gate, the edges passed against the root's edges inside the bench's
idle window and its steady window (seed 1):

.. code-block:: text

   make bench-duty

.. code-block:: text

   DUTY dce_tb.dut.u_ingress.u_line_gate.u_duty idle 0 of 1500 steady 0 of 0 run 60 of 3654
   DUTY dce_tb.dut.u_ingress.u_line_gate.u_duty idle 0 of 0 steady 554 of 1318 run 1237 of 3552
   DUTY dce_tb.dut.u_egress.u_spare_gate.u_duty idle 0 of 0 steady 0 of 1318 run 25 of 3552

The table gives the share of root edges that each gate blocks.

============================== ========= ===== ======== ==========
Gate                           Clock     Bits  Idle     Workload
============================== ========= ===== ======== ==========
u_ingress.u_line_gate          clk_pcie  520   100%     58.0%
u_ingress.u_landed_gate        clk_pcie  256   100%     38.2%
u_ingress.u_frontier_gate      clk_pcie  160   100%     58.0%
u_ingress.u_freed_gate         clk_pcie  160   100%     64.7%
u_ingress.u_burst_gate         clk_pcie  91    100%     21.1%
u_dispatch.u_pointer_gate      clk_core  160   100%     68.7%
u_dispatch.g_data[n]           clk_core  4x128 100%     77.6 to 78.8%
u_dispatch.u_release_gate      clk_core  388   100%     0%
u_dispatch.u_message_gate      clk_core  118   100%     29.8%
u_egress.u_head_gate           clk_pcie  671   100%     0%
u_egress.u_spare_gate          clk_pcie  671   100%     100%
u_egress.u_link_gate           clk_pcie  18    100%     0%
u_regs.u_access_gate           clk_fab   79    100%     100%
u_regs.u_resume_gate           clk_fab   80    100%     100%
============================== ========= ===== ======== ==========

Every leaf gate is closed for the whole idle window, so no enable term is
high while the engine idles (design review R24).

3. Proofs and bench
===================

Each changed unit was synthesized alone and proved equal to its RTL of
release 1.0 with scan_en held low, every reset held for the first four ticks
and every input free after them:

.. code-block:: text

   make equiv-units

All four units are equivalent (38 s). Dropping resp_pop from ingress's
burst_load gives NOT-EQUIVALENT at s_axi_awready, and dropping rst_n from its
line_load gives NOT-EQUIVALENT as well. The sign-off command's design, bench
and coverage checks of the top passed on the new RTL: design 14 of 14, bench
18 of 18 at 32.000 bytes a core cycle, coverage 3 of 3.

4. Synthesis
============

============================ ============== ==============
Figure                       Release 1.0    Leaf gates
============================ ============== ==============
cells                        19,008         19,841
area                         7,225.8 um2    7,213.8 um2
registers                    4,475          4,475
clock gates                  9              26
worst slack at SS (ideal)    +173.6 ps      +202.9 ps
============================ ============== ==============

The least slack on a gate enable at synthesis is +262.8 ps (release_load,
through the core reset's fan-out). Synthesis kept every instantiated gate and
inferred none of its own at the top.

5. Estimate
===========

From the per-group power of the routed 1.0 top and the shares above, the
top's own cells were estimated to idle at about 16% of full load (1.63 mW of
10.13 mW), with full load 17% below 1.0's because the gates also close under
load. The floor is set by the 522 synchroniser bits and their share of the
leaf trees (about 0.9 mW) and the clock trunks (about 0.5 mW). The estimate
was made before layout and is replaced by the power script's figures of run
111.
