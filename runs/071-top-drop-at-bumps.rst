.. ============================================================================
.. 071-top-drop-at-bumps.rst
.. Top static drop fed at the bump array, macros under the M9 pairs
.. ============================================================================

==============================================
071 Top, static drop at the bump array
==============================================

1. Runs
=======

Run 070 read 3.42% (VDD) and 3.15% (VSS) of drop at the top, against its 2%
share, worst at the reorder macros. That run fed each rail over the whole
length of its 23 M9 straps, which were the top's supply pins, and not at bump
sites as the plan states.

Two changes were made together. The configuration now feeds each rail only
under the pads of a bump array of two M9 pitches (section 4.4 of the
specification), at points 2 um apart along the strap under each 16 um pad
(108 VDD and 88 VSS pads, ``scripts/bump_sources.py``). The reorder macros
were moved so that each column stands centred under a VDD and VSS pair of M9
straps, one pitch (19.968 um) apart, which puts six M9-to-M6 stacks of each
rail right above every macro. Before, a macro had three, some of them beside
it. The layout of commit 3f9e3b4 was then judged with ``signoff run
signoff/dce_top.toml --only ir``.

2. Result
=========

The check reported the lines below.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1790 s
           fail drop/VDD: 3.8363 % (at most 2), 26.9 mV at u_rob.g_group[1].g_macro[1].u_macro.u_macro (182.002, 54.768)
           fail drop/VSS: 5.2869 % (at most 2), 37 mV at u_rob.g_group[0].g_macro[4].u_macro.u_macro (141.826, 18.72)
           note: static, with ideal supplies: VDD at the 972 points of power.sources; VSS at the 792 points of power.sources

The VDD map below was read from ``ir/VDD.voltage.csv`` of that run.
The drop map below gives the worst drop in % of each 40 um square, west to
east, from the south edge (bottom row) to the north edge.

.. code-block:: text

   360  0.0   .    .   0.1   .   0.3   .    .   0.1   .   0.0  0.0
   160  0.2  0.2  0.2  0.2  0.3  0.3  0.3  0.3  0.2  0.1  0.0  0.0
   120  0.1  0.1  0.4  0.4  0.4  0.5  0.5  0.2  0.3  0.1  0.0  0.0
    80  0.3  0.5  1.2  1.6  1.6  1.5  1.0  0.4  0.1  0.0  0.0  0.0
    40  0.3  1.0  2.9  3.5  3.8  3.7  2.6  0.7  0.2  0.0  0.0  0.0
     0  0.2  0.9  2.7  3.6  3.6  3.6  2.6  0.6  0.1  0.0  0.0  0.0

The table below compares the runs. The two figures are not fed alike.

====================== ====================== ======================
Figure                 Run 070                This run
====================== ====================== ======================
feed                   whole M9 straps        pads of the bump array
stacks above a macro   3 per rail, partly     6 per rail
                       beside it
VDD drop               3.42%                  3.84%
VSS drop               3.15%                  5.29%
over the partitions    0.1%                   0.1 to 0.3%
====================== ====================== ======================

3. Cause and next step
======================

The drop stays at the 16 reorder macros, which draw 4.55 mW each in the
sign-off power run and stand in a block of about 150 by 70 um. The extra
stacks took away what the honest feed added, and no more. The current of the
macro block enters at about six VDD pads and spreads through M9 straps of
1.6 um every 19.968 um and M8 straps of the same width, and then through the
M6 straps every 5.4 um. VSS is worse than VDD because its array starts one pitch further north, so the
south row of macros has its nearest VSS pads 42 um from the core's edge. The
next attempt widens the M8 straps (M8 carries no
signal at the top), adds M6 straps over the macro rows, and spreads the
columns to two M9 pitches if the read and write paths allow it. The top's
static drop stays open (signoff/pending, dce_top:ir).
