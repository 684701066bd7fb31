.. ============================================================================
.. 119-second-input-line.rst
.. Second input line per stream, adopted and laid out
.. ============================================================================

==============================================
119 Second input line per stream: adoption
==============================================

1. Run
======

Run 118 traced the egress's missed clk_pcie cycle to two causes and found one
change that removes it: a second input line for each stream with a two-cycle
wait of every held line. Its second version (the head line fed from the
second line, and an early write of a held line where the held register is
needed) is adopted here. The specification was changed first (sections 2.1,
2.3, 2.7, 2.8, 2.9 and 4), and a review pass given only the requirements and
that specification worked its cases (design review R33 to R36). The RTL
then went in, both levels were laid out again, and the partition was run
whole with ``--record``.

The change grows the partition beyond its locked outline, as run 118
foresaw. The locked die-area goals were fixed at the 1.0 freeze for the RTL
that misses the throughput, so they are listed in signoff/pending with the
new figures rather than met by a starting utilisation above the
specification's 53%.

2. RTL and benches
==================

The RTL changes are those of run 118's second version:

- dce_channel_input: a head line and a second line for each stream. Quarters
  go to the head while it is incomplete or being taken, else to the second
  line, which moves into the head when the parser takes it.
- dce_dispatch: a stream is ready when more lines have landed than the one
  its channel is reading, and while it has sent at most one line more than
  the channel has taken. A channel that finishes a line of the same stream
  starts the line after it.
- dce_egress_fifo: every held line waits two cycles before its FIFO write,
  and leaves early when the assembly register is full or a chunk end is
  pending.

The results on the RTL of commit fcb8a52 are listed below.

==================================== ======================= ======================
Run                                  Release 1.1             Run 119
==================================== ======================= ======================
bench runs, both simulators, depths pass                    pass
make bench-orders (13 write orders)  9 of 13 fail            13 of 13 pass, 32.000
make bench-seeds (seeds 1 to 30)     8 of 30 fail            30 of 30 pass, 32.000
make bench-units                     pass (10 runs)          pass (14 runs, with
                                                             the port bench)
make equiv-units                     pass                    pass (dispatch against
                                                             1.0 with the new
                                                             start rules)
==================================== ======================= ======================

The window unit bench's channel model now holds two lines per stream and
fails on a quarter that arrives while both are held. With dispatch's bound
raised to three lines it fails on 974 such quarters, and with a one-line
model it fails as the old bench did. ``make equiv-units`` proves dispatch
against release 1.0's dispatch with the start rules applied as a patch
(tests/equiv); without the patch the proof fails (NOT-EQUIVALENT), so the
change of function is the stated one and no other. The unit benches now
also seed the simulator's own generator, since the window bench draws from
it without reading ``+seed``.

3. Layout
=========

Synthesis counts 46,025 cells and 11,036 registers in the partition
(43,172 and 10,002 at release 1.1) in 9,849 um2 with the macros (9,368 um2),
and 20,058 cells at the top (19,223).

**Partition outline.** At 53% the outline script drew a die of
103.41 x 204.66 um. The top's floorplan then stopped: on the partition pitch
of 112.32 um the partitions' edges left no gap of 5.072 um modulo the M9
period of 19.968 um for a VDD and VSS strap pair (3.918 um at most). The
die is therefore held at 102.222 um wide, where the east edges lie at most
2.416 um past the west edges in that period, and the core's height stays
twice its width (specification section 4). The partition's die is
102.222 x 202.500 um (20,700 um2), placed at 54.7% utilisation by the
floorplan check.

**Partition pins.** Left to the pin placer, the partition's ports came out
in another order than at release 1.1: the input ports west of the clock
ports and the egress bus east of them. The top's egress then moved into the
bus band below channel 2, and global routing overflowed on 280 gcell edges
after repair (50 allowed). The egress ports are now held west of the clock
ports and the input ports east of them, the order of release 1.1.

**Channels between partitions.** The partition pitch leaves 10.1 um
between partitions (3.0 um at release 1.1), wide enough for rows. The
egress's multiplexer cells were placed there, above the band, and global
routing overflowed on 5,777 edges, most of them over the partitions where no
horizontal layer is free. Each channel now carries a soft placement
blockage. A hard one failed the legal placement check on the taps and
edge cells in the channels.

**Scan stitch.** Timing-driven placement put a clock inverter
(CKINVDCx20) on one of the top's scan inputs, which the stitch did not take
for a buffer, and it stopped with three free scan ports for four chains.
The stitch now looks through clock inverters and hold buffers too. The
partition has no such cell on its scan nets, so its stitch is unchanged.

**Trunk on M7.** Detailed routing put three short clk_core trunk wires on
M7, which the routing stage refuses. The global router had taken the trunk
up to the partitions' south edges, into the wires at their pins. M6 is now
blocked for 4 um below each partition, which keeps the trunk at its depth of
7 um, and the routing stage routes a clock net that still steps onto M7
again, up to three times.

