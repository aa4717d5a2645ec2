==============================================
Sign-off Run 05 and Release 1.3: Base Clock
==============================================

1. Cause and Fix
================

Release 1.2 started the base's core tree at the root mux, and the tree
builder padded it with BUFx2 stages until it met the spine and the tile's
insertion delay at SS. The padding scaled by 2.00 from FF to SS and the
spine with the tile's tree by 1.72, so tile 0's registers were clocked
13 ps before the base's at SS and 31 ps after them at FF, and hold repair
paid for the difference with 878 buffers on the words into tile 0. In shift
the base took ``test_clk0`` by the spine and tiles 0 and 1 by their test
clock line, which added 40 ps at SS. Column Run 12 gives the runs that led
to the fix and why the FF offset grew from run 03 to run 04.

The base's core tree now hangs from pair mux 0, whose output equals the
root mux's clock in every mode, through a BUFx16f leaf and, once the tree
is built, a BUFx16f stage. Each pair mux drives its two tile leaves through
a BUFx2. The base and tiles 0 and 1 thus share their clock down to pair
mux 0 in func, capture and shift, and both sides below it are a leaf and a
tree of small stages (Column Floorplan, section 8.2; Budgets and Sizes,
section 3.3). The change was reviewed against the requirements and the
changed plan before it was built (Design Review, section 4).

Two more changes followed from it. Hold repair after the tree padded 1,305
control outputs of the lower tiles, whose leaf nets the router lengthens
only later, and the removal refused every such buffer, because it drives a
strip's held port buffer. The trim after routing now takes such a buffer
out itself. The last hold repair keeps 70 ps of setup slack instead of
none, and sizing then works on paths below 60 ps, so that no hold cell
lands on the column's worst setup path. No RTL changed, and nothing under
``tb/`` changed.

2. The Offset Check and its Bad Input
=====================================

``make flat-timing`` now finds the base registers that launch into tile 0
(821 flip-flops and the eight chain-end latches, 829 in all, as each flat
log of run 05 prints), prints their mean clock arrival, tile 0's and the
offset, with the base's mean over all its registers, and judges the offset
against the budget's 20 ps, and against 10 ps at FF in func and capture. In
shift it judges tile 1 as well. Run on release 1.2's final views, the check
failed as it must:

.. code-block:: text

   PASS  slow func clock offset of gen_tile[0].u_tile from the base's launching registers -12.9 ps (453.8 against 466.6 ps), at most 20.0 ps
   PASS  slow capture clock offset of gen_tile[0].u_tile from the base's launching registers -12.1 ps (492.4 against 504.4 ps), at most 20.0 ps
   MISS  slow shift clock offset of gen_tile[0].u_tile from the base's launching registers +26.7 ps (531.1 against 504.4 ps), over 20.0 ps
   MISS  slow shift clock offset of gen_tile[1].u_tile from the base's launching registers +25.0 ps (529.4 against 504.4 ps), over 20.0 ps
   MISS  fast func clock offset of gen_tile[0].u_tile from the base's launching registers +32.4 ps (264.3 against 231.9 ps), over 10.0 ps
   MISS  fast capture clock offset of gen_tile[0].u_tile from the base's launching registers +32.9 ps (284.3 against 251.4 ps), over 10.0 ps
   MISS  fast shift clock offset of gen_tile[0].u_tile from the base's launching registers +32.6 ps (284.1 against 251.4 ps), over 20.0 ps
   MISS  fast shift clock offset of gen_tile[1].u_tile from the base's launching registers +30.6 ps (282.1 against 251.4 ps), over 20.0 ps

The bad case ``flat_offset`` of ``make flat-timing-test`` fails the same
way on a small column whose base register is clocked late.

3. Offsets
==========

Tile 0's mean register arrival less that of the base's launching
registers, from ``make flat-timing`` on the final netlists, is listed
below.

.. table::

   =======  ===================  ===================  ===================  ===================
   Mode     Release 1.2, SS      Release 1.2, FF      Release 1.3, SS      Release 1.3, FF
   =======  ===================  ===================  ===================  ===================
   func     -12.9 ps             +32.4 ps             -6.7 ps              +5.8 ps
   capture  -12.1 ps             +32.9 ps             -6.7 ps              +5.8 ps
   shift    +26.7 ps (tile 1:    +32.6 ps (tile 1:    -6.7 ps (tile 1:     +5.8 ps (tile 1:
            +25.0 ps)            +30.6 ps)            -8.9 ps)             +3.6 ps)
   =======  ===================  ===================  ===================  ===================

