.. ============================================================================
.. 066-top-eco-scan-enable.rst
.. Routed top's scan_en and scan_mode trees rebuffered
.. ============================================================================

==============================================
066 Top, scan enable ECO
==============================================

1. Cause
========

Sign-off's electrical check failed on the routed top, on the test inputs'
slew only.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 20 pins over; worst u_clock_ctrl.g_gate[3].u_core_gate.u_gate/SE 0.5911 ns (at most 0.32)
     fail slew/func/TT: 6 pins over; worst u_clock_ctrl.g_gate[3].u_core_gate.u_gate/SE 0.4963 ns (at most 0.32)
     fail slew/func/FF: 4 pins over; worst u_clock_ctrl.g_gate[3].u_core_gate.u_gate/SE 0.4557 ns (at most 0.32)
     (the same pins in shift mode)

The trunk stage moves the nine regional clock gates, their enable registers
and the clk_pcie clock mux beside the partitions' clock pins, far from the
buffer trees that placement built for ``scan_en`` and ``scan_mode``. The
clock tree stage buffers the nets of ports held by case analysis, but the far
loads hang on buffer outputs inside those trees, which are constant under
case analysis and which plain repair skips. The ``scan_mode`` port itself
drove the three clock muxes with no buffer at all, the farthest 340 um away.

2. Fix
======

A new stage between routing and the final layout rebuffers both trees on the
routed database. It walks each tree from its port through buffers and
inverters and takes every load pin whose slew at SS breaks 320 ps or which
lies more than 60 um from its driver. Sign-off reads these long hops at up
to 1.7 times the flow's slew, so the distance rule is the one that binds. The
pins of one net within 20 um of one another form a group, and each group gets
a ``BUFx4_ASAP7_75t_R`` at its middle, with further buffers spaced evenly
back to the driver at most 50 um apart. The gates, enable registers and
muxes keep their dont_touch mark, which is lifted only for the insertion.

Every other cell is locked while the new buffers are legalised. The old
wires of the nets that lost pins are removed, and the global and detailed
routes are brought up to date incrementally before fill. The final DEF,
netlist and views are written from the new database.

.. code-block:: text

   make eco-top gds-top views-top

3. Figures
==========

The stage ran on a copy of the routed database and its extracted wires. The
table below gives the flow's figures before and after it.

=================================== ============ ============
Figure                              Routed       ECO
=================================== ============ ============
test input pins over the limits     18           0
farthest test input load (um)       340.8        59.7
worst test input slew, SS (ps)      487.1        83.7
setup WNS, clk_core, SS (ps)        +19.8        +19.6
setup WNS, all paths, SS (ps)       -244.9       -245.2
hold WNS, SS / FF (ps)              +31.1/+9.2   +31.3/+9.2
router markers                      0            0
antenna violations                  0            0
design area (um2)                   91,040       91,045
=================================== ============ ============

The stage added 46 buffers on 10 nets of the two trees, 36 on ``scan_en``
and 10 on ``scan_mode``, all in chains to the clock control unit's gates,
enable registers and muxes, and rerouted 56 nets. The new buffers moved at
most 6.9 um in legalisation. Detailed routing ended without markers in 14 s,
and the whole stage took 32 s at six threads.

Sign-off was run for the checks below on each layout's final DEF, with the
configuration's GDS left out.

.. code-block:: text

   signoff run signoff/dce_top.toml --only electrical,slack,routing

Its figures are given in the table below.

=================================== ============ ============
Figure                              Routed       ECO
=================================== ============ ============
electrical (items passed)           7 of 13      13 of 13
slew over the limit, SS (pins)      20           0
slew over the limit, TT / FF (pins) 6 / 4        0 / 0
worst slew, SS (ns)                 0.5911       0.2422
slack (items passed)                40 of 42     40 of 42
setup WNS, func, SS (ns)            -0.2573      -0.2576
setup WNS, func, TT (ns)            -0.0300      -0.0303
hold WNS, FF (ns)                   +0.0106      +0.0106
routing (items passed)              not run      6 of 6
=================================== ============ ============

The worst slew after the stage is on a repair buffer outside the test
input trees. The two slack items that fail are the same on both layouts.
The paths from channel 3's scan output to ``scan_out[12]`` and its
neighbours take 858 ps at SS against the 600 ps that the 400 ps output
budget leaves in functional mode. They cross the die through ten buffers and
touch no cell of this stage.

4. Not checked
==============

The GDS and the views at SS, TT and FF were made from the new database, but
nothing read them back. The whole sign-off run, with DRC and LVS, was not
done on it. The scan output budget miss of section 3 stays open.
