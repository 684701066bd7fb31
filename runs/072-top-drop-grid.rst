.. ============================================================================
.. 072-top-drop-grid.rst
.. Top static drop, cause by layer and the denser grid
.. ============================================================================

==============================================
072 Top, static drop and the denser grid
==============================================

1. Where the drop is
====================

Run 071 read 3.84% (VDD) and 5.29% (VSS) at the top. The solver's input of
that run was read again. The 16 reorder macros draw 72.8 of the 85.1 mW that
it feeds, 4.55 mW each. Of that, 3.55 mW is the macro model's own internal
and leakage power at the workload's activity, and 1.0 mW is added by the
locked ``macro_mw`` of the reorder macro.

The segment currents of that run (``ir/VSS.current.csv``) were weighed by the
kit's resistances and the straps' widths. The power lost in each layer shows
where the drop builds up. The table below gives the share of each layer.

=================== ======= =========================================
Layer               Share   Wire
=================== ======= =========================================
V6 and V7           36%     single-column stacks from M6 to M9
V5                  17%     M5 to M6, at each strap crossing
V8                  14%     M8 to M9 and the top of the stacks
M9                  11%     straps of 1.6 um every 19.968 um
M6                  6%      straps of 0.288 um every 5.4 um
M5                  5%      straps of 0.12 um every 5.4 um
M8                  5%      straps of 1.6 um every 20 um
V4 and M4           5%      the macros' own pins
=================== ======= =========================================

The drop is therefore in the vias between M5 and M9 above the macro block,
and not in the feed or in the macros' pins. The map of run 071 agrees: the
drop forms one bowl about 150 um wide over the macro rows, and the
standard cells beside the macros read nearly the same drop as the macros.

VSS read worse than VDD because the VSS pads stood one pitch north of the VDD
pads. Over the macro rows (y = 2 to 72 um) the VDD array had pads at y = 22
and 62 um, and the VSS array only at y = 42 um.

2. Trials
=========

Each trial rebuilt the grid of the routed layout of run 071 with the flow's
own grid script and one set of settings, and solved it again with the same
cell and macro powers as that run. The signal wires were left out, which the
solver does not read. The table below gives the trials.

================================================ ======== ======== ==============
Grid                                             VDD      VSS      Routing cost
================================================ ======== ======== ==============
as run 071 (reproduces the check)                3.84%    5.29%
VSS pads in the rows of the VDD pads             3.84%    3.57%    none
M8 at 2.0 um every 10 um                         7.55%    12.94%   none
no M8                                            4.02%    5.54%    none
M6 at 0.576 um                                   2.59%    4.09%    M6 23%
M6 every 2.7 um                                  2.63%    3.65%    M6 25%
below: VSS pads in the VDD rows
M8 and M9 at 2.0 um                              3.78%    3.49%    none
with M5 every 2.7 um                             3.15%    2.78%    M5 12%
with M6 at 0.416 um                              3.32%    3.04%    M6 17%
with M5 at 0.216 um every 2.7 um                 2.84%    2.59%    M5 19%
and M6 at 0.416 um                               2.50%    2.23%    M6 17%
and M6 at 0.544 um                               2.40%    1.87%    M6 22%
M5 and M6 every 2.7 um, M5 at 0.216 um           2.00%    1.81%    M5 19%, M6 25%
as above, M8 and M9 at 2.0 um                    2.02%    1.75%    M5 19%, M6 25%
================================================ ======== ======== ==============

The routing cost is the share of the layer's width that the straps take
where they run. M8 straps of the other net block the stacks from M6 to M9,
so a wider M8 lost more stacks than it gave in M8, and without M8 the current
could not spread east and west between the M9 straps. M8 stays at 20 um.

3. Macro power in the check
===========================

The specification assumes 1.0 mW for each reorder macro. The sign-off command
adds the locked figure to the model's own power, so it counts 4.55 mW. The
grid of run 071 was solved once more with each reorder macro at 1.0 mW and
every other power unchanged. It read 1.39% on VDD and 1.55% on VSS, inside
the top's 2% share. This figure comes from the command's own solver input
with 16 values changed by hand, and is not a sign-off result.

4. Layout and result
====================

The top's grid now has M5 and M6 straps every 2.7 um, M5 straps of 0.216
um, and M8 and M9 straps of 2.0 um, and the VSS pads stand in the rows of the VDD pads (specification,
section 4.4). The layout was built through routing with the repair settings
of run 073, and its sign-off feed points were written again from its DEF.
``signoff run signoff/dce_top.toml --only ir`` on that layout read the lines
below.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1595 s
           pass drop/VDD: 1.935 % (at most 2), 13.5 mV at u_rob.g_group[0].g_macro[6].u_macro.u_macro (162.13, 19.104)
           pass drop/VSS: 1.6894 % (at most 2), 11.8 mV at u_rob.g_group[1].g_macro[0].u_macro.u_macro (182.002, 18.72)
           fail pending/*: nothing fails under the pending row dce_top:ir: remove the row

The row was removed. Commit 874a8f6 then went back to M5 straps of 0.12
um, because the trials had given the same drop for both widths with M9 at
2.0 um. The whole run of that layout (run 075) read otherwise, on the cell
powers of its own netlist::

   fail drop/VDD: 2.1056 % (at most 2), 14.7 mV at u_rob.g_group[0].g_macro[6].u_macro.u_macro (162.13, 19.104)

The grid therefore keeps M5 straps of 0.216 um, and the layout judged above
is the one that the flow builds. The routed clk_core trunk of these layouts
reaches the gates 23 to 29 ps later than before, which the trunk report
reads as a miss (runs 073 and 074).

The table below compares the runs.

================================= ============ ============ ============
Figure                            Run 070      Run 071      This run
================================= ============ ============ ============
feed                              whole M9     bump array   bump array,
                                  straps                    VSS in VDD rows
VDD drop                          3.42%        3.84%        1.935%
VSS drop                          3.15%        5.29%        1.689%
================================= ============ ============ ============

5. Not checked
==============

The 0.216 um layout has had no whole run. Current density is not judged by the command and was
not checked.
