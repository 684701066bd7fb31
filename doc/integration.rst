.. ============================================================================
.. integration.rst
.. Notes for chip integration of the read engine
.. ============================================================================

==========================================
IZOLA-DCE read engine: integration notes
==========================================

The read engine (``dce_top``) is delivered as one hard block, which the chip
places once for each x16 port. It contains four placements of the hardened
channel partition (``dce_channel``, instances ``u_channel0`` to
``u_channel3``), whose views are delivered as well for the chip's flat timing
runs. Figures name the run that made them. Those of run 122 come from
``make handoff``, from the flow's own logs, from the project's own clock,
trunk, flat timing, scan, power and IR scripts and from the sign-off runs of
both levels, all on the layouts of commit 8cc6f49. Both levels were laid out
in run 122. The partition's layout is that of the flow of commit bb5bbaa and
has not changed since. Figures of earlier runs were not measured again. Of
these, the figures of run 092 come from ``make handoff`` on the layouts of
commit bed1baa (the partition of run 028, the top of run 076). Times are in
ps at the SS corner with the constraints' 5% late derate unless a corner is
named.

1. Outline and pins
===================

The outlines of run 122 are listed below. The partition's is that of run
119. The top's is sized from its synthesised cells and came out 0.054 um
narrower than in runs 119 and 120. Release 1.1's outlines were 475.092 x
366.660 um and 100.656 x 199.260 um.

================ ====================== ================================
Level            Size (um)              Placement
================ ====================== ================================
dce_top          482.112 x 372.060      1.30:1, long side south
dce_channel      102.222 x 202.500      four times, R0, along the north
                                        edge of the top, 10.10 um apart
================ ====================== ================================

The chip places only ``dce_top``. Its ports are grouped by interface below,
with their count, side, layers and positions from the top's LEF (run 122).
Positions are pin centres, measured from the die's south-west corner.

================= ===== ===== ====== ======= ================================
Group             In    Out   Side   Layers  Position (um)
================= ===== ===== ====== ======= ================================
s_axi\_           616   9     south  M3, M5  x = 2.0 to 180.3
m_axi\_           8     694   south  M3, M5  x = 251.1 to 480.1
clk_pcie          1           south  M5      x = 240.1
pcie_rst_n        1           south  M5      x = 242.1
credit\_          1     33    west   M4, M6  y = 2.2 to 91.0
ahb\_             52    34    west   M4, M6  y = 2.0 to 163.9, ahb_haddr[0]
                                             at 369.9
scan\_            23    20    west   M4, M6  y = 43.3 to 164.8, scan_clk at
                                             151.6 on M6
clk_core          1           west   M6      y = 186.0
core_rst_n        1           west   M6      y = 137.2
clk_fab           1           west   M4      y = 151.6
fab_rst_n         1           west   M6      y = 130.5
VDD, VSS                      face   M9      24 straps each (section 5)
================= ===== ===== ====== ======= ================================

The scan group holds scan_clk, scan_mode, scan_en, scan_in[19:0] and
scan_out[19:0]. In the functional views 49 pins have no timing arc: the
constant outputs (credit_data[28:10], m_axi_awaddr[5:0], m_axi_awlen,
m_axi_awsize, m_axi_awburst, m_axi_wlast and s_axi_bresp[0]), the inputs
that nothing reads (s_axi_wlast, m_axi_bid, ahb_haddr[1:0] and
ahb_htrans[0]), and scan_clk and scan_mode, which functional mode holds at 0.

2. Clocks
=========

The clock pins and their insertion are listed below. Latest is the late
arrival at the last sink, flop or SRAM, from the trunk report (run 122).
Mean is the mean arrival at the top's own registers, midway between early
and late, which the top's port budgets count from (the views'
``*_clocks.txt``, run 122). The latest sinks of clk_fab and scan_clk were
not read again for release 1.1; release 1.0's views put them at 404.5 to
423.2 ps and 497.5 to 576.6 ps at SS (run 092).