4. Partition sign-off
=====================

.. code-block:: text

   signoff run signoff/dce_channel.toml -j 8 --record

The whole run on the partition's layout of commit e8da759 ended:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2604 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  goals        0 of 1 items passed, 0 s
   SIGNOFF FAIL dce_channel (not signed off): 26 passed; failed: mutants, goals;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: DRC, LVS, slack, equivalence, bench, coverage,
gatesim, power and the drop among them. The figures are listed below
against the release run of 1.1.

================================= ============== ==============
Figure                            Release 1.1    Run 119
================================= ============== ==============
die (um)                          100.656 x      102.222 x
                                  199.260        202.500
die area                          20,057 um2     20,700 um2
synthesized cells                 43,168         46,021
setup slack, SS                   +38.5 ps       +25.2 ps
hold slack, FF                    +8.9 ps        +9.0 ps
static drop                       0.43%          0.33%
mutants, all / control            29 of 30 /     25 of 30 /
                                  20 of 20       20 of 20
coverage, lines / branches        99.78 / 99.30% 99.79 / 99.32%
================================= ============== ==============

The mutant draw takes each expression's own text, so most mutants are
those of release 1.1, and two of the five survivors are new:

- 10, in the input buffer's partial-line flag (a bit of the second line
  inverted in its AND). It changes the flag while the second line is
  complete or lacks its third quarter, and no run of the locked bench
  reaches a state where ch_idle then differs.
