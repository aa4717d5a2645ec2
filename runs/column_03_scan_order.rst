=========================================
Column Run 03: Order of the Base Segments
=========================================

1. Cause
========

The base segments were first stitched with the APB flip-flops as one run at
the start of the order, so that the order changes clock tree only once.
That put an APB flip-flop first in chain 0. ``scan_in`` is timed against
``clk`` with 500 ps in func, and the path into a ``pclk`` register is held to
the crossing bound of 1,000 ps, so the port, its buffer, a hold buffer and
the wire across the base had 500 ps.

The placement report gave the worst path from ``scan_in[0]`` to
``u_base.u_handshake.request[47]`` (its scan input) with a slack of
-54.7 ps, and the repair left it unmet:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.

2. Fix
======

The APB run is placed inside the first piece, about 150 flip-flops from its
start, so that every base segment begins and ends on a core register.

3. Results
==========

The column after the tree, in the flow's mode at the slow corner, compares
as follows.

.. table::

   ==================================  ==========  ==========
   Figure                              APB first   APB inside
   ==================================  ==========  ==========
   setup WNS (ps)                      -55.3       +95.5
   setup TNS (ps)                      -72.9       0
   hold buffers                        1,823       2,243
   base segment flops                  416 to 417  416 to 417
   ==================================  ==========  ==========

The count of hold buffers differs between the runs by the new placement of
the base, not by the scan order alone, which adds one change of tree.
