.. ============================================================================
.. 090-rtl-freeze.rst
.. RTL freeze of the read engine
.. ============================================================================

==========================================
090 RTL freeze
==========================================

1. Freeze
=========

The RTL is frozen at commit 012cfff ("Drop the partition's unread scan_mode
port"), the last commit that changes rtl/. A later change to rtl/ needs a
reason from a report, a review finding or a failing test, written in its
commit message.

The freeze follows the first whole sign-off runs of both levels. The RTL
changes that those runs called for were the partition's unread scan_mode
port (structure) and, in the layout scripts rather than the RTL, the gating
of each scan output by scan_en (crossings and the four-state simulation).

2. State at the freeze
======================

The table below gives the figures that the RTL and its testbench reach at
the freeze. Coverage and mutants are the sign-off command's checks, which
CI runs from here on.

=================================== =============== ===============
Figure                              dce_channel     dce_top
=================================== =============== ===============
bench runs passing                  16 of 16        18 of 18
lines covered                       99.78%          99.68%
branches covered                    99.30%          99.33%
mutants caught, all modules         .               26 of 30
mutants caught, control logic       .               19 of 20
whole sign-off                      PASS (run 025)  run 070
=================================== =============== ===============

3. Open at the freeze
=====================

The items below were known at the freeze and may call for a reasoned RTL
change later.

- The top's synthesis inferred no clock gates, against 1,169 in the
  partition. The top's wide data registers carry synchronous resets, which is
  the likely cause but was not confirmed. The top's cells idle at 46% of
  their full-load power, against 8.00% for the engine as a whole (the
  idle-power script, run 080).
- The partition's assertion ``in_flight_bounded`` is disabled by a
  registered copy of the core reset, which keeps its random start value until
  the first gated clock edge, so it fires in 3 of 40 idle runs from random
  two-state start states. The design itself is not at fault.
- The mutant score over all modules meets its bar with no margin (runs/040).
