# IZOLA-DCE read engine

The read engine is the compressed peer-to-peer read path of a storage-to-GPU
decompression ASIC in ASAP7. SSDs post compressed chunks into its window on a
512-bit AXI4 slave in any offset order. A reorder buffer of 16 two-clock macros
puts each stream's lines back in order, four hardened channel partitions
decompress them at 8 bytes per core cycle each (LZ4-style sequences, a
recent-output register per stream and four history macros per partition), and
the output goes straight into GPU memory on a 512-bit AXI4 master, one line per
clk_pcie cycle. The core clock runs at 1.0 GHz.

![Placed partition](runs/dce_channel_placed.png)

The design is specified in doc/: the specification (structure, clocking,
floorplan and the budgets derived there), the interface (every port, register
and outcome), the integration notes and the design review table. The tools
that the flow uses, their versions and the step that each runs are listed in
tools/README.rst. Sign-off is the installed `signoff` command, which the
project needs; only its SIGNOFF PASS counts as signed off.

## Status

The design is not signed off. The partition is routed to GDS with its views,
and one whole sign-off run has been made of an earlier layout of it; the top
is placed, without a clock tree or routing. The figures below come from commit
4471d48 (RTL and flow as of that commit) and name the run or record that gave
each; records are in runs/ and the run table in runs/runs.csv.

The targets and the measured results are listed below.

| Target | Measured | Status | Source |
|---|---|---|---|
| Throughput 32.0 bytes a core cycle (four channels) | 32.000, no idle egress cycle in the window | met, for sequences of at least 8 output bytes | bench `test=workload`, runs/030 |
| Testbench at both levels (sign-off lock, design, bench) | 17 of 17 runs at the top, 15 of 15 at the partition | met | `make ci` |
| Mutants: 85% of 30, 70% of 20 in control logic | 26 of 30, 19 of 20 | met, no margin | runs/040 |
| Window protocol, Murphi models | both pass; every rule switched off gives a counterexample | met | `make model` |
| Partition cells, planned 26,000 (RECENT_BYTES 48, nearest at 40 to 64) | 40,000 synthesized, 44,329 placed | over the plan | runs/001, runs/009 |
| Top's own cells, planned 15,000 | 19,069 synthesized | over the plan | dispatch credit record, runs/011 |
| Placed setup slack at SS: clk_core -50 ps, clk_pcie -100 ps | partition -43.8 / +384 ps; top +136.7 / +123.3 ps | met | runs/023, runs/011 |
| Partition routed, setup and hold at SS and FF, both modes | setup +19.8 ps, hold +8.9 ps at worst | met in the flow | runs/023 |
| Partition insertion 300 ps, skew 70 ps, clock slew 60 ps | 242.5 ps, 57.0 ps, 54.8 ps | met in the flow | runs/023 |
| Router markers, antennas (partition) | 0, 0 | met | runs/023 |
| Equivalence of the placed partition with the RTL | proved in about 1 minute | met | runs/050 |
| Utilisation 53% partition, 52% top; channels 12 um or less | 53.5%, 52.8%; 5.45 um | met | runs/011 |
| SLVT at most 28% of cells | partition 4.7%, top 5.9% | met | runs/023, runs/011 |
| Whole sign-off, partition | run 022 on the earlier layout: equiv, rtl, power, ir, structure, crossings, sdc failed | open | runs/022 |
| Top: clock trunk, routing, GDS, flat timing, IR drop, idle power, scan shift simulation | not run | open | |
| Insertion 600 ps and skew 100 ps across the hierarchy, regional gates within 25 ps | not measured | open | |

Closed: the specification, interface and review table; the reference model and
its cases; the full RTL at RECENT_BYTES 48; the testbench and its mutants; the
constraints of both levels and modes; placement of both levels within the
stage target; the partition's route. Open: the partition's whole sign-off on
its current layout, everything after placement at the top, the own scripts of
the first full pass, and the cell counts, which exceed the plan's estimates.

## Test command

    make ci

It runs the reference model's tests and the case check, `signoff run --only
lock,design,bench` at both levels, the flow through global placement of the
partition with its constraint and supply checks, equivalence of that netlist
with the RTL, the floorplan and scan check, and `signoff run --early` on both
levels. `.ci/run` installs what these use and calls it.

Other targets: `make model` runs the two Murphi models of the window protocol
(outside CI), `make bench` runs every testbench run in Verilator and in the
simulator, `make place-channel` and `make place-top` build the layouts through
placement.
