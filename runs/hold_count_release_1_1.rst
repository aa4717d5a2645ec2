==============================================
Hold Count: Release 1.1 Counted Whole
==============================================

1. Cause
========

Release 1.1 met the hold-buffer limit of under 8% of cell area because the
cell check counted only the cells that hold repair names (``hold<n>``). The
final netlists also hold delay cells HB1xp67 to HB4xp67 under other names,
mostly port buffers that a repair after the clock tree sized down to
HB1xp67. A delay cell in a final netlist is a hold cell whatever its name,
so the cell check now counts both parts, prints each and judges their sum
(``scripts/check_cells.tcl``). The bad case ``cells_delay`` holds one such
cell under a port buffer's name, and fails only under the new count.

2. Release 1.1 Under the Whole Count
====================================

The check was run on the final databases of the clean build of commit
408a604 (sign-off run 03). The table below gives both parts.

.. table::

   ===============================  ====================  ====================  ======================
   Figure                           Tile                  Column                Column and 8 tiles
   ===============================  ====================  ====================  ======================
   cells                            10,695                29,560                115,120
   cell area (um2)                  1,500.95              4,443.17              16,450.77
   inserted by hold repair          507, 32.00 um2        4,304, 291.12 um2     8,360, 547.12 um2
   delay cells under other names    2,350, 137.36 um2     811, 47.76 um2        19,611, 1,146.64 um2
   total                            2,857, 169.36 um2     5,115, 338.88 um2     27,971, 1,693.76 um2
   share of cell area               11.28%, miss          7.63%, pass           10.30%
   ===============================  ====================  ====================  ======================

In the tile the delay cells under other names are 1,522 output and 813
input port buffers, 13 scan port buffers, 2,329 of them HB1xp67 and 21
HB2xp67. In the column they are 775 input and 34 output port buffers and
two scan enable leaves.

.. code-block:: text

   INFO  cells inserted by hold repair: 507 cells, 32.00 um2, 2.13%
   INFO  delay cells under other names: 2350 cells, 137.36 um2, 9.15%
   INFO  delay cell names: output 1522, input 813, scan_down_input 7, scan_down_output 6, scan_up_input 2
   MISS  hold-buffer share 11.28% (2857 cells, 169.36 um2) is not under 8.0%

The tile's miss is listed in ``signoff/pending`` as
``check_cells_tile_hold``, and the README gives the whole count from now on.

3. Are They Needed?
===================

``make delay-cells`` swaps every delay cell under another name for the
BUFx2 of its flavour on the views' routed parasitics, times hold again in
each mode at SS and FF, and counts the cells whose output then misses hold
or keeps less than the repair's 10 ps. The three modes gave the same
figures at each level.

.. table::

   =======  ======  ================  ===============  =============  ==============
   Level    Corner  Worst hold (ps)   With BUFx2 (ps)  Cells missing  Under 10 ps
   =======  ======  ================  ===============  =============  ==============
   tile     SS      +7.5              -5.3             4              212
   tile     FF      +7.3              -2.3             1              354
   column   SS      +37.6             +20.1            0              0
   column   FF      +9.6              +7.9             0              8
   =======  ======  ================  ===============  =============  ==============

The column's shift and capture modes differ a little from func at SS
(+32.2 and +33.3 ps, then +13.5 and +14.6 ps) and keep 2 cells under
10 ps at FF. Fewer than 360 of the tile's 2,350 cells carry delay that hold
needs, and none of the column's 811 is needed, so the rest only take area. Section 2 of the record of release 1.2 traces them
to the stage that sized them.
