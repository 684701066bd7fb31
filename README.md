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

The design is not signed off. This status holds at commit 5fc7a1a.

The partition passes the whole sign-off run (SIGNOFF PASS, run 028) on the
layout of commit 9b0338a, with balanced scan chains (2,501, 2,501, 2,500 and
2,500 flops, one lockup latch): setup +29.4 ps at SS, hold +9.4 ps at FF,
static drop 0.34% on VDD and 0.35% on VSS against its 1% share. The same
layout is rebuilt byte for byte at the commit below, and passes the scan
shift script.

The top was laid out again at commit 3f9e3b4, with each reorder macro column
under an M9 strap pair and the macros' read clocks level with dispatch. It
routes with setup +92.6 ps at SS, hold +18.5 ps at FF and no router marker
(the flow's figures). Sign-off now feeds the top's static drop at the pads
of a stated bump array instead of over whole M9 straps, and reads 3.84% on
VDD and 5.29% on VSS against the top's 2% share, at the reorder macros (run
071). That layout
has had no whole run; the last one (run 070, layout of cf36c6f) failed
electrical, since cleared by the ECO stage, and IR drop. The project's own
clock, timing and power scripts have not been run on the new layouts of
either level; their figures below are from run 080, on the layouts before.
The RTL is frozen at commit 012cfff (runs/090); one assertion changed since
(commit f32ec68), which synthesis ignores. Records are in runs/, the run
table in runs/runs.csv and the misses in signoff/pending.

The targets and the measured results are listed below.

| Target | Measured | Status | Source |
|---|---|---|---|
| Throughput 32.0 bytes a core cycle (four channels) | 32.000, no idle egress cycle in the window | met, for sequences of at least 8 output bytes | bench `test=workload`, runs/030 |
| Testbench, coverage 90% of lines and branches | bench items 16 of 16 at the partition, 18 of 18 at the top; lines 99.78% / 99.68%, branches 99.30% / 99.33% | met | `make ci`, runs/090 |
| Mutants: 85% of 30, 70% of 20 in control logic | 26 of 30, 19 of 20 | met, no margin | runs/040 |
| Window protocol, Murphi models | both pass; every rule switched off gives a counterexample | met | `make model` |
| Whole sign-off, partition, both modes | SIGNOFF PASS: setup +29.4 ps at SS, hold +9.4 ps at FF | met | runs/028 |
| Whole sign-off, top, both modes | 27 checks pass on the layout of cf36c6f; the present layout (3f9e3b4) not yet judged in full | open | runs/070 |
| Static IR drop 3% per rail (1% partition, 2% top) | partition 0.34% (VDD) and 0.35% (VSS); top 3.84% on VDD and 5.29% on VSS, fed at the bump array | met at the partition, not at the top | runs/028, runs/071 |
| Setup at SS with OCV, hold at SS and FF (flat, both modes) | setup +30.7 ps, hold +10.7 ps on the layouts before | not measured on the present layouts | runs/080 |
| Insertion at most 600 ps, clk_core and clk_pcie | 508.2 ps and 468.0 ps at SS on the layouts before | not measured on the present layouts | runs/080 |
| Skew 100 ps across the hierarchy, 80 ps within a level | 129.8 ps across and 95.5 ps in the top with the macros' read clocks 80 ps early; the lead is now removed | not measured on the present layouts | runs/080 |
| Regional gates within 25 ps of one another | 6.8 ps (clk_core), 8.0 ps (clk_pcie), the flow's routed report | met | runs/027 |
| Trunk split of the specification (gates 260 ps, ports 290 ps, partition tree 280 ps) | gates 235.8 to 248.6 ps, ports 258.7 to 278.6 ps (the flow's routed report); partition tree 233.1 ps (run 080) | met by the flow's report; the clock script not yet run | runs/027, runs/080 |
| Idle power of the engine's standard cells at most 15% of full load | 8.00% | met | runs/080 |
| SLVT at most 28% of cells | partition 6.5%, top 9.2% | met | runs/080 |
| Utilisation 53% partition, 52% top; channels 12 um or less | 53.4%, 52.9% placed; 3.02 um | met | runs/080 |
| Scan: chains balanced, lockup latches, shift through every chain | partition 2,501/2,501/2,500/2,500 with one latch, shift passes; top's own four 1,115/1,115/1,115/1,114 with two latches, shift not yet run | partition met; top open | runs/027 |
| Top routing M1 to M7, every third M7 track reserved, no clock on M7 | 0 router markers, 0 wire on the reserved tracks | met | runs/062, runs/065 |
| Planned size of the specification (43,000 partition, 19,000 top) | 43,168 and 19,008 synthesized; 48,266 and 48,759 placed and routed (runs 080, 064) | met at synthesis | runs/001, runs/064 |

Closed: the specification, interface and review table; the reference model
and its cases; the RTL, frozen; the testbench with coverage in CI; the
partition from RTL to GDS and views; the top to GDS and views; the project's
own scan, four-state, flat timing, clock, power, cell-mix and utilisation
scripts, which `make signoff` runs.

Open: the top's static drop (3.84% and 5.29% against 2%); a whole run of the
top on its present layout; the own scripts on those layouts; the top's scan
shift with its balanced chains; `make signoff` end to end from a clean
checkout; the hand-off views and integration notes of the release plan.

Known weaknesses: the top's own cells idle at 46.3% of their full load (the
engine meets its target at 8.00%), because the scan clock multiplexer at the
root of every top clock keeps synthesis from inferring clock gates (run
082); hand-placed gates would bring it to about 30%. The top's twenty scan
chains cannot be equal: the sixteen through the hardened partitions hold
2,500 or 2,501 flops each, and the top has 4,459 flops of its own for its
four. The mutant score meets its bar with no margin, and the top routes
about 2.5 times its synthesized cell count, mostly repair and hold buffers
(runs/064); runs/067 traces them to the router's crosstalk repair, the
buffers that timing-driven placement keeps and the bar on the kit's hold
cells, and a trial to global routing without them cut the top's cells by a
third.

## Test command

    make ci

It runs the reference model's tests and the case check, `signoff run --only
lock,design,bench,coverage` at both levels with the mutants at the top, the
flow through global placement of the partition with its constraint and
supply checks, equivalence of that netlist with the RTL, the floorplan and
scan check, and `signoff run --early` on both levels. `.ci/run` installs what
these use and calls it. In a clean clone of commit 5fc7a1a with an empty HOME
it passed in 27 minutes on this machine, with other runs beside it, against
an aim of 20.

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
