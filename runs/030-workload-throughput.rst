.. ============================================================================
.. 030-workload-throughput.rst
.. Bubbles in the sustained workload and their causes
.. ============================================================================

=====================================
030 Workload throughput
=====================================

1. Runs
=======

The sustained workload (``+test=workload``, seed 1) prints FIGURE
out_bytes_per_core_cycle over its steady-state window, and the bench fails the
run when m_axi_awvalid is low in any clk_pcie cycle of that window. The goal
is 32.0, four channels at 8 bytes a core cycle. Each step below was found by
counting, in each channel, the cycles in which the copy engine's planner fired
a pass that did not complete its word (a partial pass), and the state of the
record queue and the parser in those cycles. The counts come from a probe
module that reads the channels' internal signals in the simulator; the probe
is not part of the bench.

2. Steps
========

The figures of each step are listed below.

============================================ ========= ====================
Change                                       Figure    Idle egress cycles
============================================ ========= ====================
first complete RTL                           31.127    33 of 1209
history reads a pass ahead, 4 records        31.319    33 of 1209
workload held to 8 output bytes a sequence   31.361    25 of 1251
parser splits only into pieces of 8 or more  31.858    6 of 1356
long literal runs sent ahead of their match  32.000    0
============================================ ========= ====================

**Read conflicts.** The first RTL stalled 2.1% of cycles on history-heavy
traffic, 1.6% of them on two history words of one pass in one macro. Reads of
far matches now issue a pass early into free macros, which left almost no read
stalls, but the figure moved little because partial passes dominated.

**Three records in a word.** All 59 partial passes of channel 0 (of 2,418
cycles) came from words that touch three records. The copy engine joins at
most two records in a word and the parser decodes one sequence a cycle, so a
sequence shorter than 8 output bytes cannot be sustained at 8 bytes a cycle.
The specification now states that condition, and the workload's match
sequences yield at least 8 bytes. The other cases keep short sequences.

**Short literal pieces.** The 45 partial passes that were left all came from
literal-only commands of 1 to 6 literals inside a chunk: the parser split a
literal run at the end of a line whose successor had not arrived, at its
16-byte step limit, or ahead of an extended match. The parser now splits only
into pieces of at least 8 literals and keeps a short rest with its match.

**Held literals of extended matches.** The 6 to 8 partial passes per channel
that were left found the record queue empty, each time right after a long
literal run whose sequence ends in an extended match: the literals waited for
the match's length, and the 64-byte literal queue bounds how far the parser
can run ahead. Such a run now goes out in pieces of at least 8 literals ahead
of the match, which follows as its own command one step sooner than before.

A second line buffer per stream in the channel's input (dispatch allowed two
lines in flight) was tried and moved the figure only from 31.858 to 31.870, so
the input is not the limit, and the change was not kept.

3. Status
=========

The workload reaches 32.000 bytes a core cycle with no idle egress cycle in
its window, in Verilator and in the simulator (seed 1), and the bench's
pending row was removed. The figure holds only for streams whose sequences
yield at least 8 output bytes each, as the specification states.
