================================
ICU Column: Integration Notes
================================

The ICU column is a hard block that the chip places twice, once in each
hemisphere. It holds the base and eight copies of the superlane tile
(``icu_tile``), and no other macro. The fetch unit connects on its south
edge, the functional slices on its west and east edges beside each tile, and
the chip's APB and test logic on the west edge of its base. Power enters
through bump pads on M9. The behaviour of the ports is defined in the
interface specification, and the structure and timing in the specification.

The hand-off views are those of release 1.5 (sign-off run 07). The
figures of section 6, power and IR drop, are run 07's. The other figures
here are those of sign-off run 05 (release 1.3), which had the same
outlines and pins; they were not measured again on the later layouts,
whose own figures stand in their run records.

1. Outline and Placement
========================

The outline is 83.808 x 428.22 um, long north to south. Places in this
document are in um from the column's origin, its southwest corner, as in the
LEF and DEF. The regions are listed below from south to north.

.. table::

   ====================  =================================  =================================================
   Region                y (um)                             Contents
   ====================  =================================  =================================================
   base                  0 to 79.92                         base logic, root and APB clock multiplexers
   channel below tile k  79.92 + 43.20k to 86.40 + 43.20k   pair multiplexers, clock spine, tile leaf buffers
   tile k (k = 0 to 7)   86.40 + 43.20k to 123.12 + 43.20k  tile from x = 5.184 to 78.624, a side strip on
                                                            each side
   top margin            425.52 to 428.22                   chain turns above tile 7
   ====================  =================================  =================================================

Each tile is 73.44 x 36.72 um, placed in R0, and the channels are 6.48 um.
The fetch unit is placed south of the column, the slices of tile k beside
tile k on the west and east, and the chip's APB bridge and test controller
reach the west edge of the base. The column's LEF blocks each layer that the
column uses over the whole outline, with a window at each signal pin, so the
chip routes no signal over the column.

The column's origin lies 16.904 um west and 14.11 um south of a VDD bump of
the chip's 50 um grid (section 6.2). Mirroring the column east to west swaps
the nets of its pads on that grid, while mirroring it north to south does
not.

2. Pins
=======

2.1 Edges
---------

Each signal pin lies on the south or west edge of the base, or on a side
edge beside a tile, as listed below. Pins on one layer keep at least two
tracks apart, except the side pins on M4, which may take every track.

.. table::

   ===================  ======  ======================================================================
   Edge                 Layers  Ports
   ===================  ======  ======================================================================
   south of the base    M3, M5  ``clk``, ``rst_n``, ``fetch_valid``, ``fetch_word``, ``fetch_credit``,
                                ``sync_notify``, ``sync_ready``
   west of the base     M4, M6  APB ports, ``test_mode``, ``scan_en``, ``test_clk0`` to ``test_clk3``,
                                ``scan_in``, ``scan_out``
   west, beside tile k  M4, M6  ``ctrl_west[480k +: 480]``
   east, beside tile k  M4, M6  ``ctrl_east[480k +: 480]``, below the keep-out
   ===================  ======  ======================================================================

Budgets are the delays outside the column, as maximum and minimum in ps,
counted from the mean clock arrival of the column's registers (section 3.3).
A minimum of 0 ps lets an input change at that edge and an output change
just after it. The constraints take a BUFx4 driving each input, a BUFx8
driving each clock pin and 4 fF on each output. The tables give the budgets
in func. In shift and capture each data port has 2,000 ps outside each way,
40% of the 5 ns test cycle, against ``tclk0``, so the tester drives each
input within 2,000 ps after the edge and strobes each output in the last
2,000 ps before the next one. The slice controls in shift are the exception
(section 2.4).

2.2 South edge
--------------

The south edge carries the ports below, from west to east.

.. table::

   =================  ======================  =======================================
   Ports              x (um)                  Budget in func (ps)
   =================  ======================  =======================================
   ``clk``            west end                clock
   ``rst_n``          beside ``clk``          asynchronous, 1,000 to its synchronizer
   channels 0 to 9    5.805 to 36.012         inputs 450 / 0, credits 450 / 0
   ``sync_notify``    36.045                  550 / 0
   ``sync_ready``     beside ``sync_notify``  450 / 0
   channels 10 to 19  37.413 to 68.028        inputs 450 / 0, credits 450 / 0
   =================  ======================  =======================================

Channel c takes ``fetch_valid[c]``, then ``fetch_word[40c]`` to
``fetch_word[40c+39]``, then ``fetch_credit[c]``. Each valid and word pin
takes the x of the tile 0 input that it feeds, so the intake, queue and
issue registers of a bit share one column of the base, and the credit pin
follows the channel's last word bit. The sync pins sit under tile 0's clock
pin, between the west-bound and east-bound channels. In the final layout 633
of the 820 valid and word pins lie exactly under their tile pin, and the
rest within 0.453 um, where a supply strap or a credit pin takes the track
(Floorplan and Grid, section Pins). The span of each channel is listed below
at tile 0's south edge and at the column's.

.. table::

   =======  ================  ====================
   Channel  Tile x (um)       Column x (um), about
   =======  ================  ====================
   0        0.621 to 3.357    5.80 to 8.54
   1        3.420 to 6.597    8.61 to 11.78
   2        6.636 to 9.420    11.85 to 14.60
   3        9.477 to 12.588   14.70 to 17.77
   4        12.684 to 15.453  17.87 to 20.64
   5        15.525 to 18.684  20.71 to 23.98
   6        18.765 to 21.501  24.06 to 26.68
   7        21.573 to 24.732  26.76 to 29.92
   8        24.813 to 27.948  30.00 to 33.13
   9        28.044 to 30.789  33.23 to 35.97
   10       32.229 to 35.397  37.41 to 40.58
   11       35.436 to 38.565  40.65 to 43.75
   12       38.652 to 41.436  43.84 to 46.62
   13       41.517 to 44.613  46.70 to 50.17
   14       44.700 to 47.484  50.27 to 52.67
   15       47.565 to 50.700  52.75 to 55.88
   16       50.796 to 53.541  55.99 to 58.73
   17       53.613 to 56.748  58.80 to 61.93
   18       56.844 to 59.589  62.03 to 64.77
   19       60.060 to 62.829  65.24 to 68.01
   =======  ================  ====================

