.. ============================================================================
.. 002-channel-first-placement.rst
.. First placement of the channel partition and its worst paths
.. ============================================================================

=====================================
002 Channel partition, first placement
=====================================

1. Run
======

``make place-channel`` took the partition through floorplan, scan swap, global
placement, scan stitching by location, repair and legal placement. Slack was
read at the SS corner with ideal clocks, 5% derates and the clocks' setup
uncertainty. The targets at this stage are -50 ps on clk_core and -100 ps on
clk_pcie.

.. code-block:: text

   summary: clk_core wns -143.358642, clk_pcie wns 388.337738, tns -47223.9,
            cells 42714, slvt 7.5%
   Design area 9998 um^2 54% utilization.

2. Worst paths
==============

The first placement missed clk_core by 247 ps. Its worst path ran from
``rst_core_n``, due at 40% of the period, through the reset's buffer tree to
every register and into the idle reduction of ``ch_idle``. The RTL then
changed, and the second placement misses by 143 ps on paths that the RTL must
shorten:

============================================= ========================== =========
Start                                         End                        Slack (ps)
============================================= ========================== =========
u_copy.u_data.buf_bytes[0][0]                 u_crc.state[2]             -143.4
u_copy.u_data.buf_bytes[0][1]                 u_crc.state[11]            -141.8
u_copy.u_plan.pass_x_offset[2]                u_copy.u_select.sel_code   -137.0
u_crc.state                                   u_fifo.held_user           -134.8
============================================= ========================== =========

The copy engine's output word feeds the CRC in the same cycle, and the CRC
result feeds the FIFO's user field in the next. A register on the output word
ahead of the CRC, and the CRC's final value registered before the user field,
remove both. The byte selects of the copy engine need one level less.

3. Figures
==========

The table below gives both placements.

=================== =========== =========== =========
Figure              First       Second      Target
=================== =========== =========== =========
clk_core WNS (ps)   -247.0      -143.4      -50
clk_pcie WNS (ps)   +297.1      +388.3      -100
TNS (ns)            -30.9       -47.2
cells               42,007      42,714
SLVT share          10.2%       7.5%        28%
utilisation         54.0%       54.0%       53%
=================== =========== =========== =========

4. Not checked
==============

Hold, routing overflow and DRC were not run at this stage. ``scan_en`` is held
by case analysis, so repair left its 9,314 loads unbuffered. The clock-pcie
chain holds only 6 flops against about 3,100 in each clock-core chain.
