.. ============================================================================
.. interface.rst
.. Ports, registers and transfer rules of the read engine
.. ============================================================================

===================================
IZOLA-DCE read engine: interface
===================================

1. Overview
===========

The read engine (``dce_top``) takes compressed chunks that SSDs write into its
window on a 512-bit AXI4 slave, decompresses them in four channel partitions
(``dce_channel``) and writes the output into GPU memory on a 512-bit AXI4
master. Window credit returns on a 32-bit valid/ready port, and software reaches
the configuration and status registers over AHB-Lite. Every rule that a
verification engineer needs at the ports is stated in this document once.

All multi-byte fields are little-endian. A line is 64 bytes and a word is
8 bytes. Line and byte counts start at 0.

2. Clocks and resets
====================

The engine has four clocks and three resets, listed in the table below.

========== ======== =================== ===========================================
Port       Period   Relation            Use
========== ======== =================== ===========================================
clk_core   1.0 ns   main clock          dispatch, channels, reorder read side
clk_pcie   2.0 ns   asynchronous        s_axi, m_axi, reorder write side, FIFOs
clk_fab    4.0 ns   asynchronous        AHB-Lite register port
scan_clk   10 ns    shift mode only     every scan flop while scan_mode is 1
========== ======== =================== ===========================================

Each reset is active low, may be asserted at any time without regard to any
clock, and reaches each domain through a synchroniser, which asserts and
releases the domain's reset at edges of its clock. The effect of
each reset alone is given in the following table.

============ ======================================================================
Reset        Effect
============ ======================================================================
core_rst_n   Every stream's window restarts at line 0, all chunks in flight are
             dropped, all channel state and status counters clear, and every
             register handshake ends.
pcie_rst_n   Same effect on windows, chunks, channels and handshakes as
             core_rst_n. The AXI slave and master also return to idle and
             STATUS.BRESP_ERR clears.
fab_rst_n    The register block returns to its reset values and every register
             handshake ends. Streams, windows and chunks are not affected.
============ ======================================================================

A reset must be asserted for at least 32 ns (8 cycles of clk_fab) with every
clock running. The derivation is in the specification, section 3.5. After the
release, each domain leaves reset within 4 cycles of its own clock.

While a reset is asserted, or while either end of a crossing is still in reset,
no port behind it accepts a transfer. Each rule below takes effect within three
cycles of the port's own clock after the reset pin falls, or four where the
fall meets an edge's setup window, and ends when the port's domain leaves
reset. The first cycle after a reset ends is the first in which the port's
ready may be high again, and a transfer offered in it is taken.

* s_axi_awready and s_axi_wready are low while clk_pcie's logic or the window
  logic is in reset (core_rst_n or pcie_rst_n).
* credit_valid is low while core_rst_n or pcie_rst_n is in effect.
* m_axi_awvalid and m_axi_wvalid are low, and m_axi_bready is low, while
  pcie_rst_n is in effect.
* An AHB-Lite access to a stream register gets an ERROR response while
  core_rst_n or pcie_rst_n is in effect, as does an access whose handshake
  either of them ends. This rule ends within 4 cycles of clk_fab after the pin
  rises. During fab_rst_n, ahb_hreadyout is high and no transfer is taken. An
  access in flight when fab_rst_n falls ends with either response and
  undefined read data, and a write in flight may or may not take effect.

After core_rst_n alone, egress still writes the lines that it had already
taken from the channels (two at most), and the responses of writes in flight
are still counted, because the GPU side of the link is not reset.

An AXI write burst whose address was accepted before core_rst_n asserted is
aborted. Its remaining beats are taken after the reset ends, none is written,
and its response is SLVERR. A pcie_rst_n returns the slave to idle and forgets
any open burst, because the master's side of the link is reset with it.

3. Port list
============

3.1 Clock, reset and scan
-------------------------

The clock, reset and scan ports are listed below. All are on the west edge
except clk_pcie and pcie_rst_n, which are on the south edge.

============= ===== ====== =====================================================
Port          Width Dir    Description
============= ===== ====== =====================================================
clk_core      1     in     core clock
core_rst_n    1     in     core reset, active low
clk_pcie      1     in     PCIe clock
pcie_rst_n    1     in     PCIe reset, active low
clk_fab       1     in     fabric clock of the register port
fab_rst_n     1     in     fabric reset, active low
scan_clk      1     in     scan shift clock
scan_mode     1     in     1 selects scan_clk at the root of every clock
scan_en       1     in     1 selects the scan path of every scan flop and holds
                           every clock gate open
