.. ============================================================================
.. specification.rst
.. Specification of the read engine: function, clocking, floorplan
.. ============================================================================

=======================================
IZOLA-DCE read engine: specification
=======================================

1. Design
=========

The read engine is the compressed peer-to-peer read path of a storage-to-GPU
decompression ASIC in ASAP7. SSDs post compressed chunks into its window in any
offset order. The engine puts each stream's lines back in order, decompresses
them in four channel partitions at 8 bytes per core cycle each (32 GB/s for
the engine at 1.0 GHz), and writes the output straight into GPU memory, one
64-byte line per clk_pcie cycle. The chip holds four such engines, one per x16
port.

The ports, registers and every behaviour seen at them are specified in
"IZOLA-DCE read engine: interface". This document gives the structure, the
timing of each unit, the clocking, the floorplan and the budgets that follow
from them.

1.1 Levels
----------

The engine is built at two levels, as listed below.

============== ============ =========================== =======================
Level          Module       Instances                   Planned size
============== ============ =========================== =======================
top            dce_top      1                           20,000 cells, 16 macros
partition      dce_channel  u_channel0 to u_channel3    46,000 cells, 4 macros
============== ============ =========================== =======================

The partition is hardened once and placed four times in the same orientation
(R0), so that its clock and port timing is the same in every placement. Its RTL
stays in the top's design and is instantiated without parameter overrides. The
sizing parameter RECENT_BYTES is therefore a constant of the package dce_pkg.

1.2 Data flow
-------------

Data moves through the engine as follows.

1. Ingress (clk_pcie) takes 512-bit AXI4 writes and stores each line in the
   reorder buffer by stream and line number.
2. Dispatch (clk_core) releases each stream's lines in order, 16 bytes a cycle
   to the channel that owns the stream, and returns window credit.
3. A channel parses the chunk, builds 8 output bytes a cycle from literals,
   its recent-output register or its history, computes CRC-32C and writes
   64-byte lines into its egress FIFO.
4. Egress (clk_pcie) takes lines round-robin from the four FIFOs and writes
   them on the AXI4 master.

The register block (AHB-Lite, clk_fab) holds configuration and status and
reaches the channels through synchronised handshakes.

1.3 Units
---------

The units are listed below with their level and clock.

================= ================= ========= ==================================
Unit              Module            Level     Clock
================= ================= ========= ==================================
ingress           dce_ingress       top       clk_pcie
reorder buffer    dce_rob           top       clk_pcie write, clk_core read
dispatch          dce_dispatch      top       clk_core
egress            dce_egress        top       clk_pcie
register block    dce_regs          top       clk_fab
clock control     dce_clock_ctrl    top       all
input buffer      dce_channel_input channel   clk_core
sequence parser   dce_parser        channel   clk_core
copy engine       dce_copy_engine   channel   clk_core
history           dce_history       channel   clk_core
CRC               dce_crc32c        channel   clk_core
egress FIFO       dce_egress_fifo   channel   clk_core write, clk_pcie read
================= ================= ========= ==================================

SRAMs, clock gates, clock multiplexers and synchronisers stand behind the
wrappers dce_sram_256x64, dce_rf_128x64, dce_icg, dce_clock_mux, dce_sync and
dce_reset_sync.

2. Microarchitecture
====================

2.1 Window protocol
-------------------

The reorder buffer holds 16 KiB, as 256 slots of 64 bytes, 32 for each of the
eight streams. It is built from two groups of eight 128x64 two-clock macros.
Slot l of stream s lies in group l[0] at address {s, l[4:1]}, and macro m of a
group holds bytes 8m to 8m+7 of the line. Writes are whole lines, so the
macros' write masks are tied high.

Ingress keeps a landed bit for each slot. Three Gray-coded pointers per
stream, each an absolute line count modulo 1,024, cross between the clocks.
Each steps at most one line a cycle of its own clock, so that a synchroniser
can only return its old or its new value.

================ ===================== ========================================
Pointer          Direction             Steps
================ ===================== ========================================
frontier         clk_pcie to clk_core  while the slot at the frontier has landed
release          clk_core to clk_pcie  once for each line that dispatch has read
freed            clk_pcie to clk_core  once ingress has cleared a released slot
================ ===================== ========================================

Credit leaves only from the freed pointer, so a write that the credit allows
always finds its slot free. Ingress judges a line against its own freed
pointer, which is never ahead of the one that dispatch has seen.

The frontier steps while the slot at the frontier has landed and the frontier
is less than 32 lines ahead of the freed pointer, because the slot may still
hold the unfreed line of the previous lap. The freed pointer steps while the
synchronised release pointer differs from it, clearing the landed bit in the
same edge. While a credit message is offered and not taken, its line field
follows the stream's freed pointer.

The ingress pipeline is listed below, in clk_pcie cycles from the cycle in
which a beat is taken.

======= ========================================================================
Cycle   Work
======= ========================================================================
0       beat taken; its line judged against the window, the landed bit and the
        strobes, with a bypass from the write stage so that a line in flight
        counts as landed; the reorder write registers load; the burst's last
        beat pushes its response
1       the macros write the line, and the landed bit is set at the same edge
2       the frontier may step at the end of this cycle at the earliest
======= ========================================================================

The address channel has a 2-entry queue and takes the next burst in the cycle
of the previous burst's last beat. At most 4 bursts are open, so the response
queue never overflows. A window reset marks every queued burst as aborted:
its remaining beats are taken after the reset, none is written, and its
response is SLVERR.

Two Murphi models check the protocol (``make model``). The message model holds
one stream, 2 slots and an 8-line ring, with up to two resets of either side,
and a synchroniser that returns a pointer's old or new value. It checks slot
ownership, the data that dispatch reads (line and reset epoch), release order,
that a write that the credit allows is accepted, and progress. It leaves out
senders that write more than one window beyond their credit, bursts of more
than one beat, and resets that assert at different times on the two sides.
The pipeline model runs the ingress pipeline cycle by cycle with the landed
bits, pointers, address queue and write stage, and checks the same properties.
It leaves out old-value sampling (covered by the message model) and the
response channel. Each rule of the design below, switched off in a model,
gives a counterexample, and each counterexample is a directed test of the
window unit bench.

============================ ========================================= ==============
Rule                         Counterexample without it                 Test
============================ ========================================= ==============
frontier stops at freed + 32 frontier passes an unfreed line of the    full_window
                             previous lap
