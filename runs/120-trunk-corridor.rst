.. ============================================================================
.. 120-trunk-corridor.rst
.. Top clock trunks moved to where M6 has room
.. ============================================================================

==============================================
120 Top clock trunks in a corridor of M6
==============================================

1. Run
======

Run 119 left the clk_core trunk of the top about 50 ps slower than at
release 1.1, and four of the project's own targets missed with it: the
trunk split, the regional gates' spread at FF, the clock-path slew and flat
hold in shift mode. This run found the cause in the routed wires, moved
both trunks to a depth where M6 is free, and laid out the top again from its
floorplan on the same partition. The partition and the RTL are unchanged.

2. Cause
========

The trunk nets of run 119's routed top were read from the database, layer
by layer. The line from the centre to the west and east nodes
(clk_core_trunk_2) had 152.5 um of wire on M4 at its least width (0.024 um)
and only 74.3 um on M6, and the west line behind it (clk_core_west_1) had
101.7 um on M4. M4 is not a trunk layer and carries none of the trunk's
non-default rule, so these lines had several times the resistance planned.
At release 1.1 the same two nets were drawn 208.8 um and 104.1 um on M6 at
0.16 um.

The router keeps a net's layers only where it finds room. The routed M6
wire of run 119's top was summed over x = 180 to 230 um (the centre), 60 to
110 um (west) and 300 to 340 um (east), in 5 um bands, as a share of the
band's M6 tracks at the 0.064 um pitch. Power straps are not counted.

=============================== ============ ============ ============
Band below the partitions       Centre       West         East
=============================== ============ ============ ============
0 to 4 um (M6 strip of run 119) 0.01         0.01         0.01
5 to 25 um                      0.54 to 0.58 0.30 to 0.55 0.16 to 0.59
35 to 45 um                     0.19 to 0.38 0.03 to 0.06 0.00 to 0.02
50 to 75 um                     0.01 to 0.22 0.06 to 0.13 0.00 to 0.01
=============================== ============ ============ ============

In 1 um bands at the centre, 5 to 25 um below the partitions, the bands
between the straps were 72 to 94% full. The wires into the partitions'
pins take that M6, and both trunks ran there (7 and 11 um below the
partitions). At release 1.1 the trunk had found M6 in the 4 um next to the
partitions' edges, 95% full there in one band; run 119 kept that strip clear
of M6 to stop clock wire stepping onto M7, and the trunk then had no M6
left and was drawn on M4.

3. Fix and trials
=================

Three changes were made:

- Both trunks run 40 um (clk_core) and 44 um (clk_pcie) below the
  partitions, where M6 is mostly free, with their legs on M5 up to the
  regional gates, which stay below the partitions' clock pins.
- The M6 strip under the partitions is removed, since no trunk runs there.
- The trunk nets are routed ahead of the other nets, within one and a half
  times their pins' span plus 20 um.

Two trials ran from run 119's placed top in scratch work trees, through the
trunk, clock tree, global and detailed routing stages. Their figures from
the flow's own trunk report on routed wires are listed below, at SS.

=============================== ============== ============== ==============
Figure                          Run 119        Trial, strip   Trial, no
                                                              strip
=============================== ============== ============== ==============
clk_core gates, latest / spread 304.0 / 26.1   239.0 / 6.7    242.2 / 2.3
clk_pcie gates, latest / spread 239.8 / 8.8    243.8 / 7.2    244.0 / 3.4
detailed route time             9 min          8 min          2 min
=============================== ============== ============== ==============

The trial without the strip was taken. Its clock-slew report showed one new
fault: the clk_fab multiplexer, which the placer had put 80 um from its pin,
took the port's wire at 116.1 ps of slew. The multiplexer now stands beside
its pin like the clk_core and clk_pcie multiplexers, and a second trial
brought the worst clock pin of the top to 77.1 ps.

In every trial and in the final route, the route stage took the clk_pcie
port net off M7 once, as it is written to.

