================================
ICU Column: Integration Notes
================================

The ICU column is a hard block with no macros inside other than its eight
copies of the superlane tile. It connects to the fetch unit on its south edge,
to the functional slices on its west and east edges, and to the chip's APB and
test logic on the west edge of its base. The chip places two columns, one per
hemisphere, and supplies their power through bumps on M9. The ports and their
behaviour are defined in the interface specification, and the structure and
timing in the specification.

1. Hand-off Views
=================

The Makefile builds the views below for each level from a clean checkout. The
chip needs the column's views. The tile's views are handed over with them for
the flat timing and the IR maps.

.. table::

   ====================  ===============================  ===============================
   View                  Tile                             Column
   ====================  ===============================  ===============================
   GDS                   ``icu_tile``                     ``icu_column``, tiles merged
   LEF                   outline, pins, obstructions      outline, pins, obstructions
   Liberty               SS, TT and FF                    SS, TT and FF
   netlist               scan-inserted, routed            scan-inserted, routed
   SPEF                  one per corner                   one per corner
   SDC                   func, shift, capture             func, shift, capture
   chain definitions     up and down segments             eight chains, scan_in to scan_out
   IR maps               func and shift                   func and shift
   ====================  ===============================  ===============================

The column's Liberty models its ports in func. Shift and capture are timed from
the netlist, the SPEF and the SDC of those modes.

2. Placement
============

Each hemisphere takes one column. The outline is 84.888 x 428.76 um, long
north-south, as the LEF gives it. The fetch unit is placed south of the
column, the slices of each tile beside that tile on the west and east, and the
APB and test connections reach the west edge of the base. Tile k lies at
(5.184, 86.40 + 43.20k) um from the column's origin and is 74.52 x 37.26 um.

The column's 18 M9 bump pads are 12 um wide and 16 um tall, each drawn as
five fingers of 1.6 um with 1 um between them, within the M9 width limit, and
must fall on the chip's bump grid. Their centres lie at x = 17.444 and
67.444 um and at y = 14.38 + 50j um (j = 0 to 8) from the column's origin.
The pad at (17.444, 14.38) is VDD, and the nets alternate in both directions.
The column's origin therefore lies 17.444 um west and 14.38 um south of a VDD
bump.

The column has 20 channels and issues up to 20 instructions per cycle. The
ports whose width follows the channel count are listed below.

.. table::

   ==================================  ========================  ==========================
   Port                                Width                     Edge
   ==================================  ========================  ==========================
   ``fetch_valid``, ``fetch_credit``   20                        south of the base
   ``fetch_word``                      800                       south of the base
   ``ctrl_west``                       3,840, 480 per tile       west, beside each tile
   ``ctrl_east``                       3,840, 480 per tile       east, beside each tile
   ==================================  ========================  ==========================

Tile k drives ``ctrl_west[480k +: 480]`` and ``ctrl_east[480k +: 480]``. Each
control pin lies on M4 or M6 at the height of the tile pin that drives it, or
on the nearest free M6 track. The M4 pins can sit on adjacent tracks
(0.048 um), so the slice wiring must meet each pin on its own track. Each fetch
pin lies at the x of the tile 0 input that it feeds where the track is free.

3. Clocks
=========

The chip provides the clocks listed below. ``clk`` and ``pclk`` are asynchronous
to each other. The four test clocks come from one source with a fixed phase.

.. table::

   ===============  ===========  ===========  ========================
   Port             Frequency    Rise (ns)    Used in
   ===============  ===========  ===========  ========================
   ``clk``          1.0 GHz      0            func
   ``pclk``         100 MHz      any          func
   ``test_clk0``    200 MHz      0            shift (group 0), capture
   ``test_clk1``    200 MHz      1.25         shift (group 1)
   ``test_clk2``    200 MHz      2.5          shift (group 2)
   ``test_clk3``    200 MHz      3.75         shift (group 3)
   ===============  ===========  ===========  ========================

The test clocks have a 50% duty cycle. ``scan_en`` must change only while all
four test clocks are stopped low, and ``test_mode`` only while all clocks are
stopped low, because both select clock multiplexers inside the column.

4. Resets
=========

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously.
``rst_n`` must be held for at least 16 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles, with the clocks running, because every register resets
synchronously. Either reset can be applied alone. Both resets are applied after
a return from test mode to func.

The column returns four initial credits per channel after it leaves reset. The
fetch unit must leave its own reset within the window given in the interface
specification (section Initial credits after reset), which admits a fetch unit
whose reset synchronizer resolves up to two cycles after the column's.

5. Sync Notification
====================

Each column drives ``sync_ready`` when all its channels are parked at a SYNC
with their next word at hand. The chip forms the AND of ``sync_ready`` over
every unit that takes part in the sync and drives ``sync_notify`` to both
columns, which must sample it at the same ``clk`` edge. That logic and its
wiring are the chip's. ``sync_notify`` is a single-cycle pulse. A notification
while a release is pending is ignored and sets a sticky overrun bit, so the
chip must not notify again until it has seen ``sync_ready`` fall and rise
again. The timing of the release is given in the interface specification
(section Sync park and release).

6. APB
======

Each column is an APB3 slave on ``pclk`` with a 12-bit byte address and 32-bit
data, selected by its own ``psel`` from the chip's APB bridge. Local registers
answer with no wait state, and registers on the core side add wait states.
Errors end with ``pslverr``. Once raised, ``pready`` stays high with ``prdata``
and ``pslverr`` until the edge at which ``psel`` and ``penable`` are sampled high
with it (Interface Specification, section Transfers). The register map is in the interface specification
(section Register map).

7. Scan
=======

The scan ports are on the west edge of the base and are listed below.

.. table::

   ======================  =======  ==================================================
   Port                    Dir      Use
   ======================  =======  ==================================================
   ``test_mode``           in       1 in shift and capture
   ``scan_en``             in       1 in shift, 0 in capture
   ``test_clk0..3``        in       shift clocks of the four groups
   ``scan_in[7:0]``        in       chain inputs
   ``scan_out[7:0]``       out      chain outputs
   ======================  =======  ==================================================

Each shift-clock group holds two adjacent tiles. Group g holds tiles 2g and
2g+1 and shifts on ``test_clk<g>``, and the base shifts with group 0. The
groups are staggered by 1.25 ns to spread the shift current, and the shift IR
drop is signed off with that stagger only. Capture uses ``test_clk0`` alone.
Each of the eight chains runs through the base and every tile, and the chain
definitions come with the netlist.

8. Power
========

The column's supply pads are on M9, on a 50 um pitch, alternating VDD and VSS.
M8 and M9 over the column carry its power grid only. The chip connects supply
at the pads and routes no signal over the column on M8 or M9. The column's
static IR drop is signed off from the pads, with ideal supply there, and the
drop of the package and the chip's bumps is outside its share.

9. Droop Monitor Keep-out
=========================

Each tile keeps out 10 x 10 um at its northeast corner for a supply droop
monitor. The area is free of cells and of routing on M1 to M7, except the
column's M7 to M9 supply straps, which cross it and can supply the monitor. The
LEF gives the eight areas. In the final layout the lower left corner of tile
k's area lies at (69.704, 113.66 + 43.20k) um from the column's origin.

10. Status
==========

Both levels are signed off in func and in the shift variant (the README's
status and results table name the runs). The hand-off views are those of
``make tile-views`` and ``make column-views``.
