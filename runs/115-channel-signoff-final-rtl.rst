.. ============================================================================
.. 115-channel-signoff-final-rtl.rst
.. Partition judged again on the RTL of the last change
.. ============================================================================

==============================================
115 Partition, whole run on the final RTL
==============================================

The top's levels check (run 114) compares the partition's report with the
files it read, and run 101 was made before dispatch's last change (run 112),
which the partition does not use. The partition's layout of run 101 was
judged whole again at commit e1a1d91:

.. code-block:: text

   signoff run signoff/dce_channel.toml -j 8 --record --out build/signoff/dce_channel
   SIGNOFF PASS dce_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/dce_top.toml --only levels --out build/so_levels
   PASS  levels       1 of 1 items passed, 29 s

The run took 45 minutes at -j 8, and every recorded figure came out as in
run 101 (runs/signoff.csv is unchanged). The top's levels check passes on
it.
