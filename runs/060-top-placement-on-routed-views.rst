.. ============================================================================
.. 060-top-placement-on-routed-views.rst
.. Top placed on the routed partition's views
.. ============================================================================

==============================================
060 Top, placement on the routed partition
==============================================

1. Run
======

The top's floorplan and placement were run again with the partition's LEF
and slow-corner Liberty taken from its routed layout, in place of the placed
abstract of run 011. The stages after placement read the partition's view
of each corner. Slack is read at the SS corner with ideal clocks, 5% derates
and the clocks' setup uncertainty.

.. code-block:: text

   make place-top check-floorplan-top check-placed-top

2. Figures
==========

The table below compares the placement on the placed abstract with the
placements on the routed views. The density is the placer's target for the
top's own cells, lowered for the global route of run 062. The last column is
the final placement, with the reorder macros moved for their pins (run 065).

=================== =========== =========== =========== ===========
Figure              011         Density     Density     Density
                    (abstract)  0.60        0.45        0.35
=================== =========== =========== =========== ===========
clk_core WNS (ps)   +136.7      +74.8       +111.4      +12.4
clk_pcie WNS (ps)   +123.3      -10.3       +42.0       -23.3
clk_fab WNS (ps)    +672.6      +697.1      +712.1      +458.4
TNS (ns)            0.0         -0.14       0.0         -0.34
cells               38,541      37,016      37,505      40,877
SLVT share          5.9%        8.4%        15.9%       16.8%
utilisation         52.8%       52.8%       52.8%       52.8%
=================== =========== =========== =========== ===========

The clk_pcie misses end at egress registers fed by the partitions'
``eg_data`` outputs, whose view carries the partition's own clock tree while
the top's registers are still ideal. The top's leaf trees are built about
460 ps late, level with the partitions' registers (run 061), and these paths
then pass (+50.1 ps on clk_pcie after routing). The lower density spreads the
egress and dispatch cells, which the timing-driven repair answers with more
buffers on the longer wires (3,400 more cells).

3. Checks
=========

The floorplan check passes on all three placements: outline 1.30:1, four
partitions R0 along the north edge 3.02 um apart, a 60.0 um bus band clear
of macros, pin sides and layers, and 2,475 of 7,425 M7 tracks reserved
(run 063). The placed check passed on the first placement and failed on the
two later ones.

.. code-block:: text

   FAIL  check_setup in func: 1 warnings
         Warning: There are 16 unconstrained endpoints.
   FAIL  16 unconstrained endpoints in func

The endpoints are ``scan_out[0]`` to ``scan_out[15]``, the partitions' scan
outputs. The partition was rebuilt in between with each ``scan_out`` gated by
``scan_en``. Its functional view, written with ``scan_en`` held at 0, gives
those outputs a constant and no timing arc, so the top's ports behind them
have no arrival. The layout is not affected. The fix belongs to the
partition's views or the top's functional constraints and is not made here.

4. Not checked
==============

The placements were not judged with propagated clocks. Flat timing across the
levels was not run.
