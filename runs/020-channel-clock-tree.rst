.. ============================================================================
.. 020-channel-clock-tree.rst
.. Partition clock trees, macro clock pins and the shift-mode balance
.. ============================================================================

==========================================
020 Channel partition, clock trees
==========================================

1. Run
======

``make cts-channel`` built both clock trees of the placed partition and
repaired setup and hold at the SS and FF corners. Insertion and skew are the
late arrivals at every register and macro clock pin, with the 5% derates.
Slew is the worst of both corners at every input pin of the clock network.

2. Macro clock pins
===================

The history macros' clock pins come off the clock before the tree is built.
The first script hung each macro directly on the leaf net of the nearest
register above the clock gates. Almost every register sits behind a gate, so
all four macros landed on two leaf nets in the middle of the partition, up to
75 um from their pins.

.. code-block:: text

   clocks: clk_core slow  pins  9999  insertion  372.7  skew 165.8
   clocks: clock-pin slew worst 338.8 at u_copy.u_history.g_macro\[2\].u_sram.u_macro/clk
   0 | ... | -117.795 | -31715.059 | u_copy.u_history.g_macro\[0\].u_sram.u_macro/wd_in[12]
   [INFO RSZ-0032] Inserted 4607 hold buffers.

The late macro clock cost 118 ps of hold at every macro input, and the hold
buffers pushed setup to -14.7 ps. Each macro now gets a buffer of its own a
micron off its pin edge, fed from the leaf net of the nearest register or
clock gate. The buffer stands level with the gates, so the macro is clocked
with the registers behind them.

3. Slew on the tree
===================

With the macros fixed, 198 pins still had more than 60 ps, all of them
inputs of leaf buffers on the upper levels, up to 81.7 ps at the slow corner.
The tree builder holds only the register pins to ``-max_slew``. The flow now
sets ``set_max_transition 45 -clock_path`` on every clock before the tree is
built, which roughly doubles the tree's buffers (111 to 245) and brings every
pin of the network under 55 ps.

4. Shift mode
=============

In shift mode scan_clk drives both clock ports. The clk_pcie tree has seven
registers and reached them in 52 ps, against 244 ps on clk_core, so the first
routed layout missed hold in shift mode at the crossings, the chains and the
egress ports.

.. code-block:: text

   shift, slow: hold wns -40.9 ps, tns -268.4 ps
   shift, fast: hold wns -36.7 ps, tns -1701.5 ps
   u_fifo.assembly_strb[26]$_DFFE_PP_/SI  -40.87 (VIOLATED)

A chain of seven BUFx2 at the clk_pcie root now delays that tree to within
10 ps of the clk_core tree's mean arrival at SS. The flow also reads the
shift constraints as a second mode with scenes at both corners, so that every
repair sees both modes.

5. Figures
==========

The table below gives the stage at each step, at the slow corner unless
stated. Setup and hold are before detailed routing, from placement wires.

============================== ========= ========= ========= ========= =========
Figure                         Macros on Own      Clock-path Balanced  Target
                               leaf nets buffers   slew limit trees
============================== ========= ========= ========= ========= =========
insertion, clk_core (ps)       372.7     261.1     255.1     255.0     300
skew, clk_core (ps)            165.8     54.3      50.5      50.2      70
insertion, clk_pcie (ps)       47.6      47.6      53.2      223.8     300
worst clock-pin slew (ps)      338.8     81.7      54.9      54.9      60 at TT
pins over 60 ps                188       198       0         0         0
hold buffers after repair      4,655     not run   1,227     1,274
setup WNS after repair (ps)    -14.7     not run   +20.2     +24.8     0
hold WNS, fast (ps)            -19.8     not run   +10.0     +9.9      0
hold WNS, shift, fast (ps)     not run   not run   not run   +9.9      0
============================== ========= ========= ========= ========= =========

6. Not checked
==============

Slew was read at SS and FF only, and sign-off's limit is at the typical
corner, which lies between them. Figures at this stage use placement wires.
The clock ports were off the M5 track grid at this stage, which run 021
describes.
