.. ============================================================================
.. 006-channel-flow-checks.rst
.. Constraint, macro and supply checks of the partition's flow
.. ============================================================================

=======================================
006 Channel partition, flow checks
=======================================

1. Run
======

``make ci-flow`` takes the partition through synthesis, floorplan and global
placement and then holds the placed database to its constraints in both
modes, to its macro places and to its supplies (``scripts/check_placed.tcl``),
and to the floorplan and scan targets (``scripts/check_floorplan.tcl``). Its
first run failed in functional mode.

.. code-block:: text

   FAIL  check_setup in func: 3 warnings
         Warning: There are 41 input ports missing set_input_delay.
         Warning: There are 4 output ports missing set_output_delay.
         Warning: There are 14 unconstrained endpoints.

2. Cause and fix
================

The register handshake fields (``hs_*``) and the scan ports were bounded only
by ``set_max_delay``. Without an input or output delay the timer leaves their
paths untimed, so the ten ``restart_line`` registers that the handshake loads
and the scan inputs of the four first flops of the chains were unconstrained.
The functional constraints now give those ports a delay of 0 against
clk_core, and the maximum delays still set their bounds.

The table below gives the check before and after the change.

================================= ======= =======
Check                             Before  After
================================= ======= =======
inputs without a delay (func)     41      0
outputs without a delay (func)    4       0
unconstrained endpoints (func)    14      0
check_setup warnings (shift)      0       0
supply pins open                  0       0
================================= ======= =======

3. Bad inputs
=============

Each check was shown to fail once on a bad input, and the inputs were then
restored. A constraint naming a port that does not exist (``in_nothere``)
stops the read, because the flow reads every constraint file through
``read_constraints``, which turns an unmatched query into an error. A copy of
the placed database with one history macro moved 20 um west and one flop's
supply pin left open fails the placement, macro and supply checks.

.. code-block:: text

   FAIL  legal placement: DPL-0033
   FAIL  macros fixed inside the core: {u_copy.u_history.g_macro\[0\].u_sram.u_macro}
   FAIL  87877 supply pins joined, 1 open {ch_idle$_DFF_P_/VDD}
   FAIL  VDD grid connected: PSM-0069
   FAIL  VSS grid connected: PSM-0069
   CHECK FAIL: 5
