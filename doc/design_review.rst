.. ============================================================================
.. design_review.rst
.. Review findings of the plan and what covers each
.. ============================================================================

=======================================
IZOLA-DCE read engine: design review
=======================================

1. Findings
===========

The plan was reviewed before design work in separate review passes, each
given only the requirements and the plan, with no part in writing them. Each
pass worked failing cases through the plan, and each finding below was shown
with such a case. A second round of cases on the plan followed (R15 to R19),
and a third, on the leaf gates of the top for release 1.1, was given the
requirements and the specification's section on those gates (R20 to R29).
R30 came from the first layout of those gates. A fourth pass was given the
requirements and the specification with a change of the egress FIFO's held
line tried in run 118 (R31 and R32), and the change was not adopted. A fifth
pass was given the requirements and the specification with the second input
line of each stream and the held-line wait with its early write, adopted in
run 119 (R33 to R36). It also worked, without a failure, a third line sent
into a full channel, the wrap of the 2-bit taken count, starvation and
deadlock between a channel's two streams, one or two landed lines at the
window's edge, a quarter arriving at the take, each reset alone and together
with a half-filled second line, and the FIFO full for a while. The table
gives each finding's case, its severity, the fix or the reason for none, and
the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``), unit benches by their file under tb/unit, and layout runs by
their record under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two single-port banks per stream cannot carry history traffic: 8
       literals and an 8-byte match at offset 1001, repeated, fall to 5.3 bytes
       a cycle.
     - high
     - Both windows interleaved by word over all four macros, up to two writes
       a cycle into unread macros, write-behind queue.
     - test=workload (history-heavy, back-to-back matches, figure 32.0);
       tb/unit/dce_copy_engine_tb.sv (queue bound, stall count)
   * - R2
     - The history bound was counted from the wrong event: at depth 40 a match
       at offset 41 reads a word written one cycle too late.
     - high
     - Every output word readable from history at most 5 cycles after it is
       produced, at every accepted depth.
     - test=linked (offsets RECENT_BYTES+1 to +8, and a chunk ending one byte
       short of a word before history matches); depth runs at 40 and 64;
       specification, section 2.4 (cycle table); project fault
       history_write_late, caught by test=linked (runs/041)
   * - R3
     - One recent-output register shared by a channel's two streams: a linked
       chunk of stream 1 reads stream 0's bytes; a chunk ending inside a word
       loses its tail.
     - high
     - One register per stream; partial words wait in their stream's register.
     - test=linked (alternating linked chunks, offsets 1 to 64, every end
       position); project fault recent_register_shared, caught by
       test=linked (runs/041)
   * - R4
     - Credit before ingress freed the slot gives SLVERR on a credited write;
       a relative frontier over-releases.
     - medium
     - Absolute Gray pointers; a freed pointer back to clk_core; credit only
       from it.
     - window message model; test=window (writes in the first cycle credit
       allows)
   * - R5
     - A reset of one domain cleared one end of each crossing, so stale lines
       were sent again or released.
     - high
     - Every reset synchronised into the other domains; both ends of every
       crossing reset by either; ports held; windows restart at line 0.
     - test=reset_core, test=reset_pcie, test=reset_fab, test=reset_all; both
       window models (resets at any step)
   * - R6
     - A Gray frontier that jumps from 4 to 8 can be sampled as 11.
     - high
     - Every crossing pointer steps at most one line a cycle.
     - window message model; one-step assertions in the RTL; test=window
       (hole filled behind landed lines); project fault frontier_double_step,
       caught by test=window (runs/041)
   * - R7
     - A bad header's untrusted length and destination were used.
     - high
     - Header errors stop the stream with a status and no write, until a
       restart.
     - test=errors (each header error and the restart after it)
   * - R8
     - Errors at the end of the compressed bytes were missed or came after the
       last line had left.
     - medium
     - Every read bounded by the compressed length; the last output line held
       until the body is consumed; a zero-strobe write carries a late mark.
     - test=linked and test=errors (overrun in the last token, in an offset
       byte, last compressed line landing late)
   * - R9
     - Regional gates opened only for dispatch quarters, so a channel could
       leave reset unknown or miss a restart.
     - medium
     - Gate request also for handshakes, resets and the cycles after them, and
       scan_en; idle includes no handshake in flight.
     - four-state simulation from power-up; test=gates (restart while the gate
       is closed); regional-gate edge count in the idle run and after each
       reset, in the project's own bench targets (runs/041)
   * - R10
     - M7 runs north and south, so neither trunk nor bus can run east on it.
     - high
     - clk_core on M6 with legs on M5, no clock on M7; dispatch and egress at
       the centre; a 55 um bus band on M4 and M6 free of macros.
     - floorplan check script; top global-route overflow; trunk report.
       Run 063: band 60.0 um, macros 32.7 um clear of it, pins on their
       sides and layers, 2,475 of 7,425 M7 tracks reserved, no clock wire on
       M7; run 062: overflow 12,929 gcell edges on the first route, 2 on the
       last
   * - R11
     - The insertion budget met 600 ps with no margin.
     - medium
     - At most 270 ps to the partition ports, 300 ps inside.
     - insertion script and trunk report at both corners. Runs 061 and
       080: insertion at most 466 ps at SS; regional gates at 235 to 244 ps,
       over the 225 ps budget; partition ports at most 270 ps. Run 074:
       insertion 535.1 ps at SS; the split drawn again in the specification
       (gates 260, ports 290, partition tree 280 ps) is missed at the
       clk_core gates (271.6 ps) and ports (301.6 ps). Run 076, with the
       trunk's rule at widths the router keeps: gates up to 247.3 ps, ports
       up to 277.2 ps, partition tree 233.6 ps, insertion 510.7 ps at SS;
       the trunk report passes at SS and FF
   * - R12
     - Skew allowances added to 105 ps against 100 ps.
     - medium
     - 70 ps inside a partition, gates within 25 ps, a window for the top's
       leaves.
     - skew script on flat timing. Run 080 (clock tree stage, estimated
       wires): gates within 5 ps, 51 ps inside each partition, but 125 ps
       across the hierarchy and 96 ps among the top's sinks at SS, because
       the reorder macros' read clocks run 80 ps ahead. Run 074, with those
       clocks level: 74.7 ps across, 24.2 ps in the top, 51.6 ps in each
       partition, gates within 13.1 ps. Run 076: 59.5 ps across, 18.5 ps
       in the top, 51.6 ps in each partition, gates within 11.5 ps
   * - R13
     - Hold buffers at the reorder macros' inputs could outgrow the top's cell
       estimate.
     - medium
     - Write masks tied high, macros facing their drivers, macro clock pins on
       the register tree.
     - top cell count by class after the first routed hold repair. Run
       064: 6,454 hold buffers, 55 of them at the reorder macros; the top's
       own cells come to 48,977 against the planned 15,000, mostly bus
       buffering (21,014) and input hold at the AXI ports (3,949). Run 073:
       without crosstalk repair and with the kit's hold cells, 33,102 cells,
       5,090 buffers and 3,860 hold cells
   * - R14
     - The 2-line egress FIFO's round trip leaves about 1 ns of 16 ns.
     - medium
     - No extra register stage on either pointer path; the cycle sum in the
       specification.
     - test=workload (throughput and no idle egress cycle in the window);
       tb/unit/dce_egress_fifo_tb.sv; make bench-orders (13 write orders)
       and make bench-seeds (30 simulator seeds). Releases 1.0 and 1.1 left
       one idle egress cycle in the window under 9 of the 13 orders (runs
       116 and 118), from a chunk's marked line that reached the FIFO off
       its beat and the copy engine's input wait at a stream switch. The
       held-line wait and the second input line remove both (run 119)
   * - R15
     - A cap on the write-behind queue does not bound a write's age: at depth
       48, word 1000 waits behind reads of macro 0 and a match at offset 56
       reads the word from 4 KiB earlier.
     - high
     - Writes are queued by age, and each takes its macro ahead of reads no
       later than the earliest read that could need it.
     - tb/unit/dce_copy_engine_tb.sv (directed pattern); test=linked;
       project fault history_write_late, caught by test=linked and by the
       unit bench (runs/041)
   * - R16
     - A word that joins two history matches can need one single-port macro
       twice (matches from bytes 6400 and 5608 at output byte 8000).
     - medium
     - History words of matches at offsets of RECENT_BYTES + 16 or more are
       read a pass ahead into free macros; a conflict that is left stalls one
       cycle rather than output a wrong byte. The stall conditions are in the
       specification. Read-conflict stalls fell from 1.6% of cycles to almost
       none on history-heavy traffic.
     - tb/unit/dce_copy_engine_tb.sv (directed pattern, stall count);
       test=linked; test=workload (figure)
   * - R17
     - A pcie or fab reset does not reach a channel whose clock gate is closed
       halfway through a chunk.
     - high
     - Both of a channel's gates are held open during any of the three resets
       and for the cycles after it.
     - test=gates (pcie and fab reset with the channel idle mid-chunk);
       project fault reset_gate_closed, caught by test=gates (runs/041)
   * - R18
     - A restart after a header error has no defined window position, and a
       window restart would jump a Gray pointer.
     - medium
     - The restart names a resume line; lines before it are released and
       freed one at a time, unparsed, so no pointer jumps.
     - test=errors (restart at the resume line)
   * - R19
     - An AXI burst open during a core reset puts old beats into the new
       window, or loses its response.
     - medium
     - The burst state survives a core reset; the burst is marked aborted,
       its remaining beats are taken and dropped, and its response is SLVERR.
     - test=reset_core (burst open across the reset); project fault
       open_burst_lands, caught by test=reset_core (runs/041)
   * - R20
     - After a reset is released, a gated register whose first value differs
       from its reset value (a ready output held low in reset) finds its gate
       closed, and every other term waits on it: ingress would deadlock.
     - high
     - No change to the plan: an enable covers every load condition of its
       group, a next-value term included, so such a register opens its own
       gate. The proof from reset shows that no register of the gated units
       differs from release 1.0 in any cycle.
     - make equiv-units (all four units, every input free after the reset
       ticks; a mutant without one load term and one without a reset term
       both fail); test=reset_core, test=reset_pcie, test=reset_fab,
       test=reset_all (runs/110)
   * - R21
     - A reset's asynchronous assertion reaches a closed gate's latch at its
       clock edge and can pass a runt pulse to registers that must hold
       through that reset (the AXI link state at a core reset).
     - low
     - Every synchronised reset is asserted at an edge of its own clock
       (specification, section 3.4), so the reset terms of a gate's enable
       are timed paths and never change near the latch's clock edge. While a
       gate is closed every register behind it has its data equal to its
       output (the proof), so an edge that passes loads the value it holds.
     - make equiv-units; flat timing of the enables (runs/122);
       tb/unit/dce_regs_reset_tb.sv and tb/unit/dce_ingress_reset_tb.sv
   * - R22
     - The register that samples the partitions' ch_in_taken is not named; if
       it were gated without a term for it, a late acknowledge would be lost
       and a channel's buffer room would leak.
     - medium
     - The dispatch group's enable holds every load condition of its
       registers, ch_in_taken's among them (the proof fails otherwise).
     - make equiv-units (dispatch, ch_in_taken a free input); test=workload
   * - R23
     - The plan gave no power figure, and the pointer synchronisers, the
       trunk and the tree above the gates stay on in idle, so the top's own
       15% is borderline.
     - medium
     - The top's own ratio is judged by the idle-power script with a limit of
       15%, and its figures are given by item in the run records.
     - make power; runs/111 to runs/113
   * - R24
     - An enable term that is high in idle (a ready that waits for valid, a
       round-robin pointer) would keep its gate open for good.
     - low
     - Each gate's closed share of the idle run is measured and listed in the
       gate table.
     - runs/110 (every leaf gate closed through the whole idle window)
   * - R25
     - A Gray register loaded one edge after its binary would miss its last
       step once the gate closes.
     - low
     - Each Gray register loads in the same edge as its binary, and its group
       holds both.
     - make equiv-units; test=window
   * - R26
     - Next-value terms of the message gate copy whole next-state logic into
       an enable that is captured earlier than a flop.
     - low
     - Timed at SS with OCV against the built tree, with no exception.
     - sign-off slack and gating checks of the top; runs/111
   * - R27
     - eg_valid is now captured at the egress gates ahead of their subtrees,
       and its output budget was drawn for capture at a flop.
     - note
     - The top's flat timing checks the path through the partition's port.
     - sign-off slack of the top; make flat-timing
   * - R28
     - The proof's model of the gates and its free inputs were not stated.
     - low
     - The gates stand for the enables of their flops, scan_en is held low,
       every reset is held for the first four ticks, and every input is free
       after them.
     - make equiv-units
   * - R29
     - The gate enable, reset edge and test pin statements of the
       specification's clocking sections counted only the regional gates.
     - note
     - The sections on gate enables, reset lengths and gate timing now name
       the leaf gates.
     - none (text)
   * - R30
     - Behind a clock gate, dispatch's data multiplexer select, driven by the
       free-running quarter count, switched 512 bits of multiplexer and their
       repair buffers in every idle cycle (0.55 mW, run 111).
     - medium
     - The select is held at zero while the channel's data_valid is low.
     - runs/112 (idle logic 0.03 mW); make equiv-units; test=workload
   * - R31
     - With every held line waiting two cycles, a line written on its beat
       reaches its egress turn 2 ns earlier than it must, not 4 ns. Under
       the workload's own write order the copy engine of channel 3 waits
       four cycles at a stream switch at 2,817.8 ns, its next line is
       written at 2,829.8 ns and misses its turn at 2,834.1 ns, so the
       window reads 31.973 bytes a core cycle.
     - high
     - The change was withdrawn; the release RTL keeps its held-line rule.
       The input wait at a stream switch stays a listed weakness.
     - runs/118; make bench-orders
   * - R32
     - With every held line waiting two cycles, a chunk whose last line
       holds one or two words stalls the writer: the line before it is
       still waiting, so the last line cannot move into the held register
       (78 wait cycles over 40 chunks of 4,104 bytes).
     - medium
     - The change was withdrawn, so a chunk end still costs the writer no
       cycle.
     - tb/unit/dce_egress_fifo_tb.sv, mode 2 (full rate, last lines of
       one to eight words; make bench-units), which fails on the change
       with 15 wait cycles; runs/118
   * - R33
     - The second input line adds at least 1,024 registers to each
       partition, but the specification kept the sizes of the RTL freeze, so
       the 53% starting utilisation could not be checked against the locked
       outline.
     - high
     - The sizes and the outline are derived again at the new count
       (specification 2.9 and 4). The outline exceeds the locked die-area
       goals of both levels, which signoff/pending lists.
     - runs/119; the floorplan check in CI
   * - R34
     - The text let a marked line leave early with the CRC of another chunk:
       a chunk of one word right after a chunk end, or a short chunk that
       completes while the marked line waits for a full FIFO.
     - low (text)
     - The specification now states that a marked line is written only once
       its own CRC is loaded, and that the next chunk's end is resolved only
       when the held-line register is free. A one-word chunk after a chunk
       end holds the writer until that CRC is loaded, which costs no
       throughput since the chunk takes a whole input line.
     - tb/unit/dce_egress_fifo_tb.sv, mode 0 (chunks of 1 to 2,000 bytes,
       random eg_ready and resets, every CRC and mark checked)
   * - R35
     - A chunk whose output ends k words into its last line takes a whole
       egress turn for that line, so with the egress saturated its channel
       loses 8 - k cycles, and the full rate holds only for outputs of whole
       lines.
     - medium
     - None inside the requirements, which fix one egress line a clk_pcie
       cycle. The specification (2.8) states the condition and the cost, and
       the bench's workload uses outputs of whole lines.
     - test=workload (32.000 bytes a core cycle)
   * - R36
     - The text did not say that the parser takes only a complete head line;
       a take with two quarters landed would lose the other two.
     - low (text)
     - The specification (2.3) states it, and names the buffer's entries head
       line and second line.
     - tb/unit/dce_channel_tb.sv and test=workload check every output
       byte; a take with quarters missing was not tried as a mutant
