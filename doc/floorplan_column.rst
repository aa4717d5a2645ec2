===============================
ICU Column: Floorplan and Grid
===============================

The column stacks its eight tiles, all in R0, over the base, with a channel
below each tile and a side strip on each side of the stack. Its outline is
worked out by the flow from the tile's abstract, so a new tile outline gives a
new column without edits. The rules and the figures below are those the
floorplan scripts apply. Figures for the present tile (73.44 x 36.72 um, 20
channels) rest on the routed tile's hand-off views.

The routed column is shown below with its tiles, channels, strips and clock
wires (``make column-image``).

.. image:: images/column.png
   :alt: Routed ICU column, tiles over the base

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
The channel is the narrowest of 22 to 37 rows (5.94 to 9.99 um) that makes
the tile pitch a whole number of steps. For the present tile of 136 rows it
is 24 rows, and the tile pitch of 160 rows is five steps.

Where none fits, the step falls back to 8 rows (2.16 um), which keeps rows
and M4 in line but not M6. The router then cannot reach the tiles' M6 side
pins, which lie off its tracks by 16 to 48 nm, so the channel is not kept
wider than the longer step allows.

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
   base             296     79.92         base logic, root and APB clock muxes
   channel (x8)     24      6.48          pair muxes, spine and tile leaf buffers
   tile (x8)        136     36.72         tile, with a strip on each side
   top margin       10      2.70          chain turns above tile 7
   column           1,586   428.22        83.808 um wide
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

3. Tile Abstract
================

The routed tile is shown below at 0.125 um a pixel, with its cells, its pins,
the droop monitor's keep-out in the north-east corner and the wires of its
clock tree. Signal routing and the supply grid are hidden. ``make tile-image``
draws it from the tile's final database.

.. image:: images/tile.png
   :alt: Routed superlane tile, cells and clock tree


The tile's abstract blocks each of M1 to M6 over the whole tile, its pins
included. The column uses a copy with a window cut around each signal pin,
as deep as the pin and as wide as the spacing that wide metal asks of a wire
on that layer (72 nm on M4 to M6, 18 nm on M3). Between two pins whose
windows meet, a sliver of least width stays blocked, so that no other net's
wire fits between them. The copy is made again whenever the tile's views
change, and the sign-off configuration names it.

4. Pins
=======

Every column pin is drawn on a free track, at least two pitches clear of
the supply shapes on its layer within 1 um of the edge, since the straps are
wide metal. The edges are listed below.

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
follows the channel's last word bit. At the present tile 633 of the 820 pins
lie exactly under their tile pin, and the rest within 0.453 um, where a supply
strap or a credit pin takes the track. Pins on one layer keep two tracks apart,
but on the side edges M4 pins take every track, as at the tile.

5. Supply Grid
==============

The grid is listed below by layer. The M5 and M7 pitches are stretched to a
whole number of tracks that puts one pair in each strip, since the strips are
the only place beside the tiles where the rails can climb.

.. table::

   =======  =================  ===========  ===========  ============================================
   Layer    Width (um)         Gap (um)     Pitch (um)   Placement
   =======  =================  ===========  ===========  ============================================
   M1, M2   0.018              rows         0.54         rails in the base, channels and strips
   M5       0.120              0.072        5.280        pairs over the base, channels and strips
   M6       0.288              0.096        5.40         in line with every tile's M6 supply pins
   M7       0.544              0.544        5.248        over the whole column, tiles and keep-outs
   M8       1.600              1.000        5.20         over the whole column
   M9       12 x 16 pads       VDD, VSS     50.0         2 x 9 pads of five 1.6 um fingers, centred,
                                                         nets alternating
   =======  =================  ===========  ===========  ============================================

The M7 straps reach the tiles' M6 supply pins through a grid of each tile
instance. V6 cuts are placed on a pitch of 0.078 um, because the grid
generator's default puts them 34 nm apart against the 45 nm that the rules
allow. V7 and V8 cuts take 0.080 and 0.114 um. The pads are the column's only
supply pins, and the static drop is fed at them.

6. Placement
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

7. Scan
=======

7.1 Chains
----------

The base's 6,660 flip-flops are stitched after the first global placement,
by location, into sixteen pieces of 416 or 417. Piece 2c runs from
``scan_in[c]`` to tile 0's ``scan_up_in[c]``, and piece 2c+1 from tile 0's
``scan_down_out[c]`` to ``scan_out[c]``, which keeps the port buffer of the
RTL's tie. Piece 2c ends in a lockup latch (``scan_up_lockup_c``, DLLx1) in
the row below the tile's pin, on the clock of the flop before it, as the
tiles' up segments do. Each piece is turned so that its ends lie nearest the
pins it joins. Every chain then passes the segments listed below, in shift
order.

