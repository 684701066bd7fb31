.. ============================================================================
.. 024-channel-signoff-second.rst
.. Second whole sign-off run of the routed partition
.. ============================================================================

==========================================
024 Channel partition, second sign-off
==========================================

1. Run
======

The sign-off command was run whole on the partition's layout of commit
b46d594 (the layout of run 023), from a clean copy of that commit with the
synthesized netlist, final DEF and GDS beside it.

.. code-block:: text

   signoff run signoff/dce_channel.toml -j 5

The run took 58 minutes. Of its 31 checks 25 passed, 6 had nothing to judge
and 3 failed.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 70 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  crossings    5 of 6 items passed, 625 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_fifo.g_write_sync[0].u_sync.stage2 (clk_pcie) to scan_out[3] (clk_core)
   PASS  drc          3 of 3 items passed, 3349 s
   PASS  gatesim      22 of 22 items passed, 3394 s
   PASS  mutants      2 of 2 items passed, 3478 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dce_channel: run once with --record, and commit it
   SIGNOFF FAIL dce_channel (not signed off): 25 passed; failed: structure, crossings, record

2. Causes and fixes
===================

The partition had a scan_mode port that nothing inside it reads, because the
scan clock is selected at the top's clock roots. The port was removed
(commit 012cfff).

The clk_pcie scan chain ended on the second stage of the egress FIFO's write
pointer synchroniser, whose output reached scan_out[3]. The functional
constraints time scan_out on clk_core, so the chain's end formed a crossing
from clk_pcie with no synchroniser. The four-state simulation with the
partitions as netlists showed a second fault of the same ports: chains 0 and 2
end on flops without reset, so scan_out[0] and scan_out[2] stayed unknown
after reset. The stitch script now puts an AND gate with scan_en in front of
each of the level's own scan_out ports (commit 47a2788), so the ports stay low
in functional mode and no functional path leaves a chain's end.

The record check needs a first run with ``--record``, which the next whole run
makes.

3. Figures
==========

The figures below are the run's own, from its last line.

=============================== ==============
Figure                          Value
=============================== ==============
setup slack (ns)                0.0267
hold slack (ns)                 0.0089
synthesized cells               42,116
core area (um2)                 19,307
cell area (um2)                 7,778
power, workload (mW)            29.55
workload, bytes a core cycle    32
timed endpoints                 44,359
=============================== ==============

After the two fixes a run of structure, crossings, equiv, exceptions,
constrained and sdc alone passed on the rebuilt layout. The whole run was
repeated on it (run 025).
