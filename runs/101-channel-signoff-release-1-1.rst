.. ============================================================================
.. 101-channel-signoff-release-1-1.rst
.. Whole partition run without loadless cells and with the clock slew limit
.. ============================================================================

==================================================
101 Partition, whole sign-off for release 1.1
==================================================

1. Change
=========

Placement repair had left 13 buffers and inverters on scan inputs that the
stitch then took away, and the partition kept them in release 1.0 so that
its layout stayed that of run 028. The placement stage now removes every
loadless buffer and inverter once the cells are legal, at both levels. The
partition lost 15 cells, 11 in the first pass and 4 whose only load had been
one of those.

The constraints of both modes now also set the clock-path slew limit of
100 ps (specification, section 3.9). The flow's trees are still built to
45 ps, and the partition's worst clock pin reads 73.3 ps at SS (run 102).

2. Run
======

The partition was rebuilt from synthesis at commit d66fdb5 (4 minutes at six
threads) and judged whole:

.. code-block:: text

   make gds-channel views-channel
   signoff run signoff/dce_channel.toml -j 8 --record --out build/signoff/dce_channel

.. code-block:: text

   PASS  slack        36 of 36 items passed, 414 s
   PASS  ir           2 of 2 items passed, 2256 s
   PASS  mutants      2 of 2 items passed, 2543 s
   SIGNOFF PASS dce_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 44 minutes at -j 8, beside the top's placement trials. The table
compares it with the release run of 1.0 (run 100).

==================== ================ ================
Figure               Release 1.0      This run
==================== ================ ================
setup slack, SS      +29.4 ps         +38.5 ps
hold slack, FF       +9.4 ps          +8.9 ps
cell area            7,824.7 um2      7,802.1 um2
power, workload      29.75 mW         29.68 mW
static drop          0.34% / 0.35%    0.43% / 0.35%
clock slew at TT     .                28.3 ps (at most 60)
skew                 .                34.4 ps
mutants, all         29 of 30         29 of 30
mutants, control     20 of 20         20 of 20
coverage             99.78% / 99.30%  99.78% / 99.30%
==================== ================ ================

The run rewrote the partition's rows of runs/signoff.csv.

3. Not checked
==============

The sign-off command reads the new clock-path limit but holds clock pins to
the data limit (run 102), so its electrical check does not judge the 100 ps
limit; make clock-slew does. The top's levels check needs a top built on this
partition, which run 111 begins.