.. table::

   ==============================  ==================  ==========
   Segment                         Flops               Clock
   ==============================  ==================  ==========
   base, from ``scan_in[c]``       416, then a latch   tclk0
   tile 0 to 7, up                 148 or 149 each     pair's
   tile 7 to 0, down               148 or 149 each     pair's
   base, to ``scan_out[c]``        416 or 417          tclk0
   chain                           3,200 to 3,217
   ==============================  ==================  ==========

The chains differ by 0.53%, all of it from the tile's segments of 148. The
order takes the base in bands of eight rows from south to north, each band
in turn east and west. The APB flip-flops form one run inside the first
piece, so that no segment begins or ends on a register of ``pclk`` (the scan
ports are timed against ``clk`` in func). A synchronizer's first stage is
stitched right before its second, which shifts from the net on its own D
input, so the first stage still feeds that stage alone and no chain ends on
it. The chain definitions are traced from the final database and written
beside the netlist, one segment a line, as the tile writes its own.

7.2 Scan enable
---------------

The base's 6,763 scan enable pins (6,660 flip-flops and 103 clock gates) hang
on a tree of three levels after the port buffer: BUFx4 leaves over a grid of
4.32 um, BUFx8 branches over a grid of 17.28 um and one BUFx12 root. Tile 0's
``scan_en_in`` and pair 0's select gate stay on the port buffer's net.

8. Clock Tree
=============

8.1 Spine
---------

The tiles' clock and the base's are drawn by script and held, as listed
below. The spine leaves the root mux, climbs the middle of the column over
tile 0's clock pin and branches as an H-tree, so that the four pair muxes
lie at equal distance from its centre. The base's core tree hangs from pair
mux 0 as a ninth leaf.

.. table::

   ====================  ============  ==========================  ====================================
   Cell                  Master        Place                       Drives
   ====================  ============  ==========================  ====================================
   spine root            BUFx16f       beside the root mux         the climb, 86 um up and 30 um east
   spine climb           BUFx16f       channel below tile 1        the centre, 86 um up
   spine centre          BUFx16f       channel below tile 3        both branches, 86 um down and up
   lower, upper branch   BUFx12        channels below tiles 1, 5   two pair muxes, 43 um down and up
   pair stage (x4)       BUFx2         beside its pair mux         the pair's two tile leaves
   tile leaf (x8)        BUFx16f       beside its pair mux         its tile's ``clk``
   base leaf             BUFx16f       beside pair mux 0           the base's core tree
   ====================  ============  ==========================  ====================================

The upper tile's leaf net crosses the lower tile on M7, and the router
makes the lower one's as long. The tree builder builds the base's core
tree from the base leaf, against the tiles' registers behind their
leaves, counting the tile's insertion delay from its timing view, with a
skew limit of 25 ps and no skew on purpose.

8.2 Base and tile clocks
------------------------

The base's issue registers and chain-end latches launch into tile 0 as a
tile launches into the next, so their clock must track tile 0's at both
corners and in every mode. Pair mux 0 passes ``test_clk0`` only when
``test_mode`` and ``scan_en`` are both high, and the root mux then passes
``test_clk0`` as well, so the output of pair mux 0 is the root mux's clock
in every mode. The base's tree therefore hangs from it, and the base and
tiles 0 and 1 share their clock down to that mux in func, capture and shift.

Below the mux both sides are built alike. A tile's clock passes the pair
stage, its leaf, 40 um of M7 and the tile's own tree of two levels (92.0 ps
at SS from the tile's views). The base's passes its leaf and its own tree
of small stages. Both sides therefore scale alike across corners, and the
mean arrival of tile 0's registers lies 1.3 ps after that of the base
registers that launch into them at SS and 6.5 ps after it at FF (sign-off
run 06).

Release 1.3 had one more BUFx16f after the base's leaf, since its tree left
the base's registers 15 ps early at both corners. Built at 833 ps, the tree
leaves them late instead, and with that stage tile 0 was 24.8 ps before the
base at SS and 8.3 ps before it at FF, so the stage was dropped (Column Run
13).

The earlier tree started the base at the root mux and padded it with BUFx2
stages until it met the spine and the tile's insertion delay at SS. The
padding scaled by 2.0 from FF to SS and the spine by 1.7, so tile 0 was
13 ps early at SS and 31 ps late at FF in release 1.2. That offset cost 878
hold buffers on the words into tile 0. The spine report
(``clock_spine.rpt``) gives at each corner the mean arrival of the base's
launching registers and of all its registers, each tile pin's arrival, the
tile's insertion delay from its views, each tile's register mean and its
offset from the base. The flow reads the insertion delay from the views'
``icu_tile_<corner>.insertion`` files.

8.3 Test clock lines
--------------------

``test_clk1`` to ``test_clk3`` run from the base's west edge to their pair
muxes with a BUFx8 repeater in every second channel, and ``test_clk0``
reaches pair mux 0 from its port buffer. In shift and capture the core and
APB registers both take ``test_clk0``, and in shift each pair takes its
test clock, so after the tree the APB tree and each test clock line get a
row of BUFx2 at their root until they reach the core tree's time at SS: the
APB tree at its root, each line in front of its pair mux. The lines then
arrive at the pair muxes when the spine does, less the test clock's port
buffer, and the shift stagger of 1.25 ns stays as the tester gives it. In
shift the base follows ``test_clk0``'s line through pair mux 0, together
with tiles 0 and 1.

