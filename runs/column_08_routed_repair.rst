==========================================
Column Run 08: Repair on the Routed Design
==========================================

1. Cause
========

The first routed column was repaired twice after the tree: once on global
routes by the flow, with a hold margin of 5 ps in the flow's mode, and once
by the ECO stage on extracted wires in all three modes. The repair on global
routes found 6 ends that missed hold, padded 2,007 more that met it within
the margin, and took the hold buffers to 8.8% of the column's cell area
against the limit of 8%.

.. code-block:: text

   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2007 hold buffers.

2. Fix
======

The flow repairs nothing on global routes. The ECO stage on the routed
database repairs slew and capacitance, setup, and hold with a margin of
5 ps, in func, shift and capture at the slow and fast corners on extracted
wires, with the hold buffers HB1xp67 to HB4xp67 freed, and routes the nets
that it touched again. It uses the timer's plain repair commands, so that
the stage stays with OpenROAD's commands.

3. Results
==========

The final column compares as follows. Slacks are the ECO stage's own, on
its extraction.

.. table::

   ==================================  ===============  ===============
   Figure                              Both repairs     Routed only
   ==================================  ===============  ===============
   hold buffers                        5,746            5,479
   hold-buffer share of cell area (%)  8.77             7.86
   cell area (um2)                     4,598.6          4,553.2
   setup WNS, func slow (ps)           +105.4           +54.7
   hold WNS, worst mode and corner     +6.7             +11.2
   detailed route violations           0                0
   ==================================  ===============  ===============

The share stays within the limit with 0.14 points to spare.