- 12 (the copy engine's idle flag with history's busy inverted), 15 (the
  register request synchroniser's first stage reset to 1) and 20 (one
  address bit of history's early read inverted) were caught in release 1.1
  and are not now. The bench's stimulus follows the design, so its runs no
  longer reach the states that caught them; why each one moved was not
  traced.
- 19 (history's write issue stuck at 1) survived in release 1.1 too.

The locked top-level bench cannot change in this release, so a bench of the
partition at its ports was written from the specification and the interface
(tb/unit/dce_channel_ports_tb.sv, by a helper that did not write the RTL)
and listed as an ``[[extra_bench]]`` of the partition. Its four runs check
that ch_idle is low while anything is in flight and rises within 32 cycles
of draining, that hs_ack never toggles without a request across each reset,
quarters in rotated order with gaps, and the copy rate over 960 lines of
history copies. Each survivor was applied by hand to a copy of the RTL and
fails it (10 and 12: ch_idle still low 32 cycles after draining; 15: hs_ack
toggled with no request; 19 and 20: the copy rate, 7,688 and 7,742 cycles
against 7,684). Mutant 19 is caught by 4 cycles only. The sign-off command
does not count an extra bench at a release, so the partition's release bar
still rests on the locked bench's 25 of 30.

The partition was then run whole again with the port bench, on the same
layout, and ended:

.. code-block:: text

   signoff run signoff/dce_channel.toml -j 8 --record

   PASS  mutants      2 of 2 items passed, 3131 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN dce_channel (not signed off): 27 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

The same bench found that a chunk of matches of exactly 8 bytes from
history with no literals runs at 7.946 bytes a cycle (7,732 cycles for 960
lines), where specification 2.4 had claimed the full rate for every stream
of sequences of 8 bytes or more. The specification now states the measured
rate; which of its conditions such a stream breaks was not traced.

5. Top sign-off
===============

.. code-block:: text

   signoff run signoff/dce_top.toml -j 8 --record

   PASS  slack        42 of 42 items passed, 615 s
   FAIL  power        6 of 7 items passed, 1464 s
           fail pending/*: nothing fails under the pending row dce_top:power: remove the row
   FAIL  gatesim      24 of 25 items passed, 1795 s
           fail pending/*/test=workload: nothing fails under the pending row
           dce_top:gatesim:*/test=workload: remove the row
   FAIL  ir           2 of 3 items passed, 2327 s
           drop/VDD 1.8916 % (at most 2), drop/VSS 1.5859 % (at most 2)
   PASS  mutants      2 of 2 items passed, 3421 s
   PASS  drc          3 of 3 items passed, 4401 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dce_channel: build/signoff/dce_channel/report.json says FAIL
   OPEN  goals        1 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 730 s
   SIGNOFF FAIL dce_top (not signed off): 25 passed; failed: gatesim, power, ir,
     levels; open: goals

The gate-level workload, the power check and the drop now pass at the top:
each of the three fails only on its pending row, which the run tells to
remove, since nothing fails under it. The rows were removed, and the three
checks and levels were run again once the partition's second run had ended:

.. code-block:: text

   signoff run signoff/dce_top.toml -j 6 --only gatesim,power,ir --out build/so_top_recheck
   PASS  gatesim      24 of 24 items passed, 612 s
   PASS  power        6 of 6 items passed, 908 s
   PASS  ir           2 of 2 items passed, 1934 s
   signoff run signoff/dce_top.toml --only levels --out build/so_top_levels
   OPEN  levels       0 of 1 items passed, 28 s
           fail dce_channel: build/signoff/dce_channel/report.json says OPEN [open: listed at the block's level]

The gate-level and power checks of this run ran beside the partition's
second whole run. The figures of the whole run are listed below.

================================= ============== ==============
Figure                            Release 1.1    Run 119
================================= ============== ==============
die (um)                          475.092 x      482.166 x
                                  366.660        372.060
synthesized cells                 19,203         20,038
setup slack, SS                   +64.3 ps       +39.2 ps
hold slack                        +15.9 ps       +2.7 ps (shift,
                                                 FF)
static drop, VDD / VSS            not made       1.89% / 1.59%
mutants, all / control            27 of 30 /     28 of 30 /
                                  19 of 20       19 of 20
coverage, lines / branches        99.69 / 99.34% 99.69 / 99.35%
project faults                    6 of 6         6 of 6
gatesim, power, ir                fail           pass
================================= ============== ==============

6. Own scripts
==============

The project's own scripts ran on the same layouts, each as its make target.

================================= =============================================
Script                            Result
================================= =============================================
scan shift                        4 chains of the partition, 20 of the top with
                                  the partitions' netlists, 0 failing
four-state simulation             RTL, and RTL top with netlist partitions,
                                  0 errors
flat timing                       setup +17.61 ps at SS; hold +9.05 ps at FF in
                                  functional mode, -36.13 ps at FF in shift
                                  mode (fail)
clock insertion and skew          559.9 / 476.6 ps at SS; skew 77.0 ps across,
                                  35.4 ps in the top, 53.7 ps in a partition;
                                  regional gates within 23.6 / 18.5 ps at SS,
                                  25.2 ps for clk_core at FF (fail)
trunk report                      clk_core gates 267.5 to 291.0 ps (budget
                                  260), ports 299.1 to 322.6 ps (budget 290)
                                  (fail); clk_pcie within its budgets
utilisation, channels             54.7% and 52.1% placed; channels 10.10 um
idle power                        engine 2.86% (2.377 of 83.222 mW); top's own
                                  cells 17.89% (1.962 of 10.966 mW), target
                                  0.15 reported, not met
clock-path slew                   partition 72.9 ps; top 120.0 ps at SS and
                                  111.2 ps at FF on clk_core_west_1_buffer/A
                                  (fail)
gate-level bench in the simulator pass on the top's two netlists
static drop of the top            1.72% / 1.73% (at most 2%), without the
                                  partitions' current
================================= =============================================

The four misses have one cause. The clk_core trunk reaches the regional
gates about 26 ps later on the east side and 49 ps later on the west side
than at release 1.1. Part of it is the longer partition pitch, but most of
it is the route: the trunk's wide wires run in the wires into the
partitions' pins and are drawn jogged between M5 and M6, partly at the least
width (the router reports 56 um of rule wire written as taper). The west
line, 112 um from the centre buffer to the west node, ends at 120 ps of
slew. The partitions' clock ports then arrive late, and in shift mode,
where every clock is scan_clk, the top's register block launches into the
partitions' plain registers 36 ps too early for hold at FF. signoff/pending
lists the four as own-script misses.

A trial without the M6 strip, in a scratch clone, kept the trunk next to
the partitions' edges as before, and its route stopped with one clk_core
trunk wire on M7 after three reroutes. It was not taken further.

7. Rebuild
==========

Both layouts were rebuilt from a clean clone of the committed flow (commit
b3eb2d6) with build/ empty: the partition's final DEF
and LEF and the top's final DEF and GDS came out byte for byte the same
(md5 7ec878a5..., 6ee39c01..., 416052db..., ebccc6f8...). Two make runs of
the top had overlapped in build/dce_top during the trials, so its route log
of that run is mixed; the clean rebuild shows that the layout signed off is
the committed flow's.

8. Outcome and what was not run
===============================

- The egress's missed cycle is gone from the design, and with it the top's
  gatesim, power and ir failures.
- Neither level is signed off. The partition ends SIGNOFF OPEN on its
  die-area goal. The top passes every check but its die-area goal and
  levels, both open. At a release the partition's mutants would also fail,
  since only the locked bench counts there (25 of 30), and the top's trunk
  misses four own-script targets. The locked goals were fixed
  at the 1.0 freeze for RTL that misses the throughput; at the
  specification's starting utilisation the present RTL needs the outlines
  above.
- Not run: a release run, ``make handoff`` and its read-back on these
  layouts, the views' scan_out bound, and the models (``make model``).

