==============================================
Sign-off Run 04 and Release 1.2: Hold Cells
==============================================

1. Cause
========

Counted whole, release 1.1 held 11.28% of the tile's cell area and 7.63%
of the column's in hold cells (Hold Count: Release 1.1 Counted Whole). Four
causes were found on the final databases.

- Setup repair after the clock tree ran with the delay cells freed for hold
  repair, and sized 2,350 of the tile's port buffers down to HB1xp67 for
  their area. On routed parasitics fewer than 360 of them carried delay
  that hold needed.
- Hold repair before routing judged the tile's north outputs and the
  column's words into tile 0 on placement parasitics, and padded them more
  than routed timing needs (306 and 549 buffers in sign-off run 03).
- The base's chain outputs into tile 0 had no lockup latch, so the tile's
  ``scan_up_in`` minimum was 0 ps, and 82.8 ps of hold cells sat on the
  tile's worst setup path, from ``scan_up_in`` to the first flop.
- The column's fetch inputs carry the hold cells of their locked 0 ps
  minimum. Placed on the inputs, they lay also on the long paths into the
  credit counters, and the column's setup at SS fell to +23.6 ps.

2. Fix
======

.. table::

   ====================================  ==============================================================
   Cause                                 Change
   ====================================  ==============================================================
   delay cells sized by setup repair     the delay cells are freed for hold repair alone, after setup
                                         repair (``flow/common/cts_repair.tcl``,
                                         ``flow/column/cts_repair.tcl``)
   hold buffers that routing does not    a trim on the routed database removes each hold buffer whose
   need                                  endpoints keep the margin and a 4 ps guard without it, in
                                         every corner and mode on extracted wires, and routes the
                                         merged nets again (``flow/common/hold_trim.tcl``); the
                                         column's last hold repair then pads only the ends that miss
                                         its margin
   no lockup latch at the base's chain   a DLLx1 ends each base segment into tile 0
   outputs                               (``flow/column/scan_stitch.tcl``, ``[[allow]]`` in
                                         ``signoff/column.toml``); the tile's ``scan_up_in`` minimum
                                         rises to 230 ps in func and 730 ps in shift and capture
                                         (Budgets and Sizes, sections 3.3 and 3.4)
   fetch hold cells on long paths        hold repair after the tree keeps 50 ps of setup slack, so
                                         the cells go on the short branches
   ====================================  ==============================================================

The setup margin was chosen over repair at the endpoints, which the repair
offers no option for, because it leaves the choice of branch to the
repair's own timing and needs no list of paths.

Two more changes were needed on the way. Without the delay cells, setup
repair after the tree in the column met its aim by sizing and then
inserted 5,092 buffers for another 0.014 ps, which took the column's cell
area up 7.6% and its wire length up 21%, so that repair now only sizes. In
the tile, setup repair at placement took the scan port buffers of
``scan_up_in`` away once the new minimum left their paths enough hold,
which the sign-off's port buffer check failed, so the stitch script keeps
the scan port buffers from repair. The column's last repair keeps 10 ps of
hold, as the tile's does, after a trial at 5 ps read +2.0 ps at sign-off.
No RTL changed.

3. Sign-off Run 04
==================

``make signoff`` ran on a fresh clone of commit 055deab with an empty build
folder. Both tile configurations passed. Both column configurations failed
the record check alone: the column now has 9,184 excepted endpoints
against the 9,170 recorded, and every other check passed. The recorded
figures were taken from short sign-off runs on the working build, which
did not run the exceptions check. The count was corrected in
``runs/signoff.csv`` (commit 922e25e, which changes that file alone), the
clone was brought to that commit, and the remaining steps of ``make
signoff`` ran in the same build: both column configurations, ``make
handoff``, ``make check-floorplan-final`` and ``make checks``. Nothing was
rebuilt, since no input of the layout changed.

.. code-block:: text

   SIGNOFF PASS tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS column-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO logs of the same build give the trim's work. In the tile it
removed 30 of 229 hold buffers (29 before ``out_word``, one before
``out_valid``) with hold unchanged at 12.6 ps (slow) and 9.3 ps (fast). In
the column it removed 2 of 2,828, and the last repair then added 548 at
the ends that missed 10 ps.

.. code-block:: text

   hold_trim: 30 of 229 hold buffers removed, 30 nets to route again
   hold_trim:     29 removed before out_word
   hold_trim: 2 of 2828 hold buffers removed, 2 nets to route again
   eco: 548 cells added, 1116 nets routed again

4. Hold Cells
=============