2.3 West edge of the base
-------------------------

The west edge of the base carries 105 ports, spread evenly from y = 0.54 to
79.38 um, about 0.75 um apart, on M4 and M6. They are listed below from
south to north, with their places to about 0.5 um. The LEF gives the place
of each pin.

.. table::

   ==================================  =============  =======================================
   Ports                               y (um), about  Budget in func (ps)
   ==================================  =============  =======================================
   ``pclk``                            0.9            clock
   ``presetn``                         1.7            asynchronous, 1,000 to its synchronizer
   ``psel``, ``penable``, ``pwrite``   2.4 to 3.9     5,000 / 0 against ``pclk``
   ``paddr[0]`` to ``paddr[11]``       4.7 to 12.9    5,000 / 0 against ``pclk``
   ``pwdata[0]`` to ``pwdata[31]``     13.6 to 36.9   5,000 / 0 against ``pclk``
   ``prdata[0]`` to ``prdata[31]``     37.6 to 60.9   5,000 / 0 against ``pclk``
   ``pready``, ``pslverr``             61.6 to 62.4   5,000 / 0 against ``pclk``
   ``test_mode``, ``scan_en``          63.2 to 63.9   static (section 5.2)
   ``test_clk0`` to ``test_clk3``      64.7 to 66.9   clocks
   ``scan_in[0]`` to ``scan_in[7]``    67.7 to 72.9   500 / 0 against ``clk``
   ``scan_out[0]`` to ``scan_out[7]``  73.7 to 78.9   500 / 0 against ``clk``
   ==================================  =============  =======================================

The scan ports idle in func and take half the core cycle there.

2.4 Slice controls
------------------

Tile k drives ``ctrl_west[480k +: 480]`` and ``ctrl_east[480k +: 480]``.
Each column pin lies on M4 or M6 at the height of the tile pin that drives
it, or on the nearest free track, with one strip buffer between them, so the
bits rise in order from the south. M4 pins can sit on adjacent tracks 0.048
um apart, so the slice wiring must meet each pin on its track. The spans
beside tile k are listed below.

.. table::

   ====  =====================================  ===================================  ===================
   Side  Bits beside tile k                     y (um)                               Budget in func (ps)
   ====  =====================================  ===================================  ===================
   west  ``ctrl_west[480k]`` to ``[480k+479]``  86.988 + 43.20k to 122.512 + 43.20k  400 / 0
   east  ``ctrl_east[480k]`` to ``[480k+479]``  86.940 + 43.20k to 112.528 + 43.20k  400 / 0
   ====  =====================================  ===================================  ===================

In shift the controls of tile k are timed against the test clock of its
group, ``tclk(k/2)``, and in capture against ``tclk0``, with the budgets of
section 2.1.

Slice j of a side takes bits 48j to 48j+47 of its tile's 480, and its kind
is j mod 4 (Interface Specification, section Slice kinds). The heights of
each slice's bits from the tile's origin are listed below. In the column
they lie 86.40 + 43.20k um higher.

.. table::

   =======  ==========  ================  ================
   Slice j  Bits        West y (um)       East y (um)
   =======  ==========  ================  ================
   0        0 to 47     0.588 to 4.044    0.540 to 3.088
   1        48 to 95    4.112 to 7.692    3.132 to 5.532
   2        96 to 143   7.740 to 11.100   5.628 to 8.220
   3        144 to 191  11.196 to 14.748  8.268 to 10.668
   4        192 to 239  14.800 to 18.384  10.764 to 13.392
   5        240 to 287  18.444 to 21.804  13.452 to 15.852
   6        288 to 335  21.852 to 25.452  15.900 to 18.512
   7        336 to 383  25.500 to 29.100  18.588 to 20.988
   8        384 to 431  29.196 to 32.528  21.036 to 23.676
   9        432 to 479  32.604 to 36.112  23.724 to 26.128
   =======  ==========  ================  ================

2.5 Tile pins
-------------

The chip does not connect the tile, whose views come with the column's for
flat timing and the IR maps. The tile's pins are listed below as its LEF
places them (sign-off run 04), with x for north and south pins and y for side
pins. North and south pins use every second M3 and M5 track, and bit i of
``in_*`` and ``out_*`` lies at the same x on both edges. The span of each
channel is given in section 2.2.

.. table::

   ==============================================  =====  ==================  ==================
   Ports                                           Edges  Place (um)          Layers
   ==============================================  =====  ==================  ==================
   ``in_*`` and ``out_*`` of channels 0 to 9       S, N   x 0.621 to 30.789   M3, M5
   ``clk``                                         S      x 30.861            M3
   ``rst_in``, ``rst_out``                         S, N   x 30.924            M5
   ``scan_en_in``, ``scan_en_out``                 S, N   x 31.005            M3
   ``test_mode_in``, ``test_mode_out``             S, N   x 31.077            M3
   ``scan_up_in``, ``scan_up_out`` [0] to [7]      S, N   x 31.116 to 31.596  M3, M5
   ``scan_down_out``, ``scan_down_in`` [0] to [7]  S, N   x 31.692 to 32.172  M3, M5
   ``in_*`` and ``out_*`` of channels 10 to 19     S, N   x 32.229 to 62.829  M3, M5
   ``ctrl_west[0]`` to ``[479]``                   W      y 0.588 to 36.112   M4 (351), M6 (129)
   ``ctrl_east[0]`` to ``[479]``                   E      y 0.540 to 26.128   M4 (366), M6 (114)
   ==============================================  =====  ==================  ==================

