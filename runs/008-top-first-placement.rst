.. ============================================================================
.. 008-top-first-placement.rst
.. First floorplan and placement of the top on its complete netlist
.. ============================================================================

=====================================
008 Top, first placement
=====================================

1. Run
======

``make place-top check-floorplan-top`` took the top from its first complete
netlist (dispatch and the reorder buffer in place) through floorplan, scan,
power grid (run 007), global placement with the partition's placed abstract,
repair and legal placement. Slack was read at the SS corner with ideal
clocks, 5% derates and the clocks' setup uncertainty. The targets at this
stage are -50 ps on clk_core and -100 ps on clk_pcie. The partition's view
is its slow-corner Liberty, so paths inside the partitions are not part of
these figures.

.. code-block:: text

   summary: clk_core wns -563.573486, clk_pcie wns 71.897094, clk_fab wns 780.102050,
            tns -13995.5, cells 38261, slvt 2.5%
   Design area 86299 um^2 53% utilization.

2. Floorplan
============

The core is 460.5 x 354.2 um at 1.30:1, against the plan's first estimate of
372 x 286 um, because each partition came out 97.4 x 192.8 um. The four
partitions stand 5.45 um apart along the north edge, all R0. The two groups
of reorder macros stand at the south edge east of ingress, below the 60 um
bus band. Every third M7 track (2,421 of 7,262) is blocked. The floorplan
check passes.

3. Worst paths
==============

Every clk_core failure is in the credit logic of dispatch. The table below
lists the worst paths.

================================= ============================== ==========
Start                             End                            Slack (ps)
================================= ============================== ==========
credit_ready (port, 400 ps)       u_dispatch.credit_value[4]     -563.6
u_dispatch.credit_stream[2]       u_dispatch.credit_value[4]     -265.7
m_axi_awready (port, 1,000 ps)    u_egress.aw_pending            +71.9
================================= ============================== ==========

``credit_ready`` takes 400 ps of the cycle outside and crosses 230 um from
the west edge to dispatch at the centre (170 ps of buffers), and then passes
about 20 levels: the taken credit updates the sent pointer, which feeds the
pending compare of all eight streams, the round-robin search and the offered
value. From a register the same cone still takes 1,207 ps. Registering the
ready input and the pending flags ahead of the search removes both. This is
a change of the RTL.

4. Figures
==========

The table below gives the top's figures against the stage targets.

=================== =========== =========
Figure              Result      Target
=================== =========== =========
clk_core WNS (ps)   -563.6      -50
clk_pcie WNS (ps)   +71.9       -100
clk_fab WNS (ps)    +780.1
TNS (ns)            -14.0
cells               38,261
SLVT share          2.5%        28%
utilisation         52.9%       52%
=================== =========== =========

The cell count holds 18,873 cells of synthesis and about 19,000 buffers that
timing-driven placement put on the wide buses between dispatch, egress and
the partitions (+56% of the top's cell area).

5. Supply drop estimate
=======================

The bumps stand on a 40 um array for each rail. The partition drew 45.5 mW
by a vectorless estimate at SS (inputs toggling at 0.1, ideal clocks), of
which 11.4 mW are the macros' own figure against the 6 mW that the
specification assumes, so about 40 mW on 0.0188 mm2, or 2.1 W/mm2. A mesh's
drop scales with the power density and the square of the bump pitch. From a
measured 2.7% at 1.6 W/mm2 and 50 um with one source point a bump, and 1.3%
with the source spread over a 16 um pad on the straps, the top's grid comes
to about 2.3% with points and 1.1% with pads at 40 um. The 2% share of the
top therefore holds only if each bump feeds the M9 straps under its whole
pad. A single point a bump would need a pitch of about 35 um. These are
estimates from scaling, not a drop analysis.

6. Not checked
==============

The shift-mode constraints, hold, the clock trees, routing and the static
drop of the top were not run. The partitions' placed abstract is slow corner
only with ideal clocks.
