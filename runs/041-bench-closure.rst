.. ============================================================================
.. 041-bench-closure.rst
.. Gate count, in-flight assertion, project faults and CI time
.. ============================================================================

=====================================
041 Bench closure
=====================================

1. Regional gates
=================

Mutants 22 and 23 keep a regional gate open and change nothing at the ports,
so no run of the bench could catch them (run 040). The specification's rule
("IZOLA-DCE read engine: specification", sections 3.3 and 3.6) opens a gate
only for a dispatch request, a register handshake in flight, a reset and the
8 cycles after it, or scan_en. With every channel idle none of these holds,
so no gate may pass an edge.

The idle run now counts the edges that each of the nine regional gates
passes. A monitor (tb/dce_gate_monitor.sv) is bound to the gate cell, which
the RTL and both netlists of the top use only for the regional gates, and
it writes its counts back into the testbench. The counts are judged as
listed below.

====================================== ============ =======================
Window                                 Length       Edges allowed per gate
====================================== ============ =======================
idle window of the idle run            3,000 ns     0
after core_rst_n alone, from release   300 ns       13
after pcie_rst_n alone, from release   300 ns       13
after fab_rst_n alone, from release    300 ns       13
====================================== ============ =======================

After the pin rises, a domain leaves reset within 4 cycles of its own clock,
the gate stays open for 8 more, and it passes one edge after its enable
falls, which gives 13. The run also fails unless exactly nine gates report,
so that a monitor that binds to nothing cannot pass.

The sign-off design check refuses the monitor, because a bind reaches
inside the design::

    FAIL  design       13 of 14 items passed, 58 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/dce_gate_monitor.sv:42 bind ICGx2_ASAP7_75t_R

The monitor is therefore left out of the sign-off bench lists, and the
count runs only with +watch_gates, which the project's own targets give
(``make bench``, ``make bench-gates``, ``make bench-starts``). In sign-off's
runs the idle run prints that the gates are not counted. Mutants 22 and 23
stay survivors of the sign-off draw.

The count was run on the RTL and on scratch copies of it with one change
each, in the simulator with seed 1, and the RTL and the held enable also in
Verilator. The results are listed below.

================================ ============= ============== ===============
RTL                              Idle window   After resets   Run
================================ ============= ============== ===============
as frozen                        0             11 to 12       pass
clk_core enable of channel 1     3,000         300            fail
held at 1
mutant 22 (test pin of that      3,000         300            fail
gate at 1)
mutant 23 (pcie_hold_count bit   1,500, four   150, four      fail
2 stuck at 1)                    gates         gates
monitor file left out            0 gates       0 gates        fail
                                 watched       watched
================================ ============= ============== ===============

The first lines of the failing runs read::

    BENCH GATE 532.833 ns: dce_tb.dut.u_clock_ctrl.g_gate[1].u_core_gate.u_gate.u_gate_monitor passed 1 edges where 0 are allowed
    BENCH ERROR 3532.496 ns: idle window: 1 regional gates passed more than 0 edges
    BENCH ERROR 5032.496 ns: after a reset of core 1 pcie 0 fab 0: 1 regional gates passed more than 13 edges
    BENCH ERROR 3540.496 ns: idle window: 4 regional gates passed more than 0 edges
    BENCH ERROR 3540.496 ns: idle window: 0 regional gates watched where the design has 9

The held enable was also applied as a patch to a copy of the project, where
``make bench-gates`` failed in both simulators (make exit 2).

2. In-flight assertion
======================

The partition's assertion ``in_flight_bounded`` is now disabled by
rst_core_n as well as by the registered rst_status_n. Before the first gated
edge, rst_status_n holds its start value, while rst_core_n comes from the
reset synchronisers, which clear as soon as a reset pin falls.

The idle run was repeated from 40 two-state start states, as at the freeze
(Verilator's random reset, ``+verilator+rand+reset+2 +verilator+seed+N``
with ``+seed=N`` for N from 1 to 40, ``make bench-starts``). The counts are
listed below.

================================== ============== ==================================
RTL                                Starts failing First failure
================================== ============== ==================================
disable by rst_status_n only       3 of 40        seeds 27, 34 and 35, at 2.000 ns,
                                                  u_channel2.g_status[1] and
                                                  u_channel3.g_status[1]
disable by rst_core_n and          0 of 40        .
rst_status_n (present)
present, finished chunks never     fires          linked at 1,157 ns
leave in_flight                                   (u_channel0.g_status[0]), errors
                                                  at 2,531 ns (u_channel1.g_status[1])
================================== ============== ==================================

The last row is a scratch copy in which ``in_flight_next`` only counts up,
run with seed 1 in Verilator. The assertion still fires on such a fault,
and the idle run's 40 starts also passed the gate count in every window
(0 edges idle, 11 or 12 after each reset).

3. Sign-off runs
================

The bench, coverage and mutant checks were run at both levels
(``--only lock,design,bench,coverage,mutants -j 4`` at the top, without
mutants at the partition). The figures before (run 090) and after are
listed below.

=================================== =============== =============== ===============
Figure                              Level           Before          After
=================================== =============== =============== ===============
bench items passing                 dce_channel     16 of 16        16 of 16
bench items passing                 dce_top         18 of 18        18 of 18
lines covered                       dce_channel     99.78%          99.784% (1,383
                                                                    of 1,386)
branches covered                    dce_channel     99.30%          99.303% (570 of
                                                                    574)
lines covered                       dce_top         99.68%          99.682% (1,878
                                                                    of 1,884)
branches covered                    dce_top         99.33%          99.328% (739 of
                                                                    744)
