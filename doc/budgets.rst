==============================
ICU Column: Budgets and Sizes
==============================

The superlane tile is sized from its first synthesis and placement at
N = 20, and its port budgets are derived from the column's. Both follow
from the requirements of 58% utilization at the final database, a 2:1
outline and a 1.0 GHz core clock at SS with 5% OCV. The constraint files
``constraints/tile.sdc`` and ``constraints/column.sdc`` carry the numbers
given here.

1. Tile Outline
===============

1.1 Synthesized size
--------------------

The first synthesis of the tile at SS gave the figures below.

.. table::

   ===============  =======
   Item             N = 20
   ===============  =======
   cells            7,369
   flip-flops       2,381
   cell area (um2)  1,103.4
   ===============  =======

The area grows by about 54.8 um2 per channel (884.2 um2 at N = 16).

1.2 Growth to the final database
--------------------------------

Scan twins and port buffers add more to this tile than the 15 to 25% that a
logic block usually gains, because the tile has 2,639 ports for 7,369 cells.
The growth was measured at placement and estimated beyond it, as listed
below.

.. table::

   ==========================================  ===========  =========
   Step                                        Area (um2)   Source
   ==========================================  ===========  =========
   synthesized cells                           1,103.4      synthesis
   SDFH in place of DFFHQN, 2,381 times 0.073  +173.6       library
   port buffers, 2,604 BUFx2                   +227.9       library
   sizing and repair at placement              -22.2        placement
   placed cells                                1,482.7      placement
   taps                                        +14.2        placement
   clock tree, repair after the tree (4%)      +50          estimate
   final cells and taps                        about 1,547  estimate
   ==========================================  ===========  =========

1.3 Outline
-----------

At 58% the final cells need 2,667 um2 besides the 100 um2 keep-out, which
at 2:1 gives 73.0 x 36.5 um. The first outline was rounded up to an even
number of rows, so that all eight tiles share one row parity in the column,
and gave 74.52 x 37.26 um (138 rows), at 58.4% on the final database.

The re-split of the word budget (section 3.3) took 48.8 um2 of hold buffers
out of the final tile, which then filled 56.6% of that outline. The outline
was therefore derived again from the final cells and taps, 1,515 um2 at 58%
and 2:1, which gives 73.65 x 36.83 um, and rounded to the nearest even number
of rows (Sign-off Run 03). Release 1.2 keeps that outline, and its final
tile fills 58.5% of it.

.. table::

   =================================  ================
   Figure                             Value
   =================================  ================
   outline                            73.44 x 36.72 um
   rows and sites                     136 x 1,360
   core margin                        none
   area less the keep-out             2,596.7 um2
   utilization at placement           57.7%
   utilization at the final database  58.5% (Sign-off Run 04)
   =================================  ================

The synthesized cells fill 42.5% of the area less the keep-out, below the
48% of the first plan, because that rule assumed 15 to 25% of growth where
this tile grows by 37%. The outline is derived again if the final
utilization lands outside 57% to 59%.

1.4 Keep-out, rows and grid
---------------------------

The 10 x 10 um keep-out at the northeast corner is a placement blockage and
a routing blockage on M1 to M6. Rows that reach into it are cut back to its
west side, so taps and the M1 and M2 rails stop there, and the M5 and M6
straps that would cross it end at its edge. Taps stand 20 um apart in each
row. The M5 straps run north to south and the M6 straps east to west, each
a VDD and VSS pair on a 5.4 um pitch, and the M6 straps are the tile's
supply pins.

2. Pin Capacity
===============

2.1 Pin sites
-------------

A pin site is a routing track at the edge that no strap covers, kept one
pitch clear of the strap on each side. North and south pins use every
second M3 and M5 track. West and east pins use every M4 track and every
second M6 track. The densities that follow are listed below.

.. table::

   =====  =====  ==========  ==============  ============
   Layer  Edges  Pitch (um)  Tracks per pin  Sites per um
   =====  =====  ==========  ==============  ============
   M3     N, S   0.036       2               13.9
   M5     N, S   0.048       2               9.6 (straps)
   M4     W, E   0.048       1               20.8
   M6     W, E   0.064       2               6.7 (straps)
   =====  =====  ==========  ==============  ============

