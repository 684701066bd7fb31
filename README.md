# IZOLA-DCE read engine

The read engine is the compressed peer-to-peer read path of a storage-to-GPU
decompression ASIC in ASAP7. SSDs post compressed chunks into its window on a
512-bit AXI4 slave in any offset order. A reorder buffer of 16 two-clock macros
puts each stream's lines back in order, four hardened channel partitions
decompress them at 8 bytes per core cycle each (LZ4-style sequences, a
recent-output register per stream and four history macros per partition), and
the output goes straight into GPU memory on a 512-bit AXI4 master, one line per
clk_pcie cycle. The core clock runs at 1.0 GHz.

![Routed top: cells by unit, clock trunks on M5 and M6 below the four partitions (the layout of the status below)](runs/dce_top_routed.png)

The design is specified in doc/: the specification (structure, clocking,
floorplan and the budgets derived there), the interface (every port, register
and outcome), the integration notes and the design review table. The tools
that the flow uses, their versions and the step that each runs are listed in
tools/README.rst. Sign-off is the installed `signoff` command, which the
project needs; only its SIGNOFF PASS counts as signed off.

## Status

The design is not signed off. This status holds at the commit that adds
runs/075.

The partition passes the whole sign-off run (SIGNOFF PASS, run 028) on the
layout of commit 9b0338a, which every later commit rebuilds byte for byte
(GDS md5 ad097faac7c4...): setup +29.4 ps at SS, hold +9.4 ps at FF, static
drop 0.34% on VDD and 0.35% on VSS against its 1% share.

The top was laid out again with a denser grid (M5 and M6 straps every 2.7
um, M5 straps 0.216 um wide, M8 and M9 at 2.0 um), the VSS bumps in the rows of the
VDD bumps, no crosstalk repair and the kit's hold cells. Its static drop is
now 1.935% on VDD and 1.689% on VSS against the top's 2% share (run 072),
and it has 34,660 cells of its own instead of 50,066 (run 073). It routes
with setup +13.3 ps at SS, hold +17.7 ps at FF and no router marker. The
whole sign-off run of the layout of commit 874a8f6, with M5 straps of 0.12
um, failed structure, crossings, electrical and IR drop (VDD 2.11%), and
passed the other 26 checks, DRC, LVS, slack, equivalence, gatesim, bench,
mutants and the six project faults among them (run 075). The present layout fails the same structure, crossings and
electrical items in a run of those checks and passes slack. The project's
own scripts on it (run 074) pass except two: the routed clk_core trunk misses
the specification's split (gates 271.6 ps against 260, ports 301.6 ps
against 290, with insertion 535.1 ps within 600), and flat timing reads
-5.6 ps of hold at FF in shift mode inside the partitions. The RTL is
frozen at commit 012cfff (runs/090). Records are in runs/, the run table in
runs/runs.csv and the misses in signoff/pending.

The targets and the measured results are listed below.