The offset now moves by 12.5 ps between the corners, against 45 ps, and
equals in every mode. The base's mean over all its registers is 500.8 ps
at SS and 283.2 ps at FF in func, and the launching registers 492.8 and
274.7 ps. The inter-tile skew rose to 16.3 ps at SS and 9.2 ps at FF,
against 8.5 and 8.2 ps, because pair mux 0 also drives the base's leaf and
tiles 0 and 1 arrive up to 8 ps after tiles 2 to 7 at SS.

The spine report of the flow gives the same picture at the clock tree
stage, on placement parasitics, from each tile pin's arrival and the
tile's insertion delay read from its views (94.1 ps at SS, 56.8 ps at FF).

4. Hold Cells
=============

``make hold-buffers`` accounted for every hold buffer of the final column,
on the working build whose final DEF equals sign-off run 05's byte for
byte, and its totals equal the cell check's of run 05.
The table below gives release 1.2 against release 1.3, by path group. The
tile did not change.

.. table::

   ===============================  ==============  ==============  ======================
   Group                            Rel. 1.2        Rel. 1.3        Without, rel. 1.3 (FF)
   ===============================  ==============  ==============  ======================
   fetch and sync inputs            1,665           1,741           -42.9 ps, 1,694 fail
   scan segments                    746             836             +2.2 ps, 284 fail
   word paths, base to tile 0       878             0
   channels                         25              123             -37.9 ps, 114 fail
   APB inputs                       57              57              -23.9 ps, 56 fail
   credit and APB outputs           0               51              +13.0 ps, 0 fail
   base logic                       2               7               -43.9 ps, 6 fail
   test controls                    1               0
   inserted by hold repair          3,374           2,815
   delay cells under other names    17              208
   total, share of cell area        3,391, 5.32%    3,023, 5.44%
   ===============================  ==============  ==============  ======================

"Without" is the group's median slack less the delay of its buffers, each
buffer at its worst sink and mode, and the number of buffers whose sink
would then fail. The words into tile 0 need no hold buffer now (at most
150 asked). The channels group holds the paths from the APB and handshake
registers into the core in shift and capture, where both take
``test_clk0``: the APB tree's BUFx2 row, matched at SS, leaves its
registers early at FF against the core's tree (Design Review, finding
K-3), and 114 of its 123 buffers are needed. The 208 delay cells under
other names are input port buffers that hold repair sized up to HB1xp67
and HB2xp67. The column with its eight tiles holds 12,119 hold cells
(810.1 um2, 4.92% of 16,457.5 um2), against 12,487 (4.89%)
in release 1.2.

The trim after routing removed 1,305 of 3,759 hold buffers, all before
``ctrl_west`` (678) and ``ctrl_east`` (627), and the last repair then added
361 at the ends that missed 10 ps.

.. code-block:: text

   hold_trim: 1305 of 3759 hold buffers removed, 1303 nets to route again
   hold_trim:   2454 kept, slack needed
   hold_trim:    678 removed before ctrl_west
   hold_trim:    627 removed before ctrl_east
   [INFO RSZ-0032] Inserted 361 hold buffers.

5. Timing Models at their Ports
===============================

The tile's model against flat timing
------------------------------------

``make flat-timing`` times the column six times with the tile's netlist
and six times with its model, and compares the slack through every tile
pin and at every column port (sign-off run 05). The port budgets in the flat runs were
counted from the mean over all registers, the tiles' included, while the
model runs saw the base's registers alone, so the control outputs differed
by about +20 ps at FF and -10 ps at SS by construction. Both views now
count from the same base register, which the comparison checks (they
agree within 1 ps in arrival). The largest differences, model less flat,
are listed below.

.. table::

   =====================  ==================  ==================  ======================================
   Group                  SS                  FF                  Model most optimistic
   =====================  ==================  ==================  ======================================
   fetch, sync, credit,   0.0                 0.0                 none
   APB, scan ports
   control outputs        setup -2.7,         setup -1.0,         +2.4 ps SS, +0.9 ps FF (hold at
                          hold +2.4           hold +0.9           ``ctrl_east[3377]``)
   tile pins to           setup -27.8 to      setup -8.7 to       +4.2 ps SS, +3.7 ps FF
   registers              -18.0, hold -12.4   -14.6, hold -6.7    (``gen_tile[7]`` ``scan_down_in``)
   =====================  ==================  ==================  ======================================

