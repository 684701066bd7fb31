.. ============================================================================
.. 082-top-clock-gates.rst
.. Why the top's synthesis infers no clock gates
.. ============================================================================

==============================================
082 Top, clock gates at synthesis
==============================================

1. Question
===========

The top's own cells idle at 46.3% of their full-load power (run 080),
against 0.55% for the partition, because synthesis inferred no clock gates
at the top and 1,169 in the partition. The engine as a whole idles at 8.00%,
which meets the specification's 15% target. The synchronous resets of the
top's wide registers were thought to be the cause.

2. Runs and cause
=================

The top's synthesis was run again in a scratch folder and gave the same
netlist (19,008 cells, area 7,225.754). Its log says:

.. code-block:: text

   Note: [SEQ-011] module dce_top: no clock gates: no enable can be taken; 8 register bits are kept

A 64-bit register with an enable was then synthesized with the same script
in the forms below.

====================================================== =====================
Clock of the register                                  Clock gates
====================================================== =====================
straight from a port, plain or with a synchronous      8 for 64 bits
reset, or with a reset from the reset synchroniser
through a buffer, two inverters or a clock gate        8 for 64 bits
through the scan clock multiplexer (dce_clock_mux),    none
with or without reset
through an RTL multiplexer, or an AO22 with its        none
select tied
====================================================== =====================

The cause is therefore the scan clock multiplexer at the root of every top
clock. Synthesis takes no enable of a register whose clock passes a logic
cell. The synchronous resets are not the cause: 2,753 of the partition's
gated bits have them. Each unit of the top synthesized alone with a port
clock gates its registers (dispatch 129 gates for 908 bits, ingress 156 for
1,173, egress 168 for 1,342). With the multiplexer replaced by a wire, in a
diagnostic copy only, the top still took just 10 gates for 80 bits, and 180
for 1,235 bits once the crossing path limits were also removed. That second
effect was not explained.

3. Hand-placed gates
====================

A trial added seven clock gates through the project's gate wrapper, with
scan_en as the test enable, on ingress's reorder write data and address,
egress's head and spare lines and dispatch's channel data (one a channel),
2,374 of the top's 4,475 register bits. It passed the bench (18 of 18 runs,
throughput 32.0) and each changed unit was proved equal to its original RTL
with scan_en held low. From the idle and workload activity of the routed top,
the top's own cells would idle at 29 to 33% of full load, and the engine at
about 5.0 to 5.4%. The change was not taken: it is an RTL change after the
freeze that leaves the top's own figure above 15%, where the specification's
target is the engine's, which is met. The top's own idle power is listed in
the README as a known weakness with its cause. Layout, clock trees, flat
timing, scan, coverage and mutants were not run on the trial.
