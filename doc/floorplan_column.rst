===============================
ICU Column: Floorplan and Grid
===============================

The column stacks its eight tiles, all in R0, over the base, with a channel
below each tile and a side strip on each side of the stack. Its outline is
worked out by the flow from the tile's abstract, so a new tile outline gives a
new column without edits. The rules and the figures below are those the
floorplan scripts apply. Figures for the present tile (74.52 x 37.26 um, 20
channels) rest on an abstract of the placed tile and are estimates until the
routed tile's views replace it.

1. Outline
==========

1.1 Across
----------

Each tile's origin must fall on the column's M3 and M5 tracks and on the site
grid, so that the tile's north and south pins sit on the column's tracks. The
least such step is 0.432 um (M3 0.036 um, M5 0.048 um, site 0.054 um), and the
strips are 96 sites (5.184 um) wide. The halo of 9 sites (0.486 um) leaves 87
sites of row in each strip, room for 16 of the smallest buffers between the
row's two end caps. The column is the tile width plus both strips.

1.2 Up the stack
----------------

Each tile's origin must also fall on the column's M4 and M6 tracks and on an
even row, so that the side pins meet the column's tracks and the tile's first
row has the orientation of the column row beside it. The least such step is
32 rows (8.64 um, with rows of 0.27 um, M4 of 0.048 um and M6 of 0.064 um).
The channel is the narrowest of 30 to 37 rows (8.10 to 9.99 um) that makes the
tile pitch a whole number of steps. Tile heights whose row count is 27 to 31,
0, 1 or 2 more than a multiple of 32 have one, such as 130, 160 or 162 rows.

Where none fits, the step falls back to 8 rows (2.16 um), which keeps rows
and M4 in line but not M6. The present tile of 138 rows falls back, with
channels of 30 rows. Its M6 side pins then lie up to 48 nm off the column's
M6 tracks, the column pins beside them are moved to the nearest free track,
and the column's M6 straps continue tile 0's own straps only.

1.3 Base
--------

The base is sized for a final utilization of 58%, the tile's target, from the
first column synthesis at 20 channels, as listed below.

.. table::

   ============================================  ===========
   Item                                          Area (um2)
   ============================================  ===========
   synthesized cells (15,089, 6,660 flip-flops)  2,733.4
   scan flip-flops (1.350 against 1.080 um)      485.5
   port buffers (937)                            68.3
   clock tree, repair and hold, 10%              328.7
   taps                                          about 50
   final cells                                   about 3,660
   base area at 58%                              6,300
   ============================================  ===========

The base takes the fewest rows that hold 6,300 um2 at the column's width and
put tile 0 on a stack step.

1.4 Regions
-----------

The regions of the column for the present tile are listed below from south
to north.

.. table::

   ===============  ======  ============  ========================================
   Region           Rows    Height (um)   Contents
   ===============  ======  ============  ========================================
   base             282     76.14         base logic, root and APB clock muxes
   channel (x8)     30      8.10          pair muxes and their select gates
   tile (x8)        138     37.26         tile, with a strip on each side
   top margin       10      2.70          chain turns above tile 7
   column           1,636   441.72        84.888 um wide
   ===============  ======  ============  ========================================

Rows stop one halo short of each tile (9 sites across, one row up and down),
so that the channels and strips hold whole rows, and each row piece gets an
end cap at both ends and a tap every 20 um. Channels, strips and the top
margin carry soft placement blockages, which keep the base logic out of them
during global placement but let the legalizer and repair use them.

2. Keep-outs
============

Inside the tile the droop monitor's 10 x 10 um at the northeast corner is
blocked on M1 to M6. Over each tile the column adds a blockage for signals on
M7 over the same square. It is made after the supply grid, so that the M7
straps cross it and can feed the monitor.

3. Pins
=======

Every column pin is drawn on a free track, at least one pitch clear of the
supply shapes on its layer within 1 um of the edge. The edges are listed
below.