North pins stay west of the keep-out and east pins below it. The tile's
budgets, counted from the tile's mean register clock, are listed below as
maximum and minimum in ps. They are derived in Budgets and Sizes (section
Timing Budgets).

.. table::

   ===========================================================  ==========  ==============  ==============
   Ports                                                        Func        Shift           Capture
   ===========================================================  ==========  ==============  ==============
   ``rst_in``, ``in_valid``, ``in_word``, ``scan_down_in``      570 / 20    4,570 / 20      4,570 / 20
   ``rst_out``, ``out_valid``, ``out_word``, ``scan_down_out``  500 / -40   4,500 / -40     4,500 / -40
   ``scan_up_in``                                               770 / 230   3,070 / 730     3,070 / 730
   ``scan_up_out``                                              300 / -250  2,000 / -2,000  2,000 / -2,000
   ``ctrl_west``, ``ctrl_east``                                 460 / -10   2,060 / -10     2,060 / -10
   ===========================================================  ==========  ==============  ==============

A negative minimum is the time for which the tile holds the bit after the
edge. ``scan_en_in`` and ``test_mode_in`` are held by case analysis in each
sign-off mode. The tile's constraints take a BUFx2 driving each input, a
BUFx8 driving ``clk``, 3 fF on each north and south output and 2 fF on each
control.

2.6 Sync notification
---------------------

Each column drives ``sync_ready`` when all its channels are parked at a SYNC
with their next word at hand. The chip forms the AND of ``sync_ready`` over
every unit that takes part in the sync and drives ``sync_notify`` to both
columns, which must sample it at the same ``clk`` edge. That logic and its
wiring are the chip's. ``sync_notify`` is a single-cycle pulse. A
notification while a release is pending is ignored and sets a sticky overrun
bit, so the chip must not notify again until it has seen ``sync_ready`` fall
and rise again. Both columns must hold the same ``SYNC_DELAY``, so software
changes it only while no notification can arrive. The timing of the release
is given in the interface specification (section Sync park and release).

2.7 APB
-------

Each column is an APB3 slave on ``pclk`` with a 12-bit byte address and
32-bit data, selected by a ``psel`` of its own from the chip's APB bridge.
Local registers answer with no wait state, and registers on the core side
add wait states. ``clk`` must run at least four and at most fifteen times
faster than ``pclk``. While the core is out of reset, a core transfer ends
within twelve ``pclk`` cycles of the edge that starts it. Errors end with
``pslverr``. Once raised, ``pready`` stays high with ``prdata`` and
``pslverr`` until the edge at which ``psel`` and ``penable`` are sampled
high with it (Interface Specification, section Transfers). The register map
is in the interface specification (section Register map).

3. Clocks
=========

3.1 Clocks in each mode
-----------------------

The chip provides the clocks listed below, each with a 50% duty cycle.
``clk`` and ``pclk`` are asynchronous to each other, and the four test
clocks come from one source at fixed phases. A clock that a mode does not
use is stopped low.

.. table::

   =============  =====  ===========  =========  =====================  ===================  ================
   Port           Clock  Period (ns)  Rise (ns)  Func                   Shift                Capture
   =============  =====  ===========  =========  =====================  ===================  ================
   ``clk``        clk    1.0, 0.833   0          base core, every tile  stopped              stopped
   ``pclk``       pclk   10.0         any        APB register file      stopped              stopped
   ``test_clk0``  tclk0  5.0          0          stopped                base, tiles 0 and 1  base, every tile
   ``test_clk1``  tclk1  5.0          1.25       stopped                tiles 2 and 3        no register
   ``test_clk2``  tclk2  5.0          2.5        stopped                tiles 4 and 5        no register
   ``test_clk3``  tclk3  5.0          3.75       stopped                tiles 6 and 7        no register
   =============  =====  ===========  =========  =====================  ===================  ================

The block has two speed grades on one layout (Specification, section 11):
``clk`` at 1.0 GHz, and at 833 ps in the 1.2 GHz grade, where the fetch,
credit, ``sync_notify``, ``sync_ready`` and control ports keep their share
of the cycle (374.85, 458.15, 374.85 and 333.2 ps). A chip that runs the
column at 1.2 GHz takes the grade's constraints, ``icu_column_func_1g2.sdc``
and ``icu_tile_func_1g2.sdc``, and its neighbours must meet those budgets.
Shift, capture and the APB clock are the same in both grades. The grade
is signed off as ``tile_1g2`` and ``column_1g2``. No test of the block
tells a part that meets 1.2 GHz from one that meets only 1.0 GHz, since
capture runs on the 5 ns test clock, so speed screening is the chip's.

In shift and capture ``tclk0`` clocks the base's core and APB registers
alike. In capture the pair multiplexers select the spine, so ``test_clk1``
to ``test_clk3`` reach no register and may run or stay low.

3.2 Shift groups
----------------

In shift the tiles form four groups of two adjacent tiles, each on a
separate test clock, as listed below. The base shifts with group 0. The
stagger spreads the shift current over the cycle, and the shift IR drop is
signed off with this stagger only.

.. table::

   =====  ===================  =============  =========
   Group  Registers            Pin            Rise (ns)
   =====  ===================  =============  =========
   0      base, tiles 0 and 1  ``test_clk0``  0
   1      tiles 2 and 3        ``test_clk1``  1.25
   2      tiles 4 and 5        ``test_clk2``  2.50
   3      tiles 6 and 7        ``test_clk3``  3.75
   =====  ===================  =============  =========

