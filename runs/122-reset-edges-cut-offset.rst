.. ============================================================================
.. 122-reset-edges-cut-offset.rst
.. Resets at clock edges and code 9 for cut-off matches
.. ============================================================================

=====================================================
122 Resets at clock edges and code 9 for cut matches
=====================================================

1. Run
======

Three defects of commit 3a5a6ca were repaired in the RTL, each with a unit
test that fails before the repair and passes after it, and both levels were
laid out again from synthesis. The build folder of this machine was empty,
so every stage ran from the committed files.

2. Causes
=========

The reset synchronisers cleared asynchronously, so every synchronised reset
fell at the pin's time, between edges of its clock. Two uses of such a
reset could not be closed by static timing:

- The register block reads rst_fab_hs_n as a branch condition of its
  transfer state, which only fab_rst_n resets. A core or pcie reset falling
  just before a clk_fab edge could load the three state bits from different
  values of the term: IDLE with ahb_hreadyout low stalls the bus until
  fab_rst_n, and 3'b101 ends the access OKAY where ERROR is due.
- The AXI slave drives s_axi_awready and s_axi_wready with rst_pcie_n, whose
  core term fell at the core_rst_n pin's time. The handshakes formed from
  them load the address queue and the response state, which only
  rst_pcie_link_n resets, so one edge could take a beat or an address in
  some registers and not in others, and the master could see it taken.

The parser gave code 10 at the end of a body that cut off a match after its
offset (a match nibble of 15 with the offset as the last bytes, or
extension bytes past C) without handing the offset to the copy engine's
check stage, which alone applies code 9.

3. Repairs
==========

- The reset synchroniser has no asynchronous clear, so every synchronised
  reset of every domain is asserted and released at edges of its own
  clock. A reset now reaches its port rules within three cycles of the
  port's clock, or four where the pin falls in an edge's setup window
  (interface, section 2; two before), and the minimum reset
  length of 32 ns keeps 17 ns to spare (specification, section 3.5).
- A core or pcie reset now reaches the channels a few clk_core cycles
  before the register block sees it on clk_fab. A channel clearing its read
  value in that time could change it while the register block takes an
  acknowledge sent just before the reset, so the read value (hs_rdata) has
  no reset. This was found by reasoning on the crossing, after the first
  repair, and no bench exercises it.
- The RTL assertions start with the first reset, since the resets now take
  two edges to assert after power-up. Without this, 5 of 16 seeds of the
  top bench's idle run from random start values in Verilator stopped on an
  assertion in the first two cycles, and four-state runs in the simulator
  reported failed assertions while the resets were still unknown.
- END carries the offset of a cut-off match, and the check stage gives
  code 9 for it when the offset lies beyond the valid history, after any
  error that it already found. Code 8 stays with the parser (specification,
  section 2.3).

4. Tests
========

Each test was run on the RTL of commit 3a5a6ca and on the repaired RTL.
The two reset benches model a split capture: a shadow copy of the unit sees
the reset term 80 to 100 ps late, and where the term changed between edges
the registers of the state are loaded with a mix of both copies' values. A
term that changes at a clock edge is taken whole.

=============================== ================================ ===========
Bench (tb/unit)                 Commit 3a5a6ca                   Repaired
=============================== ================================ ===========
dce_regs_reset_tb               16 errors in 10 cases: a stalled pass, 0 split
                                bus in WAIT, REQUEST and the     edges
                                first write cycle, OKAY where
                                ERROR is due
dce_ingress_reset_tb            27 errors in 7 of 10 cases:      pass, 0 split
                                stale response IDs, a stalled    edges
                                master, a response ring overflow
dce_channel_tb, 15 cut-off      6 errors, ERROR 10 where 9 is    pass, 970
chunks                          due                              lines
=============================== ================================ ===========

Excerpts of the failing runs:

.. code-block:: text

   FAIL core_rst_n in WAIT, state 000: bus stalled, hreadyout low 16 cycles into the access (state 000)
   FAIL core_rst_n in WAIT, state 101: access ended OKAY after 4 wait states where ERROR is due
   FAIL last_count: burst 42 answered ID 0 OKAY, expected ID 13 OKAY at 1609.000 ns
   FAIL middle_refused: stalled, unanswered bursts 1, unsent bursts 0, ready 11 at 4193.001 ns
   stream 0, C = 4, L = 1, offset 424: STREAM_STATUS 001100a0 with ERROR 10, expected ERROR 9

The egress FIFO's unit bench dropped its expected lines at the reset pin.
With the resets at clock edges a line written before the reset may still
leave the FIFO, so the bench now drops them once both sides are in reset;
it then passed 72 runs (24 seeds in each of its three modes).

The top bench passed its 12 runs in Verilator and in the simulator, every
unit bench passed, the workload gave 32.000 bytes a core cycle under all 13
write orders of ``make bench-orders`` and all 30 seeds of ``make
bench-seeds``, the case check matched its 12 cases and the model's tests
passed.

5. Layout
=========

