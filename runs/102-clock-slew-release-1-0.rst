.. ============================================================================
.. 102-clock-slew-release-1-0.rst
.. Clock-path slew of the release 1.0 layouts against 100 ps
.. ============================================================================

==============================================
102 Clock-path slew of the 1.0 layouts
==============================================

1. Question
===========

The trees are built to 45 ps, but only the flow held that figure, and no
check read the clock slew on the final layouts. The specification now sets
100 ps on every clock-path pin (section 3.9), in the constraints of both
levels and modes. The new script was run on the routed layouts of release
1.0 (the top of run 076 and the partition of run 028), and on the partition
of run 101.

.. code-block:: text

   make clock-slew

2. Result
=========

The table gives each session's worst pin at the 100 ps limit.

=========== ===== ====== ====== ==== ==============================================
Level       Mode  Corner Pins   Over Worst pin
=========== ===== ====== ====== ==== ==============================================
dce_channel func  SS     12,915 0    macro_clock3794/Y, 72.8 ps
dce_channel func  FF     12,915 0    macro_clock3794/Y, 37.6 ps
dce_channel shift SS     12,915 0    macro_clock3794/Y, 72.8 ps
dce_top     func  SS     56,850 14   macro_clock12600/A, 144.9 ps (clk_pcie)
dce_top     func  FF     56,850 0    macro_clock12600/A, 88.3 ps
dce_top     shift SS     56,858 17   scan_clk_fold_1_buffer/A, 161.7 ps
dce_top     shift FF     56,858 2    scan_clk_fold_1_buffer/A, 108.2 ps
=========== ===== ====== ====== ==== ==============================================

The partition of run 101 reads 73.3 ps at SS and 37.9 ps at FF, with no pin
over. At the top two causes account for every pin over the limit:

- The reorder macros' write clocks each had a buffer at the macro's pin, fed
  from the clk_pcie leaf root over up to 117 um of wire. Twelve such stubs on
  one root net left 137 to 145 ps at the buffers' inputs and 136 ps at the
  root's delay buffer.
- scan_clk's port drove the first buffers of both of its lines over the
  west edge's length, which left 139 ps at the port and 159 to 162 ps at those
  buffers in shift mode.

With 40 ps given in place of the limit (``CLOCK_SLEW_PS=40``) the script fails
six of eight sessions and lists the pins, and a missing SPEF fails the
session that reads it.

3. Sign-off
===========

The sign-off command's electrical check passes the 1.0 top although its
effective constraints hold the 0.1 ns clock-path limit. The open timer holds
a propagated clock pin to the data-path limit, 320 ps here (macro_clock3794/Y
of the partition reads a limit of 320 ps in a direct session), so only the
project's script judges the clock-path limit. Its 60 ps check of register
clock pins at TT, which passed, still applies.

4. Fix
======

Each root's macro write clocks now share a buffer beside the root's driver,
which drives the wire to a buffer at each macro's pin, and scan_clk gets a
buffer at its pin ahead of both lines. Both changes are in the layout of run
111.
