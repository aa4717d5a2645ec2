============================================
Column Run 02: Clock Mux Selects in the Flow
============================================

1. Cause
========

The flow times the column in its own mode, which leaves ``test_mode`` and
``scan_en`` free so that the scan paths get hold repair. After the first
tree on the tile's clock tree views, the mean clock arrival of the base
read 1,272 ps at the slow corner, against register latencies of about 500
ps, and hold repair inserted 3,527 buffers for 1,047 endpoints.

.. code-block:: text

   [WARNING STA-7710] test_mode leads to the reference pin of its input delay: OpenROAD
                      cuts a loop there and ends path delays at the cut.
   (clk ^) r 428.586:2115.348 f 1541.178:2037.521

The free ``test_mode`` input has a delay on ``clk``. Through the select pins
of the root, APB and pair muxes it reached every register's clock pin as a
late arrival of ``clk``, up to 2,115 ps. The mean arrival, and every port
budget counted from it, followed that arrival and not the tree.

2. Fix
======

In the flow's mode only, the arcs from the select pins of the six clock
muxes are disabled. The selects are static while clocks run, and every
sign-off mode holds them by case analysis. The hold buffers HB1xp67 to
HB4xp67 were freed for the repair after the tree at the same time.

3. Results
==========

The column after the tree at the slow corner compares as follows.

.. table::

   ==================================  ==========  ==========
   Figure                              Before      After
   ==================================  ==========  ==========
   base mean clock arrival (ps)        1,271.6     465.9
   register latency, base (ps)         500 to 510  500 to 510
   hold endpoints repaired             1,047       1,034
   hold buffers                        3,527       1,823
   ==================================  ==========  ==========

The base registers' latencies stayed within 10 ps of each other (5th to
100th percentile), so the hold buffers that remain are mostly on the fetch
inputs, whose minimum delay of 0 ps counts from the mean arrival.
