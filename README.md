# IZOLA-DCE read engine

The read engine is the compressed peer-to-peer read path of a storage-to-GPU
decompression ASIC in ASAP7. SSDs post compressed chunks into its window on a
512-bit AXI4 slave in any offset order. A reorder buffer of 16 two-clock macros
puts each stream's lines back in order, four hardened channel partitions
decompress them at 8 bytes per core cycle each (LZ4-style sequences, a
recent-output register per stream and four history macros per partition), and
the output goes straight into GPU memory on a 512-bit AXI4 master, one line per
clk_pcie cycle. The core clock runs at 1.0 GHz.

![Routed top: cells by unit, clock trunks on M5 and M6 below the four partitions (run 122)](runs/dce_top_routed.png)

The design is specified in doc/: the specification (structure, clocking,
floorplan and the budgets derived there), the interface (every port, register
and outcome), the integration notes and the design review table. The tools
that the flow uses, their versions and the step that each runs are listed in
tools/README.rst. Sign-off is the installed `signoff` command, which the
project needs; only its SIGNOFF PASS counts as signed off.

## Status

Release 1.1 is commit cec61df (release run 117): the partition passed, and
the top ended SIGNOFF FAIL on gatesim, power and ir, all from one missed
egress cycle under write orders other than the bench's own. Only SIGNOFF
PASS is signed off, so release 1.1 is not signed off at the top.

Since then, run 119 removed that missed cycle from the design: each channel
holds a second input line for each stream, dispatch may send it, and every
held line waits two cycles before its FIFO write (specification 2.1, 2.3,
2.7 and 2.8, review R33 to R36). The workload gives 32.000 bytes a core
cycle under all 13 write orders of `make bench-orders` and all 30 seeds of
`make bench-seeds` (release 1.1: 9 and 8 of them failed), and at the top the
sign-off command's gatesim, power and ir checks pass. The partition grew by
1,034 registers (5.1% of its synthesized area), so both outlines exceed the
die-area goals that were locked at the 1.0 freeze. signoff/pending lists the
two goals with the figures: at the specification's starting utilisation the
locked outlines no longer hold the RTL that meets the throughput.

Run 122 repaired three defects in the RTL and laid out both levels again:

- Every reset synchroniser now asserts and releases at edges of its own
  clock (specification 3.4). A core or pcie reset falling just before a
  clk_fab or clk_pcie edge could load some registers of the register block's
  transfer state, or of the AXI slave's burst and response state, with the
  reset and others without it, which stalled the AHB-Lite bus or corrupted
  the slave's responses. The port rules of a reset now take effect within
  three cycles of the port's clock, or four where the pin falls in an
  edge's setup window (interface, section 2), and the 32 ns minimum reset
  keeps 17 ns to spare (specification 3.5).
- A match that the body's end cuts off after its offset gives code 9 when
  the offset lies beyond the valid history (code 10 before; interface 7.2).
- Unit benches in tb/unit model each defect and fail on the RTL before the
  repair: dce_regs_reset_tb and dce_ingress_reset_tb split a register's
  capture of the reset term, and dce_channel_tb sends the cut-off chunks
  (runs/122). `make ci` now runs every unit bench.

The figures below are from run 122 on the layouts of commit 8cc6f49 (both
levels laid out in run 122), unless another run is named. The whole runs
ended as follows:

- Partition: SIGNOFF OPEN, with 27 checks passed and the die-area goal
  open (listed). Setup holds by +36.2 ps at SS and hold by +9.8 ps. Mutants
  pass with the partition's port bench, listed as an extra bench (30 of
  30); the locked bench alone catches 25 of 30, and only that counts at a
  release.
- Top: SIGNOFF OPEN, with 28 checks passed, the die-area goal open (listed)
  and levels open with the partition. Setup holds by +20.0 ps at SS and hold
  by +13.3 ps.
- Own scripts: scan shift, four-state simulation, flat timing, clock
  insertion and skew, the trunk report, clock-path slew, power, the
  gate-level bench in the simulator and the top's drop pass all pass. The
  top's own cells miss release 1.1's idle target (17.33% against 15%,
  listed).

Run 121 made the release run of main before run 122, `make signoff
SIGNOFF_FLAGS=--release`, in a clean clone of commit 5cc5580. Both layouts
came out byte for byte as in run 120, and every recorded figure matched
runs/signoff.csv. The partition ended SIGNOFF FAIL on its mutants (25 of 30
with the locked bench alone, bar 85%) and its die-area goal, and the top
SIGNOFF FAIL on its die-area goal and levels; every other check passed (27
and 29), and every own script passed (runs/121). No release run has been
made of run 122's commit.