North and south edges hold about 22.9 sites per um, and the side edges
27.5. Each edge keeps 0.54 um clear at its corners.

2.2 Capacity as a function of N
-------------------------------

With W and H the outline in um, the capacities are as follows.

.. table::

   =====  ===========  ================
   Edge   Pins needed  Sites
   =====  ===========  ================
   north  41N + 19     22.9 (W - 11.08)
   south  41N + 20     22.9 (W - 11.08)
   west   24N          27.5 (H - 1.08)
   east   24N          27.5 (H - 11.08)
   =====  ===========  ================

South pins share the x of the north pins above them, so the south edge
keeps to the north edge's span. The outline of section 1 grows with N, and
the table below gives the need against the sites at each N.

.. table::

   ==  =============  ===========  ==============  ================  =========
   N   Outline (um)   North        East, 2 tracks  East, M4 1 track  West
   ==  =============  ===========  ==============  ================  =========
   12  59.40 x 29.70  511 / 1,107  288 / 314       288 / 512         288 / 787
   14  63.72 x 31.86  593 / 1,205  336 / 351       336 / 571         336 / 846
   16  66.96 x 33.48  675 / 1,280  384 / 378       384 / 616         384 / 891
   18  71.28 x 35.64  757 / 1,379  432 / 414       432 / 675         432 / 950
   20  73.44 x 36.72  839 / 1,428  480 / 433       480 / 705         480 / 980
   ==  =============  ===========  ==============  ================  =========

The east edge is the tightest. With two tracks a pin on M4 it cannot hold
24N pins from N = 16 on, and a tile tall enough for it (39.2 um at N = 20)
would finish near 52%. One track a pin on M4 holds the pins of every N from
12 to 20 with a third of the sites to spare. The tile at N = 20, whose pins
keep a pitch from the supply straps' wide-metal spacing (tile run 03), has
1,412 north and south sites, 979 west and 706 east.

3. Timing Budgets
=================

3.1 Terms
---------

Budgets count in ps from the mean clock arrival at the registers of each
level. The terms below enter the derivation.

.. table::

   ===========================================  ========  ========
   Term                                         Max (ps)  Min (ps)
   ===========================================  ========  ========
   core period T                                1,000
   core period T at the 1.2 GHz grade           833
   test period                                  5,000
   setup and hold uncertainty                   30        10
   channel between tiles, a repeater and 10 um  50        0
   inter-tile clock skew                        20        20
   side strip, a BUFx2 and 5 um                 40        10
   shift stagger between adjacent groups        1,250
   ===========================================  ========  ========

3.2 Column ports
----------------

The column's budgets in func are the specification's. The scan ports idle
in func and take half the cycle. The column budgets are listed below.

.. table::

   ================================  =====  ==========  ===========
   Ports                             Clock  Input (ps)  Output (ps)
   ================================  =====  ==========  ===========
   ``fetch_valid``, ``fetch_word``   clk    450
   ``sync_notify``                   clk    550
   ``fetch_credit``, ``sync_ready``  clk    450
   ``ctrl_west``, ``ctrl_east``      clk    400
   APB inputs and outputs            pclk   5,000       5,000
   ``scan_in``, ``scan_out``         clk    500         500
   ================================  =====  ==========  ===========

Minimum delays are 0 ps. ``rst_n`` and ``presetn`` are asynchronous and are
bounded at 1,000 ps to their synchronizers, and so is every path between
``clk`` and ``pclk``, with hold cut. Their handshakes take two cycles of the
receiving clock, so one core cycle leaves a cycle to spare.

In shift and capture the tester drives and strobes every port within the
5 ns cycle, and each way takes 40% of it (2,000 ps). That leaves 3 ns inside
for paths that meet 1 ns in func. In shift the controls of tile k are timed
against ``tclk(k/2)``.

3.3 Tile ports in func
----------------------

A word leaves tile k-1's word register, reaches its north pin within
T - O of the edge, crosses the channel and arrives at tile k, whose clock
may lead by the skew. The input budget is therefore

   I = T - O + channel + skew = 1000 - 500 + 50 + 20 = 570 ps,

which leaves 470 ps inside for the output path and 400 ps, setup included,
for the input path. The same holds from the base's issue register to tile 0.