4. Layout
=========

The top was laid out again from its floorplan by ``make gds-top views-top
bumps-top`` on commit 6489f4c. The partition was rebuilt in the same call
because the router's hook file changed, and came out byte for byte the
same (final DEF md5 7ec878a5...). The top's detailed route took 2 minutes
and its ECO stage 2 minutes (run 119: 9 and 16 minutes). Global routing
ended with 11 gcell edges over capacity after repair (limit 50), and the
final route with no DRC marker.

5. Own scripts
==============

The project's own scripts ran on the new top, each as its make target.

================================= ======================= =====================
Script                            Run 119                 Run 120
================================= ======================= =====================
trunk, clk_core gates / ports     291.0 / 322.6 ps (fail) 242.0 / 273.1 ps
trunk, clk_pcie gates / ports     248.1 / 271.7 ps        241.8 / 265.4 ps
regional gates' spread, SS / FF   23.6 / 25.2 ps (fail)   2.0 / 0.5 ps clk_core,
                                                          2.3 / 2.0 ps clk_pcie
clock-path slew, top              120.0 ps (fail)         77.1 ps
insertion, clk_core / clk_pcie    559.9 / 476.6 ps        511.2 / 490.6 ps
skew across the hierarchy         77.0 ps                 56.4 ps
skew in the top / a partition     35.4 / 53.7 ps          23.7 / 53.7 ps
partition-internal insertion      237.4 ps                237.3 ps, four
                                                          placements within 0.3
flat setup, SS                    +17.61 ps               +17.61 ps
flat hold, func FF / shift FF     +9.05 / -36.13 ps       +9.05 / +1.88 ps
                                  (fail)
scan shift                        24 chains, 0 failing    24 chains, 0 failing
four-state simulation             0 errors                0 errors
gate-level bench, simulator       pass                    pass
static drop of the top            1.72% / 1.73%           1.71% / 1.72%
engine idle                       2.86%                   2.84% (2.359 of
                                                          82.937 mW)
top's own cells idle              17.89% (1.962 of        18.20% (1.944 of
                                  10.966 mW)              10.681 mW), listed
================================= ======================= =====================

The figures are at SS with the 5% late derate unless FF is named. Flat hold
in shift mode at FF is now +1.88 ps on the top's own paths, since the
partitions' clock ports again arrive with the top's registers.

The top's own idle ratio rose by 0.3 points, since its full load fell by
0.285 mW and its idle power by 0.018 mW. The cause of the lower full load
was not traced.

6. Bump feed points
===================

The hand-off's read-back of the top's supply pins showed short M9 stripes of
full width at x = 236.836 um, in the channel between the middle partitions,
for both nets. The generator of the bump feed points took every stripe of
the widest width as a mesh strap and put pads on every other strap of each
net. The three short VSS stripes turned the count, so every VSS pad east of
the middle stood one strap west, 3.07 um from a VDD pad in the same row, and
two pads stood on a short stripe. The feed points of runs 119 and 120 up to
here (108 VDD and 110 VSS pads) held this fault. The generator now takes
only stripes that run at least 90% of the longest strap's height, which
gives 108 VDD and 108 VSS pads on the array of the specification (section
4.4). The top's own drop on the corrected array is 1.71% (VDD) and 1.73%
(VSS), against 1.71% and 1.72% on the faulty one. The top's whole sign-off
run below was started again on the corrected array.

7. Hand-off
===========

``make handoff`` ran on the layouts of commit 6489f4c with the feed points
before the fix (they are not part of the hand-off). Every view read back:
the top's GDS with the partition placed four times and 293,691 fill and
decap cells, all 2,512 reserved M7 tracks open in the top's LEF, the
standalone constraints of both levels and modes equal to the constraints
with the sign-off command's helper, and the views of both levels in both
modes. The integration notes take their pins, clocks, chains, file
sizes and read-back figures from this run.