mutants caught, all modules         dce_top         26 of 30        26 of 30
mutants caught, control logic       dce_top         19 of 20        19 of 20
=================================== =============== =============== ===============

The top's report closes as follows::

    PASS  coverage     3 of 3 items passed, 703 s
    PASS  bench        18 of 18 items passed, 704 s
    PASS  mutants      2 of 2 items passed, 1819 s
            note: survivor 16 (all): rtl/dce_copy_engine.sv:327: ...
            note: survivor 18 (all): rtl/dce_channel_input.sv:69: ...
            note: survivor 22 (all): rtl/dce_icg.sv:13: ...
            note: survivor 23 (all): rtl/dce_clock_ctrl.sv:175: ...
            note: survivor 103 (control): rtl/dce_egress.sv:205: ...

The draw is the same 50 mutants as in run 040, and the survivors are the
same five. The score over all modules still meets its bar with no margin.

4. Project faults
=================

The fault check of the top plants five hazards of the design review into a
copy of the project, each as a patch under tests/faults, and requires the
named bench run to go from pass to fail. The late history write is entered
a second time against the copy engine's unit bench.

Before, the top bench passed every run with the write deadline one cycle
late (``MAX_AGE`` of RECENT_BYTES/8 - 1), and only the unit bench caught it.
The busy-macro pattern of the depth cases ends with a match at offset
RECENT_BYTES + 8, whose read comes after the bound, so the late write still
lands in time. The depth cases now add a chunk on every stream that ends one
byte short of a word boundary, then 8-byte matches whose sources lie in
macro 3 while the words just completed wait for it, and then matches at
offsets RECENT_BYTES + 1 and + 2 in the first cycle that the bound allows.
The cases were written again by the generator, and ``make cases-check``
decodes all 12 with no difference.

The check was run as ``signoff run signoff/dce_top.toml --only
lock,design,bench,faults -j 4`` and closes as follows::

    PASS  bench        18 of 18 items passed, 410 s
    PASS  faults       6 of 6 items passed, 1501 s

The faults, the finding of each and the first message of the run that
catches it are listed below.

====================== ======== ================ ==========================================
Fault                  Finding  Caught by        First message
====================== ======== ================ ==========================================
history_write_late     R2, R15  test=linked      stream 0 write 138 of 309: ... data
                                                 differs (depth case, all eight streams)
history_write_late     R2, R15  copy engine      stale read: macro 3 address 121 while its
(unit bench)                    unit bench       word is queued
recent_register_shared R3       test=linked      stream 3 write 7 of 127: ... data differs
frontier_double_step   R6       test=window      assertion ``a_frontier_step``: frontier
                                                 of stream 3 moved more than one step
reset_gate_closed      R17      test=gates       unexpected m_axi write of stream 5 to
                                                 0000045000000a40
open_burst_lands       R19      test=reset_core  s_axi burst 38 (stream 0 line 0, 4
                                                 beats, pass 1): response 0 where SLVERR
                                                 was due
====================== ======== ================ ==========================================

The late write was also run at the other accepted depths on a scratch copy,
in Verilator with seed 1. The depth run fails at 40 (stream 3 write 138 of
313) and at 64 (stream 3 write 139 of 310), and ``make bench`` passes all
30 of its runs on the frozen RTL, the depth runs at 40 and 64 in both
simulators among them.

A clk_core gate enable held at 1 and an in-flight count that never falls
are caught as well (sections 1 and 2), but neither is a hazard of the
design review, so neither is entered as a fault.

5. CI time
==========

In a clean clone of commit 5fc7a1a, ``make ci`` took 27 minutes against the
aim of 20, because every step ran after the one before: the bench checks of
the partition and then of the top, then the partition's flow, equivalence
and the early runs. The flow and the early runs need none of the bench
checks, so they now run beside the top's bench checks, and the partition's
bench checks follow them in the same lane. No check was dropped.

The top's run keeps 9 cores, at which sign-off still builds its three bench
models at once (at 8 the mutant model waits for the other two). The other
lane runs the flow at its pinned 6 threads and then the partition's checks
at 5, which build the partition's two models at once. The two runs were each
made once, in a clean clone with an empty HOME, beside other work on the
machine (a load of about 8 without CI). The steps are listed below, in
seconds.

============================================== =========== ===========
Step                                           Before      After
============================================== =========== ===========
model tests, case check, lock                  .           11
partition bench checks (bench, coverage)       304         377
top bench checks (bench, coverage, mutants)    778         1,032
partition synthesis to placement, its checks   64          123
equivalence of the placed partition            60          62
early run of the partition                     266         256
top synthesis, partition views, top early run  157         140
``make ci``                                    about 1,620 1,044
============================================== =========== ===========

Both lanes end within 80 s of each other (the top's checks at 1,032 s, the
other lane at 958 s). The mutant check, now the longest step, took 1,031 s
against 778 s, because it has 9 cores instead of 12 and shares the machine
with the other lane. On the new depth cases the run gave the same coverage
(99.784% of lines and 99.303% of branches at the partition, 99.682% and
99.328% at the top) and the same five mutant survivors.

6. Not checked
==============

The gate count has not run on netlists, and sign-off's gate-level runs do
not read the monitor. The activity runs of the idle-power figure build the
testbench without the monitor and count nothing. Mutants 22 and 23 are
caught only by the project's own count, which no sign-off check reads yet.

The fault check runs at the top only, in Verilator, and was not repeated in
the simulator. The frontier that steps by two is caught only by the RTL's
one-step assertion, because in simulation both bits reach clk_core together
and no check at the ports can see it.

The CI time was measured once after the change. The machine was shared, so
the figures of a quiet machine are not known.