scan_in       20    in     chain inputs
scan_out      20    out    chain outputs, low while scan_en is 0
============= ===== ====== =====================================================

In functional operation scan_mode and scan_en are 0. Each chain reaches its
scan_out port through an AND gate with scan_en, so scan_out is 0 in functional
operation whatever state the chain's last flop holds.

3.2 Ingress AXI4 slave (s_axi\_, clk_pcie)
-----------------------------------------

Only the write channels are present. Read requests are not supported.

============== ===== ==== ========================================================
Port           Width Dir  Description
============== ===== ==== ========================================================
s_axi_awvalid  1     in   address valid
s_axi_awready  1     out  address ready
s_axi_awid     4     in   transaction ID
s_axi_awaddr   19    in   byte address in the window (section 4.1)
s_axi_awlen    8     in   beats minus one
s_axi_awsize   3     in   must be 6 (64 bytes)
s_axi_awburst  2     in   must be 1 (INCR)
s_axi_wvalid   1     in   data valid
s_axi_wready   1     out  data ready
s_axi_wdata    512   in   one line
s_axi_wstrb    64    in   must be all ones
s_axi_wlast    1     in   last beat (not used; beats are counted from s_axi_awlen)
s_axi_bvalid   1     out  response valid
s_axi_bready   1     in   response ready
s_axi_bid      4     out  ID of the burst
s_axi_bresp    2     out  OKAY (0) or SLVERR (2)
============== ===== ==== ========================================================

3.3 Credit port (credit\_, clk_core)
-----------------------------------

The port is listed below.

============= ===== ==== =========================================================
Port          Width Dir  Description
============= ===== ==== =========================================================
credit_valid  1     out  a credit message is offered
credit_ready  1     in   the message is taken
credit_data   32    out  bits 31:29 stream, bits 28:10 zero, bits 9:0 freed line
============= ===== ==== =========================================================

3.4 Egress AXI4 master (m_axi\_, clk_pcie)
-----------------------------------------

Only the write channels are present.

============== ===== ==== ========================================================
Port           Width Dir  Description
============== ===== ==== ========================================================
m_axi_awvalid  1     out  address valid
m_axi_awready  1     in   address ready
m_axi_awid     3     out  stream number
m_axi_awaddr   64    out  GPU byte address, 64-byte aligned
m_axi_awlen    8     out  always 0 (one beat)
m_axi_awsize   3     out  always 6 (64 bytes)
m_axi_awburst  2     out  always 1 (INCR)
m_axi_awuser   34    out  bits 31:0 CRC-32C, bit 32 last write of the chunk,
                          bit 33 errored chunk
m_axi_wvalid   1     out  data valid
m_axi_wready   1     in   data ready
m_axi_wdata    512   out  one line
m_axi_wstrb    64    out  byte strobes
m_axi_wlast    1     out  always 1
m_axi_bvalid   1     in   response valid
m_axi_bready   1     out  response ready
m_axi_bid      3     in   ID of the response (not used)
m_axi_bresp    2     in   response
============== ===== ==== ========================================================

3.5 Register port (ahb\_, clk_fab)
---------------------------------

The AHB-Lite slave port is listed below.

============== ===== ==== ========================================================
Port           Width Dir  Description
============== ===== ==== ========================================================
ahb_hsel       1     in   slave select
ahb_haddr      12    in   byte address (bits 1:0 are ignored)
ahb_htrans     2     in   transfer type (NONSEQ and SEQ start a transfer)
ahb_hwrite     1     in   1 for a write
ahb_hsize      3     in   must be 2 (32 bits)
ahb_hwdata     32    in   write data
ahb_hready     1     in   the bus's ready
ahb_hreadyout  1     out  this slave's ready
ahb_hrdata     32    out  read data
ahb_hresp      1     out  OKAY (0) or ERROR (1)
============== ===== ==== ========================================================

4. Ingress
==========

4.1 Window address
------------------