========= ======== ============== ============== ============= =============
Clock     Period   Latest, SS     Latest, FF     Mean, SS      Mean, FF
========= ======== ============== ============== ============= =============
clk_core  1.0 ns   506.5 (est.)   317.3          443.9         282.2
clk_pcie  2.0 ns   503.1          315.1          453.0         284.6
clk_fab   4.0 ns   .              .              465.8         300.4
scan_clk  10 ns    .              .              579.0         369.5
========= ======== ============== ============== ============= =============

At SS the latest clk_core sink is the clock pin of a history macro in
u_channel1, and the top's latest register comes 13.6 ps earlier. At FF the
latest is a register of the top, and the history macros come 1.1 ps
earlier. The macros' arrival rests on the pin load of their typical-only
views, so a figure that ends at them is an estimate and is marked est. The
latest clk_pcie sink is a register of the top at both corners. The
specification's limit is 600 ps on both fast clocks, which holds by 93.5 ps
(clk_core) and 96.9 ps (clk_pcie).

The PCIe controller must clock its side of s_axi and m_axi 453.0 ps after the
engine's clk_pcie pin at SS (284.6 ps at FF) for the budgets of section 3 to
hold as signed off. A controller clocked earlier takes the difference from
its own share of the budget. clk_pcie and clk_fab are asynchronous to
clk_core and to each other, and every crossing is synchronised inside the
engine. scan_clk runs only while scan_mode is 1.

The trunk budgets of the specification (section 3.2) are met as listed
below (run 122). Each figure is the worst of its kind at SS.

=================================== ============ ============ ========
Segment                             clk_core     clk_pcie     Budget
=================================== ============ ============ ========
pin to regional gate                240.2        238.7        260
pin to partition clock port         270.1        262.1        290
partition port to its latest sink   236.5 (est.) 229.8        280
gates of one clock apart            2.5          1.7          25
internal insertion, four placements 0.2          0.5          5
skew across the hierarchy           53.3         30.5         100
=================================== ============ ============ ========

clk_fab reaches only the top's 178 registers, whose skew is 19.1 ps at SS
and 16.7 ps at FF against the top's 80 ps (run 122).

3. Port budgets
===============

Each budget is the outside's share of the cycle, counted from the mean clock
arrival of section 2 at the engine's registers. The minimum is 0 on every
port. Inputs are driven by a BUFx2_ASAP7_75t_R and outputs carry 4 fF at the
top (2 fF at the partition). Setup uncertainty is 30, 60, 120 and 300 ps on
clk_core, clk_pcie, clk_fab and scan_clk, hold uncertainty 10 ps, and the
derates are 0.95 and 1.05 (0.90 and 1.10 on the macros). The top's budgets
in functional mode are listed below.

============== ========= ================ ================ ======================
Group          Clock     Input (ps)       Output (ps)      Note
============== ========= ================ ================ ======================
s_axi\_        clk_pcie  900              900
m_axi\_        clk_pcie  1,000            1,000
credit\_       clk_core  400              400
ahb\_          clk_fab   2,200            2,200
core_rst_n     clk_core  bound 1,000                       no hold check
pcie_rst_n     clk_pcie  bound 2,000                       no hold check
fab_rst_n      clk_fab   bound 4,000                       no hold check
scan_in        clk_core  bound 1,000                       held still
scan_out       clk_core                   bound 1,000,     held low by scan_en
                                          100 outside
============== ========= ================ ================ ======================

A bound is a set_max_delay that ignores clock latency. In shift mode every
input of the groups above, scan_in included, has 4,000 ps and every output
6,000 ps of the 10 ns scan_clk cycle, and the resets are bounded to
10,000 ps. The partition's budgets, for the chip's flat runs, are listed
below.

=============================================== ========= =========== ===========
Ports                                           Clock     Input (ps)  Output (ps)
=============================================== ========= =========== ===========
rst_core_n, rst_core_hs_n, in\_                 clk_core  400
in_taken, ch_idle, hs_ack, hs_rdata             clk_core              600
rst_pcie_n, eg_ready                            clk_pcie  800
eg\_ (outputs)                                  clk_pcie              1,200
hs_req, hs_write, hs_stream, hs_index, hs_wdata clk_fab   bound 2,000
scan_in, scan_out                               clk_core  bound 1,000 0
shift mode, every port                          scan_clk  4,000       6,000
=============================================== ========= =========== ===========