credit only from freed       a credited write is refused               first_cycle_credit
abort a burst across a       an old beat lands in the new window       core_reset_mid_burst
window reset
one pointer step a cycle     Gray 000 to 011 is read as 3              hole
landed bypass                two back-to-back writes of one line land  same_line
============================ ========================================= ==============

Dispatch reads 16 bytes a cycle for each channel straight from a macro pair.
Channel n reads quarter (t + n) mod 4 of its line in cycle t, so no two
channels read one macro in the same cycle, and the read side carries one line
a cycle at most, the four channels' full input rate.

A channel holds up to two lines of each of its streams (section 2.3), and
reports the lines that its parser has taken as a 2-bit count per stream. The
rules by which dispatch starts a line are listed below. They are judged from
registers, so a stream's readiness lags its count by one cycle.

=============================== ================================================
Rule                            Reason
=============================== ================================================
a stream is ready when more     the line that the channel is reading is not yet
lines have landed than the one  released, so it does not count as waiting
the channel is reading
a stream is ready when it has   the channel's two buffers of that stream then
sent at most one line more      have room for the line, counted in flight
than the channel has taken
a channel starts its next line  lines follow without a gap; when it is the same
in the cycle of the last        stream, the line after the one being read is
quarter                         started
both streams ready take turns   neither stream of a channel waits for the other
                                to run dry
=============================== ================================================

2.2 Channel
-----------

The parser decodes at most one sequence a cycle into a command queue and a
literal queue. The copy engine builds one 8-byte output word a cycle, and each
byte selects its own source: a literal, a byte of the stream's recent-output
register, or a history byte. One word can therefore end one sequence and start
the next without a bubble. Matches with offsets under 8 take every byte from
the register in one cycle. The byte selects are computed a cycle ahead,
because they are the channel's longest paths.

Each stream has its own recent-output register of RECENT_BYTES bytes, so a
stream switch at a chunk boundary costs no cycle. Output words are aligned to
the chunk, because the chunk's destination is line aligned, while history
words are aligned to the stream's byte position, which continues across linked
chunks. A partial history word at a chunk's end waits in its stream's register
until the stream's next chunk completes it, because the macro has no write
mask.

2.3 Parser
----------

The parser has two stages. The step stage holds the open chunk's current line
and reads a 17-byte view at the byte position of the current line and the
stream's next line.

The input buffer in front of the parser holds two lines of each stream, a head
line and a second line. The head line is the stream's next line of the step
stage's view, and the parser takes it only when all four quarters have landed.
A quarter goes to the head while the head is not yet complete or is being
taken, and to the second line otherwise. When the parser takes the head line,
the second line moves into the head in the same edge, so the parser sees no
select in front of it. Two lines cover a switch between a
channel's streams: the parser reads through a line in about four cycles, while
the stream's next line from dispatch arrives about ten cycles after the take
(the line in flight, one cycle of readiness lag and 7 cycles of read
pipeline), so one buffered line left the copy engine waiting 3 to 6 cycles
(run 118). Each cycle it decides one step, which moves the position
and the remaining body count, takes the next line when the step crosses a
line boundary, and sends at most one command and up to 16 literal bytes to the
write stage. The decision for every literal count is worked out from registers
and the token only selects among them. The write stage writes both queues in
one cycle, so a sequence's command and its literals appear together. The
queue heads leave registers. A command reaches the copy engine 3 cycles after
the step that decides it.

The cost of each sequence shape is listed below, with the next line present
and room in both queues. L is the literal count, E and F are the numbers of
extension bytes.

====================================== ======================================
Shape                                  Cycles
====================================== ======================================
L up to 14, match nibble below 15      1
L = 15                                 2
L from 16 to 269                       2 + ceil((L - 15) / 16)
L of 270 or more                       3 + ceil(E / 16) + ceil((L - 15) / 16)
match nibble 15                        add ceil(F / 16)
header, END                            1 each
====================================== ======================================

On realistic data (L from 0 to 15, matches of 4 to 18 bytes) a sequence takes
1.35 cycles on average, which supplies about 15 output bytes a cycle, ahead of
the copy engine's 8. A run of 4-byte matches gives the copy engine only 4
bytes a cycle, because the parser decodes at most one sequence a cycle. The
errors are found as listed below.

===== =========================================== =================================
Code  Found                                       Pushed
===== =========================================== =================================
1-4   in the header step, on the line at the      nothing; the stream stops
      buffer's head (the line is not taken)
8     the cycle after the step that read the      the sequence's literals, then END
      offset
10    the step whose bytes reach the end of C     the literals within C, then END
11    the step that ends the body after a match   the whole sequence, then END
===== =========================================== =================================

After END the rest of the body up to C is discarded and the next header is
read at the following line.

When the body ends after a match's offset but before its length is complete
(a match nibble of 15 with the offset as the body's last bytes, or extension
bytes that run past C), END carries code 10 and the match's offset. Every
other END carries an offset of 0. The check stage compares that offset with
the stream's valid history after the sequence's literals and reports code 9
in place of 10 when the offset lies beyond it. Code 8 is still found by the
parser, so a bad offset always gives 8 or 9 ahead of 10.

A literal run is split only into pieces of at least 8 literals, or a piece
that ends the body, and the parser waits for the next line rather than push a
shorter piece. A piece of 16 shrinks to 8 when the literal queue has room for
8 to 15 bytes. A sequence with a match extension and fewer than 8 literals
holds its command until the match length is known. With 8 or more, its
literals go out in pieces of at least 8 (the last keeping at least 8) and the
match follows as its own command, sent on the step that reads its last
extension byte. Every command inside a chunk therefore yields at least 8
output bytes when its sequence does.

2.4 Copy engine
---------------

The copy engine is a six-stage pipeline, listed below. When its 2-entry output
buffer is full, every stage holds and no macro is enabled, so no stage waits
on the egress FIFO directly.

====== ==========================================================================
Stage  Work
====== ==========================================================================
check  takes one command a cycle, applies errors 9, 12 and 13 and the stream's
       valid history, and writes a record into a 2-entry queue
plan   builds one pass a cycle from the rest of the current record and at most
       one new record; a chunk's END rides along in the same pass
select computes each byte's source code and the history words that the pass
       needs, reusing the word already read for a continuing match
