.. ============================================================================
.. integration.rst
.. Notes for chip integration of the read engine
.. ============================================================================

==========================================
IZOLA-DCE read engine: integration notes
==========================================

1. Placement in the chip
========================

The engine is a hard block of 1.3:1 with its long side south. Its AXI ports
and clk_pcie are on the south edge and face the PCIe controller, and its clock,
credit, register and scan ports are on the west edge. The chip's PCIe-to-GPU
buses may use every third M7 track over the block, which the block leaves
free. M8 and M9 carry the block's power mesh and are fed from the bump array
that the specification gives in section 4.4.

2. Clocks
=========

clk_core is the main clock at 1.0 GHz. The engine's insertion delay from the
clk_core and clk_pcie pins to any flop or SRAM is at most 600 ps at the SS
corner, so that the chip can balance it against the PCIe controller. clk_pcie
and clk_fab are asynchronous to clk_core and to each other, and every crossing
inside the engine is synchronised. scan_clk is used only while scan_mode is 1.

3. Resets
=========

Each domain has its own active-low reset, which may be asserted at any time and
must stay asserted for at least 32 ns with every clock running. A reset of
clk_core or clk_pcie restarts every stream's window at line 0 and drops every
chunk in flight, so the SSDs' queues must be restarted with it. A reset of
clk_fab returns only the registers to their reset values.

4. Sender rules
===============

A sender writes whole, aligned 64-byte lines with INCR bursts inside its
stream's window, which starts at the freed line F of the last credit message
and is 32 lines long. After a reset F is 0. A write outside these rules is
answered with SLVERR and dropped, and the stream's data is unchanged.

5. Software
===========

Software reads each stream's status, last CRC and chunk counts through the
stream registers. A stream stopped by a header error is restarted by writing
STREAM_CTRL with RESTART and the line of the next good chunk in RESUME_LINE.
The lines before it are released and credited without being parsed.

6. Hand-off views
=================

The block is delivered as GDS, a LEF abstract, timing views for the SS and FF
corners, the gate-level netlist, parasitics and the constraints of both modes
(func and shift). The views of the partition are delivered in the same form
for the chip's flat timing runs.
