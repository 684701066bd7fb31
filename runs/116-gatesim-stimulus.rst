.. ============================================================================
.. 116-gatesim-stimulus.rst
.. Cause of the gate-level workload miss
.. ============================================================================

==============================================
116 Gate-level workload miss: its cause
==============================================

1. Run
======

The sign-off command was updated to 1.6d, so the gatesim item of run 114 was
tried again on the same layout at commit 8146d19:

.. code-block:: text

   signoff run signoff/dce_top.toml --only gatesim --out build/so_gatesim
   OPEN  gatesim      22 of 24 items passed, 365 s
     fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL,
       after: BENCH ERROR 7250.036 ns: m_axi_awvalid low in 1 of 1301
       clk_pcie cycles of the steady-state window
     fail final/test=workload: (the same)

The result is that of run 114. The command's build of the synthesized
netlist was then repeated by hand, with probes bound into the bench, and
compared with its build of the RTL.

2. Cause
========

The netlist gets another stimulus than the RTL. With probes on the ports,
every output of the design is equal in both builds up to 78 ns, where
s_axi_wvalid, an input, first differs:

.. code-block:: text

   RTL      P 78000 IN awv 1 awid b awaddr 00140 awlen 02 wv 0 ...
   netlist  P 78000 IN awv 1 awid b awaddr 00140 awlen 02 wv 1 ...
   RTL      P 82000 IN awv 1 awid d awaddr 200c0 awlen 02 ...
   netlist  P 82000 IN awv 1 awid 2 awaddr 20080 awlen 03 ...

The bench's drivers draw their write order, burst lengths, data gaps and
response delays with $urandom, and Verilator takes every draw from one
generator per thread, not one per process. In the gated netlist the enables
of the leaf gates depend on bench inputs (ingress's line gate opens on
s_axi_wvalid and s_axi_wready), so Verilator evaluates the bench's drivers
in its clock-trigger region, and their draws come in another order than in
the RTL's build. From 78 ns on, the two builds run different, equally legal
workloads. The difference that run 114 found in ingress's registers at 88 to
90 ns is the different burst that the bench offered there, not a register
taken out of step. Three forms of the gate's latch model in the flat netlist
(the command's, the bench's own kit model, and one with a nonblocking
assignment) all fail in the same way. The simulator draws per process, so
its runs of the netlist and of the RTL see one stimulus, and they pass.

3. The workload under other write orders
========================================

A file bound into the bench takes one extra draw at a chosen time, which
gives the RTL another write order without changing the bench
(``make bench-orders``). Under 9 of 13 such orders the RTL misses one
egress cycle in the steady window, and the RTL of release 1.0 (commit
4acfd70) gives the same windows, bytes and gaps under every one:

============ ==================== ========== ========== ====================
Draw at      Window               Bytes      Gaps       Bytes a core cycle
============ ==================== ========== ========== ====================
none         1830.1-4466.1 ns     84,352     0          32.000
30 ns        1892.1-4584.1 ns     86,080     1          31.976
90 ns        2000.1-4466.1 ns     78,848     1          31.974
100 ns       2006.1-4528.1 ns     80,640     1          31.975
120 ns       1956.1-4526.1 ns     82,176     1          31.975
150 ns       2042.1-4584.1 ns     81,344     0          32.000
170 ns       1912.1-4482.1 ns     82,240     0          32.000
200 ns       2010.1-4356.1 ns     75,008     1          31.973
250 ns       1990.1-4528.1 ns     81,216     0          32.000
300 ns       1946.1-4536.1 ns     82,816     1          31.975
333 ns       1906.1-4502.1 ns     83,008     1          31.975
400 ns       1874.1-4534.1 ns     85,056     1          31.976
500 ns       1880.1-4468.1 ns     82,752     1          31.975
600 ns       1828.1-4462.1 ns     84,288     0          32.000
============ ==================== ========== ========== ====================

Each miss is one clk_pcie cycle in about 1,300. Over a whole run, past
the start-up, m_axi_awvalid drops for single isolated cycles, once or twice
a run at times that follow the write order (at 4,114 ns for the draw at
30 ns; at 746 and 4,250 ns for the draw at 100 ns), and the window catches
one of them or none. The workload's own order has its one such cycle at
1,202 ns, before the window opens at 1,830 ns.

In the run with the draw at 30 ns, every channel's copy engine delivers 8
bytes in every core cycle from 4,060 to 4,116 ns, so no channel stalls.
Channel 3 ends a chunk at 4,101 ns and starts the other stream's, and its
next line falls due out of turn: at 4,106 ns it is not offered when its
turn comes, at
4,110 ns it is the only line offered and is granted twice (eg_valid 1000),
and the other three channels' lines arrive one cycle after that grant was
registered, so the cycle at 4,114 ns has no line. The four channels
together produce exactly one line per clk_pcie cycle, the egress rate, so
such a cycle cannot be made up. The partial lines at chunk ends and the
registered grant were not examined further.

4. Trial of another grant
=========================

One change of the egress's grant was tried in a scratch copy of the RTL and
not adopted: when the egress takes a line and no other channel offers one,
it grants the next channel in turn ahead of its line, in place of the
channel whose line it is taking. Under the same 13 write orders 5 still
miss one egress cycle (120, 150, 300, 333 and 500 ns), against 9. Since
the channels produce exactly the egress rate, a change of the grant alone
is not expected to remove every miss, and a margin above that rate would
be needed.

5. Outcome
==========

- The gatesim miss is the design's, not the netlist's or the command's: the
  RTL of both releases misses the same way under most write orders, and the
  workload run's one write order happens to pass on the RTL. The rows in
  signoff/pending no longer call it a tool fault.
- The window reads 32.000 bytes a core cycle only where none of these
  isolated cycles falls into it, as with the workload's own write order.
  Under other orders it reads 31.973 to 31.976, one egress cycle in about
  1,300. This is listed as a weakness of both releases.
- The power and drop checks take their activity from the failing run and
  stay open with it. The project's power and drop scripts stand in (runs
  112 and 114).
- Not done: a fix. The bench is locked for release 1.1, and a fix belongs
  in the partition or the egress (a line of margin above the egress rate),
  which is a change of the architecture with its own review.
