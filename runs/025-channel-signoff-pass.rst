.. ============================================================================
.. 025-channel-signoff-pass.rst
.. Whole sign-off run of the partition after the scan fixes
.. ============================================================================

==========================================
025 Channel partition, sign-off pass
==========================================

1. Run
======

The partition was rebuilt from synthesis to GDS and views on commit f55b90f,
which holds both fixes of run 024 (no scan_mode port, each scan_out gated by
scan_en). The sign-off command was then run whole, from a clean copy of that
commit with the synthesized netlist, final DEF and GDS beside it, and with
``--record``, which wrote runs/signoff.csv.

.. code-block:: text

   signoff run signoff/dce_channel.toml -j 5 --record

The run took 56 minutes and ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1233 s
   PASS  clocks       13 of 13 items passed, 2151 s
   PASS  power        4 of 4 items passed, 2906 s
   PASS  rtl          7 of 7 items passed, 2918 s
           note: not a full proof: 63 of 31014 compare points rest on 20000 random cycles (u_crc.crc[0] ...)
   PASS  drc          3 of 3 items passed, 3148 s
           note: the deck ran on 44 of the die's 220 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 3221 s
   PASS  gatesim      22 of 22 items passed, 3260 s
   PASS  mutants      2 of 2 items passed, 3362 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dce_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

2. Figures
==========

The worst items of the timing and clock checks are listed below. Times are
in ps.

=============================== ========= ========= =========
Item                            SS        TT        FF
=============================== ========= ========= =========
setup, func                     +37.2     +280.9    +347.3
hold, func                      +32.2     +17.9     +9.5
hold, shift                     +23.8     +18.2     +9.2
output hold, func               +99.1     +64.8     +45.2
port skew, clk_core (limit 50)  8.0       6.5       6.9
clock pin slew (limit 60)       .         26.8      .
=============================== ========= ========= =========

The run's other figures were 43,168 synthesized cells, a core of 19,414 um2
with 7,850 um2 of cells, 29.7 mW on the workload and 32 bytes a core cycle
in the bench's steady-state window.

3. Not checked
==============

The DRC deck ran on 44 of the die's 220 windows, as the command draws them.
The history macros have no drawn layout, so LVS took them as their LEF pins,
and their power and the paths through them rest on typical views and are
estimates. 63 compare points of the RTL check rest on random cycles rather
than a proof. The shift mode's crossings were not searched.
