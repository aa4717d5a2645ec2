==========================================================
Sign-off Run 03: Word Budget Split and Tile Outline
==========================================================

1. Cause
========

The hold-buffer account of sign-off run 02 put 1,045 of the tile's 1,140
hold buffers (91.9%) on the paths from ``in_word``, ``in_valid``, ``rst_in``
and ``scan_down_in`` to the word registers. Their median slack less the
buffers' delay was -7.2 ps at FF, so the repair needed them for the 0 ps
input minimum of the tile's constraints. In the column, flat timing at FF
showed at least +54.2 ps of hold at every tile-to-tile ``in_word`` pin,
because the word register's clock-to-output and port buffer of the tile
below hold its output 56 ps past the edge, against the 20 ps that the
budget asked of it. The buffers padded each input for a change that the
neighbour can never make that early, so the group came from the split of
the inter-tile hold budget between outputs and inputs, not from a short
path.

.. code-block:: text

   word inputs    1045   69.15    4.46     91.9       19.5      26.0        -7.2        967   ...  budget 1045
   OUT func out_word 36.0 ps hold slack at FF against the -20 ps minimum (out_word[110])

2. Fix
======

The budget now asks each north and south output to hold its bit 40 ps past
the edge and gives each word input a minimum of 20 ps, which still allows
for the 20 ps inter-tile skew (Budgets and Sizes, section Tile ports in
func). ``constraints/tile.sdc`` and the port limits in ``signoff/tile.toml``
carry the new split in all three modes. The base's issue registers drive
tile 0 under the same rule, and the column's own hold repair meets it
through the tile's timing model. No RTL changed.

With the same outline of 74.52 x 37.26 um the rebuilt tile passed timing,
but its final utilization fell to 56.6%, outside the 57% to 59% that the
outline is held to:

.. code-block:: text

   MISS  utilization 56.6% (1515.1 of 2676.6 um2), not within 1.0 of 58.0%

The outline was derived again from the final cells and taps, as Budgets
and Sizes (section Outline) prescribes: 1,515 um2 at 58% and 2:1 gives
73.65 x 36.83 um, rounded to 136 rows, 73.44 x 36.72 um. Every edge still
holds its pins (1,412 north and south sites for 840 pins, 979 west and 706
east for 480). The column's outline follows from the tile's, so its
channels became 24 rows (6.48 um) for the same tile pitch of 160 rows, and
the column is 83.808 x 428.22 um. Both die-area goals pass with more room
than before.

.. code-block:: text

   PASS  outline 73.44 x 36.72 um, 2:1
   PASS  utilization 57.7% (1498.1 of 2596.7 um2) at placement, below 59.0%
   PASS  utilization 58.3% (1515.0 of 2596.7 um2), within 1.0 of 58.0%

3. Results
==========

Both levels were rebuilt from RTL in the working build. There the tile's
two sign-off runs and the column's shift run passed, and the column's func
run failed only its record check, which still held the figures of release
1.0. Section 7 repeats all four on a fresh clone. The figures before are
those of release 1.0 (commit e2adc6f), and the figures after are those of
this run.