On its way up a chain crosses into a later group at every second tile. Each
up segment therefore ends in a lockup latch, open while its clock is low,
which holds the bit to the falling edge and gives the later tile 1.25 ns of
hold margin. The base's segments into tile 0 end in the same latch, so
every ``scan_up_in`` pin sees its bit change only after a falling edge. On
the way down the capturing group is the earlier one, so down
segments need no latch. The column balances each test clock line to the
spine, so the tiles keep the stagger that the pins receive (Floorplan and
Grid, section Test clock lines).

3.3 Clock arrival in the timing models
--------------------------------------

The Liberty views of both levels are written from the routed database with
propagated clocks, one corner a session, from constraints without driving
cells. Each model therefore assumes an ideal edge at its clock pins, with no
source latency, and its arcs include the level's clock tree from the pin to
the registers. The chip adds its tree up to the pin. The mean register
arrival inside each model is listed below.

.. table::

   ==============  =================  ====================  ==================================
   View            Clock pins         Modes in the arcs     Mean register arrival (ps)
   ==============  =================  ====================  ==================================
   tile Liberty    ``clk``            func, shift, capture  94.1 slow, 70.2 typical, 56.8 fast
   column Liberty  ``clk``, ``pclk``  func                  base 500.8 at SS, 283.2 at FF
                                                            tiles 469.7 to 486.1 at SS
                                                            tiles 271.3 to 280.5 at FF
   ==============  =================  ====================  ==================================

The tile's figures are those that the README beside its views prints, from
an ideal edge at the pin, for the layout of sign-off runs 04 and 05. The tile's
model is written with scan enable and test mode free, so it holds the arcs
of all three modes. The sign-off's clock latency of the tile, 124.6 ps in
sign-off run 04, is measured with the BUFx8 that the tile's constraints put
at the pin, and is not the model's figure. The column's figures are flat
timing's on the final netlists of sign-off run 05, which count a BUFx8
driving ``clk`` from an ideal edge at its input. The model leaves that
buffer out. The column's model holds ``test_mode`` and ``scan_en`` at 0 and
has no arc from a test clock, so shift and capture are timed from the
netlist, the SPEF and the SDC of those modes.

The port budgets of section 2 count from the column's mean register arrival,
not from its pins. They hold as written when the chip clocks the fetch
unit's and the slices' registers at that arrival, about 501 ps at SS and 283
ps at FF after the edge at the input of the buffer that drives the column's
``clk`` pin. The base registers that launch into tile 0 arrive 8 ps before
that mean, and tile 0's registers 6.7 ps before them at SS and 5.8 ps after
them at FF, in every mode (Column Floorplan, section 8.2).

The column's Liberty carries the column's 5% OCV in every delay and check
arc, so the chip times the column's instance without derates. The chip's own
derates apply to the chip's cells and nets outside it, and a chip that
derates every cell sets the derates of the column's instances to 1.0. The
views step writes the model with nominal delay arcs and with setup and hold
arcs that include the column's derates. It then scales each delay arc by the
derates of the column's constraints, 1.05 in the arc's late group and 0.95
in its early group, which is the one with an ``sdf_cond``. Transition tables
and the setup, hold, pulse width and period arcs are left as written.

The clock tree arcs are scaled in the same way, 1.05 for
``max_clock_tree_path`` and 0.95 for ``min_clock_tree_path``, because they
describe the clock tree that the clock-to-output arcs include. At ``clk``,
from an ideal edge, they give 398.3 to 498.6 ps at SS and 204.6 to 290.4 ps
at FF. A chip clock tree that balances to the column's pin should aim at the
mean register arrival of the table above, not at these arcs. The tile's
Liberty is left as written, because the column's sign-off applies the
column's derates to each tile instance.

The column's Liberty is compared with the column's own timing of its final
netlist and SPEF by ``make column-model``, one corner a session, the slow
views at SS and the fast views at FF. One session loads the model as the
only cell under a top netlist of its own, with the column's derates on the
driving cells and none on the model. The other loads the netlist and SPEF
with the tile's Liberty for each tile and the column's derates, as the
column's sign-off times it. Both take the same constraints in func: ideal
edges of ``clk`` and ``pclk`` at the clock pins, input and output delays of
0 against the port's clock, a BUFx8 driving each data input, 4 fF on each
output and no hold check from either reset. The model must be optimistic at
no port by more than 5 ps in setup or hold, and a slack that only one
session times fails the check.

The largest differences are listed below as the model's slack less the
netlist's, so a positive figure is an optimistic model. They are those of
the release 1.3 views (sign-off run 05). ``paddr[0]`` and ``paddr[1]``
drive nothing and are timed in neither session.

.. table::

   ===============================  =====  ========  =======  ========  =======
   Ports                            Count  SS setup  SS hold  FF setup  FF hold
   ===============================  =====  ========  =======  ========  =======
   ``fetch_valid``, ``fetch_word``  820    +0.0      +2.4     +0.0      +1.6
   ``sync_notify``                  1      -0.0      +0.8     +0.0      +0.4
   APB inputs, ``presetn``          46     +0.1      +0.7     +0.0      +0.3
   ``rst_n``, ``scan_in``           9      -0.0      +1.3     -0.0      +0.8
   ``sync_ready``                   1      +0.5      -0.0     +0.2      -0.1
   ``fetch_credit``                 20     +0.7      +0.1     +0.4      -0.0
   ``ctrl_west``, ``ctrl_east``     7680   +0.7      +0.1     +0.1      +0.1
   APB outputs                      34     +0.3      +0.2     +0.1      +0.0
   ``scan_out``                     8      +0.6      -0.1     +0.2      +0.0
   ===============================  =====  ========  =======  ========  =======