read   arbitrates each macro and issues the reads and writes
wait   captures the macro outputs into four history-word registers
data   builds the word through one flat multiplexer per byte, writes it into the
       stream's recent-output ring and pushes it into the output buffer
====== ==========================================================================

Each recent-output register is a ring of RECENT_BYTES slots, and stream byte
p lies in slot p mod RECENT_BYTES. Every group of 8 slots holds one history
word. A byte's source is a ring slot, a literal of the pass, a byte of the
same word built earlier, or a byte of one of the four history words. For byte
i of a match that starts at byte s of the word with offset d, the relative
source is j = s - d + ((i - s) mod d) when d is under 8, and j = i - d
otherwise. If j is 0 or more, the byte takes the source of byte j of the same
word. If j lies from -RECENT_BYTES to -1, the byte reads the ring. Otherwise
it reads history.

The copy engine builds 8 output bytes in every cycle while each of the
following holds:

* every word holds pieces of at most two records (the continuing one and one
  new one), which every sequence of at least 8 output bytes ensures;
* the history words of a pass need at most one address in each macro, or the
  far ones were read a pass ahead;
* no read needs the macro of a write at its deadline;
* the literal queue shows the bytes that the pass needs, and the egress FIFO
  has room.

The parser's limit of one sequence a cycle sets the same condition from the
other side, so the specification's throughput of 8 bytes a cycle needs
sequences that yield at least 8 output bytes each. Shorter sequences are
decoded correctly at a lower rate. Sequences of at least 8 bytes do not
always meet the conditions above either, so the copy engine falls short of
8 bytes a cycle on some data of that kind. The rates of one channel with its
input and egress always ready, on new random data from 200 seeds of each
shape (``make bench-rate``, run 122), are listed below.

=============================================== ========== ========= =========
Bodies                                          Least      Mean      Greatest
=============================================== ========== ========= =========
0 or 1 literal, matches of 8 to 18 bytes,       7.987      7.992     7.996
offsets 57 to 120
the same, offsets 2 to 4,096                    7.995      7.998     8.000
the same, offsets 1 to 40                       8.000      8.000     8.000
exact 8-byte matches, no literals, offsets 80   7.932      7.952     7.971
to 512
=============================================== ========== ========= =========

The rates are in bytes a core cycle. The project's workload case runs at
8.000 in every channel. Which of the conditions the slower streams break
was not traced.

2.5 History
-----------

Both streams' 4 KiB windows are interleaved across the four single-port
256x64 macros by 8-byte word. Word w of stream s lies in macro w[1:0] at
address {s, w[8:2]}. A read of 8 bytes spans two words in two macros, and a
write takes one word, so an output word that continues one match needs at most
three of the four macros.

2.6 History bound
-----------------

Every output word must be readable from history at most 5 cycles after it is
produced, which is its residence time in the recent-output register at the
smallest accepted depth of 40 bytes. A match just beyond RECENT_BYTES then
never reads a stale word. Each queued write carries a deadline and takes its
macro ahead of reads before the deadline passes.

2.7 CRC and egress FIFO
-----------------------

CRC-32C runs over 8 bytes a cycle, with a byte count on the last word. Output
words fill a 64-byte assembly register, which is written into the 2-line
egress FIFO. The FIFO's storage and write pointer are on clk_core, and its read
pointer and output multiplexer are on clk_pcie inside the partition. Each
channel fills a line every 8 ns, so an entry must come back free within 16 ns.
The CRC registers each word that it takes and its result, so the result of a
chunk is ready two edges after its last word. The line that carries the mark
waits for it in a held-line register while the assembly goes on with the next
chunk, so a chunk end costs the writer no cycle.

Every line, marked or not, waits two cycles in the held-line register before
it is written into the FIFO, so that a channel at full rate writes its FIFO on
one 8-cycle beat whether or not a chunk ends in the line. A marked line alone
waiting two cycles put that line off the beat and cost the egress a cycle
(run 118). A line leaves early, as soon as the FIFO has room, when the
assembly register is full or a chunk end is pending, because either needs the
held-line register in the next cycle. A chunk whose last line holds only one
or two words would otherwise hold the writer (design review R32).

A marked line is written only once its CRC has been loaded beside it, and the
next chunk's end is resolved only when the held-line register is free, so the
CRC result that a marked line waits for always belongs to its own chunk. A
chunk of a single output word right after a chunk end therefore holds the
writer until the first chunk's CRC is loaded. Such a chunk still takes a whole
input line, four dispatch cycles, so the hold costs no throughput.

2.8 Egress FIFO round trip
--------------------------

Each channel fills a line every 8 ns, so an entry of the 2-line FIFO must come
back free within 16 ns. The round trip is summed below, from the clk_core edge
that writes the entry (time 0).

=============================================== ============ ==========
Step                                            Time (ns)    Latest (ns)
=============================================== ============ ==========
write of storage and pointer                    .            0
synchroniser into clk_pcie (two stages)         up to 4.0    4.0
round-robin wait, up to three clk_pcie cycles   6.0          10.0
read cycle, read pointer steps at its end       2.0          12.0
synchroniser into clk_core (two stages)         up to 2.0    14.0
full flag falls, next write into the entry      1.0          15.0
=============================================== ============ ==========

This leaves 1 ns of the 16 ns. There is no logic or extra stage between a
pointer register and its synchroniser, nor between the second stage and the
full and empty compares. A first stage that samples a changing bit late costs
one more cycle of its clock, which is one or two stall cycles of the writer
for each such event. The unit bench measured 16.0 ns at most, with the CRC's result register in
place, and no writer wait at full rate, so the round trip has no margin left
beyond the cycle-exact sum above.

The four channels together fill exactly one line a clk_pcie cycle, the
egress rate, so the egress has no spare cycle, and an egress cycle that finds
no line is not made up. The only slack is the lines that start-up left
waiting. In release 1.1 two events took it: a marked line written off the
channel's beat, and a copy engine waiting for input at a stream switch. Under
9 of 13 write orders other than the workload's own, and under 8 of 30
simulator seeds, the throughput window then read 31.973 to 31.976 bytes a
core cycle (run 118). The held-line wait of section 2.7 and the second input
line of section 2.3 remove both events (run 119).