.. table::

   ==========================================  =================  =================
   Figure                                      Before (rel. 1.0)  After (this run)
   ==========================================  =================  =================
   tile outline (um)                           74.52 x 37.26      73.44 x 36.72
   tile ``die_area_um2`` goal, at most 2,800   2,776.6            2,696.7
   tile utilization, final                     58.4%              58.3%
   tile cells, final                           11,350             10,695
   tile cell area (um2)                        1,549.7            1,501.0
   tile hold buffers                           1,140, 4.86%       507, 2.13%
   tile setup at SS, func (ps)                 +33.4              +32.0
   tile hold at SS / FF (ps)                   +30.4 / +7.7       +7.5 / +7.1
   tile setup at SS, shift (ps)                +180.3             +102.3
   tile power func / shift (mW)                7.942 / 2.484      7.757 / 2.388
   tile IR drop func / shift                   0.276% / 0.086%    0.266% / 0.077%
   column outline (um)                         84.888 x 428.76    83.808 x 428.22
   column ``die_area_um2`` goal, at most       36,396.6           35,888.3
   36,400
   column cells, final (tiles aside)           33,043             29,560
   column cell area (um2)                      4,683.9            4,443.2
   column hold buffers                         3,906, 5.65%       4,304, 6.55%
   hold buffers, column and eight tiles        13,026             8,360
   hold-buffer area, column and eight tiles    866.5 um2          547.1 um2
   column setup at SS, func (ps)               +70.5              +23.6
   column hold at SS / FF, func (ps)           +35.2 / +8.4       +34.5 / +9.4
   column setup at SS, shift (ps)              +409.4             +393.4
   column hold at SS / FF, shift (ps)          +35.2 / +11.1      +32.4 / +9.4
   column clock latency (ps)                   489.1              502.8
   column port-register skew, worst (ps)       17.0               23.0 (tclk0, FF)
   column power func / shift (mW)              82.98 / 25.30      79.96 / 23.98
   column IR drop func / shift                 1.400% / 0.439%    1.411% / 0.443%
   excepted endpoints, column                  9,400              9,170
   ==========================================  =================  =================

The tile's hold margins at SS fell from +30.4 to +7.5 ps, because the word
inputs now sit at the repair's margin at both corners, where before the
buffers that FF needed left SS with room. Its shift setup margin is set by
``rst_out``, whose port buffer and one HB cell now hold the bit 40 ps at FF
and cost 77.5 ps at SS. The column's func setup margin fell from +70.5 to
+23.6 ps. Its worst path is the same kind as before, ``fetch_valid[12]`` to
the channel's credit counter through eight stages and 108.9 ps of hold
cells, on a register clocked 80 ps before the mean arrival at SS. After
the clock tree, the earlier layout had a -126.6 ps path into an issue
register, and its repair inserted 5,174 buffers and resized 10,856 cells,
which left room on every path. This layout had no setup miss there, so its
repair changed nothing, and the column has 3,483 fewer cells and a smaller
margin. Its mean clock arrival rose by 14 ps at SS, which counts
against the fetch inputs too. Both margins are met, and no limit moved.

4. Hold Buffers
===============

``make hold-buffers`` accounted for every hold buffer of both final
layouts, and its totals equal the cell check's. The medians are at FF, each
buffer at its worst sink and mode. The release 1.0 account below was made
again on that layout, the 447 buffers of its last ECO included.

.. table::

   ======  =========================  ===========  ===========  ==================  =================
   Level   Group                      Rel. 1.0     This run     Without, this run   Cause
   ======  =========================  ===========  ===========  ==================  =================
   tile    word inputs                1,045        105          +3.9 ps, 0 fail     ``word_in`` 20 ps
   tile    word outputs               0            306          +25.3 ps, 0 fail    ``word_out`` -40 ps
   tile    scan segments              94           95           +5.8 ps, 7 fail     derate
   tile    test controls              1            1            untimed             none
   tile    total                      1,140        507          4.86% to 2.13%
   column  fetch and sync inputs      2,056        1,995        -35.1 ps, 1,932     ``fetch_in`` 0 ps
   column  scan segments              1,542        1,445        +6.1 ps, 208 fail   derate
   column  word paths, base to tile   50           549          +11.3 ps, 0 fail    tile model
   column  channels                   141          176          -13.1 ps, 121 fail  derate
   column  credit and APB outputs     45           66           +38.6 ps, 0 fail    budget
   column  APB inputs                 57           60           -21.2 ps, 59 fail   ``apb_in`` 0 ps
   column  base logic                 15           13           -5.1 ps, 7 fail     derate
   column  total                      3,906        4,304        5.65% to 6.55%
   ======  =========================  ===========  ===========  ==================  =================

"Without" is the group's median slack less the delay of its buffers, and
the number of buffers whose sink would then fail. In the eight tiles and
the column together the hold buffers fell from 13,026 to 8,360 and their
area from 866.5 to 547.1 um2.