So main is not signed off and is not a release. Release 1.0 is commit
4acfd70 (tag v1.0), which passed the release run at both levels (runs/100).
It stays buildable: `git checkout 4acfd70`, then `make signoff`.

What changed from 1.0 to 1.1:

- RTL: 17 leaf clock gates in ingress, dispatch, egress and the register
  block, below the scan clock multiplexers, on 3,884 of the top's 4,475
  register bits (specification 3.8, review R20 to R30). Each changed unit is
  proved equal to its 1.0 RTL with scan_en low (`make equiv-units`); the
  bench and its figures are unchanged. Dispatch's data select is held at
  rest while a channel takes nothing (run 112).
- Flow: the top's leaf trees are built from clocks at the roots' drivers, so
  that gated and free registers are balanced; the reorder write clocks share
  a buffer a root; scan_clk has a buffer at its pin; both levels remove
  loadless buffers after legal placement (the partition's 13, run 101);
  `make signoff` runs the sign-off command at 8 jobs.
- Constraints: a 100 ps clock-path slew limit in both modes of both levels
  (specification 3.9), checked on the final layouts by `make clock-slew`,
  since the sign-off command holds clock pins to the data limit (run 102).
- Hand-off: `make handoff` also writes LEVEL_MODE_standalone.sdc, the
  constraints with the sign-off helper's reference pins written out, and
  reads it back without the helper; a chip flow reads that file.

What changed after 1.1 (run 119):

- RTL: the second input line, dispatch's start rules for it and the
  two-cycle held-line wait with its early write. `make equiv-units` proves
  dispatch against 1.0's dispatch with the new start rules applied as a patch
  (tests/equiv), so that the gates and the stated change are proved together.
- Benches: the window unit bench models two lines per stream; a port bench
  of the partition (tb/unit/dce_channel_ports_tb.sv) checks ch_idle, the
  register handshake across resets, rotated quarters and the copy rate.
- Flow: the partition's die is held at 102.222 um wide so that the top's M9
  strap pairs find a gap between partitions; its egress ports stand west and
  its input ports east of the clock ports; the channels between partitions
  carry soft placement blockages; a clock net that steps onto M7 is routed
  again; the ECO buffers a port-driven net at its driver.

What changed in run 120:

- Flow: the top's clock trunks run 40 um (clk_core) and 44 um (clk_pcie)
  below the partitions and are routed ahead of other nets; the clk_fab
  multiplexer stands beside its pin; the M6 strip of run 119 under the
  partitions is gone.
- Bump feed points: only full-height M9 straps carry pads, so both rails
  have 108 pads on the specification's array.

What changed in run 122:

- RTL: the reset synchronisers have no asynchronous clear; the channel's
  read value of the register handshake has no reset, because a reset now
  reaches the channels before the register block; END carries a cut-off
  match's offset, and the copy engine's check stage gives code 9 for it; the
  RTL assertions start with the first reset.
- Benches: the two reset benches and the cut-off chunks of the partition's
  bench; the egress FIFO's unit bench drops its expected lines once both
  sides are in reset; a channel rate bench on new random data (`make
  bench-rate`).
- Own scripts: flat timing and the clock report measure clk_fab's sinks and
  hold its skew to the limits.
- Flow: the top's ECO stage takes hold cells off the D pins of crossings
  under a 20 ps setup target where hold allows, and puts a hold cell at the
  first flop of a scan chain whose hold slack in shift mode at FF is under
  45 ps.

The top's own cells miss release 1.1's 15% idle target at 17.33% (17.74% at
release 1.1) after three attempts (runs 111 to 113), and signoff/pending
lists it. The 522 synchroniser bits with their leaf trees, the trunks to the
regional gates and the reorder write clocks alone take 14% of the full load
(run 113).

The targets and the measured results are listed below.

| Target | Measured | Status | Source |
|---|---|---|---|
| Throughput 32.0 bytes a core cycle (four channels) | 32.000 in the workload's window, under the bench's write order, all 13 other orders and all 30 simulator seeds. On new random data one channel falls short of 8: 7.987 to 7.996 for sequences of 0 or 1 literal and 8- to 18-byte matches at offsets 57 to 120, 7.932 to 7.971 for exact 8-byte matches (200 seeds each, input and egress always ready); the engine's rate at its ports on such data is not measured | met for the workload case; missed on such data, listed | bench `test=workload`, `make bench-orders`, `make bench-seeds`, `make bench-rate`, runs/122 |
| Whole sign-off, partition, both modes | SIGNOFF OPEN: 27 passed, die-area goal open (listed); setup +36.2 ps at SS, hold +9.8 ps | open (outline) | runs/122 |
| Whole sign-off, top, both modes | SIGNOFF OPEN: 28 passed; levels open with the partition; die-area goal open (listed); setup +20.0 ps at SS, hold +13.3 ps | open (outline) | runs/122 |
| Die area as locked (20,060 um2 partition, 174,240 um2 top) | 20,700 um2 (102.222 x 202.500 um) and 179,375 um2 (482.112 x 372.060 um) | missed, listed | runs/119, runs/122 |
| Utilisation 53% partition, 52% top; channels 12 um or less | 54.7%, 52.1% placed (the floorplan check allows two points); 10.10 um | met within two points | runs/122 |
| Top's own cells idle at most 15% of their full load (release 1.1) | 17.33%: 1.942 mW idle of 11.204 mW (1.1: 17.74%; 1.0: 52.05%) | missed, listed | runs/112, runs/113, runs/122 |
| Engine idle below 1.0's 8.21%, and at most 15% (specification) | 2.84%: 2.379 mW of 83.744 mW (one partition 0.109 of 18.135 mW) | met | runs/122 |
| Top's own full load at most 2% above 1.0's | 11.204 mW against 12.213 mW (-8.3%) | met | runs/122 |
| Testbench, coverage 90% of lines and branches | bench 16 of 16 and 18 of 18; lines 99.79% / 99.54%, branches 99.33% / 99.23% | met | runs/122 |
| Mutants: 85% of 30, 70% of 20 in control logic | partition 30 of 30 with its port bench, 25 of 30 with the locked bench alone, which is what binds at a release; 20 of 20; top 28 of 30, 19 of 20 | met; at a release missed at the partition | runs/122 |
| Static IR drop 3% per rail (1% partition, 2% top) | partition 0.35% / 0.32%; top 1.89% / 1.67% by the command, 1.72% / 1.74% by `make ir-top` | met | runs/122 |
| Setup at SS with OCV, hold at SS and FF (flat, both modes) | setup +29.2 ps; hold +10.02 ps at FF in functional mode, +6.26 ps at FF in shift mode | met | runs/122 |
| Every gate enable closes setup at SS, no multicycle exception | within the setup slack above; no multicycle path in the constraints | met | runs/122 |
| Insertion at most 600 ps, clk_core and clk_pcie | 506.5 ps and 503.1 ps at SS | met | runs/122 |
| Skew 100 ps across the hierarchy, 80 ps within a level, every flop and macro pin of each functional clock | clk_core 53.3 ps across, 22.6 ps in the top, 50.4 ps in each partition; clk_pcie 30.5 ps across and in the top; clk_fab 19.1 ps (top only) | met | runs/122 |
| Regional gates within 25 ps of one another | 2.5 ps (clk_core) and 1.7 ps (clk_pcie) at SS; 2.1 and 0.5 ps at FF | met | runs/122 |
| Partition-internal insertion 300 ps at most, equal in all four placements | 236.5 ps (clk_core), the four within 0.2 ps | met | runs/122 |
| Trunk split (gates 260 ps, ports 290 ps, partition tree 280 ps) | clk_core gates up to 240.2 ps, ports up to 270.1 ps; clk_pcie 238.7 and 262.1 ps; partition tree 236.5 ps | met | runs/122 |
| Clock-path slew at most 100 ps, both levels, both modes, SS and FF | partition 72.7 ps; top 82.2 ps at SS | met | runs/122 |
| SLVT at most 28% of cells | partition 7.2%, top 8.4% | met | runs/122 |
| Scan: shift through every chain, each leaf gate opened by scan_en | shift passes through all 20 chains of the top's netlist with the partitions | met | runs/122 |
| Four-state simulation | passes | met | runs/122 |
| Top routing M1 to M7, every third M7 track reserved, no clock on M7 | 0 router markers; no clock wire on M7 | met | runs/122 |

Closed: items a to e of release 1.1 (standalone constraints, the partition's
loadless cells, run records with relative commands, the review's wording,
the clock-path slew limit); the leaf gates with their review, proofs and
layout; the release run of 1.1 (run 117); the egress's missed cycle, with
its specification change, review, RTL, benches and both layouts (run 119),
so that the top's gatesim, power and ir checks pass; the clk_core trunk of
the top layout (run 120); the resets at clock edges and code 9 for cut-off
matches, with their unit benches, both layouts and both whole runs (run
122); the skew of clk_fab, now measured (run 122). Open: the locked
die-area goals, which the outlines of the present RTL exceed; the top's own
15% idle target; the partition's mutant bar with the locked bench alone;
the throughput on data other than the workload case. A release run cannot
pass until the first three close (run 121).

Known weaknesses: the top's own idle ratio (above). The throughput of 32
bytes a core cycle holds for the workload case and not for all data whose
sequences yield at least 8 bytes: on new random data one channel builds
7.987 to 7.996 bytes a cycle for 0 or 1 literal and 8- to 18-byte matches
at offsets 57 to 120, and 7.932 to 7.971 for exact 8-byte matches from
history (specification 2.4, `make bench-rate`); the engine's rate at its
ports on such data is not measured by the project's benches. A chunk whose output ends part-way into a line costs its
channel 8 - k cycles when the egress is saturated (review R35). The
partition's mutant score with the locked bench alone is 25 of 30, and two of
the five survivors are caught by the port bench only by its rate check. The
mutant score of the top meets its bar with little margin. The func views
still bound scan_out's functional path by construction (scan_out[10] misses
its 1,000 ps bound by 232.2 ps when the top's view is read alone at SS,
since the arc holds the insertion; run 122). In shift mode the nine
regional gates, all on scan_clk, lie 17.0 ps apart at SS in the flow's
trunk report; no target applies there (run 122). The reset benches split a
register's capture in hand-picked mixes at one lead time and model no
metastability; the channel's read value lost its reset from reasoning on
the crossing, and no bench shows the race that this removes. `make
bench-sim` judges each run by the bench's verdict line and not by the
simulator's exit status, so a failed assertion in the simulator does not
fail it; its runs in run 122 showed none. The reorder macros' power in
sign-off is the model's own 3.55 mW plus the specification's 1.0 mW. The
hand-off views and the integration notes come from `make handoff` on run
122's layouts.

