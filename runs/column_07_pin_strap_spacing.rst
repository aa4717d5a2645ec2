==========================================
Column Run 07: Base Pins Beside the Straps
==========================================

1. Cause
========

After the channel change, 12 violations remained after detailed routing,
all between an M5 pin on the base's south edge and the VSS strap beside it.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:fetch_word[23] net:VSS
       bbox = (7.4160, 0.0000) - (7.4610, 0.1440) on Layer M5

The pin script kept each pin one pitch from the supply shapes on its layer,
which left 36 nm between an M5 pin and a strap. The straps are wide metal,
which asks 72 nm.

2. Fix
======

Pins keep two pitches from the supply shapes on their layer, which leaves
at least 84 nm on M5 and 112 nm on M6.

3. Results
==========

The routed column compares as follows.

.. table::

   ==================================  ==========  ==========
   Figure                              One pitch   Two pitches
   ==================================  ==========  ==========
   violations after detailed routing   12          0
   fetch pins under their tile pin     698 of 820  637 of 820
   farthest fetch pin off its target   0.273 um    0.48 um
   ==================================  ==========  ==========
