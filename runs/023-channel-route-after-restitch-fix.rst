.. ============================================================================
.. 023-channel-route-after-restitch-fix.rst
.. The partition rebuilt after the scan restitching fix
.. ============================================================================

==============================================
023 Channel partition, route after the fix
==============================================

1. Run
======

``make place-channel gds-channel views-channel equiv-channel`` rebuilt the
partition from synthesis to GDS and views after the restitching walk was
stopped at shared buffers (run 022) and the parser's array reads were bounded.
The whole chain took 4 minutes 48 seconds at six threads. Timing is read from
extracted wires in both modes at the SS and FF corners.

2. Figures
==========

The table below gives the routed partition against the targets.

================================ =========== =========
Figure                           Value       Target
================================ =========== =========
placement, clk_core WNS (ps)     -43.8       -50
setup WNS, func, SS (ps)         +19.8       0
hold WNS, func, SS / FF (ps)     +35.2 / +9.3 0
hold WNS, shift, SS / FF (ps)    +17.0 / +8.9 0
clk_core insertion, SS (ps)      242.5       300
clk_core skew, SS (ps)           57.0        70
clk_pcie insertion, SS (ps)      203.5       300
worst clock-pin slew (ps)        54.8        60
router markers, antennas         0, 0        0
equivalence with the RTL         proved      proved
================================ =========== =========

The equivalence job proved the placed netlist equal to the synthesized one
and that one equal to the RTL in 39 s, where run 022's layout differed in 670
outputs.

3. Not run
==========

The whole sign-off run was not repeated on this layout, so run 022's other
misses (crossing entries, port budgets in the configuration, power and drop,
which need the final netlist to pass the workload) are not yet judged again.
The configuration now lists the crossings and the port budgets.
