.. ============================================================================
.. 005-channel-scan-enable-tree.rst
.. Buffer tree of the partition's scan enable
.. ============================================================================

=======================================
005 Channel partition, scan enable tree
=======================================

1. Run
======

``make place-channel`` was run with repair extended to the ports under case
analysis. Before it, ``scan_en`` drove every scan flop and every clock gate's
test pin on one net, because the functional constraints hold it at 0 and
repair skips a constant net.

.. code-block:: text

   scan: 9316 flops swapped, 1131 clock gates opened by scan_en
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.

2. Cause and fix
================

Repair leaves the nets of ports under ``set_case_analysis`` alone, so the
10,447 scan pins had no tree and would see the port's slew in shift mode.
Placement now calls ``repair_design -case_ports``, which buffers those nets by
the same slew, capacitance and fanout limits as any other. The tree was
counted on the placed database by walking the net through its buffers.

The table below gives the tree before and after the change.

======================= ========== =========
Figure                  Before     After
======================= ========== =========
scan pins on scan_en    10,447     10,489
buffers in the tree     0          394
largest fanout          10,447     44
======================= ========== =========

The RTL moved between the two runs, which accounts for the 42 further pins.

3. Top and open points
======================

The top's placement builds its own ``scan_en`` tree by the same call. On its
first placement (run 008) the tree held 449 buffers for 4,450 pins, with a
largest fanout of 25. Neither tree's slew in shift mode was timed with
extracted wires.