8. Models
=========

``make model`` ran both Murphi models of the window protocol. Neither found
an error (47,484 states of the message model in 1 s, 410,332 states of the
pipeline model in 158 s), and each of the seven flipped rules gave its
counterexample.

9. Sign-off
===========

The top was run whole with ``--record`` on the layout of commit 6489f4c and
the feed points of commit ee4424f, as the Makefile's ``signoff`` target runs
it. The partition's whole run of run 119 stands, since its layout did not
change.

.. code-block:: text

   signoff run signoff/dce_top.toml -j 8 --record

   PASS  slack        42 of 42 items passed, 816 s
   PASS  gatesim      24 of 24 items passed, 2065 s
   PASS  ir           2 of 2 items passed, 2358 s
           drop/VDD 1.8897 % (at most 2), drop/VSS 1.6716 % (at most 2)
   PASS  mutants      2 of 2 items passed, 3348 s
   PASS  drc          3 of 3 items passed, 4467 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail dce_channel: build/signoff/dce_channel/report.json says OPEN
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.7939e+05 (at most 1.7424e+05) [open: ...]
   PASS  faults       6 of 6 items passed, 871 s
   SIGNOFF OPEN dce_top (not signed off): 28 passed; open: levels, goals

The figures of the whole runs are listed below.

================================= ============== ============== ==============
Figure                            Release 1.1    Run 119        Run 120
================================= ============== ============== ==============
verdict                           FAIL (gatesim, FAIL (stale    OPEN (goals,
                                  power, ir)     pending rows)  levels)
setup slack, SS                   +64.3 ps       +39.2 ps       +24.7 ps
hold slack                        +15.9 ps       +2.7 ps        +16.5 ps
cell area                         4,496.9 um2    4,307.6 um2    4,163.9 um2
wire length                       .              984,712 um     974,078 um
static drop, VDD / VSS            not made       1.89% / 1.59%  1.89% / 1.67%
mutants, all / control            27 of 30 /     28 of 30 /     28 of 30 /
                                  19 of 20       19 of 20       19 of 20
coverage, lines / branches        99.69 / 99.34% 99.69 / 99.35% 99.69 / 99.35%
project faults                    6 of 6         6 of 6         6 of 6
================================= ============== ============== ==============

The worst setup path is the crossing out of u_channel0's eg_data[349] into
u_egress.spare[349], which the partition's views read about 190 ps
pessimistic and which holds by +216.8 ps in flat timing (integration notes,
section 10.3). Its cause was not traced further. The worst hold path runs
from m_axi_awready into u_egress.outstanding[0] in shift mode at FF. The
VSS drop of run 119 was measured on the faulty feed points of section 6; on
the corrected ones it is 1.67%, with its worst point at u_channel3.

10. Outcome and what was not run
================================

- The clk_core trunk is back to release 1.1's speed, and the four trunk
  misses of run 119 are cleared (trunk split, regional gates at FF,
  clock-path slew, flat hold in shift mode). signoff/pending no longer lists
  them.
- The bump feed points stand on the specification's array.
- Neither level is signed off. Both end SIGNOFF OPEN on their die-area goals
  (listed), and the top also on levels. At a release the partition's
  mutants would fail, since only the locked bench counts there (25 of 30).
  The top's own cells idle at 18.20% against release 1.1's 15% (listed).
- CI passed in a clean clone of commit ff76e35 with an empty HOME, in 17
  minutes 3 seconds, beside the last part of the top's whole run.
- Both layouts were rebuilt from a clean clone of commit 5cc5580 with
  build/ empty, as the first step of run 121's release run, and came out
  byte for byte the same (final DEF md5 7ec878a5... and 1bf301dc..., GDS
  377a4ba7... and fa5593a9..., partition LEF 6ee39c01...).
- Not run here: a whole run of the partition, whose layout is unchanged
  (run 121's release run makes one).
