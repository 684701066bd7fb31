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

The design is not signed off: both levels are placed, and neither has a clock
tree, routing or a whole sign-off run yet. The figures below come from commit
STATUS_COMMIT and name the run or record that gave each.

STATUS_TABLE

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