Every port agrees within 2.4 ps optimistic (hold at ``fetch_word[630]``, SS)
and 15.0 ps pessimistic (hold at an APB input, SS), and every output within
0.7 ps either way.

The Liberty files handed off with release 1.2 carry nominal delay arcs. On
them the check fails at every output, optimistic by 5% of its delay from
the clock pin, up to 36.4 ps at SS (``ctrl_west[1172]``) and 19.7 ps at FF.
A chip that reads those files must derate the instance's delay arcs by 0.95
early and 1.05 late and leave its check arcs as they are, which the check
does with ``COLUMN_MODEL_DERATE=1``.

3.4 Skew between clock pins
---------------------------

What the column needs of the skew between its clock pins is listed below by
mode.

.. table::

   =======  ==============================  ==============================================
   Mode     Pins                            Requirement
   =======  ==============================  ==============================================
   func     ``clk``, ``pclk``               none, the two are asynchronous
   shift    ``test_clk0`` to ``test_clk3``  rises 1.25 ns apart in group order, within the
                                            clock uncertainty
   capture  ``test_clk0``                   none, one pin clocks every register
   =======  ==============================  ==============================================

The sign-off timed the four test clocks with edges exactly 1.25 ns apart at
the pins and a clock uncertainty of 30 ps for setup and 10 ps for hold,
which is the only allowance made for skew between them. Skew beyond it was
not analysed. The worst slack in shift and capture is +309.5 ps for setup at
SS and +8.8 ps for hold at FF (sign-off run 05). Inside the column the
inter-tile skew is 16.3 ps at SS and 9.2 ps at FF, against 20 ps, and the
skew between the port registers is 12.8 ps at SS, against 50 ps (sign-off
run 05).

4. Resets
=========

4.1 Reset pins
--------------

Both resets are active low and asserted asynchronously at their pins. Each
passes through a two-flop synchronizer in the base and then resets its
domain synchronously, because ASAP7 scan flip-flops have no asynchronous
reset. The clock of the domain must therefore run for the whole minimum
width. The two resets are listed below.

.. table::

   =====  ===========  =============================================  ================================  =================
   Reset  Pin          Synchronizer                                   Resets                            Minimum width
   =====  ===========  =============================================  ================================  =================
   core   ``rst_n``    ``u_base.u_core_reset``, two flops on ``clk``  base core domain, then each tile  16 ``clk`` cycles
   APB    ``presetn``  ``u_base.u_apb_reset``, two flops on ``pclk``  APB register file                 4 ``pclk`` cycles
   =====  ===========  =============================================  ================================  =================

The core reset reaches tile 7 ten edges after ``rst_n`` is sampled low, so
16 cycles reset all eight tiles before ``rst_n`` rises. The minimum widths
also let each side of the APB handshake see the other side's reset. Each pin
has 1,000 ps to reach its synchronizer and no hold requirement, so the chip
needs no synchronous release.

4.2 Sequence
------------

At power-up, and after test, the chip applies the resets as follows.

1. Hold ``test_mode`` and ``scan_en`` at 0. After test, stop every clock low
   before changing them.
2. Run ``clk`` and ``pclk``.
3. Assert ``rst_n`` and ``presetn``, in either order.
4. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``presetn`` for at
   least 4 ``pclk`` cycles.
5. Release them in either order.

Either reset can also be applied alone at any time, with the outcome given
in the interface specification (section Resets). During shift and capture
the tester holds both reset pins steady.

4.3 Release
-----------

The core leaves reset in the order below, counted from edge R, the first
``clk`` edge that samples ``rst_n`` high.

.. table::

   =============================  ===================================================================
   Edge                           Event
   =============================  ===================================================================
   F = R + 2                      the base's registers take their first functional values
   F + 1 + k                      tile k's registers take theirs
   F + 3 to F + 6                 ``fetch_credit`` loaded high on every channel, four initial credits
   F + 4                          the fetch unit must be counting credits
   within 4 ``pclk`` cycles of F  the APB side sees the core out of reset
   =============================  ===================================================================

A fetch unit whose reset synchronizer resolves up to two cycles after the
column's meets this window (Interface Specification, section Initial credits
after reset). Until the APB side sees the core out of reset, a transfer to a
core register ends with ``pslverr``. After ``presetn`` rises, the APB slave
starts serving at the second ``pclk`` edge after the first edge that samples
it high.

5. Test
=======

5.1 Modes
---------

The modes are set by ``test_mode`` and ``scan_en`` as listed below. The
combination of ``test_mode`` at 0 and ``scan_en`` at 1 is not used.

.. table::

   =======  =============  ===========  ===============================================================
   Mode     ``test_mode``  ``scan_en``  Clocks
   =======  =============  ===========  ===============================================================
   func     0              0            ``clk``, ``pclk``
   shift    1              1            ``test_clk0`` to ``test_clk3`` at 200 MHz, staggered by 1.25 ns
   capture  1              0            ``test_clk0`` at 200 MHz through the functional tree
   =======  =============  ===========  ===============================================================

5.2 Protocol
------------

Both controls select clock multiplexers inside the column. ``scan_en`` must
therefore change only while all four test clocks are stopped low, and
``test_mode`` only while all clocks are stopped low. The constraints allow
one test period (5 ns) for a change to settle through the enable tree and
the tiles, so the next clock edge must follow a change by at least that
long. A pattern runs as follows.

1. With all clocks stopped low, set ``test_mode`` and ``scan_en`` to 1.
2. Run the four test clocks for as many cycles as the longest chain has
   flops (section 5.3), which loads the pattern while the previous response
   leaves.