``make gds-top views-top bumps-top`` and ``make gds-channel`` built both
levels from synthesis on commit bb5bbaa in 10 minutes, and the top was laid
out again from its floorplan on commits a70abe0 and 8cc6f49 after the ECO
changes below. The stages before the ECO ran again on the same inputs,
and the ECO's slew rounds gave the same counts as on the first layout (68
buffers on 12 nets, 134 nets rerouted). Synthesis gave the
partition 46,250 cells with 11,037 registers (run 119: 46,025 and 11,036)
and the top 4,475 registers, of which the 16 synchroniser flops are now
plain flops and take scan. Both routes ended with no DRC marker, and the
top with no clock wire on M7.

6. Top ECO
==========

The top's first layout of this run (commit f10032c) missed two bars of the
sign-off command, and the ECO stage of the flow was extended twice on the
routed database, each change tried on a copy of the routed top before the
top was laid out again from its floorplan.

- Five clk_core-to-clk_pcie crossings from u_channel0 into the egress's
  spare and head registers missed their 1,000 ps bound on the partition's
  views at SS by up to 11.7 ps (35.7 ps in all). Each ended in three or four
  hold cells at the D pin, put there by hold repair before detailed
  routing, while the endpoint's hold slack at FF was 84.6 ps and more. The
  ECO now takes the hold cell next to the D pin off every endpoint under a
  setup target of 20 ps where the hold slack in both modes at both corners
  keeps the hold margin after the cell's delay. It took 39 cells off.
- The sign-off command's slack check (run whole on that layout, stopped
  after it) failed hold in shift mode at FF by 2.1 ps on scan_in[17] into
  u_dispatch.frontier_bin[79]/SI. The scan inputs' delays count from a
  reference register that the command picks on its own timing, 25.9 ps
  later there than in the flow, which read +23.7 ps. The ECO now puts a
  hold cell at the first flop of every chain whose hold slack in shift mode
  at FF is under 45 ps in the flow. It added two.

================================= ====================== ======================
Figure on the partition's views   First layout           Final layout
================================= ====================== ======================
flow, setup at SS                 -11.7 ps, 5 endpoints  +15.1 ps
flow, hold at SS / FF             +36.4 / +14.6 ps       +36.4 / +14.6 ps
sign-off slack, setup / hold      not read (stopped)     +19.97 / +13.27 ps
================================= ====================== ======================

7. Own scripts
==============

The project's own scripts of ``make signoff`` ran on the final layouts
(commit 8cc6f49), each as its make target, and all passed.

================================= ======================= =====================
Script                            Run 120                 Run 122
================================= ======================= =====================
flat setup, SS                    +17.61 ps               +29.17 ps
flat hold, func FF / shift FF     +9.05 / +1.88 ps        +10.02 / +6.26 ps
insertion, clk_core / clk_pcie    511.2 / 490.6 ps        506.5 / 503.1 ps
skew across the hierarchy         56.4 ps                 53.3 ps
skew in the top / a partition     23.7 / 53.7 ps          22.6 / 50.4 ps
trunk, clk_core gates / ports     242.0 / 273.1 ps        240.2 / 270.1 ps
trunk, clk_pcie gates / ports     241.8 / 265.4 ps        238.7 / 262.1 ps
regional gates' spread, SS / FF   2.0 / 0.5 ps clk_core   2.5 / 2.1 ps clk_core,
                                  2.3 / 2.0 ps clk_pcie   1.7 / 0.5 ps clk_pcie
partition-internal insertion      237.3 ps                236.5 ps, four
                                                          placements within 0.2
clock-path slew, partition / top  72.9 / 77.1 ps          72.7 / 82.2 ps
SLVT share, partition / top       6.0 / 7.8%              7.2 / 8.4%
utilisation placed, partition /   54.7 / 52.1%            54.7 / 52.1%
top
scan shift                        24 chains, 0 failing    24 chains, 0 failing
four-state simulation             0 errors                0 errors
gate-level bench, simulator       pass                    pass
static drop of the top            1.71% / 1.73%           1.72% / 1.74%
engine idle                       2.84% (2.359 of         2.84% (2.379 of
                                  82.937 mW)              83.744 mW)
top's own cells idle              18.20% (1.944 of        17.33% (1.942 of
                                  10.681 mW), listed      11.204 mW), listed
================================= ======================= =====================

The figures are at SS with the 5% late derate unless FF is named. Flat
setup and hold are set by the partition's paths; the top's own endpoints
hold +58.1 ps setup at SS and +14.65 / +10.45 ps hold at FF in the two
modes. The worst path across the partition boundary at SS now starts at a
reset synchroniser (u_clock_ctrl.u_core_in_core.stage2 to a channel's
request synchroniser, +116.0 ps), since the resets are timed from flops.

8. Hand-off
===========

``make handoff`` ran on the final layouts and every view was read back. The
top now has 4,475 scan flops (run 120: 4,459, since the 16 synchroniser
flops cleared asynchronously and took no scan) and each partition 11,037.
The integration notes take their figures from this run and from the own
scripts above.

9. Sign-off
===========