The full rate assumes chunk outputs of whole lines, as in the bench's
workload. A chunk whose output ends k words into its last line still takes a
whole egress turn for that line, so with the egress saturated it costs its
channel 8 - k cycles.

2.9 Sizing
----------

The partition is planned at 46,000 cells with 4 history macros and the top at
20,000 cells of its own logic with 16 reorder macros, 204,000 cells in all
before layout. These are the synthesized counts of the RTL frozen again in run
119 (46,025 and 20,058). The second input line of each stream added 1,034
registers to the partition and 5.1% to its synthesized area (9,849 um2 with
the macros, against 9,368 um2 at the previous freeze), and the dispatch rules
of section 2.1 added 835 cells to the top. The first
estimates (26,000 and 15,000) left out the kept registers, a sixth of the
partition's cells, and the width of the history and FIFO paths (run 001), and
the top's wide buses between ingress, the reorder buffer, dispatch and egress
(run 064). The counts after layout, with repair, hold and clock buffers but
without taps and fill, are given in the README's status table. RECENT_BYTES
(40 to 64 in steps of 8) moves the size most and is set at 48, the value that
gave the fewest cells at the first synthesis. Throughput does not depend on it.

3. Clocks, modes and resets
===========================

3.1 Clocks
----------

The clocks are listed below. Hold uncertainty is 10 ps on every clock.

========= ======= ========================= ============ =======================
Clock     Period  Source                    Setup uncer. Reaches
========= ======= ========================= ============ =======================
clk_core  1.0 ns  west pin                  30 ps        top, channels, reorder
                                                         read side
clk_pcie  2.0 ns  south pin, asynchronous   60 ps        ingress, reorder write
                                                         side, egress, FIFO
                                                         read sides
clk_fab   4.0 ns  west pin, asynchronous    120 ps       register block
scan_clk  10 ns   west pin, shift mode only 300 ps       every scan flop
========= ======= ========================= ============ =======================

The modes are func and shift. In shift, scan_mode selects scan_clk at the root
of each clock through a clock multiplexer, and scan_en holds every clock gate
open. Capture is not timed.

3.2 Trunk and gates
-------------------

The clk_core trunk leaves the west pin on M6 with a non-default rule (0.12 um
wide on M5 and 0.16 um on M6, the narrowest wide widths that those layers'
width tables hold, at 0.072 um spacing; run 076), runs east
to the centre of the top's strip and fans out, balanced, on M6 and M5 to five
regional gates: one at each channel's clk_core port and one for the reorder
read side. M7 carries the chip's buses on every third track, so no clock runs
on M7. The clk_pcie trunk runs from the south pin to four regional gates, one
at each channel's clk_pcie port. A regional gate is an ICG wrapper placed at
the trunk tap beside its partition's clock pin.

The east and west runs of the trunks lie 40 um (clk_core) and 44 um
(clk_pcie) below the partitions' south edges, and legs on M5 rise to the
gates. Within about 25 um of those edges the wires into the partitions'
pins take most of M6, and a trunk drawn there lost its layers to M4 at the
least width (run 119). Each clock multiplexer stands beside its clock pin.

The insertion budget follows from the 600 ps target, read at the SS corner
with the 5% late derate in every figure, as shown below. The split was first
set at 225 ps to the gates and 270 ps to the partition ports, from trunk
estimates on placed wires. On routed wires the gates came 244 to 249 ps and
the ports 267 to 279 ps from the pin, while the partition's own insertion came
to 233 ps (the clock scripts' figures of run 080 and run 081). The split is
therefore drawn again from those figures. The partition's tree gives up 20 ps
of its 300 ps to the trunk, so the sum keeps the 30 ps margin of the first
split, and each line keeps at least 10 ps over its measured figure. The
rule's earlier width of twice the least width is not in the layers' tables,
so the router had drawn the trunk at the least width, which cost 55 ps on
the denser grid of run 072; at the present width the clk_core trunk reaches
the gates at up to 247.3 ps and the partition ports at up to 277.2 ps at SS
(run 076), within the split with at least 12.7 ps to spare.

================================== ========= ==================================
Segment                            Budget    Note
================================== ========= ==================================
pin to regional gate clock pin     260 ps    gates of one clock within 25 ps
pin to partition clock port        290 ps    gate and its output net
partition clock port to any sink   280 ps    equal in all four placements
pin to any flop or SRAM            570 ps    290 + 280, 30 ps inside 600
================================== ========= ==================================

Inside a partition the skew target is 70 ps, so that with the 25 ps spread of
the gates the channels' flops lie within 95 ps of one another, against the
specification's 100 ps across the hierarchy. The top's own leaf trees are
placed inside the window that keeps them within 100 ps of every partition
flop.

3.3 Gate enables
----------------

A regional gate's enable would be launched by a leaf flop (up to about 600 ps
after the pin) and captured at a gate about 250 ps down the trunk, so it loses
up to 350 ps. Each regional gate's enable therefore comes straight from a
dedicated register placed beside its gate, with no logic after it, which
leaves about 500 ps for the wire. The leaf gates of section 3.8 stand at the
leaves of their trees, so their enables are formed by logic within the cycle.
No gate enable has a multicycle exception.

A channel's clk_core gate is open while dispatch has a line for it, while a
register handshake for the channel is in flight, while any of the three resets
is in effect and for the cycles after it, and while scan_en is high. Dispatch
requests it at least two cycles before the first quarter and sends only once
the gate reports open. The channel's clk_pcie gate follows the same request,
synchronised into clk_pcie, and closes after the FIFO's read side has drained.

3.4 Resets
----------

There is one active-low reset pin for each clock domain (core_rst_n,
pcie_rst_n, fab_rst_n). Each pin is sampled by a two-flop synchroniser in
every domain that it reaches, and the synchroniser has no asynchronous clear,
so every synchronised reset is asserted and released at edges of its own
clock. This keeps the reset terms off asynchronous timing paths: they reach
port readies and the next state of registers that they do not reset (the
register block's transfer state, the AXI slave's burst state), which static
timing can close only for a launch at a clock edge. Flops are reset
synchronously, because ASAP7's scan flops have no asynchronous reset. Both
ends of every crossing are reset when either end's domain is reset. The
synchronised resets are listed below.