3. Stop the test clocks low and set ``scan_en`` to 0.
4. Capture with ``test_clk0``, while ``clk`` and ``pclk`` stay stopped low.
5. Stop ``test_clk0`` low, set ``scan_en`` to 1 and shift the next pattern.

The port budgets of shift and capture are given in section 2.1.

5.3 Chains
----------

Eight chains run from ``scan_in[c]`` to ``scan_out[c]``, each through the
base and every tile. The segments of a chain are listed below in shift order
(Floorplan and Grid, section Chains).

.. table::

   =========================  ====================================  =====================
   Segment                    Flops                                 Shift clock
   =========================  ====================================  =====================
   base, from ``scan_in[c]``  416, then a lockup latch               ``tclk0``
   tiles 0 to 7, up           148 or 149 each, then a lockup latch  the pair's test clock
   tiles 7 to 0, down         148 or 149 each                       the pair's test clock
   base, to ``scan_out[c]``   416 or 417                            ``tclk0``
   chain                      3,200 to 3,217
   =========================  ====================================  =====================

The chains hold 3,200 to 3,217 flops, 0.53% apart (sign-off run 05). A
lockup latch adds no shift cycle, so a pattern takes 3,217 shift cycles,
16.1 us at 200 MHz, and its capture. The chain definitions give each segment
on one line, with its input and output, flop count, inversion count, lockup
latch and flops in shift order. The column's definitions take each tile
segment from the tile's definitions, under the tile's instance name, and
give each chain's total flops and inversions. A chain whose inversion count
is odd delivers each bit inverted at ``scan_out``.

6. Power
========

6.1 Grid
--------

The column has one supply, VDD and VSS, and no other domain. Its grid is
listed below by layer. M8 and M9 carry only the column's supply, and the
pads are its only supply pins, so the chip connects supply at the pads
alone.

.. table::

   ======  ============  ==========  ================================================
   Layer   Width (um)    Pitch (um)  Use
   ======  ============  ==========  ================================================
   M1, M2  0.018         0.54        rails along the rows
   M5      0.120         5.280       pairs over the base, channels and strips
   M6      0.288         5.40        straps, and the tile's supply pins
   M7      0.544         5.248       pairs over the whole column, tiles and keep-outs
                                     included
   M8      1.600         5.20        straps over the whole column
   M9      12 x 16 pads  50.0        bump pads, VDD and VSS alternating
   ======  ============  ==========  ================================================

6.2 Bump map
------------

The 18 pads lie in two columns of nine, centred on the outline, and
alternate VDD and VSS in both directions. Each pad is 12 um wide and 16 um
tall, drawn as five fingers of 1.6 um with 1 um between them within the M9
width limit, and must land on the chip's bump grid. The pad centres are
listed below.

.. table::

   ===  ======  =============  =============
   Row  y (um)  x = 16.904 um  x = 66.904 um
   ===  ======  =============  =============
   0    14.11   VDD            VSS
   1    64.11   VSS            VDD
   2    114.11  VDD            VSS
   3    164.11  VSS            VDD
   4    214.11  VDD            VSS
   5    264.11  VSS            VDD
   6    314.11  VDD            VSS
   7    364.11  VSS            VDD
   8    414.11  VDD            VSS
   ===  ======  =============  =============

6.3 Load
--------

The column drew 80.48 mW at TT in the sustained workload run at 1.0 GHz,
95.78 mW at the 1.2 GHz grade and 29.41 mW in the chain shift, in which
every flip-flop toggles in every test period; the tiles are included at
7.819, 9.345 and 2.840 mW each (sign-off run 07). At the 0.7 V of the
typical corner the grade's figure is about 137 mA, or about 15 mA for each
VDD pad if the pads share it evenly.

6.4 IR drop shares
------------------

The static drop limit is 3% per rail at 1.25 times peak power, which is 2.4%
at the measured peak, because static drop scales with current. A cell in a
tile sees the column's drop from the pads to the tile's M6 pins plus the
tile's drop from those pins, so the limit is shared between the levels as
the specification sets it (section Power). The shares and the measured drops
are listed below.

.. table::

   ======  =============  ==================  ===============  ================
   Level   Share at peak  Measured from       Func, VDD / VSS  Shift, VDD / VSS
   ======  =============  ==================  ===============  ================
   tile    0.5%           the tile's M6 pins  0.427% / 0.416%  0.086% / 0.088%
   column  1.9%           the M9 pads         1.579% / 1.512%  0.601% / 0.570%
   both    2.4%           the M9 pads         2.006% / 1.928%  0.687% / 0.658%
   ======  =============  ==================  ===============  ================

The figures are the worst drops of each rail, in percent of 0.7 V, from
the voltage files of sign-off run 07: func at the grade's peak power
(``tile_1g2``, ``column_1g2``), which is above the 1.0 GHz drops (tile
0.356% / 0.348%, column 1.323% / 1.267%), and shift from ``tile-shift``
and ``column-shift``.

6.5 The chip's own drop
-----------------------

The column's drop is signed off with ideal supply at its pads. The chip's
drop up to the pads, through the package, the bumps and the chip's grid,
adds to both levels' drops. The two shares take the whole 3% at 1.25 times
peak power, so the chip's drop has no share in the budget. It can only use
the margin that the measured drops leave, listed below at 1.25 times peak
power.

.. table::

   =============  ===========  =================
   Mode and rail  Both levels  Left for the chip
   =============  ===========  =================
   func, VDD      2.51%        0.49% (3.4 mV)
   func, VSS      2.41%        0.59% (4.1 mV)
   shift, VDD     0.86%        2.14% (15.0 mV)
   shift, VSS     0.82%        2.18% (15.2 mV)
   =============  ===========  =================

