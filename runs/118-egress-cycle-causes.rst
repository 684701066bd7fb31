.. ============================================================================
.. 118-egress-cycle-causes.rst
.. Causes of the egress's missed cycle, and trials
.. ============================================================================

==============================================
118 Egress missed cycle: causes and trials
==============================================

1. Run
======

Run 116 left the cause of the egress's missed clk_pcie cycle untraced past
one case. Here the workload was run on the RTL of commit a7b0f9e in
Verilator, with a trace module bound into the bench in a scratch build: each
channel's copy-engine handshake, held-line register and FIFO write at every
clk_core edge, and the egress's eg_valid, eg_ready and m_axi_awvalid at every
clk_pcie edge. The workload ran under its own write order and under the 13
others of ``make bench-orders``, and the same was done for nine changes of
the RTL in scratch copies. None of them is adopted, and the layouts are not
changed.

2. Two causes
=============

The four channels produce exactly the egress rate, so an egress cycle that
finds no line is never made up. The only slack is the lines that start-up
left waiting. Every gap in a window came from one of two causes.

**The marked line leaves its beat.** A channel at full rate writes its FIFO
every 8 core cycles, but the line that holds a chunk's end waits two more
cycles in the held-line register for the CRC. Under the draw at 30 ns,
channel 3 writes at 4,106 ns instead of 4,104 ns and channel 1 at 4,110 ns
instead of 4,108 ns, both at chunk ends, and the egress finds no line at
4,116 ns. No copy engine waits for a single cycle in that window. The four
runs whose gap falls at 4,116 ns (draws at 30 to 77 ns) are of this kind.

**The copy engine waits for input at a stream switch.** Under the draw at
333 ns the parser of channel 3 finishes a chunk of stream 7 at 2,788 ns and
takes stream 6's buffered line at 2,789 ns, which dispatch had delivered
while stream 7 was active. It reads the header and the first sequence from
that line within four cycles. Dispatch has just started
a line of stream 7, whose buffer had emptied, so stream 6's next line starts
at 2,792 ns and is complete in the channel at 2,799 ns. The copy engine
finishes stream 7's chunk and the first sequence of stream 6 at 2,800 ns and
then has no command for two cycles, so out_valid is low at 2,806 to
2,808 ns. Lines were waiting in the reorder buffer throughout (frontier 90,
release pointer 58), so the bench's supply is not the cause. With the
release RTL, the windows of 13 of the 14 write orders (the bench's own and
the 13 others) lose 3 to 6 copy-engine cycles in this way.

.. code-block:: text

   time (ns)  dispatch         channel 3 input   parser           copy engine
   2788       start stream 7   .                 chunk done       busy
   2789       .                take stream 6     header           busy
   2792       start stream 6   .                 out of input     busy
   2799       .                stream 6 line     .                busy
   2801       .                .                 first command    no command
   2806       .                .                 .                out_valid 0 (3 cycles)

A FIFO that is full never held a writer in any window, and with a FIFO of
four lines every window is the same as with two.

3. Trials
=========

Each change below was made in a scratch copy of the RTL and run under the
same 13 write orders, the bench's own order in Verilator and, for some, the
workload in the simulator. A change to the design also changes the bench's
stimulus after the first difference, because the bench's writer follows the
credit that the design returns.

==================================================== =========== =========== ===========
RTL                                                  Other       Bench's own Simulator's
                                                     orders      order       own order
                                                     failing
==================================================== =========== =========== ===========
release 1.1 (a7b0f9e)                                9 of 13     pass        pass
FIFO of four lines                                   9 of 13     pass        not run
every held line waits two cycles                     3 of 13     fail        fail
the above, dispatch prefers the stream taken last    7 of 13     fail        not run
the above, new stream first once after a switch      3 of 13     fail        not run
two-cycle wait and the egress grant of run 116       7 of 13     pass        pass
the above, dispatch readiness not registered         6 of 13     fail        pass
a second input line for each stream                  1 of 13     pass        pass
the same with the two-cycle wait                     0 of 13     pass        pass
one spare input line a channel, with the wait        1 of 13     pass        pass
==================================================== =========== =========== ===========

The two-cycle wait removes the first cause, but it delays every line by two
cycles, which leaves less room for the input waits of the second cause.
The bench's own order and the draw at 600 ns, which passed, then fail on
the second cause, and so does the workload in the simulator. The dispatch
changes shorten the switch by at most one cycle, and each of these
variants still loses 2 to 6 copy-engine cycles in most windows.