================ ========= ========================== ===========================
Signal           Domain    Asserted by                Resets
================ ========= ========================== ===========================
rst_core_n       clk_core  core_rst_n or pcie_rst_n   dispatch, channels
rst_core_hs_n    clk_core  any of the three           channel handshake ends
rst_pcie_n       clk_pcie  core_rst_n or pcie_rst_n   window, FIFO read sides,
                                                      egress arbitration,
                                                      BRESP_ERR
rst_pcie_link_n  clk_pcie  pcie_rst_n                 AXI slave burst state,
                                                      egress link state (skid,
                                                      outstanding count,
                                                      valids, bready)
rst_fab_n        clk_fab   fab_rst_n                  register block
rst_fab_hs_n     clk_fab   any of the three           handshake fab ends
================ ========= ========================== ===========================

3.5 Minimum reset length
------------------------

Let t0 be the time at which a reset pin falls and L the time for which it
stays low. The first stage of each synchroniser takes the pin at the first
edge of its clock after t0, or at the second where that edge meets the
pin's setup window, and every synchronised reset falls one edge later. A
flop on an ungated root, or behind a leaf gate of section 3.8, is reset by
the third edge of its clock after t0 (the fourth at worst), since a reset
opens a leaf gate directly. A flop behind a regional gate is reset one edge
later, because the gate's enable register is first set by the reset and the
gate then passes an edge. The release takes the same path, so a domain
first sees the reset released at the third edge of its clock after the pin
rises, no earlier than t0 + L + 2 periods, and each domain is held in reset
for about L, give or take one period at each end. The cases that bind are
listed below.

======================================= ==================== ==================
Case                                    Need                 Binds at
======================================= ==================== ==================
handshake: fab end (hs_req) cleared     L + 2 ns > 16 ns     L > 14 ns (15 ns
before the core samplers run again                           with clock-to-Q)
egress FIFO read pointer                two clk_pcie edges   L > 6 ns
closed regional gate passes one edge    two clk_pcie edges   L > 6 ns
in reset
window pointers                         two clk_core edges   L > 3 ns
every synchroniser samples the pin low  one clk_fab period   L > 4 ns
======================================= ==================== ==================

The specification's minimum of 32 ns (8 cycles of clk_fab) therefore covers
every clock, pipeline, gate and handshake with about 17 ns to spare. Each
domain leaves reset within 3 cycles of its own clock, or 4 where the release
meets a setup edge.

3.6 Gate timing
---------------

Every regional gate has its own enable register, clocked by the ungated root
of its clock, with no logic between the register and the gate. A gate passes edge
k + 1 exactly when its enable register holds 1 after edge k. The gate-on
signal that dispatch reads is the enable delayed by one cycle, so a 1 means
that the gate passed this cycle's edge. If dispatch raises its request at edge
a, the enable is 1 at a + 1, the first gated edge is a + 2, and gate-on is 1
from a + 2. If dispatch drops the request at edge d, the last gated edge is
d + 1, so a quarter launched at d is still captured. The enables are listed
below.

================== ==============================================================
Gate               Enable (any of)
================== ==============================================================
channel clk_core   dispatch request; handshake in flight (hs_req synchronised
                   into clk_core differs from hs_ack); any of the three resets
                   and 8 cycles after it
channel clk_pcie   dispatch request synchronised into clk_pcie; the FIFO read
                   side holds a line, and 4 cycles after both are low; the window
                   reset and 8 cycles after it
reorder read side  dispatch request; any reset and 8 cycles after it
================== ==============================================================

scan_en drives the test pin of all nine regional gates, and of the 17 leaf
gates of section 3.8.

3.7 Register access timing
--------------------------

The register block's response times are listed below, with the address phase
sampled at clk_fab edge A.

=========================================== =====================================
Access                                      Response
=========================================== =====================================
ID, STATUS, STREAM_CTRL read, unmapped      OKAY with no wait state
address, write to a read-only register
wrong size, or any access to a stream       ERROR, two cycles
register during a core or pcie reset
(STREAM_CTRL reads and writes to read-only
stream registers included)
STREAM_STATUS, STREAM_CRC or STREAM_COUNT   request toggle at A + 1, done at the
read                                        edge that sees the acknowledge
                                            return (4 to 7 wait states)
STREAM_CTRL write                           one cycle more than a read
=========================================== =====================================

3.8 Leaf gates of the top
-------------------------

Every clock of the top's own logic leaves the clock control unit through a
scan clock multiplexer, and synthesis infers no clock gate behind a logic
cell. The top's registers are therefore grouped by a common load condition,
and each group takes its clock through a gate of its own (dce_icg), placed in
its unit on the unit's clock input, below the multiplexer. Register names are
those of the RTL, and a name ending in an asterisk stands for every register of
that prefix.

The leaf gates are listed below with the share of clock edges that each one
drops in the idle window of the testbench's idle run and, for information, in
the steady window of its workload run (run 110).

================ ======== ========================================= ======= ====== ========
Gate             Clock    Registers                                 Bits    Closed Closed
                                                                            idle   workload
================ ======== ========================================= ======= ====== ========
ingress
u_line_gate      clk_pcie rob_group, rob_addr, rob_data             520     100%   58.0%
u_landed_gate    clk_pcie landed                                    256     100%   38.2%
u_frontier_gate  clk_pcie frontier_bin, frontier_gray               160     100%   58.0%
u_freed_gate     clk_pcie freed_bin, freed_gray                     160     100%   64.7%
u_burst_gate     clk_pcie queue_*, resp_*, bursts_open, rob_write   91      100%   21.1%
dispatch
u_pointer_gate   clk_core frontier_bin, freed_bin                   160     100%   68.7%
g_data[n]        clk_core g_data[n].quarter, which drives the port  4 x 128 100%   77.6 to
.u_data_gate              ch_in_data[n]                                            78.8%
u_release_gate   clk_core ready, read_valid, read_count,            388     100%   0%
                          read_local, read_group, read_line_addr,
                          sent, release_bin, release_gray,
                          rob_read, rob_read_addr, data_valid,
                          data_local, data_group, ch_in_valid,
                          ch_in_stream, ch_in_quarter
u_message_gate   clk_core credit_sent, credit_pending,              118     100%   29.8%
                          taken_valid, taken_stream, taken_value,
                          stage_valid, stage_stream, credit_valid,
                          credit_stream, credit_after