Each stream has a 64 KiB aperture that holds a ring of 1,024 lines. The byte
address on s_axi_awaddr is {stream[2:0], line[9:0], 6'b0}. A stream's line
number is its absolute line count modulo 1,024, so the sender writes line n of
a stream at line n mod 1,024 of the aperture.

4.2 Acceptance
--------------

The window of a stream is the 32 lines from its freed line F (section 5), that
is, lines F to F + 31 modulo 1,024. A beat is written into the reorder buffer
only if all of the following hold:

* s_axi_awaddr[5:0] is 0, s_axi_awsize is 6 and s_axi_awburst is 1;
* every bit of s_axi_wstrb is 1;
* the beat's line lies in the window;
* the line has not landed since its slot was last freed.

Any other beat is dropped and leaves the reorder buffer and the window
unchanged. The response of a burst is SLVERR if any of its beats was dropped,
else OKAY. Beats are judged one by one, so a burst that runs past the end of
the window writes the beats inside it. Responses return in the order of the
bursts, with s_axi_bid equal to the burst's s_axi_awid.

A second write to a line that has landed and has not yet been freed is dropped
with SLVERR, and the data of the first write is kept. This holds whether the
two writes are in one burst's neighbourhood, back to back or far apart.

The slave takes one beat a cycle. Its next address can be taken in the cycle of
the previous burst's last beat, so back-to-back bursts run without a gap.

5. Window credit
================

Dispatch releases each stream's lines in order once they have landed. A line
is freed when ingress has cleared its slot after release, and the freed line F
of a stream is the number of lines freed since the window last restarted,
modulo 1,024. After any reset that restarts the windows, F is 0 for every
stream and the window is lines 0 to 31. No message is offered for this value.

Each time F of a stream changes, a credit message with the new F is offered,
at the earliest 3 cycles of clk_core after the change.
If messages for a stream are not taken, they are merged, and the message
offered carries the latest F. Streams with a changed F are offered in
round-robin order. The next stream is chosen one message ahead, so the
message after one held by credit_ready low was chosen before the hold. A
sender may write any line below F + 32 as soon as it holds the message,
because the slot is already free.

6. Chunk format
===============

6.1 Header
----------

A chunk starts on a line boundary of its stream, with the 32-byte header
below. The compressed body follows at byte 32, and the chunk occupies
ceil((32 + compressed length) / 64) lines. Bytes after the body in the last
line are padding and are ignored.

====== ====== ================================================================
Byte   Size   Field
====== ====== ================================================================
0      4      magic, 0x44435A34
4      2      flags: bit 0 resets the stream's history; other bits are ignored
6      2      reserved, ignored
8      4      compressed length C, 1 to 65,536
12     4      decompressed length D, 1 to 65,536
16     8      GPU destination, a multiple of 64
24     8      reserved, ignored
====== ====== ================================================================

6.2 Body
--------

The body is a sequence of LZ4 sequences. Each has a token whose high nibble is
the literal count and whose low nibble is the match length minus 4, with 255-run
extension bytes for a nibble of 15, then the literals, then a 2-byte offset and
the match length's extension bytes. The body ends right after the literals of
its last sequence, which has no offset. A match copies from the stream's own
earlier output, at most 4,096 bytes back. Chunks of a stream are linked, so a
match can reach into the output of the stream's earlier chunks, unless flag bit
0 reset the history at this chunk's start. The valid history of a stream is the
number of bytes that it has output since its history was last reset, up to
4,096.

6.3 Output
----------

The output of a chunk is written at its destination, one line per write, in
order. Every write but the last has all strobes set. The last write of a chunk
has m_axi_awuser bit 32 set, strobes for its valid bytes only, and the chunk's
CRC-32C in bits 31:0. The CRC is the standard CRC-32C (reflected polynomial
0x82F63B78, initial value and final XOR 0xFFFFFFFF) over the bytes that the
chunk wrote. For other writes bits 31:0 are 0.

Bytes whose strobe is 0 carry undefined data. Writes of one stream leave in
order. Writes of different streams may
interleave in any order; the two streams of one channel never interleave
within a chunk. When lines of several channels wait after a reset, the channel
that egress serves first is left to the design.

7. Errors
=========

7.1 Header errors
-----------------

A header error is a wrong magic value, C or D out of range, or a destination
that is not a multiple of 64. The stream stops with STREAM_STATUS.STOPPED set
and the error code in STREAM_STATUS.ERROR, and makes no egress write. The
stop, its code and its counts show when the parser reaches the header, which
can be before the chunk ahead of it has been written. The stream's lines wait
unparsed until software restarts it (section 8.3). The stopped line and the
next one may already have left the reorder buffer for the channel, which holds
them, so F can stand up to two lines past the stopped line.

7.2 Format errors
-----------------

A format error is found in the body of a chunk whose header is valid. The
errors and their codes are listed below.

==== ======================================================================
Code Error
==== ======================================================================
8    an offset of 0 or over 4,096
9    an offset beyond the stream's valid history
10   a literal, length or offset byte beyond the compressed length
11   a body that ends right after a match (the last sequence has a match)
12   output longer than D
13   output shorter than D when the body ends
==== ======================================================================

On a format error the channel stops writing the chunk and marks the chunk's
last egress write as errored (m_axi_awuser bit 33, with bit 32). That write
holds the chunk's output bytes not yet written, if there are any. The line
holding the chunk's last output byte is held back until the body has been
consumed to exactly C bytes, so that an error found there still marks it. If no
output is left to write, the mark goes on one extra write with all strobes off,
at the chunk's destination. For N bytes written of D, the rule is as follows.

* N = D: the chunk's last line carries the mark.
* N < D and N not a multiple of 64: the partial last line carries the mark.
* N < D and N a multiple of 64 (0 included): every line leaves unmarked, then
  one marked write with all strobes off follows at the destination.

The CRC on a marked write covers the N bytes written (0 when N is 0), and
STREAM_CRC takes the same value. The channel then discards the rest of the body up to
C bytes, resets the stream's history and parses the next chunk from the line
after the chunk's last line. Each format error increments STREAM_COUNT.ERRORS
and sets STREAM_STATUS.ERROR. STREAM_CRC, STREAM_STATUS.ERROR and the counts
change when the chunk ends at its error, which can be before the rest of the
body has arrived.

Only the first error of a chunk counts. The chunk writes every output byte
that its body defines before the point of the error, and no byte after it:

* codes 8 and 9: the literals of the sequence with the bad offset are written,
  its match is not;
* code 10: the literals that lie within C are written, and nothing after them;
* code 11: the whole body is written, match included, and the end is marked;
* code 12: exactly D bytes are written;
* code 13: all output is written, and the end is marked.

A chunk stopped by a header error counts in STREAM_COUNT.CHUNKS and
STREAM_COUNT.ERRORS and leaves STREAM_CRC unchanged.

The following cases are settled as listed.

* A header with several faults reports the first of magic, C, D and
  destination, in that order.
* The match nibble of the last token is ignored.
* A bad offset (code 8 or 9) is found before the match's extension bytes are
  read, so these bytes cannot give code 10.
* A byte that lies both beyond C and beyond D gives code 10.
* A body that ends right after a match, with output short of D, gives code 11.
* A stream's history is kept across a header error and its restart, unless the
  chunk at the resume line sets flag bit 0.
* RESUME_LINE is taken modulo 1,024 from the stopped line, so a value behind it
  releases nearly a whole ring of lines.

8. Registers
============

8.1 Access
----------

Registers are 32 bits wide and are accessed with ahb_hsize 2. A read of an
unmapped address returns 0, and a write to one is ignored, both with OKAY. An
access with another size gets an ERROR response. An ERROR response takes two
cycles, as AHB-Lite states. Stream registers are read and written through a
handshake into clk_core, so their accesses take wait states (at most 40 cycles
of clk_fab).

8.2 Map
-------

The register map is given below. Stream s (0 to 7) has its registers at
0x100 + 0x10 * s.

========== =============== ==== ==============================================
Offset     Name            Type Fields
========== =============== ==== ==============================================
0x000      ID              RO   0x44434531
0x004      STATUS          RO   bit 0 BRESP_ERR: an m_axi response was not OKAY
0x100+0x0  STREAM_CTRL     RW   bit 0 RESTART (write 1; reads 0),
                                bits 25:16 RESUME_LINE
0x100+0x4  STREAM_STATUS   RO   bit 0 STOPPED, bit 1 BUSY (a chunk is open),
                                bits 7:4 ERROR, bits 25:16 LINE
0x100+0x8  STREAM_CRC      RO   CRC-32C of the stream's last finished chunk
0x100+0xC  STREAM_COUNT    RO   bits 15:0 CHUNKS, bits 31:16 ERRORS
========== =============== ==== ==============================================

Field rules:

* Bits that the map does not name read 0, and writes to them are ignored.
* STATUS.BRESP_ERR stays set until a pcie_rst_n or core_rst_n. After the reset
  it reflects only the responses taken once the reset has ended in clk_pcie's
  logic.
* STREAM_STATUS.LINE is the number of lines that the stream's parser has taken
  since its window restarted, modulo 1,024. It is the next header line between
  chunks, the stopped line while the stream is stopped, and the line after the
  one being parsed within a chunk.
* STREAM_STATUS.ERROR holds the code of the stream's last error.
* STREAM_COUNT.CHUNKS counts finished chunks, errored ones included, and
  STREAM_COUNT.ERRORS counts chunks ended by a header or format error. Both wrap.
* After core_rst_n or pcie_rst_n every stream register reads 0, except
  STREAM_CTRL.RESUME_LINE. That field reads back the last value written and is
  reset by fab_rst_n only.

8.3 Restart
-----------

A write of STREAM_CTRL with RESTART set, to a stopped stream, restarts it. The
stream releases without parsing every line from the one at which it stopped up
to, but not including, RESUME_LINE, and parses a header at RESUME_LINE. Lines
are released and freed one at a time as usual, so no pointer jumps. A
RESUME_LINE equal to the stopped line parses that line again. A restart
written to a stream that is not stopped has no effect. The clock gates stay
open while the handshake is in flight, so a restart reaches a stream whose
channel is idle.

9. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
listed below.

=============================================== ==================================
Case                                            Outcome
=============================================== ==================================
two writes to one line before it is freed       first kept, second SLVERR
write to a line released but not yet freed      outside the window: SLVERR
write in the first cycle its credit allows      written
two beats of different streams in one cycle     impossible: one beat a cycle
register write during fab_rst_n                 not taken
stream register access during core or pcie      ERROR response, no effect
reset
restart and a chunk end in the same cycle       restart ignored unless stopped
chunk ends on two channels in one cycle         egress order between channels
                                                is free
two streams of one channel with chunks waiting  each chunk whole, in either
                                                order, and neither stream waits
                                                for the other to run dry
credit for two streams changes in one cycle     both offered, round-robin
m_axi response with an error                    BRESP_ERR set, nothing retried
=============================================== ==================================

10. Channel partition ports
===========================

The partition ``dce_channel`` is hardened once and placed four times. Its
ports are listed below, with the clock that times each. Clocks arrive already
gated by the regional gates at the top.

============== ===== ==== ========= ==========================================
Port           Width Dir  Clock     Description
============== ===== ==== ========= ==========================================
clk_core       1     in   .         gated core clock
clk_pcie       1     in   .         gated PCIe clock
rst_core_n     1     in   clk_core  window reset (core or pcie), synchronous
rst_core_hs_n  1     in   clk_core  handshake reset (any reset), synchronous
rst_pcie_n     1     in   clk_pcie  window reset (core or pcie), synchronous
in_valid       1     in   clk_core  a quarter line is offered
in_stream      1     in   clk_core  0 for stream 2n, 1 for stream 2n+1
in_quarter     2     in   clk_core  quarter index (bytes 16q to 16q+15)
in_data        128   in   clk_core  quarter data
in_taken       4     out  clk_core  lines taken, 2 bits per stream, modulo 4
ch_idle        1     out  clk_core  nothing in flight, registered
                                    (specification, section 3.3)
hs_req         1     in   clk_fab   request toggle
hs_write       1     in   clk_fab   1 for a write (held with hs_req)
hs_stream      1     in   clk_fab   stream within the channel (held)
hs_index       2     in   clk_fab   register index 0 to 3 (held)
hs_wdata       32    in   clk_fab   write data (held)
hs_ack         1     out  clk_core  acknowledge toggle
hs_rdata       32    out  clk_core  read data (held while hs_ack is stable)
eg_valid       1     out  clk_pcie  a line is offered
eg_ready       1     in   clk_pcie  the line is taken
eg_stream      1     out  clk_pcie  stream within the channel
eg_addr        58    out  clk_pcie  GPU address bits 63:6
eg_data        512   out  clk_pcie  line data
eg_strb        64    out  clk_pcie  byte strobes
eg_user        34    out  clk_pcie  user field as m_axi_awuser
scan_en        1     in   .         scan enable
scan_in        4     in   scan      chain inputs
scan_out       4     out  scan      chain outputs, low while scan_en is 0
============== ===== ==== ========= ==========================================
