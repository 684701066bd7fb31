.. ============================================================================
.. 040-mutant-survivors.rst
.. Survivors of the top's mutant check and their tests
.. ============================================================================

=====================================
040 Mutant survivors
=====================================

1. First run
============

The sign-off mutant check of ``dce_top`` drew 30 mutants over all modules and
20 more in control logic. The testbench caught 23 of the 30, against a bar of
26, and 17 of the 20, against a bar of 14. The survivors are listed below.

====== ========================================== =======================================
Number Place                                      Change
====== ========================================== =======================================
6      dce_parser.sv:819, u_channel1              ``at_resume[1]`` inverted where a
                                                  restart stops skipping (stream 3)
12     dce_parser_extension.sv:33, u_channel3     ``stops[3]`` stuck at 0 in the
                                                  first-stop scan of extension bytes
15     dce_parser_header.sv:31, u_channel1        ``comp_field != 0`` stuck at 1 in
                                                  ``u_header0`` (C = 0 on stream 2)
16     dce_copy_engine.sv:327, u_channel2         ``next_valid`` stuck at 0 in the copy
                                                  engine's idle term
18     dce_channel_input.sv:69, u_channel3        ``partial[0]`` stuck at 0 in the input
                                                  buffer's idle term
22     dce_icg.sv:13, gate of channel 1           ``test_enable`` stuck at 1 (clk_core
                                                  gate always open)
23     dce_clock_ctrl.sv:175                      bit 2 of ``pcie_hold_count`` stuck at 1
92     dce_parser.sv:713, u_channel0              ``pos_next`` of a discarded line 8
                                                  instead of 0
99     dce_parser.sv:833, u_channel3              ``hdr_error_stream`` stuck at 1 (a
                                                  header error of stream 6 is recorded
                                                  for stream 7)
103    dce_egress.sv:205                          reset value of the egress round-robin
                                                  pointer
====== ========================================== =======================================

Every mutant sits in one instance only, so each new pattern below runs on all
eight streams and therefore on both streams of every channel.

2. New tests
============

**Header errors and restarts.** Before, streams 0 to 5 each stopped once, on a
different header error, and were restarted at the line after the bad chunk.
The errors case now goes on to stop every stream on each of the six header
errors (bad magic, C of 0 or above 65,536, D of 0 or above 65,536, a
misaligned destination). Each restart names one of four resume lines: the
stopped line itself, so that the header stops the stream again and a second
restart passes it, the line after the chunk, a line 1 to 4 lines beyond it,
or a line 33 to 40 lines beyond it, more than a window. The control file now
holds one entry per restart with the stopped line and the error code, and the
testbench restarts a stream only when STREAM_STATUS shows exactly that line
and code. A single restart a line past the chunk was all that mutant 6 could
not tell apart, since it skips one line before it stops skipping.

**Discards over several lines.** Offset errors 8 and 9 in the header's line
now leave 58, 102 and 252 body bytes beyond the next line boundary, so the
parser discards the rest of the body over two to five lines. Mutant 92 takes
8 bytes too few from every discarded line after the first, which the earlier
offset errors never reached.

**Extension bytes.** A new case, run by the linked test after the overrun
case, extends literal runs and match lengths with 0 to 15 bytes of 255, so
the last extension byte falls at every position of the parser's 16-byte scan.
Each channel sees every count for literals on one stream and for matches on
the other. Before, no case held more than two bytes of 255 in one length, and
those only in chunks whose body ends inside the extension (error 10).

Each answer was first checked on a scratch copy of the RTL with the mutant's
change made by hand in the one instance, in Verilator, seed 1. The first
failing line of each run is listed below.

====== ========= ==================================================================
Number Run       First failure
====== ========= ==================================================================
6      errors    stream 3 stopped at line 58 with error code 1, where line 98 and
                 code 3 were due
12     linked    stream 6 write 29 of 532: addr 0000046000000740 user 3e9f536be
                 strb 00000000003fffff, expected user 000000000 strb ffffffffffffffff
15     errors    stream 2 write 193 of 215: user 300000000 strb 0000000000000000,
                 expected user 12d8fc692 strb 000000000fffffff
92     errors    stream 1 write 150 of 164: addr 0000041000002740, expected addr
                 0000041000002700
99     errors    stream 7 stopped at line 63 with error code 1, where line 63 and
                 code 2 were due
====== ========= ==================================================================

The same scratch copy with the old testbench passed every run with each of
the ten changes, as the sign-off check had found.

3. Survivors that the ports cannot show
========================================

**16, copy engine idle.** The lookahead register of the copy engine holds a
pass with nothing else busy for one cycle at most. Its pass moves on at the
next edge unless ``advance`` is low, and ``advance`` is low only while the
data stage holds a word, which keeps ``data_busy`` high. A channel that reads
idle for a single cycle keeps its clock, because dispatch holds the gate
request for 8 cycles after the channel last reported busy, and ``ch_idle``
feeds nothing else.

