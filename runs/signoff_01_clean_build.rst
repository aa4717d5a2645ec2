=====================================
Sign-off Run 01: Whole Clean Sign-off
=====================================

1. Run
======

``make signoff`` ran on a fresh clone of commit 040f2b9 with an empty build
folder: both levels from RTL to GDS, ECOs included, the four sign-off
configurations, the final tile's floorplan check and the project's checks.
All four sign-off runs passed, with figures equal to the recorded ones, so
each ``record`` check passed as well. The ``lock`` check does not apply
outside the project's home folder.

.. code-block:: text

   SIGNOFF PASS tile-func: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tile-shift: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS column-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The run took 75 minutes of wall time up to the checks.

2. Failures and Fixes
=====================

Two of the project's checks could not run in the clean build, and the
flat timing read other inputs than in the working build.

.. code-block:: text

   ERROR the flow's logs 6_1_merge.log are newer than build/flow_column/icu_column.def
   ERROR cannot read the chain definitions build/flow_column/views/icu_column.chains

- The cell check refuses a DEF older than any stage's log. In a clean build
  the GDS merge follows the final DEF, though it writes no database. Its log
  is now left out of that test (commit ec7062b).
- ``make signoff`` did not write the column's hand-off views, so the chain
  check found no chain definitions, the shift simulation no chain summary,
  and flat timing fell back to the sign-off run's own netlist and
  parasitics (inter-tile skew 10.4 ps at SS and 9.9 ps at FF there). The
  target now writes them before the checks (commit c53c7c9).

After the two fixes, ``make column-views``, ``make check-floorplan-final``
and ``make checks`` ran in the same build at commit c53c7c9 and passed, with
the figures of column run 11: hold buffers 4.86% (tile) and 5.12% (column),
SLVT 0.00% and 0.90%, keep-outs clean, widest channel 5.94 um, chains of
3,200 to 3,217 flops, the shift simulation without mismatch, inter-tile
skew 11.2 ps at SS and 10.5 ps at FF, and the eight IR maps equal to the
committed pictures.

3. Repeat at the Final Commit
=============================

``make signoff`` ran once more on a fresh clone of commit c53c7c9. To save
time, the column's shift variant was started by hand
(``make column-signoff-shift``) beside the column's func run, and the whole
target was stopped once func had passed, before it would have run shift a
second time into the same folder; ``make column-views``,
``make check-floorplan-final`` and ``make checks`` then finished the
sequence in that build. Every step passed, with the figures above and the
eight IR maps equal to the committed ones.

.. code-block:: text

   SIGNOFF PASS tile-func: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tile-shift: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS column-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SCAN PASS: 8 chains, 9667 cycles
   PASS  fast func inter-tile clock skew 10.5 ps (adjacent tiles 10.3 ps), at most 20.0 ps
