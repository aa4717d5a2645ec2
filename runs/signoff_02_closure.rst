=============================================
Sign-off Run 02: Closure under Frozen Outline
=============================================

1. Limits at Freeze
===================

The locked limits took the cell settings of the first placements (tile
20,000, base 31,000) and added an outline goal at each level and a
throughput goal of 20 instructions a cycle at the column. The goals check
now judges every configuration, and in the working build after the lock was
taken it passed in all four runs with the outline of RTL freeze.

.. table::

   ================================  ==========  ==========  ===================================
   Goal                              Limit       Result      Runs
   ================================  ==========  ==========  ===================================
   tile ``die_area_um2``             2,800 max   2,776.6     ``tile-func``, ``tile-shift``
   column ``die_area_um2``           36,400 max  36,396.6    ``column-func``, ``column-shift``
   ``bench_instructions_per_cycle``  20 min      20.000      ``column-func``, ``column-shift``
   ================================  ==========  ==========  ===================================

2. Shift Timing through the Tiles
=================================

2.1 Clock Gates in Shift
------------------------

The first flat shift runs with the tile model in place timed only 126 of
the 136 scan crossings. The ten missing ones were the base-to-tile and
tile-to-base hops of chains 1, 2, 3, 5, 6 and 7, whose base ends are queue
entry registers behind the RTL's clock gates. OpenSTA disables a clock
gate's clock arc when its SE pin is held at 1 by case analysis:

.. code-block:: text

   u_base.g_channel[13].u_queue.g_entry[1].u_gate.u_cell CLK GCLK constant SE=1

