===================================
Tile Run 03: Pin Spacing at Routing
===================================

1. Cause
========

Global routing ended without overflow, and detailed routing cleared 558
violations in five passes. One stayed, because it lies between a pin and a
supply strap, which the router cannot move.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:ctrl_west[364] net:VDD
       bbox = (0.0000, 28.0410) - (0.1920, 28.0960) on Layer M6

The M6 straps are 288 nm wide, and the technology LEF asks 72 nm of spacing
next to wide metal on M6. The pin script kept a track one pitch (64 nm)
from the strap, which left 55 nm between the pin's edge and the strap on
the one track that fell closest.

2. Fix
======

A pin track now keeps a pitch and a width clear of the strap on its layer,
which leaves at least 80 nm. The edges lose a few sites and keep ample room.

3. Results
==========

The routed tile compares as follows.

.. table::

   ===========================  ===========  ===========
   Figure                       Before       After
   ===========================  ===========  ===========
   north and south pin sites    1,451        1,438
   west pin sites               995          994
   east pin sites               722          721
   global route overflow        0            0
   router violations            1            0
   ===========================  ===========  ===========

Extracted after routing, the tile met setup with 31.3 ps at SS and hold with
9.5 ps at FF in the flow's constraints, so the ECO stage changed nothing and
passed the database on.
