.. ============================================================================
.. 064-top-cell-count.rst
.. Top cells by class after the first hold repair on routes
.. ============================================================================

==============================================
064 Top, cells by class
==============================================

1. Run
======

The top's cells were counted by class after the repair on global routes,
the first hold repair that sees routed wires, and again after fill. Cells
are classed by the name that the stage that made them gives them: ``hold``
for hold repair, ``rebuffer`` and the like for timing repair, ``input`` and
``output`` for the port buffers, and the trunk, leaf, delay and tree buffers
of the clock stages. The partitions and macros are counted apart.

2. Figures
==========

The table below gives the count and area of each class in the final run
(run 065), whose hold repair keeps 20 ps. The routed layout differs from the
one after the repair on global routes only by its fill.

================== ========== ============ ============
Class              Cells      Area (um2)   Share of
                                           top cells
================== ========== ============ ============
logic              20,060     3,236.0      41%
port buffers       1,146      84.7         2%
repair buffers     21,014     2,008.4      43%
hold buffers       6,454      527.3        13%
clock buffers      303        62.7         1%
taps               17,938     523.1
fill and decaps    293,996    75,403.3
================== ========== ============ ============

The repair buffers are almost all from timing-driven placement, which
buffers the wide buses between dispatch, egress and the partitions (19,936
``rebuffer`` cells before the clock tree at the partitions' density, and
more at the top's lower density).

3. Hold buffers
===============

The table below gives the hold buffers by the unit of the register or macro
at the end of their chain. Chains that end at a gate or a port buffer are
counted as other.

=================== ======== ==================================================
Unit                Buffers  Paths
=================== ======== ==================================================
ingress             3,949    ``s_axi`` inputs, whose minimum delay of 0 counts
                             from the registers' mean clock arrival
dispatch            917      shift-mode crossings from clk_pcie into the
                             pointer synchronisers
egress              345      scan hops between the two clk_pcie leaf trees
register block      211      ``ahb`` inputs
reorder macros      55       write data and addresses
clock control       27
other               950      chains that end at gates and port buffers
=================== ======== ==================================================

With a hold margin of 10 ps, as in the partition, the same layout took 5,622
hold buffers, 40 of them at the macros.

The plan feared up to 11,500 hold buffers at the reorder macros' inputs
(design review, R13). Their write clocks hang on the leaf roots, a tree's
depth ahead of the ingress registers, and their read clocks 80 ps ahead of
dispatch, so the macros took 55. Before that change, with the write clocks
on the leaves, they took 983 of 4,858. The top's cells without taps and fill
come to 48,977, against the specification's planned 15,000 for its own logic
and the locked limit of 30,000. The bus buffering and the port hold make up
most of the excess.

4. Not checked
==============

The classes rest on instance names. The limit of 30,000 top cells is the
sign-off configuration's. How it counts buffers was not checked here.
