# IZOLA-DCE read engine

The read engine is the compressed peer-to-peer read path of a storage-to-GPU
decompression ASIC in ASAP7. SSDs post compressed chunks into its window on a
512-bit AXI4 slave in any offset order. A reorder buffer of 16 two-clock macros
puts each stream's lines back in order, four hardened channel partitions
decompress them at 8 bytes per core cycle each (LZ4-style sequences, a
recent-output register per stream and four history macros per partition), and
the output goes straight into GPU memory on a 512-bit AXI4 master, one line per
clk_pcie cycle. The core clock runs at 1.0 GHz.

![Routed top: cells by unit, clock trunks on M5 and M6 below the four partitions (run 112, rebuilt byte for byte by the release run 117)](runs/dce_top_routed.png)

The design is specified in doc/: the specification (structure, clocking,
floorplan and the budgets derived there), the interface (every port, register
and outcome), the integration notes and the design review table. The tools
that the flow uses, their versions and the step that each runs are listed in
tools/README.rst. Sign-off is the installed `signoff` command, which the
project needs; only its SIGNOFF PASS counts as signed off.

## Status

Release 1.1 is commit cec61df. It adds clock gates to the top's own logic,
a clock-path slew limit with its own check and standalone hand-off
constraints, and removes the partition's last loadless cells. Its release
run, `make signoff SIGNOFF_FLAGS=--release` in a clean clone with build/
empty, took 2 hours 34 minutes (run 117). The partition passes (SIGNOFF
PASS, 29 checks). The top ends SIGNOFF FAIL with 28 checks passed and
gatesim, power and ir failed, and every one of the project's own scripts
passes. Only SIGNOFF PASS is signed off, so release 1.1 is not signed off at
the top, and the target reports 'not signed off: dce_top'.

The top's three failures have one cause. Sign-off runs each bench test on
both netlists from three random starts and from all ones, which reseed the
bench's random numbers, and in Verilator the gated netlist also orders the
bench's drivers differently from the RTL (run 116). So the netlists meet
other write orders than the RTL, and under each of them the egress misses
one clk_pcie cycle in the throughput window. The RTL of 1.0 and of 1.1 does
the same under 9 of 13 other write orders (`make bench-orders`) and under
8 of 30 seeds in the simulator (`make bench-seeds`). Run 118
traced the missed cycle to two causes in the design (see Known weaknesses
below) and tried nine changes of the RTL in scratch copies. The one that
removes it needs more partition area than the locked outline holds, and
none was adopted. The power and drop checks take their activity from
the failing run. In the simulator, with the bench's own seed, every bench
test passes on both netlists (`make gatesim-top`), and the project's power
and drop scripts stand in (`make power`, `make ir-top`). signoff/pending
lists the three items and the top's idle target.

The figures below are those of the release run (run 117) unless another
run is named. Its layouts are built by the flow of commit 2e7e1da from the
RTL of commit 1afd0c6, where the RTL is frozen again, and came out byte for
byte as those of runs 101 and 112. Commits after cec61df change records,
documents, the unit benches and the bench targets only, and none changes a
layout.

Release 1.0 is commit 4acfd70 (tag v1.0), which passed the release run at
both levels (runs/100). It stays buildable: `git checkout 4acfd70`, then
`make signoff`.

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

The top's own cells miss release 1.1's 15% idle target at 17.74% after three
attempts (runs 111 to 113), and signoff/pending lists it. The 522
synchroniser bits with their leaf trees, the trunks to the regional gates
and the reorder write clocks alone take 14% of the full load (run 113).

The targets and the measured results are listed below.

