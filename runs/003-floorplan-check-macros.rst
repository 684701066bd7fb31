.. ============================================================================
.. 003-floorplan-check-macros.rst
.. History macros past the core edge, found by the floorplan check
.. ============================================================================

=====================================
003 Floorplan check, history macros
=====================================

1. Run
======

``make check-floorplan-channel`` was run on the first placed partition.

.. code-block:: text

   FAIL  u_copy.u_history.g_macro\[0\].u_sram.u_macro inside the core
   FAIL  u_copy.u_history.g_macro\[2\].u_sram.u_macro inside the core
   CHECK FAIL: 2

2. Cause and fix
================

The two northern macros were set flush with the core's north edge at a height
that is not a whole number of rows, and the macro placer rounded them up onto
the next row, past the core. The floorplan now takes every macro place down to
whole sites and rows, and the check passes.

============================ ======= =======
Check                        Before  After
============================ ======= =======
macros inside the core       2 of 4  4 of 4
pin sides and layers         pass    pass
scan chains                  pass    pass
============================ ======= =======