The skew term covers the base too. The base's issue registers and its
chain-end latches launch into tile 0 as a tile launches into the next, so
the mean clock arrival of those base registers and that of tile 0's
registers may lie at most 20 ps apart, at SS and FF and in func, capture
and shift. In shift the bound holds for tiles 1 and 0 alike, since the base
shifts with them on ``test_clk0``. The project aims at 10 ps at FF in func
and capture, where hold is tightest.

A tree balanced at one corner meets such a bound at the other only if both
of its sides scale alike, because the offset at the other corner is the
difference of the two sides' delays times the difference of their scaling.
Release 1.2 started the base at the root mux and padded it with BUFx2
stages, which scale by 2.0 from FF to SS, against 460 ps of spine and tile
tree, which scale by 1.7. Balanced at SS, it put tile 0 31 ps after the
base at FF. The base now takes its clock from pair mux 0's output, which
equals the root mux's in every mode (Column Floorplan, section 8.2), so the
two sides share all but a leaf, a stage and a tree of small cells each,
some 125 ps at FF. The tree builder balances them at SS. In sign-off run 06
the offset was +1.3 ps at SS and +6.5 ps at FF, so it moved by 5.2 ps
between the corners, against 45 ps in release 1.2. In capture the pair mux
passes the spine, as in func, and in shift ``test_clk0``'s line, so each
mode sees func's offset. ``make flat-timing`` judges it in every run of
both clocks.

For hold, each north and south output holds its bit 40 ps past the edge.
The next tile, whose clock may lag by 20 ps, then sees no change before
20 ps, so its input minimum is 20 ps and tile-input hold is met inside the
tile once. The word register's clock-to-output and port buffer hold the
output 56 ps at FF, so the outputs meet their part without repair. The
base's issue registers must hold tile 0's inputs alike, which the column's
own hold repair sees through the tile's timing model.

An earlier split asked the outputs for 20 ps and the inputs for 0 ps. It
was as safe, but the tile then padded every input path for a change that
can never come that early, and those paths took 92% of its hold buffers
(Sign-off Run 03).

The controls reach the column port through the side strip, so

   O_ctrl = 400 + 40 + 20 = 460 ps.

The column holds its ports from 0 ps, so a tile pin must hold its bit
20 - 10 = 10 ps. Each up chain ends in a lockup latch that opens at the
falling edge, 500 ps in, so ``scan_up_out`` takes 300 ps and ``scan_up_in``
1000 - 300 + 70 = 770 ps. The base's segments into tile 0 end in the same
latch, so every up-chain input comes from a latch. Such an output holds its
bit until the falling edge, and half of that, 250 ps, is asked of it to
cover clock duty and spread. The tile above, whose clock may lag by 20 ps,
then sees no change before 230 ps, which is the ``scan_up_in`` minimum.
The tile budgets are listed below.

.. table::

   ===========================================================  ========  ========
   Ports                                                        Max (ps)  Min (ps)
   ===========================================================  ========  ========
   ``rst_in``, ``in_valid``, ``in_word``, ``scan_down_in``      570       20
   ``rst_out``, ``out_valid``, ``out_word``, ``scan_down_out``  500       -40
   ``scan_up_in``                                               770       230
   ``scan_up_out``                                              300       -250
   ``ctrl_west``, ``ctrl_east``                                 460       -10
   ``scan_en_*``, ``test_mode_*``, flow only                    250       0
   ===========================================================  ========  ========

A negative output minimum is the time that the tile holds the bit after the
edge. ``scan_en_in`` and ``test_mode_in`` are held by case analysis in every
sign-off mode, and their feedthroughs are timed in the flow alone.

3.4 Tile ports in shift and capture
-----------------------------------

In both test modes the word, reset and down-chain ports keep the internal
budgets of func (I = 5000 - 430, O = 5000 - 500). In shift an up-going word
crosses into the next group 1,250 ps after launch, and the 970 ps that the
two tiles and the channel take fit with 280 ps to spare. Down-going paths
have 3,750 ps. The lockup latch opens at 2,500 ps, so ``scan_up_out`` takes
2,000 ps and ``scan_up_in`` 3,070 ps. The latch holds the output bit until
it opens, and 2,000 ps of that is asked in both modes. In shift the tile
above may capture 1,250 ps later, so it sees no change before
2,000 - 1,250 - 20 = 730 ps, and capture takes the same figure. The
controls take the column's 2,000 ps plus the strip and skew. The test-mode
budgets are listed below.

