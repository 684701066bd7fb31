.. ============================================================================
.. 010-channel-equivalence-and-early.rst
.. Placed partition against its RTL, and its early sign-off
.. ============================================================================

==============================================
010 Channel partition, equivalence and early
==============================================

1. Equivalence
==============

``make equiv-channel`` proves the partition's last netlist of the flow (after
scan, stitching and repair) equal to the RTL, with ``scan_en`` held at 0 and
the scan outputs taken off both sides. Its first two jobs did not pass.

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)   (placed netlist: ch_idle differs in frame 17)
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was
   found; name the reset, which may be rst_core_hs_n=0, rst_core_n=0

The job named no reset, so the checker let the netlist power up in states
that the RTL never reaches, and the difference at ``ch_idle`` came from such
a start. The job now starts from the three resets of the partition
(``rst_core_n``, ``rst_core_hs_n``, ``rst_pcie_n``, all low, held four
cycles). The reference also holds an x: the parser can read past the end of
two 17-entry arrays (``view`` and ``take_after`` in ``rtl/dce_parser.sv``),
which the checker must let take any value, so the job sets
``golden_x: dont_care`` whenever the reference's findings name an x. That
setting is a weaker claim and goes away once the RTL bounds both reads.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
   replace, with registers free (not paired one to one), assuming inputs held at
   constants: scan_en=0; the run starts from a reset ... golden_x: dont_care

The table below gives the three jobs.

============================ ================== ================ =============
Job                          Netlist            Result           Wall time
============================ ================== ================ =============
no reset, x free             placed             not equivalent   3 min
no reset, x free, hints      synthesis          no answer        15 min
reset, x as don't care       placed (44,247)    equivalent       1 min 48 s
the same, after RTL changes  placed (44,446)    no answer        30 min
============================ ================== ================ =============

The last job ran out of its 1,800 s budget on the netlist of run 011.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no-ticks the designs
   differ if the clocks do not tick in step at first; reset_cycles counts ticks
   only where one named clock drives all registers and latches of both;
   settle_on: two_clocks counts one of each of two

The reset cycles therefore did not apply to a partition with two clocks.
With two clocks the job now holds the reset for one tick of each
(``reset_cycles: 1``, ``settle_on: two_clocks``, which the checker asks for
together). That job on the same netlist had found no answer after 18 minutes
and was stopped, so the partition's latest netlist is not proved.

The bad input was the passing job's own netlist with the inverter that drives
``hs_rdata[0]`` (``_73489_``) changed into a buffer. The same job then failed
in 3 min 42 s.

.. code-block:: text

   Found difference for PO: hs_rdata[0] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

A first bad input, an AND gate deep in the logic changed into an OR gate,
was still searching after 11 minutes and was stopped.

2. Early sign-off
=================

``make early-channel`` runs the sign-off command's early checks on the placed
DEF. Its configuration is not in the project yet, so it was run from a draft
of it with the same limits. The draft passed as far as an early run can, and
a copy of the functional constraints with a port that does not exist
(``in_nothere``) failed it.

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 177 s
   SIGNOFF PARTIAL dce_channel (not signed off): 5 passed

   FAIL  sdc          20 of 21 items passed, 199 s
         fail read/func: .../dce_channel_func.sdc:41: port 'in_nothere' not found

The top's early run, from a draft configuration with the partition's views
at the three corners, fails one item.

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 219 s
   FAIL  exceptions   2 of 3 items passed, 220 s
         fail paths: 1 of 24 exceptions match no path in any mode: set_max_delay at constraints/dce_top_func.sdc:139
   PASS  sdc          23 of 23 items passed, 221 s

That line bounds the path from the partitions' line storage through their
``eg_*`` pins into egress. The router's timer finds it on the placed top
(``u_channel0/eg_data[0]`` into ``u_egress.head[0]``, 1,577 ps of slack
against the bound), so the sign-off command reads the partition's view
differently. The cause is not found yet.

3. Not checked
==============

The equivalence of the top, which holds the partitions as boxes, was not set
up. Both early runs were made from draft configurations, since the project
has none yet.