The word inputs no longer dominate the tile. The 105 left sit on inputs at
the repair's margin at SS and FF. Part of the inter-tile budget moved to
the outputs, and the repair before routing then put 306 buffers on the
north outputs, which the final layout no longer needs: without them the
median output holds 25 ps over its 40 ps, and none would fail. The repair
judges these paths on placement and global-route parasitics, which read
them shorter than the extraction after routing. The same holds for the
column's 549 buffers between the base's issue registers and tile 0, which
now meet the tile's 20 ps input through its model. A run that repaired
hold at the clock tree with no margin left the rest to the global route's
repair: it gave the tile 358 hold buffers (1.80%, 155 on the outputs) and
cost 9.5 ps of setup at SS (+23.6 ps against +33.1 ps at the ECO's
report), so it was not kept.

The column's fetch and APB inputs keep their buffers for a reason of the
specification. Their 0 ps minimum is the locked port limit, and against it
the intake registers' late clock carries a median 38.6 ps of derate at FF,
which no common clock path offsets for a port, with the 10 ps hold
uncertainty on top. Each of those paths would fail without its buffers, by
a median 35.1 ps (fetch) and 21.2 ps (APB). The scan
segments and channels need theirs for the derate of the base's clock tree
on paths with no logic between flops.

The cell check counts as hold buffers the cells that hold repair inserted.
HB delay cells also stand under other names, mostly port buffers that
sizing made HB1xp67. They hold 137.36 um2 in the tile (9.15% of its cell
area, against 7.76% before, since the outputs' 40 ps is partly met that
way) and 47.76 um2 in the column (1.08%, against 2.38%). Counted with them
the tile would stand at 11.3% (12.6% before) and the column at 7.6%. This
remains a weakness of the cell check's definition.

5. Worst Paths
==============

``make worst-paths`` listed the five worst setup and hold paths of each
level, mode and corner in ``build/analysis/paths`` and agreed with the
sign-off runs within 4.0 ps (within 0.2 ps at the tile in func). The paths
that set the margins are listed below.

.. table::

   =========================  =========================================  ================  ===============================================
   Level, check               Path                                       Slack             What limits it
   =========================  =========================================  ================  ===============================================
   tile, func SS setup        ``scan_up_in[2]`` to ``word[89]/SI``       +32.0 ps          ``chain_in`` budget of 770 ps, and 82.8 ps of
                                                                                           hold cells against its 0 ps minimum
   tile, shift SS setup       ``reset`` to ``rst_out``                   +102.3 ps         ``word_out`` budget, and a 77.5 ps HB cell for
                                                                                           its 40 ps hold
   tile, SS and FF hold       ``in_word[61]`` to ``word[61]/D``          +7.5 / +7.1 ps    ``word_in`` minimum of 20 ps, one hold cell,
                                                                                           at the repair's 10 ps margin
   column, func SS setup      ``fetch_valid[12]`` to ``credits[2]/D``    +23.6 ps          ``fetch_in`` budget of 450 ps, 8 stages with
                                                                                           108.9 ps of hold cells, capture clock 80 ps
                                                                                           before the mean
   column, FF hold            ``intake_word[170]`` to                    +9.4 ps           scan hop with no logic, 36.5 ps of clock
                              ``intake_word[130]/SI``                                      arrival difference, at the repair's margin
   =========================  =========================================  ================  ===============================================

The tile's setup margin is still set by the up chains' input paths, whose
hold cells serve the 0 ps ``chain_in`` minimum. That minimum holds because
the base's scan outputs into tile 0 leave flops on ``tclk0`` with no lockup
latch. A latch at each of the base's eight chain outputs, placed by the
column's scan stitching, would let the tile take a minimum near 500 ps and
drop those cells. It was not made, because both levels meet their margins
and it changes the scan structure of both levels. The hold margins of both
levels are what the repair's 10 ps margin leaves at ports with a locked or
budgeted minimum.

