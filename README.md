# IZOLA-DCE read engine

The read engine is the compressed peer-to-peer read path of a storage-to-GPU
decompression ASIC in ASAP7. SSDs post compressed chunks into its window on a
512-bit AXI4 slave in any offset order. A reorder buffer of 16 two-clock macros
puts each stream's lines back in order, four hardened channel partitions
decompress them at 8 bytes per core cycle each (LZ4-style sequences, a
recent-output register per stream and four history macros per partition), and
the output goes straight into GPU memory on a 512-bit AXI4 master, one line per
clk_pcie cycle. The core clock runs at 1.0 GHz.

![Routed top: cells by unit, clock trunks on M5 and M6 below the four partitions (layout of commit 3f9e3b4)](runs/dce_top_routed.png)

The design is specified in doc/: the specification (structure, clocking,
floorplan and the budgets derived there), the interface (every port, register
and outcome), the integration notes and the design review table. The tools
that the flow uses, their versions and the step that each runs are listed in
tools/README.rst. Sign-off is the installed `signoff` command, which the
project needs; only its SIGNOFF PASS counts as signed off.

## Status

The design is not signed off. The partition passes the whole sign-off run
(SIGNOFF PASS, run 025, layout of commit f55b90f). The top is routed to GDS
and views. Its whole run (run 070, layout of commit cf36c6f) failed
electrical and IR drop and passed the 27 other checks, DRC and LVS among
them. The ECO stage that followed (run 066) clears electrical on the layout
of commit 9b460fc, which has not had a whole run yet; its own-script figures
are given below (run 080). The RTL is frozen at commit 012cfff (runs/090).
Figures name the run or record that gave them; records are in runs/, the run
table in runs/runs.csv and the misses in signoff/pending.

The targets and the measured results are listed below.

| Target | Measured | Status | Source |
|---|---|---|---|
| Throughput 32.0 bytes a core cycle (four channels) | 32.000, no idle egress cycle in the window | met, for sequences of at least 8 output bytes | bench `test=workload`, runs/030 |
| Testbench, coverage 90% of lines and branches | bench items 16 of 16 at the partition, 18 of 18 at the top; lines 99.78% / 99.68%, branches 99.30% / 99.33% | met | `make ci`, runs/090 |
| Mutants: 85% of 30, 70% of 20 in control logic | 26 of 30, 19 of 20 | met, no margin | runs/040 |
| Window protocol, Murphi models | both pass; every rule switched off gives a counterexample | met | `make model` |
| Whole sign-off, partition, both modes | SIGNOFF PASS: setup +37.2 ps at SS, hold +9.2 ps at FF, clock pin slew 26.8 ps | met | runs/025 |
| Whole sign-off, top, both modes | 27 checks pass, DRC and LVS among them; electrical (test-input slew, cleared by the ECO stage) and IR drop fail | open | runs/070, runs/066 |
| Setup at SS with OCV, hold at SS and FF (flat, both modes) | setup +30.7 ps, hold +10.7 ps | met | runs/080 |
| Insertion at most 600 ps, clk_core and clk_pcie | 508.2 ps and 468.0 ps at SS | met | runs/080 |
| Skew 100 ps across the hierarchy, 80 ps within a level | clk_core 129.8 ps across, 95.5 ps in the top, 51.0 ps in each partition; clk_pcie 25.2 ps | not met | runs/080 |
| Regional gates within 25 ps of one another | 4.4 ps (clk_core), 3.8 ps (clk_pcie) | met | runs/080 |
| Partition-internal insertion 300 ps, equal in all placements | 233.1 ps, within 0.1 ps | met | runs/080 |
| Gate enables close setup with no multicycle exception | no multicycle path in either level's constraints; sign-off slack passes | met | runs/025, runs/070 |
| Regional gate and partition port budgets of the plan (225 ps, 270 ps) | gates 238.6 to 245.9 ps, ports 261.7 to 275.1 ps | over | runs/080 |
| Idle power at most 15% of full load, standard cells | engine 8.00%, partition 0.55%; the top's own cells 46.3% | met for the engine, not for the top alone | runs/080 |
| SLVT at most 28% of cells | partition 6.5%, top 9.2% | met | runs/080 |
| Utilisation 53% partition, 52% top; channels 12 um or less | 53.4%, 52.9% placed; 3.02 um | met | runs/080 |
| Static IR drop 3% per rail (1% partition, 2% top) | partition within its 1%; top 3.42% (VDD) and 3.15% (VSS) at the reorder macros | not met at the top | runs/025, runs/070 |
| Scan: chains stitched, shift through every chain | 4 chains a partition, 20 at the top; 0 mismatches | met | runs/080 |
| Top routing M1 to M7, every third M7 track reserved, no clock on M7 | 0 router markers, 0 wire on 2,475 reserved tracks, 2 overflowing edges at global route | met | runs/062, runs/065 |
| Partition cells, planned 26,000 | 43,168 synthesized, 48,266 routed | over the plan | runs/025, runs/080 |
| Top's own cells, planned 15,000 | 19,008 synthesized, 48,759 routed | over the plan | runs/064, runs/080 |

Closed: the specification, interface and review table; the reference model
and its cases; the RTL, frozen; the testbench with coverage in CI; the
partition from RTL to GDS and views with a passing whole sign-off; the top to
GDS and views; the project's own scan, four-state, flat timing, clock, power,
cell-mix and utilisation scripts, which `make signoff` runs. Open: the top's
sign-off misses (IR drop, and a whole run on the layout after the ECO stage),
the skew across the hierarchy and among the top's sinks, the trunk budgets,
the top's idle power, unbalanced scan chains (7 flops on each partition's
clk_pcie chain against about 3,330 on the others, no lockup latches) and the
cell counts, which exceed the plan's estimates. `make signoff` has not yet
run end to end from a clean checkout; its parts were run one by one (runs
025, 070 and 080). GDS is now streamed without dates, so the partition's GDS
differs in its header from the one that run 025 judged, and the top's levels
check needs a new whole run of the partition.

## Test command

    make ci

It runs the reference model's tests and the case check, `signoff run --only
lock,design,bench,coverage` at both levels with the mutants at the top, the
flow through global placement of the partition with its constraint and
supply checks, equivalence of that netlist with the RTL, the floorplan and
scan check, and `signoff run --early` on both levels. `.ci/run` installs what
these use and calls it. In a clean clone with an empty HOME it passed in 24
minutes on this machine, with other runs beside it, against an aim of 20.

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
