========================================
Tile Run 02: Hold Buffers After the Tree
========================================

1. Cause
========

The first clock tree met its own goals (94 buffers, 132.2 to 134.3 ps of
latency, 2.2 ps of skew). Hold repair with a 10 ps margin then found 919
endpoints and inserted 1,490 buffers, which took 7.4% of the cell area
against the limit of 8%, with routing still to come.

.. code-block:: text

   [INFO CTS-0901]  Latency 132.2 - 134.3 ps, skew 2.2 ps, largest slew at a register 37.6 ps
   [INFO RSZ-0046] Found 919 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1490 hold buffers.

Most of them drive the word and valid registers (803 D pins), whose inputs
arrive at 0 ps from the mean clock by budget. The platform bars every cell
named xp, the hold buffers HB1xp67 to HB4xp67 among them, so repair built
its delay from BUFx2 and BUFx4 (1,095 and 395 of them).

2. Fix
======

The four HB cells are freed for the hold repair after the tree and nowhere
else. The repair at global route keeps the platform's list.

3. Results
==========

The tile after the tree compares as follows.

.. table::

   ==========================  ==========  ==========
   Figure                      BUF only    HB freed
   ==========================  ==========  ==========
   hold buffers                1,490       956
   hold-buffer share (%)       7.4         4.0
   utilization (%)                         58.0
   setup WNS, slow (ps)                    +26.5
   hold WNS, fast (ps)                     +10.0
   ==========================  ==========  ==========

The worst setup path after the change runs from ``scan_up_in[0]`` through
its port buffer, which repair resized to HB2xp67 (95 ps at SS), to the
first flip-flop of the segment. Utilization and slack of the first tree
were not recorded. The repair at global route added 194 BUFx2, which brings the
share to 4.86% on the final database.