egress
u_head_gate      clk_pcie head                                      671     100%   0%
u_spare_gate     clk_pcie spare                                     671     100%   100%
u_link_gate      clk_pcie head_valid, spare_valid, aw_pending,      18      100%   0%
                          w_pending, outstanding, m_axi_bready,
                          eg_ready, last_index, bresp_error
register block
u_access_gate    clk_fab  state, ahb_hreadyout, ahb_hresp,          79      100%   100%
                          ahb_hrdata, channel, hs_write,
                          hs_stream, hs_index, hs_wdata, hs_req
u_resume_gate    clk_fab  resume_line                               80      100%   100%
================ ======== ========================================= ======= ====== ========

The 17 leaf gates hold 3,884 of the top's 4,475 register bits. The other 591
bits see every edge of their root, as listed below. The synchronisers are 522
of them, and the rest are free-running counters, the registers that decide
the gate enables, and the clock control unit, which the leaf gates leave as it
is.

=============================================== ===== =========================
Registers on an ungated root                    Bits  Reason
=============================================== ===== =========================
pointer synchronisers of dispatch and ingress   480   synchroniser stages
synchronisers of the clock control unit and     42    synchroniser stages
the register block (resets, requests,
acknowledges, BRESP_ERR)
cycle, read_phase, data_quarter (dispatch)      14    change in every cycle
data_rst_n (dispatch)                           1     opens the data gates in
                                                      reset
channel_hold, ch_gate_req, rob_hold,            20    decide the regional gate
rob_gate_req (dispatch)                               enables
other registers of the clock control unit       34    regional gate enables,
                                                      hold and drain counts
=============================================== ===== =========================

3.8.1 Open rules
~~~~~~~~~~~~~~~~

A leaf gate is open in a cycle when any condition holds under which a
register behind it can take a new value at the next edge, including each
synchronous reset of its registers, and while scan_en is high (the gate's test
enable). Each enable is formed by combinational logic from registers and
ports of its own unit, as listed below. A term that names a register's next
value compares it with the register, so the gate also opens for a register
that loads in every cycle of the original RTL.

================ =============== ==============================================
Gate             Enable          Open while any of
================ =============== ==============================================
u_line_gate      line_load       a beat is taken (w_take); rst_n
u_landed_gate    landed_load     rob_write; a stream frees a slot (free_go);
                                 rst_n
u_frontier_gate  frontier_load   a stream's frontier steps (frontier_go); rst_n
u_freed_gate     freed_load      free_go of any stream; rst_n
u_burst_gate     burst_load      an address is taken (aw_take); w_take; a
                                 response is taken (s_axi_bvalid and
                                 s_axi_bready); rob_write; rst_n; rst_link_n
u_pointer_gate   pointer_load    a synchronised frontier or freed pointer
                                 differs from the Gray code of its binary
                                 register; rst_n
u_data_gate      data_load[n]    data_valid[n]; data_rst_n
u_release_gate   release_load    ready of any stream; a stream whose
                                 frontier_bin differs from its release_bin;
                                 any read_valid, rob_read, data_valid or
                                 ch_in_valid; data_local or data_group differs
                                 from read_local or read_group; rst_n
u_message_gate   message_load    taken_valid, stage_valid, credit_valid or any
                                 credit_pending; a stream whose freed_bin
                                 differs from its credit_sent; stage_stream,
                                 credit_stream, taken_stream or taken_value
                                 differs from its next value; rst_n
u_head_gate      head_load       the head is free and a line is present
                                 (head_free and next_present); rst_link_n
u_spare_gate     spare_load      a line is pushed while the spare holds one or
                                 the head is not free; rst_link_n
u_link_gate      link_load       head_valid, spare_valid, aw_pending,
                                 w_pending; any eg_ready or eg_valid;
                                 m_axi_bvalid; m_axi_bready low; rst_n;
                                 rst_link_n
u_access_gate    access_load     an AHB transfer is taken (take); state is not
                                 IDLE; ahb_hresp; rst_n; rst_hs_n
u_resume_gate    resume_load     WAIT sees the acknowledge of a STREAM_CTRL
                                 write; rst_n
================ =============== ==============================================

No write can be lost, for three reasons. First, each enable is a superset of
every load condition of its group, and a register keeps its own load
condition behind the gate where the enable is wider than it, so a register
that would change at an edge always sees that edge. Second, each reset that
clears a register of a group opens the group's gate for as long as it is
asserted. Third, scan_en opens every gate. A register behind a leaf gate
therefore takes exactly the values that it takes on the ungated root, and a
gate drops only edges at which no register of its group would change. Each
changed unit is proved equal to its RTL before the leaf gates with scan_en
held low (``make equiv-units``).

A gate's enable can depend on registers of its own group. Such a register
that stands still while its gate is closed stands still on the ungated root
too, so the gate reopens only through a term that comes from outside the
group: a synchroniser, a port, another gate's group or a partition output.

Logic in front of a closed gate's registers must rest too, or the gate saves
the flops and not the power. Dispatch's data multiplexers select a macro pair
by the channel's group and its quarter count, which runs in every cycle, so
the select is held at zero while the channel's data_valid is low. This leaves
the data registers' values as they were, since the gate is closed then
(run 112).

3.8.2 Resets, shift and the mode change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset term enters each enable after the last register, so a gate opens as
soon as its reset falls, and its latch passes the enable while the clock is
low. A register behind a leaf gate is therefore reset by the second edge of
its clock after t0 at the latest, as on the ungated root, and the data
registers of dispatch one edge later, as before, because their reset comes
from data_rst_n. The minimum reset lengths of section 3.5 are unchanged. When
a reset is released the reset term falls with it, every register of the group
holds its reset value, and the gate closes until a load condition arises. The
gates held open by each reset are listed below.

=================== ==============================================================
Reset pin           Leaf gates held open while it is low
=================== ==============================================================
core_rst_n          every dispatch gate (rst_core_n, then data_rst_n); ingress
                    u_line_gate, u_landed_gate, u_frontier_gate, u_freed_gate,
                    u_burst_gate (rst_pcie_n); egress u_link_gate (rst_pcie_n);
                    u_access_gate (rst_fab_hs_n)
pcie_rst_n          as core_rst_n, and also u_head_gate and u_spare_gate
                    (rst_pcie_link_n)
fab_rst_n           u_access_gate and u_resume_gate (rst_fab_n, rst_fab_hs_n)
all three           every leaf gate
=================== ==============================================================