The millivolts are of the 0.7 V of the typical corner. Adding the worst drop
of each level is pessimistic, because the column's worst drop lies in the
base's south-east corner, away from the tiles (IR maps of sign-off run 07).
A chip drop
above these figures breaks the 3% limit in that mode.

The IR maps of both levels in both modes are drawn from the four sign-off
runs and come with the hand-off views.

7. Droop Monitor Keep-out
=========================

7.1 Areas
---------

Each tile keeps out 10 x 10 um at its northeast corner for a supply droop
monitor, from (63.44, 26.72) to (73.44, 36.72) um in the tile. The eight
areas in the column are listed below.

.. table::

   ====  ================  ================
   Tile  x (um)            y (um)
   ====  ================  ================
   0     68.624 to 78.624  113.12 to 123.12
   1     68.624 to 78.624  156.32 to 166.32
   2     68.624 to 78.624  199.52 to 209.52
   3     68.624 to 78.624  242.72 to 252.72
   4     68.624 to 78.624  285.92 to 295.92
   5     68.624 to 78.624  329.12 to 339.12
   6     68.624 to 78.624  372.32 to 382.32
   7     68.624 to 78.624  415.52 to 425.52
   ====  ================  ================

The LEF blocks each layer over the whole outline and does not show the
areas. The final DEF of each level carries them as blockages.

7.2 Contents
------------

Inside each area the tile has no cell and no routing on M1 to M6, supply
included. Its rows, taps and rails stop at the area's west edge, and its M5
and M6 straps end at the area's edges. The column places no cell and no
signal wire over the area on any layer. The keep-out check found all eight
areas clean at both levels (sign-off run 05).

7.3 M7 window and supply
------------------------

Over each area the column blocks M7 for signals. Its supply straps on M7 to
M9 still cross the area. The monitor takes its supply from them, reaching
down from the M7 straps through the empty layers below. The straps over each
area are listed below, placed from the grid's widths, pitches and offsets.
The DEF gives the drawn shapes.

.. table::

   =====  ==========================================================================
   Layer  Straps over each area
   =====  ==========================================================================
   M7     two pairs of a VDD and a VSS strap, each 0.544 um wide and 0.544 um apart,
          at x = 69.485 to 71.117 um and 74.733 to 76.365 um
   M8     horizontal straps 1.6 um wide and 1 um apart, on a 5.20 um pitch
   M9     two fingers of the east pad of rows 2, 3, 4 and 8, over the areas of
          tiles 0, 1, 2 and 7
   =====  ==========================================================================

7.4 Signal access
-----------------

The column has no port for the monitor, and no signal can reach the area,
because the tile blocks M1 to M6 there, M7 is blocked for signals and M8 and
M9 carry supply alone. A monitor that needs a signal connection needs a
change to the column's layout.

8. Sign-off Coverage
====================

8.1 Configurations
------------------

Each level is signed off in two configurations with the same limits. Each
times func, shift and capture at SS and FF with extracted parasitics and 5%
OCV, and the two differ only in the power run behind power and IR drop. They
are listed below with their results in sign-off run 05.

.. table::

   ================  =============================  =======================  ======================================
   Configuration     Make target                    Power and IR drop from   Result in sign-off run 05
   ================  =============================  =======================  ======================================
   ``tile-func``     ``make tile-signoff``          sustained workload run   SIGNOFF PASS
   ``tile-shift``    ``make tile-signoff-shift``    chain shift run          SIGNOFF PASS
   ``column-func``   ``make column-signoff``        sustained workload run,  SIGNOFF PASS
                                                    tiles at 7.898 mW
   ``column-shift``  ``make column-signoff-shift``  chain shift run,         SIGNOFF PASS
                                                    tiles at 2.446 mW
   ================  =============================  =======================  ======================================

Sign-off run 05 rebuilt both levels from RTL on a fresh clone of commit
e81b8ac with an empty build folder (``make signoff COLUMN_THREADS=8``), ran
the four configurations and wrote the hand-off views from that build
(``runs/release_1_3.rst``). The release bars then ran on the same build,
which makes it release 1.3.
The tile's power in the column's runs is read from the tile's own runs of
the same build.

8.2 Views
---------

The runs and checks that read each hand-off view are listed below. A view
that none reads was written from a signed-off database but was not itself
checked.

.. table::

   ==================  ==========================================  =============================================
   View                Tile                                        Column
   ==================  ==========================================  =============================================
   GDS                 ``tile-func``, ``tile-shift`` (DRC, LVS)    ``column-func``, ``column-shift`` (DRC, LVS),
                                                                   with the tile's GDS merged
   LEF                 column sign-off, through its copy with pin  none
                       windows (macro placement, pins against the
                       Liberty)
   Liberty SS, TT, FF  column sign-off, every corner               column model check, SS and FF (section 3.3)
   Verilog netlist     flat timing, scan shift simulation          flat timing, scan shift simulation
   SPEF SS and FF      flat timing                                 flat timing
   SPEF TT             none                                        none
   SDC per mode        none                                        none
   chain definitions   chain check, scan shift simulation          chain check, scan shift simulation
   IR maps             drawn from ``tile-func``, ``tile-shift``    drawn from ``column-func``, ``column-shift``
   ==================  ==========================================  =============================================

The sign-off runs read each level's final DEF and GDS, extract parasitics
from the layout, and prove the netlist of the same database equal to the RTL
in func. The SDC views are the constraints of each mode as the final
database resolves them, and the runs read the constraint files themselves.

9. Not Checked
==============

The following was not checked, or was checked in part only.