Each level and mode is handed off with two constraint files. LEVEL_MODE.sdc
is the file that sign-off reads: it sources the sign-off command's SDC helper,
whose ``at_mean_arrival`` names, for each budget's clock, the register nearest
the mean clock arrival of section 2 as the budget's reference pin.
LEVEL_MODE_standalone.sdc holds the same constraints, written out from the
final layout with those reference pins named and the clocks propagated, and
sources no other file. A chip flow reads the standalone file. The hand-off
reads each one back without the helper and finds the same clocks, the same
slack through every port and the same worst slack as from the original.

The reference pins are chosen at SS on the extracted wires, as sign-off
chooses them, and one file serves every corner. At FF the top's reference
registers of release 1.1 lay 1.2 ps (clk_core), 7.1 ps (clk_pcie) and 0.5 ps
(clk_fab) from the FF mean arrival, so a budget timed at FF from the
standalone file can differ from sign-off's by about that much. These offsets
were not read again on the layouts of run 122.

4. Layers and reserved tracks
=============================

The layers are used as listed below (run 027).

============ ================================= ================================
Layer        dce_top                           dce_channel
============ ================================= ================================
M1 to M6     signals, clocks on M4 to M6       signals, clocks on M4 to M6
M7           signals, no clock, every third    not used
             track free for the chip
M8, M9       power mesh only                   not used
============ ================================= ================================

Every third M7 track over the whole outline is reserved for the chip's
PCIe-to-GPU buses. These are the 2,511 vertical tracks at
x = 0.016 + k * 0.192 um (k = 0 to 2,510), over the full height (the top's
LEF, run 122). They carry no wire of the engine, which the top's GDS showed
for the 2,475 tracks of the earlier outline (run 092). The top's LEF states
the tracks in a comment ahead of the macro and obstructs M7 in 2,511 strips
that leave each track open 0.096 um wide, its width and the layer's spacing
on either side. The LEF obstructs M1 to M6, M8 and M9 over the whole
outline. The read-back found all 2,511 tracks open (run 122).

5. Power
========

