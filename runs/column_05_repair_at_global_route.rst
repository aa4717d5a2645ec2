===============================================
Column Run 05: Repair Buffers at Global Route
===============================================

1. Cause
========

The first global route of the column used 17.8% of the routing resources
with no overflow. The repair of slew and capacitance that follows it then
inserted 61,434 buffers in 52,657 nets and resized 22,599 cells, which took
25% more area and overflowed every layer.

.. code-block:: text

   [INFO RSZ-9972] Found 10112 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 61434 buffers in 52657 nets.
   [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with
                      edges over 113.201. 3083 pin(s) have such ...
   [ERROR GRT-0232] Routing congestion too high.

The repair also buffers nets into and over the tiles against what their
switching neighbours might do to them. No limit of the column asks for
that, and sign-off counts no crosstalk.

2. Fix
======

Those cures are turned off for the column before global routing, a setting
that the database keeps for the later stages.

3. Results
==========

The repair at global route compares as follows.

.. table::

   ==================================  ==============  ==============
   Figure                              Cures on        Cures off
   ==================================  ==============  ==============
   buffers inserted                    61,434          0
   cells resized                       22,599          0
   overflow after the repair           1,357,367       0
   stage reached                       global route    detailed route
   ==================================  ==============  ==============

The slew and capacitance limits stayed met without those buffers, and the
limits are checked again at sign-off.