.. table::

   ===========================================================  ==============  ============
   Ports                                                        Shift (ps)      Capture (ps)
   ===========================================================  ==============  ============
   ``rst_in``, ``in_valid``, ``in_word``, ``scan_down_in``      4,570 / 20      4,570 / 20
   ``rst_out``, ``out_valid``, ``out_word``, ``scan_down_out``  4,500 / -40     4,500 / -40
   ``scan_up_in``                                               3,070 / 730     3,070 / 730
   ``scan_up_out``                                              2,000 / -2,000  2,000 / -2,000
   ``ctrl_west``, ``ctrl_east``                                 2,060 / -10     2,060 / -10
   ===========================================================  ==============  ============

3.5 Drivers and loads
---------------------

Tile inputs are driven by the BUFx2 port buffer of the tile or base beside
them, and the clock by a BUFx8 leaf of the column's tree. North and south
outputs drive 3 fF (10 um of channel and the next port buffer), and the
controls 2 fF (5 um of strip and the strip buffer). Column inputs are
driven by a BUFx4 of the neighbouring unit and its clocks by a BUFx8, and
column outputs drive 4 fF (20 um of wire and a port buffer).

3.6 Tile ports at the 1.2 GHz grade
-----------------------------------

At the grade (Specification, section 11) T is 833 ps and the column's core
ports keep their share of it: 374.85 ps for the fetch inputs and credits,
458.15 ps for ``sync_notify``, 374.85 ps for ``sync_ready`` and 333.2 ps for
the controls. The channel, skew and strip terms of section 3.1 do not change
with the clock, so the tile's budgets follow from the same sums.

A word output again takes half the cycle, rounded up, so O = 417 ps, and

   I = T - O + channel + skew = 833 - 417 + 50 + 20 = 486 ps,

which leaves 386 ps inside for the output path and 317 ps, setup included,
for the input path, after the 30 ps of uncertainty. The controls take the
column's 333.2 ps plus the strip and skew, rounded up:
O_ctrl = 333.2 + 40 + 20 = 394 ps.

An up chain's latch opens at the falling edge, 416.5 ps in, and the next
group captures at the rising edge, so the two tiles' paths and the channel
share T/2 = 416.5 ps, against 500 ps at 1.0 GHz. With ``scan_up_out`` at
240 ps and

   ``scan_up_in`` = T - 240 + 50 + 20 = 663 ps,

the latch's output path has 833 - 240 - 416.5 - 30 = 146.5 ps and the input
path 833 - 663 - 30 = 140 ps, after uncertainty. In sign-off run 05 at
1.0 GHz the two paths took 112 and 109 ps (slack +57.9 ps against 170 ps,
and +91.1 ps against 200 ps), so the split leaves them 34 and 31 ps at the
grade. At 1.0 GHz the same layout keeps its margins of release 1.3, since
those budgets do not change.

Every minimum stays as at 1.0 GHz. The lockup latch holds its bit until the
falling edge, 416.5 ps in, so the 250 ps asked of ``scan_up_out`` still
leaves 166 ps for clock duty and spread, and the hold checks of both grades
are the same. The test-mode budgets of section 3.4 do not change, since the
test clocks do not. The grade's tile budgets in func are listed below.

.. table::

   ===========================================================  ========  ========
   Ports                                                        Max (ps)  Min (ps)
   ===========================================================  ========  ========
   ``rst_in``, ``in_valid``, ``in_word``, ``scan_down_in``      486       20
   ``rst_out``, ``out_valid``, ``out_word``, ``scan_down_out``  417       -40
   ``scan_up_in``                                               663       230
   ``scan_up_out``                                              240       -250
   ``ctrl_west``, ``ctrl_east``                                 394       -10
   ``scan_en_*``, ``test_mode_*``, flow only                    209       0
   ===========================================================  ========  ========

Maximum delays are rounded up and the time left inside down. The column's
own budgets at the grade are those of the Specification,
section 11.1, with the scan ports at half the cycle (416.5 ps) and the test
inputs, held in every sign-off mode, at a quarter (208.25 ps).