The engine has one supply, VDD and VSS, on M9 straps 2.0 um wide in VDD and
VSS pairs every 19.968 um, which are its supply pins. It is fed from a bump
array whose pads sit on these straps, as listed below (the specification,
section 4.4, and the top's layout of run 122).

=========================== ===================================================
Item                        Value
=========================== ===================================================
pad                         16 um square, centred on an M9 strap of its net
VDD array                   108 pads, 12 columns by 9 rows at 39.936 um, first
                            pad centred at (8.784, 22.119) um
VSS array                   108 pads, 12 columns by 9 rows at 39.936 um, first
                            pad centred at (25.680, 22.119) um
macro power assumed         1.5 mW a history macro, 1.0 mW a reorder macro
=========================== ===================================================

The 3% static drop of each rail is shared between the levels, because their
drops add. The shares and the drops that the sign-off command measured are
listed below. Sign-off counts each reorder macro at its model's own 3.55 mW
plus the assumed 1.0 mW.

============= ======= ================= ================= ======== ========
Level         Share   VDD               VSS               Status   Run
============= ======= ================= ================= ======== ========
dce_channel   1%      0.35%             0.32%             met      122
dce_top       2%      1.89%             1.67%             met      122
============= ======= ================= ================= ======== ========

The top's VDD drop, 13.2 mV, is largest at a reorder macro near the south
edge, at (186.8, 19.1) um, and its VSS drop, 11.7 mV, at u_channel3, at
(405.4, 265.7) um (run 122). The project's own IR script
(``make ir-top``), which feeds the mesh from the bump array above, puts the
top's drops at 1.72% (VDD) and 1.74% (VSS) on the layout of run 122. The
partition's supply pins are M6 straps, which the top's mesh joins, and the
chip never connects to them.

6. Resets
=========

The engine has one active-low reset for each clock, listed below. Each may
be asserted at any time, and a synchroniser in every domain that it reaches
asserts and releases that domain's reset at edges of its clock.

============ ========= ======== ============================================
Reset        Clock     Side     Effect
============ ========= ======== ============================================
core_rst_n   clk_core  west     windows restart at line 0, chunks in flight
                                are dropped, channels and handshakes clear
pcie_rst_n   clk_pcie  south    as core_rst_n, and the AXI slave and master
                                return to idle
fab_rst_n    clk_fab   west     registers return to their reset values
============ ========= ======== ============================================

Each reset must stay asserted for at least 32 ns (8 cycles of clk_fab) with
every clock running. The resets need no order: each may be asserted and
released alone, or with the others, at any time. After its release each
domain leaves reset within 4 cycles of its own clock. No port accepts a
transfer while the logic behind it is in reset ("IZOLA-DCE read engine:
interface", section 2).

7. Sender rules
===============

A sender writes whole, aligned 64-byte lines (s_axi_awsize 6, all strobes
set) with INCR bursts inside its stream's window, which starts at the freed
line F of the last credit message and is 32 lines long. After a reset F is 0.
Each beat outside these rules is dropped and leaves the stream's data
unchanged, and its burst is answered with SLVERR.

8. Software
===========

Software reads each stream's status, last CRC and chunk counts through the
stream registers. A stream stopped by a header error is restarted by writing
STREAM_CTRL with RESTART and the line of the next good chunk in RESUME_LINE.
The lines before it are released and credited without being parsed.

9. Test mode
============

Scan is controlled by the pins listed below.

=========== ===================================================================
Pin         Use
=========== ===================================================================
scan_mode   1 selects scan_clk at the root of every clock
scan_en     1 selects the scan path of every scan flop and holds every clock
            gate open, 0 holds every scan_out low
scan_clk    shift clock, 100 MHz
=========== ===================================================================

In shift mode clk_core, clk_pcie and clk_fab stand still. Capture is not
timed. Each chain runs from scan_in[n] to scan_out[n], and its polarity
follows the netlist, since ASAP7's scan flop has only an inverting output.
The chains are listed below, as traced in the handed-off netlists (run 122).

============== ============== ================================ ================
Chains         Level          Flops                            Lockup latches
============== ============== ================================ ================
0 to 3         u_channel0     2,760, 2,759, 2,759, 2,759       1, on chain 3
4 to 7         u_channel1     2,760, 2,759, 2,759, 2,759       1, on chain 7
8 to 11        u_channel2     2,760, 2,759, 2,759, 2,759       1, on chain 11
12 to 15       u_channel3     2,760, 2,759, 2,759, 2,759       1, on chain 15
16 to 19       dce_top        1,119, 1,119, 1,119, 1,118       6, 6, 3, 4
============== ============== ================================ ================

A lockup latch (DLLx1 or DLLx2) stands where a chain passes to another clock
tree. The handed-off netlists hold 11,037 scan flops and 1 lockup latch in
each partition, and 4,475 scan flops and 19 lockup latches at the top (run
122).

10. Hand-off views
==================

10.1 Files
----------

``make handoff`` builds both levels to GDS and views, runs the trunk report,
and collects the files below in build/handoff, one folder for each level,
with a SHA1SUMS list. LEVEL stands for dce_top or dce_channel, ROLE for slow,
typical or fast, CORNER for SS, TT or FF and MODE for func or shift. Sizes
are those of run 122.

========================== ============ ============ ============================
File                       dce_top      dce_channel  Content
========================== ============ ============ ============================
LEVEL.gds                  186.5 MB     77.7 MB      layout, the top with the
                                                     partitions and fill merged
LEVEL.lef                  332 kB       142 kB       outline, pins, obstructions
LEVEL.v                    17.4 MB      9.6 MB       netlist with scan
LEVEL_ROLE.lib             3.8 to 3.9   3.9 to 4.1   timing view, functional
                           MB           MB           mode
LEVEL_shift_ROLE.lib       3.7 to 3.9   3.9 to 4.1   timing view, shift mode
                           MB           MB
LEVEL_*ROLE_clocks.txt     under 1 kB   under 1 kB   mean clock arrival of each
                                                     view
LEVEL_CORNER.spef          102.1 MB     69.5 MB      parasitics
LEVEL_MODE.sdc             3 to 8 kB    2 to 6 kB    constraints as signed off
LEVEL_MODE_standalone.sdc  0.7 MB       0.4 MB       constraints with the
                                                     reference pins written out,
                                                     read without the helper
dce_drive.sdc, dce_ocv.sdc under 1 kB   under 1 kB   files that both modes source
trunk_report.txt           6 kB                      trunk latency at SS and FF
========================== ============ ============ ============================

The top's GDS holds the partition's routed layout as the ``dce_channel``
cell, placed four times, with 293,203 fill and decap cells at the top and
67,744 in each partition (run 122). The history and reorder macros stay
empty cells, since the kit has no drawn layout for them. The views of each
corner and mode are written in a session of their own, from constraints
without the ports' driving cell, as the sign-off command expects of a
partition's views. The shift views of the partition give clk_pcie a scan
clock of its own, so that its arcs keep their clock pin. The kit has one set
of extraction rules, so the top's SPEF is the same file at the three
corners, and the partition's differ in at most 402 of their 2.6 million
lines (run 122). Arcs through the macros rest on their typical-only views
with 0.90 and 1.10 derates, so every figure of such an arc is an estimate.

10.2 Read-back
--------------

Every view was read back from build/handoff, as listed below (run 122).

================== ==========================================================
Session            Result
================== ==========================================================
GDS                both levels: one top cell each, the partition cell placed
                   four times, fill at both levels
partition views    LEF and Liberty in the routed top, func SS, func FF and
                   shift SS: all 892 signal pins of the outline have a port in
                   each view, the four placements link, every port bus is
                   timed except scan_en, which neither mode times
top views          LEF and Liberty in a wrapper, three corners and both modes:
                   all 1,496 signal pins have a port in each of the six views,
                   no reserved track is obstructed
netlists and SPEF  flat, func SS, func FF and shift SS: both levels link with
                   their SPEF, and the scan flops and latches of section 9 are
                   found
================== ==========================================================

Read alone, the top's views count every arc from its clock pins with the
insertion inside. With the outside clocked at the mean arrival of section 2,
their worst slacks at SS are +129.5 ps into the view (clk_core, setup) and
+114.9 ps out of it (clk_core, setup), and hold holds by at least +119.2 ps
in functional mode and +91.8 ps in shift mode (run 122). Among the bounded
paths, only those to scan_out miss (section 11).

10.3 Views against flat timing
------------------------------

The top's flow times the top on the partition's views. Its figures are set
against the flat timing of both netlists (``make flat-timing``) below, at SS
in functional mode (run 122).

=========================================== ============ ============ =========
Figure (ps)                                 On the views Flat         Diff.
=========================================== ============ ============ =========
setup WNS at the top's endpoints            +15.1        +58.1        -43.0
hold WNS at the top's endpoints             +36.4        +36.4        0.0
worst boundary setup path (rst_core_hs_n)   +116.09      +116.02      +0.07
worst boundary hold path (ch_idle)          +123.13      +122.91      +0.22
=========================================== ============ ============ =========

The flow's ECO stage, which loads both corners and both modes in one
session, and the read-back, which loads one corner as flat timing does, find
the same WNS on the views. The setup figure is set by the crossing out of
u_channel0's eg_strb[47] into u_egress.spare[559], which the views read
192.3 ps pessimistic and which has +207.4 ps flat (the first item below).
Every crossing meets its bound on the views as well as flat. On the first
layout of run 122 five crossings out of u_channel0 missed their 1,000 ps
bound on the views by up to 11.7 ps, each through a chain of hold cells at
the D pin. The ECO stage now takes the hold cell next to the D pin off every
endpoint under 20 ps of setup slack whose hold slack allows it, and took 39
off this layout. Flat, the top's worst setup path is another one. The two
boundary paths are the worst clock-timed paths that flat timing lists across
the partitions' ports, from a reset synchroniser of the top to a handshake
register of u_channel3, and from u_channel1's ch_idle into dispatch.

The worst path through each port bus of each placement was timed on the views
and again flat, through the same partition pins to the same top register.
The differences, views less flat, are listed below (run 122).

======================================= ======== ======= =====================
Paths                                   Corner   Count   Views less flat (ps)
======================================= ======== ======= =====================
timed against a clock edge              SS       115     -1.68 to +0.75
timed against a clock edge              FF       115     -0.88 to +0.34
shift mode, data ports                  SS       184     -2.52 to +0.75
crossings out of eg\_, hs_rdata, hs_ack SS       25      -204.8 to -188.7
crossings out of eg\_, hs_rdata, hs_ack FF       25      -132.7 to -124.5
hs\_ inputs, top's handshake bound      SS       17      -1,839.7 to -1,834.2
scan_in, functional mode                SS       4       +163.4 to +166.1
scan ports, shift mode                  SS       16      -42.4 to +19.8
======================================= ======== ======= =====================

Paths timed against a clock agree within 2.6 ps. Seven paths of the views
have none flat at each corner, since hs_wdata's bits 31:26 and 15:1 are read
by nothing inside the partition and in functional mode scan_out is held low.
The worst hs_wdata path of u_channel3 runs through bit 0, which is read, and
is counted with the handshake bound. The other rows differ by construction:

* A crossing bounded with ``-ignore_clock_latency`` drops the latency up to
  the partition's pin, but a view's clock-to-output arc holds the
  partition's own insertion, so the views read those paths 189 to 205 ps
  pessimistic at SS and 125 to 133 ps at FF.
* The top's bound of 2,000 ps on the handshake fields ends at the
  partition's pins, which only the views can end a path at. Flat, the
  clk_fab crossing's 4,000 ps bound applies to the whole path.
* In functional mode flat timing stops a scan_in path at the scan
  multiplexer that scan_en holds off, while the view ends it at the
  partition's pin, so the two paths end at different pins.
* The scan ports' budgets count from the mean arrival at the top's
  registers, which takes in the partitions' registers only flat.

11. Known misses and weaknesses
===============================

Release 1.0 (commit 4acfd70) passes the sign-off command's release run at
both levels (run 100). Release 1.1 (commit cec61df) passes it at the
partition and fails it at the top on the egress's missed cycle (runs 116 and
117). The present design removes that cycle with a second input line in each
stream, but neither level is signed off, and three items stay open. The
die-area goals of both levels were locked at the 1.0 freeze, and the larger
partitions that the second input line needs make both outlines miss them. In
run 122 the sign-off command ends SIGNOFF OPEN at both levels, the partition
on its die-area goal alone and the top on its own goal and on the
partition's verdict. The top passes its 28 other checks, with +19.97 ps of
setup slack (func, SS) and +13.27 ps of hold slack (shift, FF), 93.3% of its
mutants caught and 99.5% of its lines and 99.2% of its branches covered. At
a release the partition's mutant score counts the locked bench alone, which
catches 83.3% of the mutants against a bar of 85% (run 122). The top's own
cells idle above release 1.1's target of 15%, although the engine as a whole
idles well under it. The misses and weaknesses that concern the chip are
listed below.

================================== ================================ ==========
Item                               Figure                           Run
================================== ================================ ==========
top's own idle power               17.33% of full load (1.942 of    112, 113,
                                   11.204 mW) against release 1.1's 122
                                   15%, after 17.74% at release 1.1
                                   and 52.05% at 1.0. The engine
                                   idles at 2.84% (2.379 of 83.744
                                   mW) against 15%.