In the two rows with a second input line, the channel's input buffer holds
two lines for each stream, so that the line after the one taken at a
switch is already there. Dispatch may then send a stream a line while one
waits, counts the line in flight against the lines landed, and reads the
next line of the stream that it has just finished. With the input lines alone one order still fails on
the first cause. With the two-cycle wait as well, every window of the 13
orders passes, the workload passes in the simulator under each of seeds 1
to 30 (the release RTL fails under 8 of them), and every bench run passes
in Verilator and in the simulator, at depths 40 and 64 too. Synthesis
counts 44,346 cells against 43,172, with 1,038 more registers, in
9,759.6 um2 against 9,367.5 um2 (4.2% more). By the outline script's rule
the die grows from 20,057 um2 to 21,031 um2 at 53%, against the locked
goal of 20,060 um2. Kept in the outline of the freeze, the partition's
starting utilisation is 55.4%, outside the floorplan check's 53% +/- 2%.
The partition was laid out with this change in scratch, in the outline
that the script draws at 53% (core 100.82 x 201.69 um). The flow's routed
report gives +34.2 ps on clk_core and +217.7 ps on clk_pcie (release:
+28.0 ps and +286.2 ps). Its placement report read -136.9 ps, on the
channel's idle register, which the clock tree stage resolved (+28.1 ps).
A placement in the freeze's outline at 55.4%, stopped before the clock
tree, read -188.7 ps on the same register and -60 to -78 ps on parser
paths. Neither trial went to sign-off. The top's floorplan drawn around
the larger partition has a core of 480.87 x 369.90 um (release: 470.77 x
362.34 um), a die of about 181,570 um2 against the top's locked goal of
174,240 um2.

A second version of the same change was also run: the parser reads a head
line that the next line moves into when the head is taken, so no select
stands in front of the parser, and a held line is written early where the
next line or a chunk end needs the held register, which removes the stall
of R32 below. It passes the 13 orders, seeds 1 to 30, the bench's own
order and the FIFO unit bench in all three modes, in 9,837.2 um2 of
synthesis (5.0% more). The window unit bench fails on it, since its model
of the channel holds one line for each stream.

The last row shares one spare line between a channel's two streams: each
stream keeps a head line that the parser reads, the spare takes a stream's
next line while its head is full, and it moves into the head when the head
is taken. Dispatch lets only one stream hold two lines. It costs half as
much (9,628.0 um2 in synthesis, 2.8% more, about 54.5% in the freeze's
outline before placement buffers), but the window still misses a cycle
under 1 of the 13 orders and under 3 of the 30 seeds (9, 19 and 21).

The two-cycle wait was also given, with the requirements and the
specification, to a review pass that had no part in it. It found the
workload's own order failing in both simulators, and over the simulator's
seeds 1 to 30 it counted 8 failing runs with the release RTL and 9 with the
change. It also found that with the wait the writer stalls at a chunk end
whose last line holds one or two words: the line before it is still
waiting, so the last line cannot move (78 wait cycles over 40 chunks of
4,104 bytes in the FIFO's unit bench, against none). Both findings are in
the design review (R31, R32). The FIFO's unit bench now has a mode of its
own for this (``+mode=2``: full rate, chunks whose last lines hold one to
eight words, the egress ready in every cycle), which passes on the release
RTL with no wait cycle and fails on the change with 15. ``make bench-units``
builds and runs every unit bench, this mode included, and is part of
``make bench``. A draw after about 700 ns leaves the write order as it is,
so ``make bench-orders`` keeps its 13 times.

4. Outcome
==========

- Removing the miss needs both causes gone: every line on its beat (the
  two-cycle wait) and no input wait at a stream switch (a second input line
  for each stream). Together they remove it under every order and seed
  that was run, in both simulators.
- The partition's outline follows its cell area (7,345 um2 in the
  floorplan's count), and its die-area goal (20,060 um2) stands 3 um2 above
  the present outline (20,057 um2). By the outline script's rule, 10 um2
  more of cells widens the core by one site and takes the die to
  20,067 um2. The second input lines cannot be added within the locked
  goal or within the utilisation check, and none of the trials was
  adopted. Adopting them needs the partition's outline to grow to about
  21,030 um2 (and the top's with it), or a starting utilisation of 55.4%.
  The held-line register cannot be given up to pay for them: by the
  round-trip sum of section 2.8 of the specification (reasoned, not
  simulated), each FIFO entry would then be taken from the line's
  completion, two cycles before today's FIFO write, and come back free
  later than the 16 ns that a line every 8 ns allows.
- The miss stays listed, with the causes above, in signoff/pending, the
  README and the specification (section 2.8). ``make bench-orders`` fails
  under 9 of its 13 write orders, as before. The new ``make bench-seeds``
  runs the workload in the simulator under seeds 1 to 30 and fails under 8
  of them (5, 6, 13, 14, 16, 17, 26 and 29), with the RTL of release 1.0
  (4acfd70) and of 1.1 alike.
- Not done: a change of the channel's input buffering in the project, a
  layout of the top with a larger partition, and a sign-off run of any
  variant.
