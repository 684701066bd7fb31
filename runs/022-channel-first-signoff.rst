.. ============================================================================
.. 022-channel-first-signoff.rst
.. First whole sign-off run of the routed partition
.. ============================================================================

==========================================
022 Channel partition, first sign-off
==========================================

1. Run
======

The sign-off command was run once on the whole partition, on the layout of
run 021, from a copy of the repository with the configuration below added to
it. That configuration names the synthesized netlist, the final DEF and GDS,
the functional and shift modes with their constraints, the history macro's
views and the scan ports and pins that the layout adds.

.. code-block:: text

   signoff run signoff/dce_channel.toml -j 4

2. Results
==========

Setup, hold, clocks, slew and load, routing, placement, the grid, the macros,
DRC and LVS passed. The failing checks are listed below with their figures.

=============== ================================================================
Check           Failing items
=============== ================================================================
equiv           670 of 708 outputs and 3 of 10,002 registers differ from the
                synthesized netlist (``u_fifo.read_gray[1:0]``,
                ``u_fifo.g_read_sync[1].u_sync.stage1``)
rtl             the same outputs and 3 registers differ from the RTL
power, ir       not measured, because the workload fails on the final netlist
                (stream 2, write 0 of 339, address and strobes wrong)
structure       22 unread inputs (``hs_wdata[10]`` and 21 more) not listed
crossings       1,460 crossings without an entry (register handshake fields,
                FIFO entries into the egress ports, and a path from
                ``u_fifo.g_write_sync[0].u_sync.stage2`` that the fault of
                section 3 creates)
sdc             no port budget, driver or load is given for the partition's
                ports in either mode
=============== ================================================================

3. Cause of the equivalence failure
===================================

The difference comes from placement, not from the stages after it. The
placed netlist already feeds ``u_fifo.read_gray[1]``'s loads (the egress
FIFO's read pointer logic) from ``u_fifo.g_write_sync[0].u_sync.stage2``.

.. code-block:: text

   synthesis:  INVx1_ASAP7_75t_R _42331_ (.A(_01688_) ...)     read_gray[1]
   placement:  INVx1_ASAP7_75t_R _42331_ (.A(net476) ...)
               INVx4_ASAP7_75t_SL rebuffer476 (.A(_02536_) ...) write_sync[0].stage2

Timing-driven global placement puts an inverter (``rebuffer476``) on the
output of the flop that ends a chain, shared by its functional loads and by
the way to ``scan_out[3]``. When the chains are stitched again by location,
the search for the chain's end walks back from the port through every buffer
and inverter and moves the input of the first one it meets, which here is the
shared inverter. Its functional loads go with it to the new chain's end.

The search now stops at the first buffer that also drives other loads and
moves only the pin on the way to the port. A placement with that change was
proved equal to the RTL, and the same check of the current placement ended
with no proof.

.. code-block:: text

   patched placement:  equivalence: dce_channel proved equal to its RTL  (52 s)
   current placement:  Verdict: INCONCLUSIVE (exit 2): budget-exhausted ...

4. Figures
==========

The table below gives the figures that the run measured on the routed
partition.

=========================================== ============ ===========
Figure                                      Sign-off     Target
=========================================== ============ ===========
setup WNS, func, SS (ps)                    +33.9        0
setup WNS, func, TT (ps)                    +240.1       0
setup WNS, func, FF (ps)                    +277.7       0
hold WNS, func, SS (ps)                     +27.9        0
hold WNS, func, FF (ps)                     +9.0         0
hold WNS, shift, SS (ps)                    +21.6        0
hold WNS, shift, FF (ps)                    +9.0         0
slack, clocks, electrical items passed      all          all
router markers                              0            0
DRC, rules that stock blocks keep           0            0
LVS items passed                            7 of 7       all
=========================================== ============ ===========

The flow's own figures at the end of routing (run 021) lie within 6 ps of
these on setup and within 1 ps on hold at FF.

5. Not checked
==============

Power and IR drop were not measured, since the workload fails on this
netlist. Gate-level simulation and mutants had not finished when this record
was written, after 85 minutes of the run. Both will fail or stay open on this
netlist until the placement is rebuilt with the change of section 3.
