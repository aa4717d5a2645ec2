=====================================
Column Run 10: Tile Power in the Drop
=====================================

1. Cause
========

The first clean sign-off of the column read 37.6 mW in func and a drop of
1.68%, with a note that each tile counted with 2.485 mW. That is the power
of the tile's shift run. Without a figure of its own the check takes a run
of the block that it finds, and it found the shift one, where the tile's
sustained run gives 7.942 mW. Counted with that, the column drew 81.2 mW and
the drop over tile 2 passed the column's share.

.. code-block:: text

   note: each icu_tile counts with the 2.485 mW of its own run
   fail drop/VSS: 1.9744 % (at most 1.9), 13.8 mV at gen_tile[2].u_tile (36.696, 189.182)

The tiles take their current from the column's M7 straps, which stood in
pairs 11.456 um apart.

2. Fix
======

Each variant names the tile's power of its own mode: 7.942 mW from the
tile's sustained run in func and 2.485 mW from its shift run in shift. The
M7 pairs stand 5.376 um apart, twice as many over each tile's M6 straps.

3. Results
==========

The column's sign-off compares as follows.

.. table::

   ==================================  ============  ============  ============
   Figure                              Shift power   Func power    Func power,
                                       of the tile   of the tile   M7 at 5.376
   ==================================  ============  ============  ============
   power, func (mW)                    37.55         81.21         82.95
   drop, VDD (%)                       1.68          1.85          1.40
   drop, VSS (%)                       1.49          1.97          1.31
   ==================================  ============  ============  ============

The worst drop moved from tile 2 back to the base's south corners. With the
tile's own share of 0.5%, the total stays under 2.4% at the measured peak.
