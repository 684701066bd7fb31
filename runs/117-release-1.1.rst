.. ============================================================================
.. 117-release-1.1.rst
.. Release run of both levels from a clean checkout
.. ============================================================================

==============================================
117 Release 1.1
==============================================

1. Run
======

The release run was made as the one target that the README gives, in a
clean clone of commit cec61df with build/ a new, empty folder. The commands
count from the project's checkout:

.. code-block:: text

   git clone . ../clean && cd ../clean && mkdir build
   make signoff SIGNOFF_FLAGS=--release

The target built both levels to GDS and views, ran the sign-off command with
``--release`` at -j 8 at the partition and then at the top, and ran the
project's own scripts. It took 2 hours 34 minutes (9,239 s) and ended:

.. code-block:: text

   SIGNOFF PASS dce_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dce_top (not signed off): 28 passed; failed: gatesim, power, ir; not applicable: frozen, antenna, rebuilt
   signoff: not signed off: dce_top

The layouts came out byte for byte as those of runs 101 and 112 (partition
GDS md5 25c0b370154e..., top GDS md5 5ceafbfbc019..., top final DEF md5
255cbf04263a...). Commit cec61df differs from the layouts' commit 2e7e1da in
records, documents, signoff/pending and the target's job count only. A
release run holds every figure to runs/signoff.csv and records none.

2. Partition
============

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2055 s
   PASS  gatesim      24 of 24 items passed, 2531 s
   PASS  ir           2 of 2 items passed, 2447 s
   PASS  record       22 of 22 items passed, 0 s

================================= ============== ==============
Figure                            Release 1.0    Release 1.1
================================= ============== ==============
verdict                           PASS, 29       PASS, 29
setup slack, SS                   +29.4 ps       +38.5 ps
hold slack                        +9.4 ps        +8.9 ps
static drop, VDD / VSS            0.34% / 0.35%  0.43% / 0.35%
mutants, all / control            29 of 30 /     29 of 30 /
                                  20 of 20       20 of 20
coverage, lines / branches        99.78 / 99.30% 99.78 / 99.30%
================================= ============== ==============

3. Top
======

.. code-block:: text

   PASS  slack        42 of 42 items passed, 618 s
   PASS  bench        18 of 18 items passed, 1388 s
   ERROR power        0 of 1 items passed, 1470 s
           error run: the workload test=workload fails on the final netlist:
           BENCH FAIL, after: BENCH ERROR 7374.036 ns: m_axi_awvalid low in 1
           of 1247 clk_pcie cycles of the steady-state window
   ERROR ir           0 of 1 items passed, 1470 s
   FAIL  gatesim      22 of 24 items passed, 2246 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones:
           BENCH FAIL, after: BENCH ERROR 7250.036 ns: m_axi_awvalid low in 1
           of 1301 clk_pcie cycles of the steady-state window
   PASS  mutants      2 of 2 items passed, 3529 s
   PASS  faults       6 of 6 items passed, 446 s
   PASS  record       21 of 21 items passed, 0 s

================================= ============== ==============
Figure                            Release 1.0    Release 1.1
================================= ============== ==============
verdict                           PASS, 31       FAIL, 28 passed
setup slack, SS                   +78.8 ps       +64.3 ps
hold slack                        +16.8 ps       +15.9 ps
static drop, VDD / VSS            1.93% / 1.69%  not made by the
                                                 command; 1.72% /
                                                 1.74% by make ir-top
mutants, all / control            26 of 30 /     27 of 30 /
                                  19 of 20       19 of 20
coverage, lines / branches        99.68 / 99.33% 99.69 / 99.34%
project faults                    6 of 6         6 of 6
================================= ============== ==============

The three failures are those of run 114, and their cause is that of run 116.
The command's gate-level runs and its activity run build the netlist in
Verilator, where the bench's random draws come in another order than in the
RTL's build, so the netlist meets another write order. Under it the egress
misses one clk_pcie cycle in the steady window, as the RTL of 1.0 and 1.1
does under 9 of 13 other write orders (make bench-orders). The activity run
is built with trace options and meets yet another order (the miss at
7,374 ns). In a release run signoff/pending does not apply, so the rows
listed there count as failures.

4. Own scripts
==============

The project's own scripts ran in the same target on the built layouts, and
each passed.

================================= =============================================
Script                            Result
================================= =============================================
scan shift                        4 chains of the partition, 20 of the top with
                                  the partitions' netlists, 0 failing
four-state simulation             RTL, and RTL top with netlist partitions,
                                  0 errors
flat timing                       setup +28.03 ps at SS; hold +9.45 ps at FF
                                  in both modes
clock insertion and skew          507.3 / 480.2 ps at SS; skew 58.9 ps across,
                                  22.9 ps in the top, 54.0 ps in a partition;
                                  regional gates within 7.3 / 2.8 ps
trunk report                      every line with positive margin (least:
                                  18.1 ps at a clk_core gate)
utilisation, channels             pass
idle power                        engine 2.94% (2.384 of 81.183 mW); top's own
                                  cells 17.74% (1.893 of 10.671 mW), target
                                  0.15 reported, not met
clock-path slew                   partition 73.3 ps, top 77.1 ps at SS
                                  (at most 100 ps)
gate-level bench in the simulator 24 of 24 runs pass on the top's two
                                  netlists
static drop of the top            1.72% / 1.74% (at most 2%), without the
                                  partitions' current
================================= =============================================

5. Outcome and what was not run
===============================

- The partition passes its release run. The top does not: gatesim, power
  and ir fail on the egress's missed cycle, which the netlist meets under
  Verilator's draw order. Release 1.1 is therefore not signed off at the
  top, and the make target fails ('not signed off: dce_top').
- The release is commit cec61df, released unsigned with these misses
  listed, as the project's rule allows for a target missed after three
  attempts (the top's idle power) and a weakness that the design shares
  with release 1.0 (the egress cycle).
- The command's own drop analysis and power at the top were not made. The
  project's scripts stand in, with the simulator's activity.
- CI was not run beside the release run. It ran afterwards in a clean
  clone of commit e23921a, which holds this record, with an empty HOME, and
  passed in 15 minutes 29 seconds.