## Test command

    make ci

It runs the reference model's tests and the case check, then two lanes side
by side: `signoff run --only lock,design,bench,coverage,mutants` at the top,
and the unit benches (`make bench-units`), the flow through global placement of the partition with its constraint,
supply, floorplan and scan checks, equivalence of that netlist with the RTL,
the proofs of the gated top units against release 1.0, dispatch with the
start rules of run 119 applied as a patch (`make equiv-units`),
`signoff run --early` on both levels and `signoff run --only
lock,design,bench,coverage` at the partition. `.ci/run` installs what these
use and calls it. In a clean clone of the release commit 4acfd70 with an
empty HOME it passed in 14 minutes 56 seconds on this machine, in a
clean clone of commit b91ac01 (release 1.1's work, with the unit proofs) in
16 minutes 15 seconds, in a clean clone of commit e23921a (after release
1.1's release run) in 15 minutes 29 seconds, and in a clean clone of commit
1b06592 (run 119) in 20 minutes 36 seconds, beside a whole sign-off run of
the partition, in a clean clone of commit ff76e35 (run 120) in 17
minutes 3 seconds, beside the last part of the top's whole run, and in a
clean clone of commit 71d68a8 (run 122, with the unit benches) in 19
minutes 19 seconds, and in a clean clone of commit 4432758 (with the
channel rate bench) in 19 minutes 59 seconds.

Other targets: `make signoff` builds both levels to GDS and views, runs the
sign-off command at the partition and then at the top, and runs the project's
own scripts (`scan-shift`, `four-state`, `layout-figures`, `power`,
`clock-slew`, `gatesim-top`, `ir-top`); it fails unless both levels pass and every script passes, and
`make signoff SIGNOFF_FLAGS=--release`, from a clean checkout with build/
empty, is the release run. `make model` runs the two Murphi models of the window
protocol (outside CI), `make bench` runs every testbench run in Verilator and
in the simulator, `make gds-channel views-channel gds-top views-top` build
the layouts and views, `make handoff` collects the hand-off views of both
levels (GDS, netlist, LEF, Liberty and SPEF at each corner, the constraints
of both modes, their standalone copies and the trunk report) in
build/handoff, `make bench-duty` counts the edges that every clock gate
passes in the idle and workload runs, `make bench-orders` runs the workload
under 13 other write orders and `make bench-seeds` under 30 seeds in the
simulator, `make bench-units` runs every unit bench under tb/unit (the
partition's port bench among them), and `make pictures` draws the layouts.
