.. ============================================================================
.. 028-channel-signoff-balanced-scan.rst
.. Whole sign-off run of the partition with balanced scan chains
.. ============================================================================

==================================================
028 Partition, whole sign-off with balanced chains
==================================================

1. Run
======

The partition's layout of commit 9b0338a (balanced chains and one lockup
latch, run 027), with the RTL of commit f32ec68, was judged whole from a
clean export of the tree:

.. code-block:: text

   signoff run signoff/dce_channel.toml -j 5 --record --out build/signoff/dce_channel

The run took 75 minutes, beside layout runs of the top and other work on the
same cores. A rebuild at commit 5fc7a1a, which joins the latch to the
supplies in the placed database, gave the same GDS and DEF byte for byte.

2. Result
=========

.. code-block:: text

   PASS  structure    7 of 7 items passed, 84 s
           note: latches that are listed: 1
   PASS  slack        36 of 36 items passed, 925 s
   PASS  ir           2 of 2 items passed, 3347 s
           note: static, with ideal supplies: VDD over its 111 pin shapes on M6; VSS over its 111 pin shapes on M6
   PASS  drc          3 of 3 items passed, 4016 s
   PASS  gatesim      24 of 24 items passed, 4360 s
   PASS  mutants      2 of 2 items passed, 4468 s
   SIGNOFF PASS dce_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below compares the figures with run 025 (runs/signoff.csv).

==================== ============== ==============
Figure               Run 025        This run
==================== ============== ==============
setup slack, SS      +37.2 ps       +29.4 ps
hold slack, FF       +9.2 ps        +9.4 ps
cell area            7,849.6 um2    7,824.7 um2
power, workload      29.70 mW       29.75 mW
static drop          within 1%      0.34% VDD, 0.35% VSS
scan chains          3332/3332/     2501/2501/
                     3331/7         2500/2500
==================== ============== ==============

The drop is read from the run's own solver logs (``ir/VDD.log`` and
``ir/VSS.log``: "Percentage drop : 0.34 %" and "0.35 %"), fed over the
partition's M6 supply pins, against the partition's 1% share.

3. Not run
==========

The top's levels check needs this run on the same GDS and RTL. No whole run
of the top has used it yet.