A gate that no reset opens keeps following its load condition, so egress's
head and spare stay as they are through a core reset, and the register
block's resume lines through a core or pcie reset, as before.

In shift, scan_en holds every leaf gate open, so every flop of the top shifts
at each scan_clk edge through its gate, as through the regional gates. The
mode change needs nothing of the leaf gates. A leaf gate passes exactly what
its multiplexer passes while its enable or scan_en is high and blocks it
otherwise, and its latch takes a new enable only while the clock is low, so it
cannot cut a pulse short. In capture (scan_mode high, scan_en low) each leaf
gate follows its enable from the shifted state, and capture is not timed.

3.8.3 Crossings
~~~~~~~~~~~~~~~

The gates change no crossing. A gated register still changes only at an edge
of its root, straight from a flop, so it launches no glitch. The registers
that launch or capture a crossing are listed below.

================================ ============================ ==================
Register                         Crossing                     Why it holds
================================ ============================ ==================
u_ingress.frontier_gray,         Gray pointer into clk_core,  one Gray step a
u_ingress.freed_gray             captured by ungated          cycle at most, as
                                 synchronisers of dispatch    before
u_dispatch.release_gray          Gray pointer into clk_pcie,  as above
                                 captured by ungated
                                 synchronisers of ingress
u_egress.bresp_error             sticky bit into clk_fab      changes once, from
                                                              a flop
u_regs.hs_req                    request toggle into the      toggles once per
                                 clock control and the        request, from a
                                 partitions                   flop
u_regs.hs_write, hs_stream,      held fields into the         loaded one cycle
hs_index, hs_wdata               partitions                   before the toggle
                                                              and held, as before
u_regs.ahb_hrdata                captures hs_rdata            loaded only in WAIT
                                                              once the ack is
                                                              seen, which opens
                                                              the gate
u_egress.head, u_egress.spare    capture the FIFO entries     loaded at the same
                                                              edges as before
================================ ============================ ==================

The synchronisers themselves and u_dispatch.ch_gate_req stay on the ungated
roots.

3.8.4 Enable timing
~~~~~~~~~~~~~~~~~~~

A leaf gate is placed at the head of its subtree, so its clock pin sees the
edge about 50 to 80 ps before the flops that it drives. An enable is launched
by a flop at a leaf of its clock's tree, or at a port, and is captured by the
gate's latch at the gate's clock pin, so it has one cycle less the subtree
delay, the clock's setup uncertainty and the late and early derates on the
unshared branches. No enable has a multicycle exception. Every enable also
takes its unit's synchronised resets from the clock control unit. The enables
are timed at the SS corner with OCV against the tree as listed below, with the
slack of each at synthesis, where the clocks are still ideal (run 110).

================= ========= ======================================== ====== =========
Enable            Clock     Launched by                              Period Slack at
                                                                            synthesis
================= ========= ======================================== ====== =========
pointer_load      clk_core  synchroniser second stages,              1.0 ns 326 ps
                            frontier_bin, freed_bin, rst_core_n
data_load[n]      clk_core  data_valid, data_rst_n                   1.0 ns 537 ps
release_load      clk_core  registers of the release group,          1.0 ns 263 ps
                            frontier_bin, rst_core_n
message_load      clk_core  registers of the message group,          1.0 ns 337 ps
                            freed_bin
line_load         clk_pcie  s_axi_wvalid (900 ps input delay),       2.0 ns 893 ps
                            queue registers
burst_load        clk_pcie  s_axi_wvalid, s_axi_awvalid,             2.0 ns 843 ps
                            s_axi_bready, queue and response
                            registers, rob_write
landed_load       clk_pcie  release synchronisers, freed_bin,        2.0 ns 979 ps
                            rob_write
frontier_load     clk_pcie  landed, frontier_bin, freed_bin          2.0 ns 614 ps
freed_load        clk_pcie  release synchronisers, freed_bin         2.0 ns 1016 ps
head_load         clk_pcie  m_axi_awready, m_axi_wready (1,000 ps    2.0 ns 712 ps
                            input delay), egress registers, eg_valid
spare_load        clk_pcie  as head_load                             2.0 ns 677 ps
link_load         clk_pcie  m_axi_bvalid (1,000 ps input delay),     2.0 ns 777 ps
                            egress registers, eg_valid
access_load       clk_fab   ahb_hsel, ahb_hready, ahb_htrans         4.0 ns 1523 ps
                            (2,200 ps input delay), state, ahb_hresp
resume_load       clk_fab   state, hs_write, channel, hs_req, the    4.0 ns 3168 ps
                            acknowledge synchronisers
================= ========= ======================================== ====== =========

The least slack, 263 ps on release_load, runs through the fan-out of the core
reset, which the layout buffers. After the 80 ps lead of the gate's clock pin
it leaves about 180 ps for the derates and the layout's wires.

Enables that read the partitions take only eg_valid, on clk_pcie. Its launch
flop sits behind a regional gate and the partition's own tree, within the
100 ps skew target of the top's leaves, which the 2 ns period covers. The
clk_core enables read no partition output, so ch_in_taken and ch_idle reach
only registers, as before.

3.9 Clock slew
--------------

The slew (10% to 90%) at every pin of every clock path is at most 100 ps, in
both modes and at every corner. The limit is 10% of the 1.0 ns clk_core period
and applies to clk_pcie, clk_fab and scan_clk as well, because the same
buffers, gates and multiplexers carry every clock, and scan_clk runs through
the functional trees in shift mode. Each mode's constraints at both levels
state it as a clock-path transition limit.

The limit keeps every flop's clock pin inside the range over which the kit's
Liberty is characterised and well away from the pulse widths that 1.0 GHz
allows. The kit's Liberty tables its sequential cells over clock slews from
5 ps to 320 ps, so 100 ps lies between the 80 ps and 160 ps points, and no arc
is extrapolated. Up to 40 ps the minimum pulse width of a flop's clock pin is
set by the cell itself, and above that it follows the slew. At 100 ps it
comes to about 101 ps, a fifth of the 500 ps high phase of clk_core, so a
duty cycle distortion of even 100 ps still leaves both phases wide enough.
Clock-to-output delay and the hold requirement also grow with the clock slew,
as shown below for the partition's most common flop (SDFHx1 RVT, SS corner,
1.44 fF load, 20 ps data slew, values interpolated between the Liberty's
points).