**18, input buffer idle.** A line is partly filled only during the four
consecutive cycles in which dispatch sends its quarters, and ``in_valid`` is
high in each of them. ``ch_idle`` already requires ``in_valid`` low, so the
partial term never decides it.

**22 and 23, clock gates held open.** Mutant 22 keeps the clk_core gate of
channel 1 open in every cycle, and mutant 23 keeps the hold after a window
reset from ever ending, so every clk_pcie gate stays open. Every register
behind a gate keeps its value through its own enable, as it does while
scan_en holds the gates open, so the outputs do not change. Only the idle
power rises, which the mutant check does not measure.

**103, round-robin pointer after reset.** The pointer decides which channel
egress serves first when several offer a line after a reset. The order between
channels is free ("IZOLA-DCE read engine: interface", section 9), and the
testbench checks the order of writes within each stream only.

4. Result
=========

The check was run again with the new testbench and cases (``--only
lock,design,bench,mutants``). It drew the same 50 mutants, and its report
closes as follows::

    PASS  bench        17 of 17 items passed, 328 s
    PASS  mutants      2 of 2 items passed, 1212 s
            note: survivor 16 (all): rtl/dce_copy_engine.sv:327: ...
            note: survivor 18 (all): rtl/dce_channel_input.sv:69: ...
            note: survivor 22 (all): rtl/dce_icg.sv:13: ...
            note: survivor 23 (all): rtl/dce_clock_ctrl.sv:175: ...
            note: survivor 103 (control): rtl/dce_egress.sv:205: ...

Mutants 6, 15, 92 and 99 now fail the errors run, and mutant 12 fails the
linked run. The counts before and after are listed below.

================================ ============ ============
Draw                             First run    After
================================ ============ ============
all modules (bar 26 of 30)       23           26
control logic (bar 14 of 20)     17           19
================================ ============ ============

In both runs mutants 4, 7 and 11 were proved equivalent and replaced by 30
to 32, so 30 count. The draw over all modules now meets its bar with no margin, so a
new survivor in a later draw will fail it unless another mutant is caught.

The case files grew from 4.8 MB to 6.1 MB, and the eleven runs take 4.5 s
together in Verilator. All eleven runs pass in Verilator and in the
simulator with seed 1, and the errors, gates and linked runs also with seeds
2 to 4 in Verilator. The depth runs at 40 and 64 bytes passed in the
simulator only. Coverage and the netlist runs were not part of this check.

5. Survivors after the coverage runs
====================================

Two later rounds of tests (port backpressure, resets across register
handshakes, length limits) left the draw's score at 26 of 30 and 19 of 20, with
the same five survivors. Each changes nothing that the interface defines:

========= ==================================================================
Mutant    Effect
========= ==================================================================
16, 18    ch_idle reads idle one cycle early; the gate request is held for
          8 cycles after the channel last reported busy, and ch_idle drives
          nothing else
22, 23    a regional gate stays open, as with scan_en; every register behind
          it holds its value through its own enable
103       the channel that egress serves first after a reset changes; the
          order between channels is free
========= ==================================================================

A bench check of the gates was tried and cannot stand. The design check of
the sign-off command refuses a bench that reaches inside the design
(``bench/inside``), and the mutants are simulated on a flattened netlist whose
internal nets have generated names. At the ports, mutants 22 and 23 change
only the wait states of a register read to an idle channel: 4 instead of 5 in
8 of 32 random start states, inside the 4 to 7 that the interface allows. The
idle-power script is where a gate held open shows.

6. Survivors after the gate count
=================================

The idle run now counts the edges of every regional gate against the
specification's rule, with 0 allowed while the channels are idle and 13
after each reset alone (run 041). The count catches mutants 22 and 23 and
a gate enable held at 1, but it needs a monitor bound into the gate cell,
which the sign-off design check refuses (``bench/inside``), so it runs only
in the project's own targets. The sign-off check, run again with
``--only lock,design,bench,coverage,mutants``, drew the same 50 mutants and
left the same five survivors, listed below.

========= ======= ==================================================== ===============
Mutant    Draw    Reason                                               Own check
========= ======= ==================================================== ===============
16        all     ch_idle reads idle one cycle early, inside the 8     none
                  cycles that dispatch holds the request
18        all     the partial term is covered by in_valid, which is    none
                  high while a line is partly filled
22        all     the clk_core gate of channel 1 stays open            gate count
23        all     every clk_pcie gate stays open after a reset         gate count
103       control the channel that egress serves first after a reset   none
                  changes, and the order between channels is free
========= ======= ==================================================== ===============

For 103, the interface lets writes of different streams interleave in any
order and leaves the order between channels free when they are ready at
once ("IZOLA-DCE read engine: interface", sections 6.3 and 9). The FIFO
round trip of the specification allows up to three clk_pcie cycles of
round-robin wait whichever channel is served first. The first channel after
a reset is therefore left to the design, and no test may fix it.

The counts are listed below.

================================ ============ ============
Draw                             Run 040      Run 041
================================ ============ ============
all modules (bar 26 of 30)       26           26
control logic (bar 14 of 20)     19           19
================================ ============ ============
