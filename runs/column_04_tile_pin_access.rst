========================================
Column Run 04: Pin Access at the Tiles
========================================

1. Cause
========

The first global route on the routed tile's views stopped before it began.
The tile's abstract blocks each of M1 to M6 with one rectangle over the
whole tile, and its pins lie inside that rectangle, so the router found no
way onto any of them.

.. code-block:: text

   [ERROR DRT-0073] No access point for gen_tile\[0\].u_tile/scan_up_in[7] (icu_tile).
                    12609 pins have none (icu_tile/clk N: 8, icu_tile/in_valid[0] N: 8, ...)

A first copy of the abstract with a window at each pin, one least spacing
wider than the pin on each side, left 3,927 pins without access, all of
them M5 pins on the north and south edges and M4 pins on the sides that
stand beside a wide piece of blockage. The blockage counts as wide metal,
which asks 72 nm of a wire on M4 to M6 (the spacing table of the
technology LEF), and the windows gave 24 nm.

2. Fix
======

The column reads a copy of the tile's abstract in which each pin's window
keeps the spacing of wide metal on both sides. Where the windows of
neighbouring pins meet, a sliver of least width stays blocked between the
pins, so that no wire of another net fits in the window. Supply pins get no
window. The copy is made at every change of the tile's views and is the
abstract that the sign-off configuration names.

3. Results
==========

The pin access of the first routes compares as follows.

.. table::

   ==================================  ============  ===============  ===============
   Figure                              Tile's LEF    Least spacing    Wide spacing
   ==================================  ============  ===============  ===============
   tile pins without access            12,609        3,927            0
   windows cut                         0             2,639            2,639
   global route                        not started   not started      0 overflow
   ==================================  ============  ===============  ===============

A check of the copy found no window that brings blockage nearer a pin than
its layer allows. Whether the real tile has metal inside a window, beside
its pin, is left to DRC on the merged layout.