egress throughput (releases 1.0    one clk_pcie cycle without a     116,
and 1.1)                           write under 9 of 13 write orders 118,
                                   and 8 of 30 simulator seeds;     119
                                   none since run 119
outlines                           20,700 um2 and 179,375 um2       122
                                   against the locked 20,060 and
                                   174,240 um2
throughput on data other than the one channel, input and egress     122
workload case                      always ready, new data from 200
                                   seeds of each shape: 7.987 to
                                   7.996 bytes a cycle for 0 or 1
                                   literal and 8- to 18-byte
                                   matches at offsets 57 to 120,
                                   7.932 to 7.971 for exact 8-byte
                                   matches at offsets 80 to 512
                                   (specification 2.4). The
                                   engine's rate at its ports on
                                   such data is not measured.
func views, scan_out arcs          read alone at SS, scan_out[10]   122
                                   misses its 1,000 ps bound by
                                   232.2 ps, since the arc holds
                                   the insertion
views, bounded crossings           189 to 205 ps pessimistic        122
                                   against flat at SS. With 39
                                   hold cells taken off late
                                   crossings, every crossing holds
                                   its bound on the views, the
                                   closest by 15.1 ps (section
                                   10.3)
top's handshake bound              applies on the partition's views 122
                                   only, not flat
