.. ============================================================================
.. 113-top-gate-position.rst
.. Third attempt: leaf gates moved to the roots of their trees
.. ============================================================================

================================================
113 Top, leaf gates at the roots (third attempt)
================================================

1. Idea
=======

After run 112, 11 buffers of the free trees drove nothing but leaf gates'
clock pins (70 uW idle), because each gate stood among its registers and
the free tree had to reach it there. With each gate beside its root's driver
the wire that runs in every cycle would end at the gate, and the long way to
the registers would lie behind it, idle while the gate is closed.

2. Run
======

The clock stage placed each leaf gate a few microns from its root's driver
before the trees were built, and the top was built again from the clock
trees to views, then measured:

.. code-block:: text

   make gds-top views-top
   make power

The tree builder places the gates itself. It moved them back towards their
registers (u_dispatch.g_data[0].u_data_gate, put 2 um from the root's driver,
ended 45 um from it, against 55 um in run 112) and sized them up, and repair after the tree removed 1,663
buffers and left the pointer gate's enable as its worst endpoint (+13 ps
during repair). The result was worse than run 112.

=============================== ============== ==============
Figure                          Run 112        This run
=============================== ============== ==============
top's own cells, idle           1.893 mW       1.958 mW
top's own cells, full load      10.671 mW      10.617 mW
top's own idle ratio            17.74%         18.44%
engine, idle ratio              2.94%          3.02%
=============================== ============== ==============

3. Result
=========

The change was reverted, and the layout of run 112 stands: the gates stay
where the tree builder puts them, as the specification asks of leaf gates.

After three attempts the top's own cells miss the 15% target. The best
figure is run 112's 17.74% (1.893 mW of 10.671 mW). What limits it is set by
the design and by the release's own rules:

- 522 synchroniser bits must see every edge of their clocks: 0.50 mW of
  flops and about 0.4 mW of the free leaf trees that clock them.
- The trunks to the regional gates run in every cycle: 0.47 mW. The release
  keeps the trunks and regional gates as they are.
- The reorder macros' write clocks (0.14 mW) cannot be gated by a change that
  is proved equal to release 1.0, since the proof compares the macros' clock
  pins (run 112).

These come to about 1.5 mW, 14% of the full load, before any register or
gate of the top's own logic. The engine's ratio, the specification's target,
is 2.94%, and the top's full load is 12.6% below release 1.0's.