6. Flat Timing
==============

``make flat-timing`` linked both final netlists with each tile's
parasitics under its instance and timed func, capture and shift at SS and
FF, once flat and once with the tile's timing model, twelve sessions in
all. Every one passed. The figures below are the working build's, and the
clean run of section 7 gave the same.

.. table::

   ==============================================  ================  ================
   Figure                                          SS                FF
   ==============================================  ================  ================
   func, setup / hold between registers (ps)       +99.6 / +34.5     +314.8 / +4.4
   capture, setup / hold between registers (ps)    +2,157.2 / +34.5  +2,310.9 / +4.4
   shift, setup / hold between registers (ps)      +672.0 / +34.5    +966.6 / +4.4
   inter-tile clock skew, func and capture (ps)    8.9               8.5
   scan crossings timed                            136 of 136        136 of 136
   scan crossings across the stagger               48 of 48          48 of 48
   worst crossing setup (ps)                       +2,137.8, tile 2  +2,311.1, tile 6
                                                   into tile 3       into tile 7
   worst crossing hold (ps), base into tile 0      +90.4             +28.2
   hold into the tiles' functional inputs (ps)     +50.8             +14.8
   model most optimistic, to registers (ps)        4.2 setup,        3.8 setup,
                                                   4.1 hold          3.8 hold
   model most optimistic, to ports (ps)            104.8 hold        60.4 hold
                                                   (shift)           (shift)
   ==============================================  ================  ================

The functional setup margin between registers fell from +161.2 to +99.6 ps
at SS, and the hold into the tiles' functional inputs from +73.5 to
+50.8 ps at SS and from +17.9 to +14.8 ps at FF, both at tile 0's
``in_word`` pins behind the base. The largest optimism of the model at a
register is 4.2 ps in setup at tile 7's ``scan_down_in[7]``, where the
chains turn above the stack, and 4.1 ps in hold at tile 3's
``out_valid[4]``. At the ports it is the budget reference of
``ctrl_west[113]`` in shift, which differs between the views by
construction (sign-off run 02, section 2.3).

7. Clean Run
============

``make signoff`` ran on a fresh clone of commit 408a604 with an empty
build folder. It rebuilt both levels from RTL, ran the four sign-off
configurations, wrote the hand-off views and ran the project's checks. The
four verdicts came 72 minutes after the start, and every figure of the
record check equalled the working build's (``record``, 17 of 17 items at
the column, 16 of 16 at the tile).

.. code-block:: text

   SIGNOFF PASS tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS column-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check_floorplan: PASS (utilization 58.3% of 2596.7 um2)
   check_cells: PASS (tile 2.13%, column 6.55% hold buffers)
   check_keepout, check_channels, check_chains: PASS
   SCAN PASS: 8 chains, 9667 cycles
   flat_timing: PASS in all twelve sessions; flat_compare: PASS in all six
   IR    column func    VDD   worst drop   9.88 mV, 1.411% of 700 mV, limit 1.90%

The whole target took 121 minutes of wall time. The flat timing figures,
the model comparison and the eight IR maps equalled the working build's,
and ``make handoff`` wrote its 36 files and their manifest at commit
408a604 with no local change:

.. code-block:: text

   RUN   column-func    SIGNOFF PASS
   RUN   column-shift   SIGNOFF PASS
   RUN   tile-func      SIGNOFF PASS
   RUN   tile-shift     SIGNOFF PASS
   handoff_manifest: 36 files at 408a604638c8722b033bfe8e9f3ea81c88d12e45, build/handoff/MANIFEST

The release bars were then run on the same build (``signoff run ...
--release``), each configuration into its own folder under
``build/release``, and all four passed with the same figures (release 1.1
record).

8. Not Run
==========

The flat timing and its comparison read the hand-off views, not the
sign-off runs' own extraction. Power and IR drop stay static. The hold
buffers that the repair placed before routing and that the final layouts
do not need (section 4) were not removed, because the ECO stage repairs
only paths that miss, and these meet.