| Target | Measured | Status | Source |
|---|---|---|---|
| Throughput 32.0 bytes a core cycle (four channels) | 32.000, no idle egress cycle in the window | met, for sequences of at least 8 output bytes | bench `test=workload`, runs/030 |
| Testbench, coverage 90% of lines and branches | bench items 16 of 16 at the partition, 18 of 18 at the top; lines 99.78% / 99.68%, branches 99.30% / 99.33% | met | `make ci`, runs/041 |
| Mutants: 85% of 30, 70% of 20 in control logic | 26 of 30, 19 of 20; mutants 22 and 23 caught only by the project's own gate count | met, no margin | runs/040, runs/041 |
| Project faults of the design review | 6 of 6 caught by the top bench (R2/R15, R3, R6, R17, R19) | met | runs/041, run 075 |
| Window protocol, Murphi models | both pass; every rule switched off gives a counterexample | met | `make model` |
| Whole sign-off, partition, both modes | SIGNOFF PASS: setup +29.4 ps at SS, hold +9.4 ps at FF | met | runs/028 |
| Whole sign-off, top, both modes | layout of 874a8f6: SIGNOFF FAIL, 26 checks pass (DRC, LVS, slack, equivalence, gatesim, bench, mutants, faults); structure (one undriven pin), crossings (a lockup latch after a synchroniser), electrical (slew) and IR fail | open | runs/075 |
| Static IR drop 3% per rail (1% partition, 2% top) | partition 0.34% / 0.35%; top 1.935% / 1.689% (VDD / VSS), fed at the bump array | met | runs/028, runs/072 |
| Setup at SS with OCV, hold at SS and FF (flat, both modes) | setup +15.7 ps; hold +9.7 ps in func mode, -5.6 ps in shift mode at FF | not met in shift mode | runs/074 |
| Insertion at most 600 ps, clk_core and clk_pcie | 535.1 ps and 489.4 ps at SS | met | runs/074 |
| Skew 100 ps across the hierarchy, 80 ps within a level | 74.7 ps across; 24.2 ps in the top, 51.6 ps in each partition | met | runs/074 |
| Regional gates within 25 ps of one another | 13.1 ps (clk_core), 10.9 ps (clk_pcie) at SS | met | runs/074 |
| Partition-internal insertion 300 ps at most, equal in all four placements | the four within 0.3 ps (clk_pcie 207.8 ps) | met | runs/074 |
| Trunk split of the specification (gates 260 ps, ports 290 ps, partition tree 280 ps) | clk_core gates up to 271.6 ps, ports up to 301.6 ps; clk_pcie within | not met | runs/073, runs/074 |
| Idle power of the engine's standard cells at most 15% of full load | 8.15% | met | runs/074 |
| SLVT at most 28% of cells | partition 9.6%, top 2.9% | met | runs/074 |
| Utilisation 53% partition, 52% top; channels 12 um or less | 53.5%, 52.2% placed; 3.02 um | met | runs/074 |
| Scan: chains balanced, lockup latches, shift through every chain | partition 2,501/2,501/2,500/2,500 with one latch; top's own four 1,115/1,115/1,115/1,114 with two latches; shift passes through all 24 chains | met | runs/027, runs/074 |
| Top routing M1 to M7, every third M7 track reserved, no clock on M7 | 0 router markers, 0 wire on the reserved tracks | met | runs/062, runs/073 |
| Planned size of the specification (43,000 partition, 19,000 top) | 43,168 and 19,008 synthesized; 47,873 and 34,660 placed and routed | met at synthesis | runs/001, runs/073 |

Closed: the specification, interface and review table; the reference model
and its cases; the RTL, frozen; the testbench with coverage in CI, the
regional-gate count and the project faults; the partition from RTL to GDS
and views, signed off; the top to GDS and views, with its static drop,
skew, insertion and cell count closed; the project's own scripts, which
`make signoff` runs; the hand-off views with their read-back (`make
handoff`, runs/091) and the integration notes.

Open: the top's structure, crossings and electrical items, all from the
scan stitch and its repair (signoff/pending); a whole run of the present
top; the clk_core trunk split; the shift-mode hold in flat
timing; `make signoff` end to end from a clean checkout; release 1.0.

Known weaknesses: the top's own cells idle at 51.6% of their full load (the
engine meets its target at 8.15%), because the scan clock multiplexer at the
root of every top clock keeps synthesis from inferring clock gates (run
082); hand-placed gates would bring it to about 30%. The top's twenty scan
chains cannot be equal: the sixteen through the hardened partitions hold
2,500 or 2,501 flops each, and the top has 4,459 flops of its own for its
four. The mutant score meets its bar with no margin, and mutants 22 and 23
(a regional gate held open) are caught only by the project's own gate
count, since sign-off refuses a bench that binds into the design. The top's
global routing is close to capacity just below the partitions' clock
ports, where a small change of the netlist has moved the overflow after
repair from 12 to 1,798 gcell edges (run 075). The reorder macros' power in
sign-off is the model's own 3.55 mW plus the specification's 1.0 mW, so
the drop figures are for 4.55 mW a macro.

## Test command

    make ci

It runs the reference model's tests and the case check, then two lanes side
by side: `signoff run --only lock,design,bench,coverage,mutants` at the top,
and the flow through global placement of the partition with its constraint,
supply, floorplan and scan checks, equivalence of that netlist with the RTL,
`signoff run --early` on both levels and `signoff run --only
lock,design,bench,coverage` at the partition. `.ci/run` installs what these
use and calls it. In a clean clone of commit d2f5657 with an empty HOME it
passed in 16 minutes 57 seconds on this machine, beside a whole sign-off
run of the top.

Other targets: `make signoff` builds both levels to GDS and views, runs the
sign-off command at the partition and then at the top, and runs the project's
own scripts (`scan-shift`, `four-state`, `layout-figures`, `power`); it fails
unless both levels pass. `make model` runs the two Murphi models of the window
protocol (outside CI), `make bench` runs every testbench run in Verilator and
in the simulator, `make gds-channel views-channel gds-top views-top` build
the layouts and views, `make handoff` collects the hand-off views of both
levels (GDS, netlist, LEF, Liberty and SPEF at each corner, the constraints
of both modes and the trunk report) in build/handoff, and `make pictures`
draws the layouts.