=========== ============== ================ ================
Clock slew  Minimum pulse  Clock to output  Hold requirement
=========== ============== ================ ================
20 ps       56 ps          86 ps            3 ps
45 ps       61 ps          94 ps            10 ps
80 ps       81 ps          103 ps           20 ps
100 ps      101 ps         107 ps           23 ps
=========== ============== ================ ================

Between 45 ps and 100 ps the clock-to-output delay and the hold requirement
each grow by 13 ps. Timing analysis counts both on every path, so the limit
does not stand in for it. The limit bounds how far two flops of one tree can
differ in these figures.

The clock trees are built to 45 ps at the SS corner, less than half of the
limit. The tree builder sees only estimated wires, and the routed wires raise
the slew, most of all on the long nets to the macros' clock pins. On the
partition the worst pin reads 73.3 ps at SS on extracted wires (a history
macro's clock buffer), against 37.9 ps at FF (run 102). The build
target at SS covers the fast corner as well, since every slew there is lower,
and it also keeps the flops' clock pins within 60 ps at the typical corner,
which sign-off requires of ASAP7 register clock pins.

4. Floorplan
============

The die is a rectangle of 1.3:1 with its long side south. The four partitions
stand in one row along the north edge, each 2:1 with its long side north and
south, 12 um or less apart. Their ports are on their south edges and face the
top's strip, which runs the full width along the south edge.

The outlines follow from the synthesized area at the starting utilisation of
each level (53% in the partition, 52% at the top) and the aspect ratios
above, with the taps counted. The partitions stand on a pitch of 112.32 um,
13 steps of 8.64 um, the least distance on which every layer's tracks and the
rows repeat. Modulo the 19.968 um period of the top's M9 straps (section 4.4),
their west edges then fall on four places 7.488, 4.992, 2.496 and 4.992 um
apart. A VDD and VSS strap pair needs a gap of 5.072 um between partition
edges, so a partition's east edge may lie at most 2.416 um past its west edge
in that period, which holds for a die up to 102.25 um wide. The partition's
area at 53% would make it 103.41 um wide (run 119), so its die is held at
102.222 um wide, the core's height stays twice the core's width, and the
starting utilisation rises to the figure in the README's status table.

4.1 Macros
----------

The macro sizes are taken from their LEF views, as listed below.

=================== ============== ========== ====== ===========================
Macro               Size (um)      Area (um2) Count  Placement
=================== ============== ========== ====== ===========================
fakeram_256x64      16.72 x 42.00  702.2      4      partition east and west
                                                     edges, pins to the copy
                                                     engine
fakeregfile_128x64  8.36 x 33.60   280.9      16     top strip, two groups east
                                                     of ingress
=================== ============== ========== ====== ===========================

The macros' pins all lie on one edge on M4 and need about 50 ps of hold at
every corner. Each macro faces its pins to the logic that drives it, with room
in the pin channel for its hold buffers.

4.2 Pins
--------

The pin sides of the top are listed below.

=============== ================================================================
Side            Ports
=============== ================================================================
south, west     s_axi_*
south, centre   clk_pcie, pcie_rst_n
south, east     m_axi_*
west            clk_core, core_rst_n, credit_*, ahb_*, clk_fab, fab_rst_n, scan_*
=============== ================================================================

South pins use M3 and M5, and west pins M4 and M6, with clk_core on M6. The
partition's ports use M3 and M5 on its south edge, because M5 alone has too few
tracks for its ports.

4.3 Routing and reservation
---------------------------

The top routes M1 to M7 and the partitions M1 to M6. M8 and M9 carry power
only. Every third M7 track over the whole outline is reserved for the chip's
PCIe-to-GPU buses and is blocked by the floorplan script. Dispatch and egress
sit at the centre of the strip, under the gap between channels 1 and 2, so that
the bus from each side carries two channels at most (1,024 bits of the
2,048-bit channel-to-egress bus, plus 256 bits of dispatch data). Those buses
run east and west on M4 and M6 in a band at least 55 um deep along the
partitions' south ends, which the reorder macros keep out of.

4.4 Power
---------

The partition's grid uses M1 and M2 rails with M5 and M6 straps, and its
supply pins are on M6. The top has the same rails, M5 and M6 straps at half
the partition's pitch (2.7 um, M5 straps 0.216 um wide) and an M8 and M9
mesh of 2.0 um straps over the whole die, joined to the partitions' M6 pins.
The M9 straps stand in VDD and VSS pairs every 19.968 um, and each column of
reorder macros stands under one pair, so that the stacks from M9 to M6 lie right above the macros, which
draw the most current of the top. Most of the top's drop is in those stacks
and in the vias from M5 to M6, so the denser M5 and M6 give each macro twice
as many of them (run 072).

The engine is fed from a bump array on M9, given below. The static drop is
judged with the current entering only under the pads. The 3% static drop per
rail is shared as 2% at the top and 1% in the partition. The assumed macro
powers are 1.5 mW for each history macro and 1.0 mW for each reorder macro.

The bump array is listed below.

=========================== ====================================================
Item                        Value
=========================== ====================================================
array of each rail          square, two M9 pitches (39.936 um)
VSS array against VDD       one M9 pitch east, in the same rows
pad                         16 um square, centred on an M9 strap of its net
first VDD pad               on the west-most VDD strap, one pitch above the
                            straps' south end
=========================== ====================================================

The standard cells' idle power, with the channels idle and the clocks
running, is at most 15% of their power at full load. The target is met by the
engine as a whole, whose regional gates close the idle channels' clock trees,
and the leaf gates of section 3.8 close those of the top's own registers.
The SRAMs are excluded. The figures of release 1.1 are listed below (run
112, typical corner).

============================ ============ ============ ==========
Cells                        Idle         Full load    Ratio
============================ ============ ============ ==========
top's own                    1.893 mW     10.671 mW    17.74%
one partition                0.123 mW     17.628 mW    0.70%
engine (top and four         2.384 mW     81.183 mW    2.94%
partitions)
============================ ============ ============ ==========

Release 1.1 also aims at 15% for the top's own cells alone, which they miss.
The floor is set by the 522 synchroniser bits, which must see every edge,
with their leaf trees, by the trunks to the regional gates and by the reorder
macros' write clocks, together about 14% of the full load (run 113).