9. Routing and Repair
=====================

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the supply
alone. Over each tile only M7 is free, and a blockage keeps signals off it
above the keep-out. Timing is repaired after the tree, in the flow's mode.
The delay cells HB1xp67 to HB4xp67 are freed for hold repair alone, which
keeps 50 ps of setup slack, so that the fetch inputs' hold cells sit on
their short branches and not on the paths into the credit counters. After
detailed routing, an ECO stage times the routed database in func, shift and
capture at the slow and fast corners on extracted wires. It first removes
each hold buffer whose endpoints keep the 10 ps margin and a 4 ps guard
without it, then repairs slew and setup, and hold only at the ends that miss
10 ps, routes the touched nets again and fills the rows with plain filler
cells. The GDS is the final DEF streamed with the kit's cells and merged
with the tile's GDS.

Fill at both levels is filler cells alone. The kit's platform defines no
metal density fill, and the sign-off DRC deck (258 rules in column run 11)
found no marker at either level without it.

10. Hand-off Views
==================

``make column-views`` writes the views listed below into the column's views
folder, with a README that names them and the tile views they rest on.

.. table::

   ==================================  ==================================================
   View                                Content
   ==================================  ==================================================
   ``icu_column.gds``                  layout, merged with the tile's
   ``icu_column.lef``                  abstract, with a window at each signal pin
   ``icu_column.v``                    final netlist, scan inserted
   ``icu_column.def``                  final database
   ``icu_column.chains``               every chain in shift order, one segment a line
   ``icu_column_CORNER.lib``           timing model of one corner, written with it alone
   ``icu_column_CORNER.spef``          parasitics, slow, typical and fast
   ``icu_column_MODE.sdc``             constraints of func, shift and capture
   ==================================  ==================================================

The Liberty views come from the constraints without ``set_driving_cell``.

11. Results
===========

11.1 First placement
--------------------

The first placement of the column at 20 channels gave the figures below. It
ran on the placed tile's abstract, with the earlier channel of 30 rows,
ideal clocks and the column constraints in the flow's mode, so the figures
are estimates.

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

11.2 Routed column
------------------

The routed column of sign-off run 05, with the tile of 73.44 x 36.72 um,
gave the figures below. Cell figures are ``make check-cells LEVEL=column``'s,
routing figures the flow's logs', and clock arrivals ``make flat-timing``'s,
on the final netlists with extracted wires, each tile's under its instance.

.. table::

   ==========================================  =========================
   Figure                                      Value
   ==========================================  =========================
   die                                         83.808 x 428.22 um
   cells, without taps, fill and tiles         28,434
   cell area                                   4,412.2 um2
   hold cells                                  3,023, 5.44% of the area
   SLVT cells                                  0.60%
   global route overflow                       0
   detailed route violations                   0
   wire length                                 240,833 um
   base mean clock arrival, SS and FF          500.8, 283.2 ps
   base launching into tile 0, SS and FF       492.8, 274.7 ps
   tile mean clock arrival, SS                 469.7 to 486.1 ps
   tile mean clock arrival, FF                 271.3 to 280.5 ps
   chains                                      3,200 to 3,217 flops
   ==========================================  =========================

Tile 0's registers are clocked 6.7 ps before the base registers that
launch into them at SS and 5.8 ps after them at FF, in func, capture and
shift. The issue registers arrive 8 ps before the base's mean, since the
tree builder balances the base against the tiles. Tiles 0 and 1 arrive up
to 8 ps after tiles 2 to 7 at SS, because pair mux 0 also drives the
base's leaf, and the lower tile of each pair about 8 ps after the upper.

11.3 Sign-off
-------------

The whole sign-off runs of the column in func and shift (sign-off run 05)
both ended in SIGNOFF PASS, with the figures below.

.. table::

   ==========================================  =======================
   Figure                                      Value
   ==========================================  =======================
   setup slack, worst mode and corner          +61.5 ps
   hold slack, worst mode and corner           +8.8 ps
   port register skew, clk at SS               12.8 ps of 50 ps
   clock pin slew at TT                        26.0 ps of 60 ps
   power, sustained run at TT                  81.13 mW
   power, shift run at TT                      24.64 mW
   static drop in func, VDD and VSS            1.413%, 1.328% of 1.9%
   static drop in shift, VDD and VSS           0.431%, 0.413% of 1.9%
   cell area                                   4,412.2 um2
   wire length                                 240,833 um
   ==========================================  =======================

These figures rest on the tile's timing views. Flat timing across both
levels, a check of its own, gave an inter-tile skew of 16.3 ps at SS and
9.2 ps at FF, and hold between registers of +5.8 ps at FF.