With the case value on the ``scan_en`` port, all 103 clock gates of the base
passed no clock in shift, so about 3,400 queue, issue and handshake
registers had no timed path in shift at either level of the sign-off, while
the clock network still showed ``tclk0`` at their pins. The shift
constraints now hold ``scan_en`` at 1 on the scan flops' SE pins, the pair
mux selects and the tiles' ``scan_en_in`` pins instead, bound the port's own
paths (to the clock gates' SE pins) by one test period with no hold, and cut
hold at the tiles' functional inputs, where the tile's model is written in
func and cannot see its own scan selects held (commit fb815bd). The flat run
times those paths with the tile netlist instead. The testbench asserts that
``scan_en`` settles a full test period before any test clock edge, and its
shift now waits that period, which its 1 ns run had not done.

With the change both column configurations passed slack, exceptions and
constrained on the layout of the working build. The exception counts of the
record rose from 15 to 20 and the excepted endpoints from 1,880 to 9,400.

2.2 Flat Shift Runs
-------------------

``make flat-timing`` now runs twelve sessions: SS and FF in func, capture
and shift, each once flat and once with the tile's timing model, each with
one corner's libraries alone. The shift runs read the handed-off chain
definitions and time every hop that enters or leaves a tile, 17 on each
chain and 136 in all, of which 48 cross the stagger. A crossing into a later
test clock must start at the lockup latch that the definitions name. The
reversed stagger of ``tests/cases/checks/flat_stagger.sdc`` fails it:

.. code-block:: text

   MISS  chain 0, gen_tile[2].u_tile into gen_tile[1].u_tile at gen_tile[1].u_tile/scan_down_in: tclk0 rises after tclk1, but gen_tile[2].u_tile/down_flop launches it and not a lockup latch
   MISS  fast shift flat: 14 of 17 scan crossings timed, 3 of 6 across the stagger
   flat_timing: FAIL, 1 misses

The figures of section 7 are those of the clean run.

2.3 Tile Model against Flat
---------------------------

Each session writes the worst setup and hold slack through every tile pin
but the clock, 21,104 pins, and ``scripts/flat_compare.tcl`` sets the model
and flat tables side by side. Paths to the column's ports are set apart,
because a port budget counts from the mean clock arrival of all registers
that a view sees, so the two views differ there by construction (the
``ctrl_west`` and ``ctrl_east`` pins in shift, up to 108 ps). Over the
paths to registers the model is pessimistic by up to 43 ps in setup at the
tiles' ``in_valid`` pins, and at most 4.1 ps optimistic in setup and 3.8 ps
in hold, both at tile 7's ``scan_down_in`` pins, where the chains turn
above the stack. The figures of each corner and mode are in section 7.

3. Worst Paths
==============

``make worst-paths`` lists the five worst setup and hold paths of each
level, mode and corner in ``build/analysis/paths``, and checks each worst
slack against the sign-off run's. It agreed within 5 ps, the difference
coming from the via resistance that the sign-off's own extraction adds;
with the sign-off's parasitics the tile agreed to 0.0 ps. The paths that
set the margins are listed below (working build at commit d3df576, layout
of RTL freeze).

.. table::

   ===========================  ===========================================  ========  ============================================
   Level, check                 Path                                         Slack     What limits it
   ===========================  ===========================================  ========  ============================================
   tile, func SS setup          ``scan_up_in[7]`` to ``control[47]/SI``      +31.7 ps  ``chain_in`` budget of 770 ps, and 92 ps of
                                                                                       hold cells against its 0 ps minimum
   tile, func FF hold           ``in_word[642]`` to ``word[642]/D``          +8.3 ps   ``word_in`` minimum of 0 ps; 2 hold cells
   column, func SS setup        ``fetch_valid[17]`` to ``credits[2]/D``      +70.1 ps  ``fetch_in`` budget of 450 ps, 10 stages
                                                                                       with 173 ps of HB cells
   column, func FF hold         ``pwdata[19]`` to ``inject_low[19]/D``       +8.0 ps   ``apb_in`` minimum of 0 ps against the APB
                                                                                       tree's insertion
   column, shift FF hold        base queue Q to SI                           +10.0 ps  short path, 31.8 ps removed as common clock
   ===========================  ===========================================  ========  ============================================

The tile's +33.4 ps setup margin is set by the port path ``scan_up_in`` to
the first SI pin of each up segment, not by logic: all five worst tile
setup paths are of this kind, with 78 to 92 ps of hold cells each, and the
next paths, between registers, are at +177.9 ps. Both +7.7 ps (tile) and
+7.8 ps (column) FF hold margins are what remains of the repair's 10 ps
margin on paths from ports with a 0 ps minimum budget. Each could be raised
without an RTL change, but only by a new layout of both levels (section 4).

4. Hold Buffers
===============

``make hold-buffers`` classifies each hold buffer by the path it sits on
and the region it lies in, and its totals equal the cell check's. The
medians are at FF, each buffer at its worst sink and mode.

.. table::

   ==========  =========================  =====  =======  =======  ===========  ===========================
   Level       Group                      Count  um2      Share    Without      Cause
   ==========  =========================  =====  =======  =======  ===========  ===========================
   tile        word inputs                1,045  69.15    4.46%    -7.2 ps      ``word_in`` minimum 0 ps
   tile        scan segments              94     6.05     0.39%    +5.2 ps      derate
   tile        test controls              1      0.06     0.00%    untimed      none
   column      fetch and sync inputs      1,896  144.78   3.11%    -34.7 ps     ``fetch_in`` minimum 0 ps
   column      scan segments              1,150  67.27    1.44%    +5.0 ps      derate, repair margin
   column      word paths between tiles   208    12.13    0.26%    +21.3 ps     repair margin
   column      channels                   94     5.72     0.12%    -0.9 ps      derate
   column      APB inputs                 54     5.02     0.11%    -23.1 ps     ``apb_in`` minimum 0 ps
   column      credit and APB outputs     43     2.51     0.05%    +41.8 ps     repair margin
   column      base logic                 14     0.89     0.02%    -7.5 ps      derate
   ==========  =========================  =====  =======  =======  ===========  ===========================

"Without" is the median slack less the buffers' delay. All column buffers
lie in the base but 208 word-path and 2 scan buffers in channel 0, and none
lies in a strip or in a channel above tile 0. At each level one group
dominates because of a port budget: the 0 ps minimum of the tile's
``word_in`` (91.9% of the tile's hold buffers) and of the column's
``fetch_in`` (60.8%), each timed from the mean clock arrival against a
capture clock that carries the full on-chip derate of its insertion, which
no common path offsets for a port. The tile's split could move 20 ps of the
inter-tile hold budget from the inputs to the outputs (``word_out`` minimum
-40 ps, ``word_in`` +20 ps), since ``out_word`` holds +36 ps at FF against
its -20 ps. The ``fetch_in`` minimum is the specification's. Neither change
was made in this release: each re-splits a budget of ``doc/budgets.rst``
and needs a new layout of both levels and all four sign-off runs, and both
levels are below the 8% limit. The figures stay as they were, and the change
is listed as open in the README.

The cell check counts as hold buffers the cells that hold repair inserted.
The kit's HB delay cells also stand under other names: port buffers that
sizing shrank to HB1xp67 and setup-repair buffers. They hold 120.21 um2 in
the tile (7.76% of its cell area) and 111.41 um2 in the column (2.39%). The
hold-buffer share with them counted would be 12.6% in the tile, over the 8%
limit, and 7.5% in the column. This is listed as a weakness of the cell
check's definition, not as a measured pass.

5. Shift Power Window
=====================

The testbench prints the first ``test_clk0`` rise of its shift and the end
of its last shift period, and make writes the power window of both shift
configurations from that line, failing when the line is missing
(``make shift-window-test``). The column's tile shift power is read from
the tile's shift run in the same way. With the bench's shift starting one
test period later (section 2.1) the window is 1,147.6 to 2,647.6 ns.

6. Pictures
===========

``make tile-image`` draws the routed tile from its final DEF into
``doc/images/tile.png``, and the floorplan document shows it beside the
column's picture.

7. Clean Run
============

``make signoff`` ran on a fresh clone of commit e2adc6f with an empty build
folder. The tile's two runs passed side by side. The column's two runs were
then stopped by the host's out-of-memory killer, because a release run of
the same build had been started beside them, so the column's two
configurations were run again by hand with the same commands and ``-j 4``.
At landing these two had passed every check that had finished, slack,
exceptions, constrained, LVS, IR drop and gate-level simulation among
them, and were still running; their verdicts are not recorded. The
column's release runs, whole runs with the release bars on the same
databases, passed, and the verdicts below for the column are theirs. The
checks ran in the same build: the floorplan check of the final tile, cell
shares, keep-outs, channels, chains, the scan shift simulation and flat
timing passed. ``make ir-maps`` was not run as its own step; ``make
handoff`` drew the same maps from the release runs.

.. code-block:: text

   SIGNOFF PASS tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS column-func (release bars): 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift (release bars): 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: PASS in all twelve sessions
   SCAN PASS: 8 chains, 9667 cycles

The column's layout differs from that of column run 11 after its ECO
alone. The ECO repairs hold in all three modes on the routed database,
and now that the clock gates pass their clock in shift it also saw the
base's gated registers there. Its report before the repair is the same as
in the working build with the old constraints, and after it the worst hold
at FF rose from +8.4 to +9.3 ps in func and from +10.0 to +11.6 ps in shift
and capture (``eco_before.rpt``, ``eco_after.rpt``). The column gained 447
hold buffers (3,906 cells, 264.42 um2, 5.65% of cell area, against 3,459
and 5.12%), and its cell count rose from 32,596 to 33,043
(``make check-cells``). The accounting of section 4 was made on the
earlier layout and was not repeated on this one.

.. table::

   =======================================  ======================  ======================
   Figure                                   Before (run 01)         After (this run)
   =======================================  ======================  ======================
   tile ``die_area_um2`` goal               not judged              2,776.6, passes
   column goals                             1 of 1 (16 a cycle)     2 of 2 (20, 36,396.6)
   column timed endpoints                   83,562                  84,038
   column exceptions, excepted endpoints    15, 1,880               20, 9,400
   base registers timed in shift            none behind a gate      every one
   scan crossings timed, model view         126 of 136              136 of 136
   flat timing modes                        func, capture           func, capture, shift
   column setup, SS (ps)                    +72.1                   +70.5
   column hold, SS / FF (ps)                +30.0 / +7.8            +35.2 / +8.4
   column shift hold, FF (ps)               +9.6                    +11.1
   column hold buffers                      3,459, 5.12%            3,906, 5.65%
   column SLVT share                        0.90%                   0.88%
   column cell area (um2)                   4,657.6                 4,683.9
   column power func / shift (mW)           82.95 / 25.30           82.98 / 25.30
   column IR drop func / shift              1.395% / 0.439%         1.400% / 0.439%
   tile shift power (mW)                    2.485                   2.484
   shift power window (ns)                  1,200 to 2,600          1,147.6 to 2,647.6
   =======================================  ======================  ======================

The flat runs of this build gave the figures below (``make flat-timing``
in the same build).

.. table::

   ==============================================  ================  ================
   Figure                                          SS                FF
   ==============================================  ================  ================
   func, setup / hold between registers (ps)       +161.2 / +33.8    +313.8 / +4.4
   capture, setup / hold between registers (ps)    +2,156.8 / +33.8  +2,309.9 / +4.4
   shift, setup / hold between registers (ps)      +633.9 / +33.8    +959.1 / +4.4
   inter-tile clock skew, func and capture (ps)    11.2              10.5
   scan crossings timed                            136 of 136        136 of 136
   worst crossing setup (ps), tile 2 into tile 3   +2,135.6          +2,309.8
   worst crossing hold (ps), base into tile 0      +106.4            +30.0
   hold into the tiles' functional inputs (ps)     +73.5             +17.9
   model most optimistic, to registers (ps)        4.1 setup,        3.7 setup,
                                                   3.8 hold          3.6 hold
   model most optimistic, to ports (ps)            108.1 hold        59.5 hold
                                                   (shift)           (shift)
   ==============================================  ================  ================

The model's largest optimism at a register is at tile 7's ``scan_down_in``
pins, where each chain turns above the stack, in every mode; at the ports
it is the budget reference of ``ctrl_west[336]`` in shift. In its first
pass the comparison missed in shift on two defects of its own: tile 7's
outputs, which drive nothing and have no path in either view, and
``scan_en_in``, which the model's constraints hold at the tile pin and the
flat run at the flops inside. Both are counted apart since commit 80c0112,
and the same tables then compared without a miss; the sessions themselves
were not rerun. The release build ran ``scripts/flat_timing.tcl`` of
commit 6111a92, one line changed from the release commit, because the
release commit's model sessions walked every macro input pin and took
over 20 minutes each.