Nowhere is the model more than 4.2 ps optimistic. The differences over
5 ps all have the model pessimistic, and come from two causes, read from
the paths of both views on release 1.2's views (the same structure inside
the tile). At ``scan_down_in`` of tile 7 the path runs from the lockup
latch to a flip-flop of the same tile, whose launch and capture share the
tile's clock branch. Flat timing removes the pessimism of that whole
shared branch (67.3 ps at SS, 37.5 ps at FF), the model only up to the
tile's clock pin (54.8 and 30.6 ps). At the word pins of tiles 0 and 3 the
tables give the vertex slack, which with that removal on stands 34 to 42 ps
above the worst path through the pin in the flat view. The worst paths
through ``gen_tile[0].u_tile/in_valid[19]`` differ by -1.4 ps at SS and
-0.4 ps at FF between the views. The pin ``gen_tile[3].u_tile/out_valid[17]``
was not read by path, and the same cause is assumed.

The column's Liberty against its netlist
----------------------------------------

``make column-model`` times the column's Liberty as the only cell under a
top netlist, and the column's final netlist and SPEF with the tile's
Liberty, with the same constraints in both, at SS and FF. On release 1.2's
handed-off files every output was optimistic by 5% of its delay, up to
36.4 ps at SS (``ctrl_west[1172]``) and 19.7 ps at FF, because the
model's delay arcs were nominal while its check arcs carried the column's
OCV. The views step now scales the delay arcs by the column's derates
(1.05 late, 0.95 early), and on release 1.3's views the check passed:

.. table::

   ===============================  =====  ========  =======  ========  =======
   Ports                            Count  SS setup  SS hold  FF setup  FF hold
   ===============================  =====  ========  =======  ========  =======
   ``fetch_valid``, ``fetch_word``  820    +0.0      +2.4     +0.0      +1.6
   ``sync_notify``                  1      -0.0      +0.8     +0.0      +0.4
   ``sync_ready``                   1      +0.5      -0.0     +0.2      -0.1
   ``fetch_credit``                 20     +0.7      +0.1     +0.4      -0.0
   ``ctrl_west``, ``ctrl_east``     7680   +0.7      +0.1     +0.1      +0.1
   APB inputs, ``presetn``          46     +0.1      +0.7     +0.0      +0.3
   APB outputs                      34     +0.3      +0.2     +0.1      +0.0
   ===============================  =====  ========  =======  ========  =======

The figures are the model's slack less the netlist's, the most optimistic
port of each group. The bad case, one ``fetch_word`` pin's setup tables
20 ps lower in a copy of the fast Liberty, fails as expected.

6. Worst Paths
==============

The worst paths of each level, read from the sign-off reports of sign-off
run 05, are listed below. The tile is that of sign-off run 04.

.. table::

   ======  =====  ============  ========  ================================================  ================================
   Level   Check  Mode, corner  Slack     Path                                              Limit
   ======  =====  ============  ========  ================================================  ================================
   tile    setup  func, SS      +57.9 ps  ``scan_up_lockup_0`` to ``scan_up_out[0]``        ``chain_out`` budget, 300 ps
   tile    hold   func, FF      +7.8 ps   ``in_word[603]`` to ``word[603]``                 ``word_in`` budget, 20 ps
   column  setup  func, SS      +61.5 ps  ``fetch_valid[4]`` to ``credits[2]`` of channel   ``fetch_in`` budget, two hold
                                          4, 7 stages                                       cells of 59.8 ps on the path
   column  hold   capture, FF   +8.8 ps   ``fetch_valid[3]`` to ``credits[2]`` of channel   ``fetch_in`` minimum, 0 ps
                                          3
   ======  =====  ============  ========  ================================================  ================================

The column's worst setup path still carries two hold cells: ``hold13561``
(BUFx2, 30.9 ps) at the input, from the last repair after routing, and
``hold10635`` (HB1xp67, 28.9 ps) at the counter's input, from the repair
after the tree, against two cells of 99.7 ps in release 1.2. The last
repair keeps 70 ps of setup slack in its own timing, which read +73.6 ps
for this layout. The sign-off, which picks its register near the mean in
each corner's session alone, reads +61.5 ps. The two readings were not
traced to their cause. So the margin kept the setup target, +50 ps, but did not keep
every hold cell off this path.

7. Figures
==========

The sign-off runs of sign-off run 05 gave the figures below. The release
runs gave the same.

