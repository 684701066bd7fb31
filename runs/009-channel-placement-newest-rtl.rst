.. ============================================================================
.. 009-channel-placement-newest-rtl.rst
.. Partition placements while the copy engine and CRC paths were cut
.. ============================================================================

==========================================
009 Channel partition, placement on new RTL
==========================================

1. Run
======

The partition was placed again each time its RTL changed, with the stages
redone by content (synthesis, floorplan, placement and abstract each keep a
sha1 stamp of their inputs). Slack was read at the SS corner with ideal
clocks, 5% derates and the clocks' setup uncertainty, against the stage
targets of -50 ps on clk_core and -100 ps on clk_pcie.

.. code-block:: text

   summary: clk_core wns -55.637634, clk_pcie wns 370.705230, tns -357.7,
            cells 41601, slvt 5.1%
   Design area 9866 um^2 53% utilization.

2. Worst paths
==============

The first placement of this series missed by 163 ps, on the CRC state into
the FIFO's user field (``u_crc.state[18]`` to ``u_fifo.held_user[25]``). After
the RTL of the CRC and the egress FIFO changed, those paths left the list,
and the last placement misses only in the copy engine's byte selects:

=================================== ================================== ==========
Start                               End                                Slack (ps)
=================================== ================================== ==========
u_copy.u_plan.pass_x_offset[2]      u_copy.u_select.sel_code[45]       -55.6
u_copy.u_plan.pass_x_offset[2]      u_copy.u_select.sel_code[38]       -49.0
u_copy.u_plan.pass_x_offset[2]      u_copy.u_select.sel_code[6]        -42.9
=================================== ================================== ==========

The select code passes 28 levels, two full adders among them, from the
offset register to the code register. The 6 ps over the target are left to
the RTL, for example by taking the offset's sum a cycle earlier.

3. Figures
==========

The table below gives the placements of this series in order. The RTL
changed between each of them.

=================== ========= ========= ========= ========= =========
Figure              1         2         3         4         Target
=================== ========= ========= ========= ========= =========
clk_core WNS (ps)   -163.2    -208.3    -191.6    -55.6     -50
clk_pcie WNS (ps)   +367.8    +315.8    +331.0    +370.7    -100
TNS (ns)            -35.0     -85.3     -18.8     -0.36
cells               39,857    38,673    38,955    41,601
SLVT share          8.0%      10.8%     12.3%     5.1%      28%
=================== ========= ========= ========= ========= =========

4. Not checked
==============

Hold, the clock tree, routing and DRC were not run at this stage.
