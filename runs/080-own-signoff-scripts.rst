.. ============================================================================
.. 080-own-signoff-scripts.rst
.. The project's own sign-off scripts on the routed levels
.. ============================================================================

==========================================
080 Own sign-off scripts
==========================================

1. Run
======

The project's own scripts measure what the sign-off command does not. They
were run on the routed partition of run 025 and on the routed top of commit
9b460fc, which adds the ECO stage of run 066 to the layout of the top's whole
sign-off run (run 070).

.. code-block:: text

   make scan-shift four-state layout-figures power

Each script was first seen to fail on a bad input: a chain with one flop
bypassed (1,726 mismatches), a run without the pcie reset (11 unknown control
outputs), a missing SPEF, a partition moved 20 um east (a 23.02 um channel),
a tightened SLVT or insertion limit, an activity dump of the wrong scope and
a window that ends before it starts.

2. Results
==========

The table below gives each script's figures against its target. Times are
in ps, at SS with the 5% late derate unless a corner is named.

======================================= ==================== ========= =======
Figure                                  Measured             Target    Result
======================================= ==================== ========= =======
scan shift, partition, 4 chains         3332, 3332, 3331, 7  no miss   pass
scan shift, top, 20 chains              0 mismatches         no miss   pass
four-state, RTL, control outputs        0 unknown            0         pass
four-state, partitions as netlists      0 unknown            0         pass
flat timing, setup, func SS             +30.7                0         pass
flat timing, hold, func FF              +10.7                0         pass
flat timing, hold, shift SS / FF        +18.8 / +10.7        0         pass
insertion, clk_core / clk_pcie          508.2 / 468.0        600       pass
skew across the hierarchy, clk_core     129.8                100       fail
skew across the hierarchy, clk_pcie     25.2                 100       pass
skew inside the top, clk_core           95.5                 80        fail
skew inside each partition, clk_core    51.0                 70        pass
partition-internal insertion            233.1, within 0.1    300       pass
regional gates apart, clk_core / pcie   4.4 / 3.8            25        pass
regional gates from the pin             238.6 to 245.9       225       over
partition clock ports from the pin      261.7 to 275.1       270       over
SLVT share, partition / top             6.5% / 9.2%          28%       pass
utilisation, partition / top, placed    53.4% / 52.9%        53 / 52%  pass
channels between partitions             3.02 um              12 um     pass
idle power, engine                      8.00%                15%       pass
idle power, partition                   0.55%                15%       pass
idle power, top's own cells             46.3%                15%       fail
======================================= ==================== ========= =======

The 225 ps and 270 ps budgets are the plan's shares of the 600 ps insertion
target, which holds with 92 ps to spare, so the trunk report marks them over
without a target being missed. The specification's SLVT and channel targets
hold with wide margins.

3. Misses
=========

The skew across the hierarchy comes from the reorder macros' read clocks,
which the top's clock stage sets 80 ps ahead of dispatch for the read path:
they are the earliest sinks at 378 ps against 508 ps for the latest partition
register, and 474 ps for the top's latest register. Levelling them with dispatch closes the skew, at a cost in the read
path that was not yet measured.

The top's own cells idle at 46.3% of their full load because the top has no
synthesized clock gates (the partition has 1,169). Its wide data registers
carry synchronous resets, which is the likely reason, not yet confirmed. The engine as a whole idles at 8.00%, since
each idle channel's regional gates stop its clock. The engine's figure
was 7.99% on the layout before the ECO stage.

4. Not checked
==============

The power figures rest on the typical corner and zero-delay activity, so
glitch power is left out, and the macros' power is excluded, as the target
states. The four-state simulation holds the partitions as netlists under the
RTL top, not the top's own netlist. Flat timing reads each partition's own
extracted SPEF by instance path; coupling across the partition's edge is not
extracted.