.. table::

   ====================================  ==============  ==============  ==============  ==============
   Figure                                tile-func       tile-shift      column-func     column-shift
   ====================================  ==============  ==============  ==============  ==============
   setup slack func, SS (ps)             +57.9           +57.9           +61.5           +61.5
   hold slack func, SS / FF (ps)         +10.7 / +7.8    +10.7 / +7.8    +24.2 / +9.2    +24.2 / +9.2
   setup slack shift, SS (ps)            +142.8          +142.8          +309.5          +309.5
   hold slack shift, SS / FF (ps)        +10.7 / +7.8    +10.7 / +7.8    +24.2 / +9.2    +24.2 / +9.2
   hold slack capture, SS / FF (ps)      +10.7 / +7.8    +10.7 / +7.8    +20.4 / +8.8    +20.4 / +8.8
   power (mW)                            7.897           2.446           81.134          24.644
   static IR drop (% of supply)          0.270           0.075           1.413           0.431
   die area (um2)                        2,696.7         2,696.7         35,888.3        35,888.3
   cell area (um2)                       1,505.7         1,505.7         4,412.2         4,412.2
   hold cells (% of cell area)           4.73            4.73            5.44            5.44
   instructions per cycle                20.000          20.000          20.000          20.000
   ====================================  ==============  ==============  ==============  ==============

Every target stands: setup at SS +57.9 ps (tile) and +61.5 ps (column),
flat setup between registers +122.2 ps at SS, hold clean in every mode,
hold cells under 8% at both levels, both die-area goals, the tile's
utilization of 58.5%, IR drop in both modes, chains of 3,200 to 3,217
flops (0.53% apart) with the shift simulation passing (9,667 cycles, no
mismatch), channels, keep-outs, SLVT (0.60% of the column's cells),
throughput and 10 cycles from queue head to tile 7. Flat timing passed in
every mode with 136 of 136 scan crossings timed, 48 of 48 across the
stagger, crossing hold +120.3 ps at SS and +60.0 ps at FF.

8. Sign-off Run 05, Release Runs and Hand-off
=============================================

``make signoff COLUMN_THREADS=8`` ran on a fresh clone of commit e81b8ac
with an empty build folder, the column at the thread count of the working
build whose full runs wrote ``runs/signoff.csv``. Its final column DEF
equals the working build's byte for byte (SHA-256 1ac71839...), and the
record check passed in all four configurations.

.. code-block:: text

   SIGNOFF PASS tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS column-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote 36 files at e81b8ac, and ``make
check-floorplan-final`` and every project check passed: cells (tile 4.73%,
column 5.44% hold cells), keep-outs, channels, chains, the scan shift
simulation, flat timing in all twelve sessions, the column model and the
IR maps. The release bars were then run with ``signoff run ...
--release`` on the same build, each into its own folder under
``build/release``, the tile's while the column's plain runs were going.

.. code-block:: text

   SIGNOFF PASS tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS column-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3 is commit e81b8ac and supersedes release 1.2.

9. Failed or Not Run
====================

- ``make signoff`` on the fresh clone ran without a stop through the four
  sign-off configurations, ``make handoff``, ``make check-floorplan-final``
  and the checks up to the scan shift simulation, and was then cut off by
  a break of the working session while flat timing ran. ``make
  flat-timing``, ``make column-model`` and ``make ir-maps``, the checks it
  had left, were run by hand in the same build. So the run was not one
  uninterrupted ``make signoff``.
- Column Run 12 lists the eight trials on the way to this layout. Run 4
  stopped in the trim, and runs 2, 3, 5 and 7 missed an offset or the
  setup margin.
- A short sign-off run of run 8 first read run 7's DEF, which the flow was
  rewriting at the time, and reported +39.5 ps of setup. Run again on the
  finished layout, it read +61.5 ps.
- The working build's full sign-off runs that wrote ``runs/signoff.csv``
  (column in func and shift, with ``--record``) failed the ``levels`` check
  alone, because that build's tile sign-off folder held an older run. Every
  other check passed, and the clean build's runs are the ones reported.
- The path behind the model's -27.8 ps at
  ``gen_tile[3].u_tile/out_valid[17]`` was not read (section 5).
- ``make delay-cells`` was not run again, since the tile did not change.
- The column's Liberty is compared in func at one driving cell and one
  output load, and the tile's model at its pins by vertex slack.
- Power and IR drop are static, the scan simulation has no delays, and no
  test patterns were generated.

10. CI
======

``.ci/run`` passed on a fresh clone of commit 78f125f, with an empty HOME,
in 5 min 29 s, with every bad case failing as expected, the new
``flat_offset`` among them, and again on a fresh clone of commit 1b32d43 in 4 min 29 s. The commits after the release commit change documents, the run record and the tools list alone.