- The column's LEF, the SDC views of both levels and the typical SPEF were
  written from the signed-off databases, but no sign-off run or check of the
  project reads them.
- The column's Liberty was compared with its netlist at every data port in
  func at SS and FF, from ideal clock edges with one driving cell and one
  output load (section 3.3). Its arcs at other slews and loads, its clock
  tree and clock pin arcs, pin capacitances and limits, and the typical view
  were not compared. The model holds no arc of shift or capture. The check
  finds an optimistic model only, so a model derated twice would pass it.
- The Liberty files handed off with release 1.2 carry nominal delay arcs
  (section 3.3). Those of release 1.3 are scaled by the views step.
- The column's sign-off times the tiles through the tile's Liberty. Flat
  timing through the tiles covers func, capture and shift at SS and FF,
  every scan crossing and its lockup latch included, and compares the
  model's slack with the flat slack at every tile pin, with the port
  budgets of both counted from the same base register (sign-off run 05).
  Flat hold between registers at FF, +5.8 ps, is 3.0 ps below the column's
  sign-off figure. The model's slack at a tile pin is the vertex slack,
  which in the flat view can exceed the worst path through the pin where
  clock reconvergence pessimism is removed. In shift the column's constraints cut hold at the
  tiles' functional inputs, which flat timing times instead.
- No skew between the four test clock pins was analysed beyond the clock
  uncertainty (section 3.4).
- IR drop is static. Power comes from one workload run in each mode, and in
  the column's analysis each tile counts as a fixed figure, not by its cells
  (sign-off run 05). No dynamic drop or electromigration was analysed at
  either level.
- The kit has no antenna rules, so no antenna check ran at either level, and
  the LEF views carry no antenna data.
- The kit has no sign-off decks. DRC ran the flow's KLayout deck, which
  found no marker at either level (sign-off runs 04 and 05), and which checks a
  die of the column's size on a sample of one in five of its 10 um
  windows. The tile is checked whole, and the router's check of the whole
  column found no violation. LVS holds each cell to its library's layout
  and traces the metal to every pin, without extracting devices.
- One set of extraction rules serves all corners, so the three SPEF files of
  a level carry the same wire parasitics, and the corners differ in their
  cells alone.
- No test patterns were generated and no fault coverage is known. The chains
  were proved by a zero-delay simulation of a flush and a random pattern
  through every chain (9,667 cycles, no mismatch, sign-off run 05). Capture
  was timed but not simulated.
- The four-state check that no output is unknown after the minimum resets
  ran on the RTL.
- Hold cells are counted whole, every delay cell and every buffer of hold
  repair. They take 4.73% of the tile's cell area (sign-off run 04) and
  5.44% of the column's (sign-off run 05). About half of the tile's 938
  delay cells under other names, port buffers that hold repair sized up,
  would keep 10 ps of hold as a BUFx2 on routed parasitics. Sized back,
  they would take more area, not less.
- The droop monitor has no signal access (section 7.4).

10. Hand-off Views
==================

``make handoff`` copies the views of each level into ``build/handoff/tile``
and ``build/handoff/column`` and lists every file in
``build/handoff/MANIFEST`` with its view, its corner or mode, the sign-off
run that covers it and that run's verdict, the commit and its SHA-256
checksum. The manifest step fails on a missing, empty or unlisted file, and
when a handed-off GDS is not the one that its sign-off run read. None of
these files is committed. The column's files are listed below, and the
tile's have the same names with ``icu_tile`` and ``ir_tile``.

.. table::

   =============================  ================================================  ==============
   File                           View                                              Corner or mode
   =============================  ================================================  ==============
   ``icu_column.gds``             layout, tiles merged                              none
   ``icu_column.lef``             abstract, keep-outs inside the obstructions       none
   ``icu_column_slow.lib``        timing model, written with that corner alone      SS
   ``icu_column_typical.lib``     timing model, written with that corner alone      TT
   ``icu_column_fast.lib``        timing model, written with that corner alone      FF
   ``icu_column.v``               final netlist, scan inserted                      none
   ``icu_column_slow.spef``       parasitics                                        SS
   ``icu_column_typical.spef``    parasitics                                        TT
   ``icu_column_fast.spef``       parasitics                                        FF
   ``icu_column_func.sdc``        constraints                                       func
   ``icu_column_shift.sdc``       constraints                                       shift
   ``icu_column_capture.sdc``     constraints                                       capture
   ``icu_column_func_1g2.sdc``    constraints, 1.2 GHz grade                        func
   ``icu_column.chains``          chain definitions                                 shift
   ``ir_column_func_VDD.png``     static IR map, VDD                                func
   ``ir_column_func_VSS.png``     static IR map, VSS                                func
   ``ir_column_shift_VDD.png``    static IR map, VDD                                shift
   ``ir_column_shift_VSS.png``    static IR map, VSS                                shift
   ``icu_column_ir.txt``          worst drop of each rail, with its place           func and shift
   =============================  ================================================  ==============

The column's Liberty files carry the column's 5% OCV in their delay and
check arcs, and are timed without derates on the column's instance (section
3.3). The tile's Liberty files are not scaled, since the column's sign-off
applies the column's derates to each tile instance.

Each line of the column's chain definitions gives one segment in shift
order: scan-in pin, scan-out pin, flops, inversions, lockup latch (or
``-``), shift clock, and then the cells in shift order. A ``# chain N``
comment gives each chain's length. The shift clock of each segment is read
from timing in shift mode, and ``make check-chains`` holds it to the groups
of section 3. The tile's file has no clock field, and its header names
``clk``, the tile's one clock. The scan shift simulation and the chain check
read these same handed-off files.

The kit has one set of RC rules, so the three SPEF files of a level hold
the same parasitics, to rounding.
