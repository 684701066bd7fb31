.. ============================================================================
.. 100-release-1.0.rst
.. Release run of both levels from a clean checkout
.. ============================================================================

==============================================
100 Release 1.0
==============================================

1. Run
======

The release run was made in a clean clone of commit 4acfd70, with build/ a
new, empty folder, in the steps of ``make signoff``: the layouts and views
of both levels, the sign-off command with ``--release`` at the partition and
then at the top, and the project's own scripts. A release compares every
figure with runs/signoff.csv, so it records none. The commands count from
the project's checkout.

.. code-block:: text

   git clone . ../clean && cd ../clean && mkdir build
   make gds-channel views-channel gds-top views-top bumps-top
   signoff run signoff/dce_channel.toml --release -j 8 --out build/signoff/dce_channel
   signoff run signoff/dce_top.toml --release -j 8 --out build/signoff/dce_top
   make scan-shift; make four-state; make layout-figures; make power

The layouts took 24 minutes and came out byte for byte as those of runs
028 and 076 (partition GDS md5 ad097faac7c4..., top final DEF md5
cf41db4fb16c..., top GDS md5 a7196bf57ca4...), and the bump list equal to
the committed one. Commit 4acfd70 differs from the layouts' commit d49a9d6
in records and documents only.

2. Partition
============

The partition's release run took 34 minutes.

.. code-block:: text

   SIGNOFF PASS dce_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================= =============================================
Figure                            Release run
================================= =============================================
setup slack, SS                   +29.4 ps
hold slack                        +9.4 ps
static drop, VDD / VSS            0.338% / 0.353% (at most 1%)
mutants, all / control            29 of 30 / 20 of 20
bench                             16 of 16 items
record                            22 of 22 items: every figure equals its
                                  recorded value within its tolerance
================================= =============================================

3. Top
======

The top's release run took 81 minutes at -j 8, beside CI.

.. code-block:: text

   SIGNOFF PASS dce_top: 31 passed; not applicable: frozen, antenna, rebuilt

================================= =============================================
Figure                            Release run
================================= =============================================
setup slack, SS                   +78.8 ps
hold slack                        +16.8 ps
static drop, VDD / VSS            1.93% / 1.69% (at most 2%)
mutants, all / control            26 of 30 / 19 of 20
project faults                    6 of 6 caught
record                            22 of 22 items: every figure equals its
                                  recorded value within its tolerance
================================= =============================================

4. Own scripts
==============

The project's own scripts ran in the same clone on the built layouts, and
each passed.

================================= =============================================
Script                            Result
================================= =============================================
scan shift                        24 chains, 0 failing
four-state simulation             RTL and netlists, 0 errors
flat timing                       setup +21.57 ps at SS; hold +9.69 ps (func,
                                  FF), +6.07 ps (shift, FF)
trunk report, clock insertion     pass; equal to those of run 076
cell mix, utilisation             pass
idle power of the engine          8.21% of full load (at most 15%)
================================= =============================================

5. CI and not run
=================

CI passed in a clean clone of the release commit 4acfd70 with an empty HOME
in 14 minutes 56 seconds, and before that in a clean clone of commit
17425b5 in 17 minutes 27 seconds, beside the top's release run. The steps of ``make signoff`` were run one by one, as
listed above, with the target's own commands, rather than as the one
target, and the sign-off runs took -j 8 instead of the target's 4. Both
levels pass their release runs, so commit 4acfd70 is released as 1.0.