SRAM timing                        typical-only views, every macro  all
                                   arc an estimate
================================== ================================ ==========

In functional mode scan_en is 0 and every scan_out is held low, so the
scan_out miss has no effect on function. A view holds no case analysis, so a
chip run on the functional views reports it unless its own constraints leave
the scan_out paths out of functional mode.

12. Release 1.0
===============

Release 1.0 is commit 4acfd70. It was built from a clean clone and judged by
the sign-off command's release run at both levels, which compares every
figure with the recorded ones (run 100). Its main figures are listed below.

============================ ====================== ======================
Figure                       dce_channel            dce_top
============================ ====================== ======================
verdict                      SIGNOFF PASS, 29       SIGNOFF PASS, 31
                             checks                 checks
setup slack, SS              +29.4 ps               +78.8 ps
hold slack                   +9.4 ps                +16.8 ps
static drop, VDD / VSS       0.34% / 0.35%          1.93% / 1.69%
drop share of the level      1%                     2%
GDS md5                      ad097faac7c4...        a7196bf57ca4...
============================ ====================== ======================

13. Release 1.1
===============

Release 1.1 is commit cec61df. It gates the clocks of the top's own
registers and is built on the layouts of runs 101 (partition) and 112
(top). Its release run, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout, rebuilt both layouts byte for byte and passes at the
partition, but not at the top (run 117), so release 1.1 is not signed off.
The changes that concern the chip are listed below.