| Target | Measured | Status | Source |
|---|---|---|---|
| Top's own cells idle at most 15% of their full load (release 1.1) | 17.74%: 1.893 mW idle of 10.671 mW (1.0: 52.05%, 6.357 of 12.213 mW) | missed, listed | runs/112, runs/113, runs/117 |
| Engine idle below 1.0's 8.21%, and at most 15% (specification) | 2.94%: 2.384 mW of 81.183 mW (one partition 0.123 of 17.628 mW) | met | runs/117 |
| Top's own full load at most 2% above 1.0's | 10.671 mW against 12.213 mW (-12.6%) | met | runs/117 |
| Throughput 32.0 bytes a core cycle (four channels) | 32.000 in the workload's window; 31.973 to 31.976 under 9 of 13 other write orders (one isolated egress cycle, release 1.0 alike) | met for the bench's write order, missed under others (listed) | bench `test=workload`, runs/112; `make bench-orders`, runs/116, runs/118 |
| Whole sign-off, partition, both modes | SIGNOFF PASS, 29 checks in the release run: setup +38.5 ps at SS, hold +8.9 ps | met | runs/117 |
| Whole sign-off, top, both modes | SIGNOFF FAIL, 28 checks passed in the release run; gatesim, power and ir fail on the egress's missed cycle under Verilator's write order (listed); setup +64.3 ps at SS, hold +15.9 ps | missed, listed | runs/117, runs/116 |
| Testbench, coverage 90% of lines and branches | bench 16 of 16 and 18 of 18; lines 99.78% / 99.69%, branches 99.30% / 99.34% | met | runs/117 |
| Mutants: 85% of 30, 70% of 20 in control logic | partition 29 of 30, 20 of 20; top 27 of 30, 19 of 20 | met | runs/117 |
| Static IR drop 3% per rail (1% partition, 2% top) | partition 0.43% / 0.35%; top not made by sign-off (its activity run fails, listed), 1.72% / 1.74% by `make ir-top` without the partitions' current (1.0: 1.93% / 1.69%) | met at the partition; open at the top | runs/117 |
| Setup at SS with OCV, hold at SS and FF (flat, both modes) | setup +28.0 ps; hold +9.45 ps at FF in both modes | met | runs/117 |
| Every gate enable closes setup at SS, no multicycle exception | within the setup slack above; no multicycle path in the constraints | met | runs/117 |
| Insertion at most 600 ps, clk_core and clk_pcie | 507.3 ps and 480.2 ps at SS | met | runs/117 |
| Skew 100 ps across the hierarchy, 80 ps within a level, every flop and macro pin | 58.9 ps across; 22.9 ps in the top, 54.0 ps in each partition | met | runs/117 |
| Regional gates within 25 ps of one another | 7.3 ps (clk_core), 2.8 ps (clk_pcie) at SS | met | runs/117 |
| Partition-internal insertion 300 ps at most, equal in all four placements | 235.8 ps (clk_core), the four within 0.2 ps | met | runs/117 |
| Trunk split (gates 260 ps, ports 290 ps, partition tree 280 ps) | clk_core gates up to 241.9 ps, ports up to 271.7 ps; clk_pcie 232.6 and 255.7 ps | met | runs/117 |
| Clock-path slew at most 100 ps, both levels, both modes, SS and FF | partition 73.3 ps, top 77.1 ps at SS | met | runs/117 |
| SLVT at most 28% of cells | partition 10.7%, top 3.7% | met | runs/117 |
| Utilisation 53% partition, 52% top; channels 12 um or less | 53.5%, 52.1% placed; 3.02 um | met | runs/117 |
| Scan: shift through every chain, each leaf gate opened by scan_en | shift passes through all 20 chains of the top's netlist with the partitions | met | runs/117 |
| Four-state simulation | passes | met | runs/117 |
| Top routing M1 to M7, every third M7 track reserved, no clock on M7 | 0 router markers; 2,475 reserved tracks open | met | runs/117 |

Closed: items a to e of release 1.1 (standalone constraints, the partition's
loadless cells, run records with relative commands, the review's wording,
the clock-path slew limit); the leaf gates with their review, proofs and
layout; the release run (run 117). Open: the top's own 15% target, and the
top's gatesim, power and ir checks, which fail on the egress's missed cycle
(signoff/pending, run 116); until that cycle is removed from the design, a
whole top run ends SIGNOFF FAIL in a release run and SIGNOFF OPEN in any
other.

Known weaknesses: the top's own idle ratio (above). After start-up the
egress misses an isolated clk_pcie cycle once or twice a run, at times that
follow the write order; the four channels produce exactly the egress rate,
so the cycle is not made up. The workload's window misses none under the
bench's own write order and one under 9 of 13 other orders (`make
bench-orders`, which fails), on the RTL of 1.0 and 1.1 alike. Two events
cause it (run 118): a chunk's last line reaches its FIFO two cycles off the
channel's beat while it waits for the CRC, and at a switch between a
channel's streams the copy engine waits three to six cycles for the new
stream's second input line. A trial with a second input line for each
stream and a two-cycle wait for every held line removed the miss under all
13 orders and 30 simulator seeds, but adds 4.2% to the partition's cells,
and the partition's locked die-area goal is 3 um2 above its outline, so it
was not adopted. The
mutant score of the top meets its bar with little or no margin. The func
views still bound scan_out's functional path by construction (scan_out[10]
misses its 1,000 ps bound by 139.3 ps, since the arc holds the insertion).
In shift mode the views read the scan_out ports up to 63 ps pessimistic
against flat timing. A reset's asynchronous assertion can reach a closed
leaf gate's latch at its clock edge; the registers behind a closed gate hold
data equal to their output, so a runt edge reloads what they hold (review
R21). The reorder macros' power in sign-off is the model's own 3.55 mW plus
the specification's 1.0 mW.

## Test command

    make ci

It runs the reference model's tests and the case check, then two lanes side
by side: `signoff run --only lock,design,bench,coverage,mutants` at the top,
and the flow through global placement of the partition with its constraint,
supply, floorplan and scan checks, equivalence of that netlist with the RTL,
the proofs of the gated top units against release 1.0 (`make equiv-units`),
`signoff run --early` on both levels and `signoff run --only
lock,design,bench,coverage` at the partition. `.ci/run` installs what these
use and calls it. In a clean clone of the release commit 4acfd70 with an
empty HOME it passed in 14 minutes 56 seconds on this machine, in a
clean clone of commit b91ac01 (release 1.1's work, with the unit proofs) in
16 minutes 15 seconds, and in a clean clone of commit e23921a (after release
1.1's release run) in 15 minutes 29 seconds.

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
simulator (both listed misses), `make bench-units` runs every
unit bench under tb/unit, and `make pictures` draws the
layouts.
