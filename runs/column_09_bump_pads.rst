======================================
Column Run 09: Bump Pads and the Drop
======================================

1. Cause
========

The first whole sign-off run of the column failed DRC at its bump pads,
which were drawn as solid 16 um squares on M9, against a largest M9 width
of 2 um.

.. code-block:: text

   fail rule/M9.W.5: 6 of 'Max. width of M9 : 2000nm' at (67.44, 14.38) in icu_column, ...

With each pad drawn as five upright fingers of 1.6 um, 1 um apart (the
spacing of wide M9), DRC passed, but the static drop, fed at five points of
each pad, rose over the column's share of 1.9%.

.. code-block:: text

   fail drop/VDD: 2.1507 % (at most 1.9), 15.1 mV at _25824_ (80.298, 5.67)
   fail drop/VSS: 2.0069 % (at most 1.9), 14 mV at _26305_ (9.693, 14.58)

The worst points lie in the south corners of the base, where the densest
logic draws its current from pads 50 to 60 um away through the M8 straps.

2. Fix
======

The M8 straps are laid as densely as their spacing for wide metal allows,
1.6 um wide with 1 um between VDD and VSS (pitch 5.2 um, against 8 um). The
supply is fed at fifteen points of each pad, three along each finger, since
a bump contacts the whole pad and the fingers under it.

3. Results
==========

The column's sign-off compares as follows, at the workload's power.

.. table::

   ==================================  ============  ============  ============
   Figure                              Solid pads    Fingers       Fingers,
                                                                   dense M8
   ==================================  ============  ============  ============
   M9 width markers                    6             0             0
   drop, VDD (%)                       passed        2.15          1.68
   drop, VSS (%)                       passed        2.01          1.49
   power (mW)                          37.98         37.85         37.55
   ==================================  ============  ============  ============

The figure of the first column was not kept, since each run empties the
sign-off folder. The drop in shift is judged by the shift variant.
