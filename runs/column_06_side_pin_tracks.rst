=========================================
Column Run 06: Side Pins Off the Tracks
=========================================

1. Cause
========

The first detailed route left 23,090 violations after four rounds and
stopped, since the count no longer fell. Nearly all lay within 0.2 um of a
tile's west or east edge, on M4 to M7, between the wires of neighbouring
control pins and the tile's blockage.

.. code-block:: text

   violation type: Short
       srcs: net:net4830 net:net5052
       bbox = (5.0770, 85.6960) - (5.2910, 85.7280) on Layer M6
   [WARNING DRT-9910] 23090 violations are left after 4 rounds; this call does not
                      close the route.

The tiles stood 168 rows apart, on the stack step of 8 rows, because no
channel of 30 to 37 rows put them on the 32-row step. Tile origins were then
off the column's M6 tracks by 16 to 48 nm, every tile's M6 side pins with
them, and each pin's wire had to jog inside its window, where it met its
neighbours. Letting the router move tracks to the pins (``-spread_off_track``)
changed nothing (22,837 violations).

2. Fix
======

The channel may now shrink to 22 rows (5.94 um), within the limit of 10 um,
and for the present tile of 138 rows it does: the tile pitch of 160 rows is
five steps of 32, every tile lies on the column's M3 to M6 tracks, and the
column's M6 straps continue every tile's own. The base grows to 298 rows to
put tile 0 on a step, and the column shrinks from 441.72 to 428.76 um.

3. Results
==========

The detailed route compares as follows.

.. table::

   ==================================  ===============  ===============
   Figure                              Channel 30 rows  Channel 22 rows
   ==================================  ===============  ===============
   tile pitch (rows)                   168              160
   tiles on the M6 tracks              none             all
   violations after detailed routing   23,090           12
   rounds                              4                8
   ==================================  ===============  ===============

The 12 that remained were the spacing of M5 pins of the base's south edge
to the supply straps beside them, the subject of the next run.