``make hold-buffers`` accounted for every hold buffer of both final
layouts, and its totals equal the cell check's. The table below gives
release 1.1 (sign-off run 03) against release 1.2, by path group. Delay
cells under other names are not traced to a group, and stand in a row of
their own.

.. table::

   ======  ===============================  ==============  ==============  ======================
   Level   Group                            Rel. 1.1        Rel. 1.2        Without, rel. 1.2 (FF)
   ======  ===============================  ==============  ==============  ======================
   tile    word inputs                      105             7               +8.2 ps, 0 fail
   tile    word outputs                     306             96              +24.0 ps, 0 fail
   tile    scan segments                    95              94              +4.9 ps, 2 fail
   tile    test controls                    1               2               untimed
   tile    inserted by hold repair          507             199
   tile    delay cells under other names    2,350           938
   tile    total, share of cell area        2,857, 11.28%   1,137, 4.73%
   column  fetch and sync inputs            1,995           1,665           -36.2 ps, 1,611 fail
   column  scan segments                    1,445           746             +4.4 ps, 142 fail
   column  word paths, base to tile 0       549             878             -2.6 ps, 591 fail
   column  channels                         176             25              +3.9 ps, 1 fail
   column  APB inputs                       60              57              -24.1 ps, 56 fail
   column  credit and APB outputs           66              0
   column  base logic                       13              2               -0.9 ps, 2 fail
   column  test controls                    0               1               untimed
   column  inserted by hold repair          4,304           3,374
   column  delay cells under other names    811             17
   column  total, share of cell area        5,115, 7.63%    3,391, 5.32%
   ======  ===============================  ==============  ==============  ======================

"Without" is the group's median slack less the delay of its buffers, each
buffer at its worst sink and mode, and the number of buffers whose sink
would then fail. The column with its eight tiles holds 12,487 hold cells
(806.7 um2, 4.89% of 16,497.3 um2), against 27,971 (1,693.8 um2, 10.30%) in
release 1.1.

The tile's 938 delay cells under other names are input and output port
buffers that hold repair sized up to HB1xp67 and HB2xp67 as its cheapest
fix, so they count as hold cells. ``make delay-cells`` swapped each for a
BUFx2 on the views' parasitics: worst hold then fell from +11.7 to -1.4 ps
at SS (10 cells miss) and from +8.6 to +1.6 ps at FF, and 334 (SS) and 445
(FF) keep under 10 ps. About half of them therefore take area that hold
does not need, and the trim does not size them back.

The column's words from the base into tile 0 did not follow the tile's
north outputs. Their 878 buffers all end at tile 0's ``in_word`` and
``in_valid`` pins, 659 of them in the channel below the tile. Against the tile's timing model of this layout, whose word
inputs hold only 7 buffers inside, 591 of the 878 would fail without their
buffer, so the trim kept them. In sign-off run 03 the same group met hold
without its buffers by a median 11.3 ps, through the model of that tile.

The tiles' registers are now clocked 28 to 37 ps after the base's at FF,
against 12 to 20 ps in sign-off run 03 (``make flat-timing``: base 233.5 ps,
tiles 261.8 to 270.0 ps), and hold at tile 0's word inputs must cover that
difference.

5. Worst Paths
==============

``make worst-paths`` read the worst paths of each level on the hand-off
views, and each worst slack lies within 4.5 ps of the sign-off's. The worst
of each level are listed below.

.. table::

   ======  =====  ============  ========  ================================================  ================================
   Level   Check  Mode, corner  Slack     Path                                              Limit
   ======  =====  ============  ========  ================================================  ================================
   tile    setup  func, SS      +57.7 ps  ``scan_up_lockup_0/Q`` to ``scan_up_out[0]``      ``chain_out`` budget, 300 ps
   tile    hold   func, FF      +8.6 ps   ``in_word[603]`` to ``word[603]``                 ``word_in`` budget, 20 ps
   column  setup  func, SS      +58.7 ps  ``fetch_valid[17]`` to ``credits[2]``, 7 stages   ``fetch_in`` budget, two hold
                                                                                            cells of 99.7 ps on the path
   column  hold   capture, FF   +9.9 ps   ``request[6]`` to ``inject_held[6]``              clock arrival
   ======  =====  ============  ========  ================================================  ================================

The tile's worst setup path is no longer ``scan_up_in``: the latch that
ends each up segment now bounds it against the 300 ps output budget. The
column's worst setup path is still a fetch input into a credit counter, and
still carries two hold cells, which the last repair after routing placed
with no setup margin. It has 58.7 ps to spare, against 23.6 ps in sign-off
run 03. The sign-off's worst column hold, +6.1 ps at FF in capture, ends at
tile 0's pins through the tile's model, which the views' analysis does not
read as a path to a register.