.. table::

   ============  ========  ======================================================
   Edge          Layers    Ports and order
   ============  ========  ======================================================
   south         M3, M5    ``clk`` and ``rst_n`` at the west end, then channels
                           0 to N/2-1, ``sync_notify`` and ``sync_ready`` under
                           tile 0's clock pin, then channels N/2 to N-1
   west (base)   M4, M6    APB ports from the south, then ``test_mode``,
                           ``scan_en``, the test clocks, ``scan_in`` and
                           ``scan_out``, spread evenly
   west, east    M4, M6    ``ctrl_west`` and ``ctrl_east`` of tile k beside
                           tile k, each at its tile pin's height
   ============  ========  ======================================================

Within a channel, ``fetch_valid[c]`` and each bit of ``fetch_word`` take the
x and layer of the tile 0 input that they feed, so the intake, queue and issue
registers of a bit share one column of the base, and ``fetch_credit[c]``
follows the channel's last word bit. At the present tile 698 of the 820 pins
lie exactly under their tile pin, and the rest within 0.273 um, where a supply
strap or a credit pin takes the track. Pins on one layer keep two tracks apart,
but on the side edges M4 pins take every track, as at the tile.

4. Supply Grid
==============

The grid is listed below by layer. The M5 and M7 pitches are stretched to a
whole number of tracks that puts one pair in each strip, since the strips are
the only place beside the tiles where the rails can climb.

.. table::

   =======  =================  ===========  ===========  ============================================
   Layer    Width (um)         Gap (um)     Pitch (um)   Placement
   =======  =================  ===========  ===========  ============================================
   M1, M2   0.018              rows         0.54         rails in the base, channels and strips
   M5       0.120              0.072        5.328        pairs over the base, channels and strips
   M6       0.288              0.096        5.40         in line with tile 0's M6 supply pins
   M7       0.544              0.544        11.456       over the whole column, tiles and keep-outs
   M8       1.600              2.400        8.00         over the whole column
   M9       16 x 16 pads       VDD, VSS     50.0         2 x 9 pads, centred, nets alternating
   =======  =================  ===========  ===========  ============================================

The M7 straps reach the tiles' M6 supply pins through a grid of each tile
instance. V6 cuts are placed on a pitch of 0.078 um, because the grid
generator's default puts them 34 nm apart against the 45 nm that the rules
allow. V7 and V8 cuts take 0.080 and 0.114 um. The pads are the column's only
supply pins, and the static drop is fed at them.

5. Placement
============

The cells that the floorplan places by hand are fixed before global
placement, on free sites nearest their targets, as listed below.

.. table::

   =======================================  ==============================================
   Cells                                    Place
   =======================================  ==============================================
   root and APB clock muxes                 west side of the base, halfway up
   pair mux g, its inverter and select      middle row of the channel below tile 2g,
   gate                                     under that tile's clock pin
   ``ctrl_*`` port buffers                  strip row at the pin's height, nearest the
                                            tile, or the nearest row with room
   =======================================  ==============================================

The port buffers come from port buffering and are fixed after global
placement. Every cell fixed by script is then held from repair, and not
before, so that the test ports that drive the muxes still get their port
buffers. Global placement of the base is for wire length alone, because
timing-driven placement resized and rebuffered the strip buffers. The base is
then repaired at the slow corner.

6. First Placement
==================

The first placement of the column at 20 channels gave the figures below. It
ran on the placed tile's abstract, with ideal clocks and the column
constraints in the flow's mode, so the figures are estimates.

.. table::

   ==================================  ==========
   Figure                              Value
   ==================================  ==========
   base instances                      15,664
   base port buffers                   937
   strip instances                     7,680
   channel instances                   24
   taps and end caps                   6,580
   base utilization                    53.2%
   setup WNS, TNS at SS                +177 ps, 0
   hold WNS at SS, FF                  +16.6 ps, +1.0 ps
   ==================================  ==========
