.. ============================================================================
.. 121-release-run.rst
.. Release run of main after run 120
.. ============================================================================

==============================================
121 Release run of main after run 120
==============================================

1. Run
======

The release run was made as the one target that the README gives, in a
clean clone of commit 5cc5580 with build/ a new, empty folder. The commands
count from the project's checkout:

.. code-block:: text

   git clone . ../clean && cd ../clean && mkdir build
   make signoff SIGNOFF_FLAGS=--release

The target built both levels to GDS and views, ran the sign-off command with
``--release`` at -j 8 at the partition and then at the top, and ran the
project's own scripts. It was made to show where main stands against a
release, knowing that the locked die-area goals and the partition's mutant
bar with the locked bench alone could not pass. It took 2 hours 37 minutes
(157 min 11 s) and ended:

.. code-block:: text

   SIGNOFF FAIL dce_channel (not signed off): 27 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dce_top (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt
   signoff: not signed off: dce_channel dce_top

Both layouts came out byte for byte as those of runs 119 and 120 (final
DEF md5 7ec878a5... and 1bf301dc..., GDS 377a4ba7... and fa5593a9...,
partition LEF 6ee39c01...). A release run holds every recorded figure to
runs/signoff.csv and records none.

2. Partition
============

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2711 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 20700 (at most 20060) [open: ...]
   PASS  record       22 of 22 items passed, 0 s

Every other check passed (27 in all). The two failures are the two known
items. At a release the extra bench (the partition's port bench, which
catches all five survivors) does not count, so the mutant score is that of
the locked top bench alone, 25 of 30. A listed goal is open in a whole run
and fails in a release run.

================================= ============== ==============
Figure                            Release 1.1    Run 121
================================= ============== ==============
verdict                           PASS, 29       FAIL (mutants,
                                                 goals), 27
setup slack, SS                   +38.5 ps       +25.2 ps
hold slack                        +8.9 ps        +9.0 ps
static drop, VDD / VSS            0.43% / 0.35%  0.33% / 0.31%
mutants, all / control            29 of 30 /     25 of 30 /
                                  20 of 20       20 of 20
coverage, lines / branches        99.78 / 99.30% 99.79 / 99.32%
================================= ============== ==============

3. Top
======

.. code-block:: text

   PASS  slack        42 of 42 items passed, 161 s
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  ir           2 of 2 items passed, 2425 s
   PASS  mutants      2 of 2 items passed, 3710 s
   PASS  drc          3 of 3 items passed, 4723 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dce_channel: build/signoff/dce_channel/report.json says FAIL
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.7939e+05 (at most 1.7424e+05) [open: ...]
   PASS  faults       6 of 6 items passed, 330 s
   PASS  record       22 of 22 items passed, 0 s

Every check of the top passed but levels, which fails with the partition,
and the listed die-area goal, which fails at a release. Every recorded
figure of both levels matched runs/signoff.csv (runs 119 and 120).

4. Own scripts
==============

Every own script of the target passed: scan shift (4 chains of the
partition, 20 of the top), the four-state simulations (0 errors), the
layout figures, power (engine 2.84%, the top's own cells 18.20%, which the
script reports and does not judge), clock-path slew, the gate-level bench
on the top's two netlists and the top's drop (1.71% / 1.73%). The figures
are those of run 120, on the same layouts.

5. What was not run
===================

Nothing of the target was left out. The release run cannot pass while the
locked die-area goals and the partition's mutant bar with the locked bench
alone stand as they are (signoff/pending and the README).