6. Figures
==========

The release runs gave the figures below, equal to those of the sign-off
runs of the same build.

.. table::

   ====================================  ==============  ==============  ==============  ==============
   Figure                                tile-func       tile-shift      column-func     column-shift
   ====================================  ==============  ==============  ==============  ==============
   setup slack func, SS (ps)             +57.9           +57.9           +62.7           +62.7
   hold slack func, SS / FF (ps)         +10.7 / +7.8    +10.7 / +7.8    +25.5 / +7.2    +25.5 / +7.2
   setup slack shift, SS (ps)            +142.8          +142.8          +404.2          +404.2
   hold slack shift, SS / FF (ps)        +10.7 / +7.8    +10.7 / +7.8    +16.0 / +8.4    +16.0 / +8.4
   hold slack capture, FF (ps)           +7.8            +7.8            +6.1            +6.1
   power (mW)                            7.898           2.446           81.694          24.760
   static IR drop (% of supply)          0.270           0.075           1.406           0.447
   die area (um2)                        2,696.7         2,696.7         35,888.3        35,888.3
   cell area (um2)                       1,505.7         1,505.7         4,452.0         4,452.0
   hold cells (% of cell area)           4.73            4.73            5.32            5.32
   instructions per cycle                20.000          20.000          20.000          20.000
   ====================================  ==============  ==============  ==============  ==============

Against release 1.1, setup at SS rose by 25.9 ps in the tile and 39.1 ps
in the column. Hold at FF rose by 0.7 ps in the tile and fell by 3.3 ps in
the column, where the last repair now pads only the ends that miss 10 ps.
The tile's utilization at the final database is 58.5%, within the budget
document's 57% to 59%, so the outline stands. Flat timing passed in every
mode at SS and FF: between registers setup +132.3 ps (SS) and hold +5.8 ps
(FF), 136 of 136 scan crossings timed and 48 of 48 across the stagger,
crossing hold +112.8 ps (SS) and +61.8 ps (FF), inter-tile skew 8.5 ps
(SS) and 8.2 ps (FF). The model is at most 4.2 ps optimistic at a
register. The chains hold 3,200 to 3,217 flops, 0.53% apart, and the shift
simulation passed (9,667 cycles, no mismatch).

7. Release Runs and Hand-off
============================

The release bars of the four configurations were run with ``signoff run
... --release`` on the same build, each into its own folder under
``build/release``, beside that build's checks.

.. code-block:: text

   SIGNOFF PASS tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS column-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` in the same build wrote 36 files, 18 for each level, into
``build/handoff`` with ``build/handoff/MANIFEST``, at commit 922e25e with no
local change. The worst static drop of each rail is listed below.

.. table::

   ======  =====  ============  ============  ===========  ============
   Level   Mode   VDD drop      VSS drop      Limit        Run
   ======  =====  ============  ============  ===========  ============
   tile    func   0.270%        0.270%        0.5%         tile-func
   tile    shift  0.075%        0.073%        0.5%         tile-shift
   column  func   1.406%        1.334%        1.9%         column-func
   column  shift  0.447%        0.415%        1.9%         column-shift
   ======  =====  ============  ============  ===========  ============

Release 1.2 is commit 922e25e and supersedes release 1.1.

8. Failed or Not Run
====================

- The first clean build of this work, at commit 9c3b413, was stopped after
  its tile runs had passed, when the column's setup repair was found to
  insert 5,092 buffers (section 2).
- The column's first runs in sign-off run 04 failed the record check on the
  excepted endpoint count alone (section 3).
- Flat timing on the working build was stopped twice, once because two
  runs shared its folder; the clean build's run is the one reported.
- ``make delay-cells`` on the column of this release found none of its 17
  delay cells under other names needed, and at most 3 keeping under 10 ps
  as a BUFx2 (FF).
- The tile's delay cells sized by hold repair are not sized back where
  routed timing leaves them spare, and the trim judges the column's words
  into tile 0 through the tile's model, not flat.
- Power and IR drop are static, the scan simulation has no delays, and no
  test patterns were generated.

9. CI
=====

``.ci/run`` passed on a fresh clone of commit c522e4e, with an empty HOME,
in 5 min 16 s.

After the release, the column's ECO script was changed to take the router's
own option of its hold repair from ``tools/column_eco.tcl`` (commits 408bcb2
and dbf8d47), so that the script keeps to OpenROAD's options. The column
rebuilt from its routed database with that change gave a final DEF
identical to sign-off run 04's (SHA-256 ebb8a457...), so release 1.2's
layout stands. ``.ci/run`` passed again on a fresh clone of commit dbf8d47, in 5 min 11 s.