- The top's RTL holds 17 leaf clock gates (specification, section 3.8).
  They change the RTL after release 1.0's freeze, because the scan clock
  multiplexer at the root of every top clock kept synthesis from gating the
  top's registers, which idled at 52% of their full load (run 082). Each
  changed unit is proved equal to its RTL of release 1.0 with scan_en held
  low, so the ports behave as before, cycle for cycle. The RTL is frozen
  again at commit 1afd0c6, the last commit that changes rtl/.
- scan_en also opens every leaf gate, so shift and the scan chains are as
  before: 20 chains through the top, 4,459 of its own flops.
- Every mode's constraints hold a clock-path slew limit of 100 ps
  (specification, section 3.9), and the hand-off adds
  LEVEL_MODE_standalone.sdc (section 3), which a chip flow reads.
- The partition has no loadless cells left, and its layout changed (run
  101); its ports, pins and views keep their names.

The figures of the release run are listed below.

============================ ====================== ======================
Figure                       dce_channel            dce_top
============================ ====================== ======================
verdict                      SIGNOFF PASS, 29       SIGNOFF FAIL, 28
                             checks                 passed; gatesim,
                                                    power and ir failed
setup slack, SS              +38.5 ps               +64.3 ps
hold slack                   +8.9 ps                +15.9 ps
static drop, VDD / VSS       0.43% / 0.35%          not made by sign-off;
                                                    1.72% / 1.74% by
                                                    make ir-top
idle / full load, TT         0.123 / 17.628 mW      1.893 / 10.671 mW
GDS md5                      25c0b370154e...        5ceafbfbc019...
============================ ====================== ======================

The top's three failures come from one cause (run 116). Sign-off runs the
bench on the netlists in Verilator, where the gated netlist meets another
write order than the RTL, and under that order the egress misses one
clk_pcie cycle in the throughput window. The RTL of releases 1.0 and 1.1
misses the same way under 9 of 13 other write orders, so the miss is a
weakness of the design that both releases share (section 11), not a
difference between the netlist and the RTL.
