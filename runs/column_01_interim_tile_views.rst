=========================================
Column Run 01: Tile Views Before the Tree
=========================================

1. Cause
========

The first clock tree of the column was built on the abstract and timing
views of the placed tile, which has no clock tree of its own. Its ``clk``
pin then carries the 2,381 flip-flops of the tile directly, and the view
gives it 1,067 fF and an insertion delay of 0 ps.

.. code-block:: text

   [WARNING CTS-0915] 8 clock net(s) may not reach the rails within a pulse ... The worst is
                      at clock_tile_7: slews of 5287 and 4961 ps, a pulse of 435 ps.
   [INFO CTS-0017]     Max level of the clock tree: 55.
   [INFO CTS-0901]  Latency 1295.3 - 2032.6 ps, skew 737.2 ps

The leaf buffers of the spine could not drive that load, and the tree
builder delayed the base by up to 55 levels to meet the late tile pins.

2. Fix
======

Until the routed tile's views exist, the interim views are written from the
tile's clock tree database whenever there is one, with the clocks
propagated, so that the model carries the tile's insertion delay and the
input capacitance of its tree.

3. Results
==========

The interim views and the first routed views of the tile compare as
follows, at the slow corner.

.. table::

   ======================================  ===========  ==========  ===========
   Figure                                  Placed tile  Tile tree   Routed tile
   ======================================  ===========  ==========  ===========
   ``clk`` pin capacitance (fF)            1,067        22.5        21.8
   insertion delay, sharpest edge (ps)     0            101.5       100.5
   column tree levels                      55           14
   ======================================  ===========  ==========  ===========

The column was rebuilt on the routed tile's views as soon as they were
handed off.