Both levels were run whole with ``--record``, as the Makefile's ``signoff``
target runs them, the partition on the layout of commit bb5bbaa and the top
on that of commit 8cc6f49. Neither is signed off: the die-area goals stay
open (listed in signoff/pending), and the top's levels check is open with
the partition.

.. code-block:: text

   signoff run signoff/dce_channel.toml -j 8 --record

   PASS  slack        36 of 36 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 1606 s
           all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1648 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN dce_channel (not signed off): 27 passed; open: goals

   signoff run signoff/dce_top.toml -j 8 --record

   PASS  slack        36 of 36 items passed, 291 s
   PASS  gatesim      24 of 24 items passed, 1202 s
   PASS  ir           2 of 2 items passed, 1443 s
   PASS  mutants      2 of 2 items passed, 2301 s
   PASS  faults       6 of 6 items passed, 583 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN dce_top (not signed off): 28 passed; open: levels, goals

The figures of the whole runs are listed below.

=============================== ====================== ======================
Figure                          Partition              Top
=============================== ====================== ======================
setup at SS                     +36.2 ps (+25.2)       +20.0 ps (+24.7)
hold                            +9.8 ps (+9.0)         +13.3 ps (+16.5)
mutants, all / control          30 of 30 / 20 of 20;   28 of 30 / 19 of 20
                                25 of 30 by the locked
                                bench alone
coverage, lines / branches      99.79 / 99.33%         99.54 / 99.23%
static drop, VDD / VSS          0.35 / 0.32%           1.89 / 1.67%
synthesized cells               46,246                 19,702
die area                        20,700 um2 (listed)    179,375 um2 (listed)
=============================== ====================== ======================

The figures of run 119 (partition) and run 120 (top) are in parentheses.
The top's outline is sized from its synthesized cells and came out 0.054 um
narrower than in run 120 (482.112 x 372.060 um).

10. Not run or not covered
==========================

- No release run (``make signoff SIGNOFF_FLAGS=--release``) was made of this
  commit. It cannot pass while the die-area goals and the partition's
  mutant bar with the locked bench alone (25 of 30 against 85%) stay open.
- The read value of the channel's register handshake lost its reset from
  reasoning on the crossing; no bench shows the race that it removes.
- The reset benches apply hand-picked mixes at one lead time and model no
  metastability of a synchroniser's first stage.
- The simulator's runs of ``make bench-sim`` pass on the bench's verdict
  line alone and do not read the simulator's exit status, so an assertion
  that fails in the simulator does not fail that target. The runs of this
  record were read for failed assertions, and none was found.
- ``make model`` (the Murphi models of the window protocol) was not run,
  since the window protocol did not change.
- The ECO's second round of hold-cell removal read no endpoint under its
  20 ps setup target, while the stage's own report after fill and
  extraction reads +15.1 ps on the views (four crossings between 15.1 and
  19.0 ps). The cause was not traced; the sign-off command reads the worst
  setup path at +20.0 ps.
- The thinnest hold margin at the top is now +13.3 ps in shift mode at FF
  on s_axi_wdata[155] into u_ingress.rob_data[155], an input that is not a
  scan input. The ECO's hold cells cover only the scan inputs, whose budgets
  the sign-off command counts from a reference register up to 46 ps later
  than the flow's mean arrival.

11. Channel rate on new data
============================

The throughput row of the README rested on the workload case alone. A unit
bench (tb/unit/dce_channel_rate_tb.sv) now feeds one channel, with its input
and egress always ready, chunks built from each seed and checked line by
line against the bench's own decode. ``make bench-rate`` ran 200 seeds of
each set on this run's RTL:

.. code-block:: text

   mixed 57-120        200 seeds  least 7.987 (seed 52)  mean 7.9922  greatest 7.996
   mixed 2-4096        200 seeds  least 7.995 (seed 55)  mean 7.9978  greatest 8.000
   mixed 1-40          200 seeds  least 8.000 (seed 1)  mean 8.0000  greatest 8.000
   exact8 80-512       200 seeds  least 7.932 (seed 135)  mean 7.9515  greatest 7.971

'mixed' bodies hold sequences of 0 or 1 literal and 8- to 18-byte matches,
and 'exact8' bodies exact 8-byte matches from history. The 7.946 of run 119
was one offset sequence of the second kind; the range above replaces it.
Seeds 1 to 20 of each set gave the same figures on the RTL of commit
3a5a6ca, so the repairs of this run do not move them. The throughput is listed as a miss for such
data. The engine's rate at its ports on such data was not measured, since
the top's bench and case generator are locked to the workload case, and
which condition of specification 2.4 the slower streams break was not
traced.

12. Skew of clk_fab
===================

The flat timing sessions collected the clock pins of clk_core and clk_pcie
only. They now collect clk_fab's too, and the clock report holds its skew to
the limits. On the final layouts clk_fab has 178 sinks, all in the top, with
19.1 ps of skew at SS and 16.7 ps at FF (limits 100 ps across and 80 ps in
the top). The check failed on a copy of the arrivals without clk_fab and on
a within-level limit of 18 ps.
