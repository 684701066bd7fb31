.. ============================================================================
.. 050-channel-equivalence.rst
.. Channel partition proved against its RTL in two jobs
.. ============================================================================

==============================================
050 Channel partition, equivalence in two jobs
==============================================

1. Result
=========

``make equiv-channel`` now proves the placed partition against its RTL in
two jobs that chain, in about one minute. The synthesis job proves the
synthesis netlist against the RTL from the three resets, with registers free
and guided by the hints of the same synthesis run. The layout job proves the
placed netlist against the synthesis netlist with every register paired to
its namesake, which covers scan insertion, stitching and repair. Both jobs
hold ``scan_en`` low, take ``scan_out`` off every side, and let an unknown
value of the RTL match nothing but itself, so the claim no longer rests on
don't-care values. Only a pass of both jobs passes the target.

The latest placed netlist of the partition is not equal to its RTL. Scan
stitching at placement rewired a functional inverter (section 4), so the
target fails on it, as it must. The long searches without an answer on this
netlist came from that fault, which the former single job could neither
prove nor refute within its budget. The proof was shown on a netlist placed
from the same scripts with the stitching mended in a scratch copy.

2. Parser array reads
=====================

Two reads in ``rtl/dce_parser.sv`` could pass the end of a 17-entry array,
which synthesis reported and the reference wrote as an unknown value. Both
are now bounded without a functional change.

* The offset is read from an array of the 16 byte pairs of the view, selected
  by the low four bits of the literal count. A step that reads an offset has
  at most 15 bytes ahead of it, so the select never needs a fifth bit.
* The line take after a step selects entry 16 when bit 4 of the step length
  is set, and one of the lower 16 entries otherwise. A step never takes more
  than 16 bytes, so the two forms agree on every length that can occur.

The change was checked in four ways. Yosys proved the new parser equal to
the old one at all 15,057 matched signals, every register input and output
among them, with the old reads past the end left free. The offset itself was
left out of the match, because it differs where no step reads it. The parser's unit bench passed all 13 tests in the
simulator and in Verilator with seeds 1 to 3, and the simulator's output was
identical to that of the old RTL, cycle counts included. The channel's unit
bench passed too. Synthesis of the parser alone at 850 ps met the clock as
before, with fewer cells.

The table below compares the parser's synthesis at 850 ps, with the input
delay of the pop and ready ports and the output delay of the queue heads at
200 ps.

================================ ============ ============
Figure                           Before       After
================================ ============ ============
cells                            14,679       14,225
area (um2)                       2,034.0      2,006.2
estimate of the layout           met, 2 ps    met, 2 ps
worst slack, ideal wires (ps)    -97.3        -78.7
reads past an array end          2            0
================================ ============ ============

The channel's synthesis from the new RTL gave 42,120 cells against 42,171,
with its worst path still in the copy engine.

3. Jobs and run times
=====================

The table below gives every job run on the partition, with its netlist,
verdict and wall time. Jobs ran at two to four threads, against six in the
flow.

=============================== ================== ================= =========
Job                             Netlist            Result            Wall time
=============================== ================== ================= =========
single job, don't-care values   latest placed      no answer         10 min
layout job                      latest placed      not equal         4 s
synthesis job                   latest synthesis   equal             50 s
single job, no don't-care       latest placed      no answer         8 min
make equiv-channel              mended placement   equal             59 s
  layout job                                       equal             6 s
  synthesis job                                    equal             52 s
single job, no don't-care       mended placement   equal             50 s
synthesis job, old RTL          latest synthesis   equal             62 s
synthesis job, stages only      mended synthesis   equal             63 s
=============================== ================== ================= =========

The last two rows show that neither the bounded reads nor the hint keys were
what the search lacked. The old RTL, with its reads past the end, also proved
equal without don't-care values, because every such read is masked where it
is used. The synthesis job also passed with the stages folder alone. The
single job finds the proof on a good netlist, but on a faulty one it ran out
of its budget, so the layout job is kept for its fast and exact answer.

4. Fault in the latest placed netlist
=====================================

The layout job found 673 points that differ, the egress outputs among them,
and named one suspect cell in front of the egress buffer's read pointer. The
floorplan netlist has the expected inverter, and the placed one feeds it
from the second stage of a write pointer synchroniser instead.

.. code-block:: text

   floorplan:  INVx1_ASAP7_75t_R _42331_ (.A(_01688_), .Y(_11431_));
   placed:     INVx4_ASAP7_75t_SL rebuffer476 (.A(_02536_), .Y(net476));
               INVx1_ASAP7_75t_R _42331_ (.A(net476), .Y(_11431_));

Here ``_01688_`` is the output of ``u_fifo.read_gray[1]`` and ``_02536_`` that
of ``u_fifo.g_write_sync[0].u_sync.stage2``. Chain 3 ended on
``read_gray[1]`` at the floorplan, where ``scan_out[3]`` was driven through one
buffer. After timing-driven global placement had buffered that flop's
fan-out, the path from ``scan_out[3]`` back to the flop ran through two
inverters that also drive logic (``_42331_`` with four loads and
``rebuffer476`` with two). When the chains were stitched again by location, the
search for the chain's last pin walked back through those inverters and
reconnected the input of ``rebuffer476`` to the new last flop, which moved
every functional load of ``read_gray[1]`` onto the synchroniser. Chains 0 to
2 ended on buffers that drive nothing else and were not harmed.

The walk must stop at a buffer or inverter whose output drives anything
besides the way to the port. With that test added to ``chain_sink`` in
``flow/scan_chains.tcl`` of a scratch copy, the partition was synthesized,
floorplanned and placed again (46,719 instances), and both jobs passed. The
fix belongs in the project's own script before the next placement.

5. Bad input
============

The netlist of the mended placement with one gate changed, ``_60437_`` from
an AND into an OR inside the copy engine's selection logic, failed in the
layout job after 5 s, which named the changed gate as the one suspect. The
synthesis job still passed, so the target ended with exit 1. The single job
on the same bad netlist found no answer in 8 minutes.

6. Coverage and limits
======================

The two jobs together cover every cell of the placed netlist but the tap
cells, which have no pins. The layout job compares every register input and
output and every macro pin from any state, and the synthesis job compares
the synthesis netlist with the RTL from reset, with the registers matched by
behaviour. The chain holds because the floorplan reads the synthesis netlist
that the synthesis job proves.

The following is not checked:

* the latest placed netlist, which is not equal and is not proved,
* scan mode, since ``scan_en`` is held low, and the scan outputs,
* glitches on clocks and resets and the crossings between the two clocks,
* a reset held for less than one edge of each clock,
* the routed netlist, which the target does not take.

The RTL still holds unknown values outside the parser (unknown defaults of
choices in the copy engine and a remainder by a zero offset in
``dce_copy_select.sv``). All are masked where they are used, and the jobs
pass without don't-care values. The parser's timing was checked by the
estimate of synthesis alone, with port delays chosen for this run.
