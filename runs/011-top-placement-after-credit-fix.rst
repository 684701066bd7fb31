.. ============================================================================
.. 011-top-placement-after-credit-fix.rst
.. Both levels placed again on the RTL with dispatch's credit path cut
.. ============================================================================

==========================================
011 Top and partition, placement on new RTL
==========================================

1. Run
======

``make place-top check-placed-top check-floorplan-top`` was run after the RTL
of dispatch's credit logic and of the partition changed. The content stamps
took both levels through every stage again: the partition's synthesis,
floorplan, placement and its views at the three corners, then the top's
synthesis, floorplan and placement. Slack was read at the SS corner with
ideal clocks, 5% derates and the clocks' setup uncertainty. The top reads
the partition through its slow-corner view, so paths inside the partitions
count only in the partition's own figures.

.. code-block:: text

   summary: clk_core wns 136.715393, clk_pcie wns 123.322875, clk_fab wns 672.618164,
            tns 0.0, cells 38541, slvt 5.9%
   Design area 89920 um^2 53% utilization.

2. Constraints of the top
=========================

Before this run the constraint check of the placed top failed in both modes.
In functional mode the three resets, ``scan_clk`` and the scan ports had no
delay, which left the first flop of every top chain and the partitions' scan
inputs unconstrained. In shift mode the functional clock pins had none. The
resets and scan ports now carry a delay of 0 under their maximum delays,
``scan_clk`` is held at 0 in functional mode, and the functional clocks are
held at 0 in shift mode.

============================================ ======= =======
Check                                        Before  After
============================================ ======= =======
inputs without a delay (func)                24      0
outputs without a delay (func)               20      0
unconstrained endpoints (func)               20      0
inputs without a delay (shift)               6       0
============================================ ======= =======

3. Figures
==========

The worst paths now end in dispatch's credit registers
(``u_dispatch.credit_after[3]``, +136.7 ps) and at ``m_axi_awready`` into
``u_egress.aw_pending`` (+123.3 ps). The table below compares the two top
placements and gives the partition placed with them.

=================== ============ ============ ============ =========
Figure              Top, 008     Top, now     Partition    Target
=================== ============ ============ ============ =========
clk_core WNS (ps)   -563.6       +136.7       -3.9         -50
clk_pcie WNS (ps)   +71.9        +123.3       +266.4       -100
clk_fab WNS (ps)    +780.1       +672.6
TNS (ns)            -14.0        0.0          -0.004
cells               38,261       38,541       44,446
SLVT share          2.5%         5.9%         10.1%        28%
utilisation         52.9%        52.8%        53.5%        52%, 53%
=================== ============ ============ ============ =========

The top's core grew to 470.3 x 361.8 um with the partition. Its grid kept
every supply shape on M7 clear of the 2,472 reserved tracks, with 342 stacks
of partial crossings removed. Both checks of the placed top pass.

4. Not checked
==============

Hold, the clock trees, routing and flat timing across the levels were not
run. The partition's views are written from its placement with ideal clocks.
