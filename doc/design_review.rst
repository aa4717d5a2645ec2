==========================
ICU Column: Design Review
==========================

The plan of the column, which is its specification, was reviewed before design
work by reviewers who had no part in it and were given only the requirements
and the plan. They worked concrete cases through it, recomputed its budgets and
reported only faults that they could show with a failing case. The plan was then
fixed. The specification and the interface specification carry every fix
listed here.

A later change to the architecture is checked by working its cases in the same
way, and the cases are added to this document (sections 3 to 5).

The test or run that covers each finding is named in the last column. Tests
are runs of the top-level testbench (``tb/icu_tb.sv``) selected by
``+test=NAME``. Their results are recorded with the runs, not here.

1. First Review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``rst_n`` released just before an edge, the base left reset one
       cycle ahead of the fetch unit and its first credit pulse was lost. The
       channel then carried three words in four cycles for good.
     - serious
     - The initial credits start a fixed number of cycles, at least four, after
       the base leaves reset, and the fetch unit's window is specified.
     - ``+test=reset_skew``, ``+test=credit``
   * - DR-2
     - A release delay of 4 followed by a core reset alone left APB reading 4
       while the core used 0, and the next release came four cycles early. An
       APB reset alone gave the reverse.
     - serious
     - One operative delay register in the ``clk`` domain, reset by the core
       reset only, written through the handshake and read through the status
       snapshot.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - DR-3
     - Fully random words carry a NOP or SYNC once in 128, and a NOP's mean
       count is 32,768, so a 2,000-cycle run issued about one instruction per
       cycle and its power was close to idle.
     - serious
     - The workload run issues slice opcodes only (0x02 to 0xFF) with random
       fields. NOP and SYNC have runs of their own.
     - ``+test=workload`` (``FIGURE instructions_per_cycle`` against the locked
       goal), ``+test=nop``
   * - DR-4
     - At a release delay of 20, ``sync_ready`` stayed high for 22 cycles after
       the notification. A faster column reached its next SYNC, a second
       notification followed, and the slower column hung or released late.
     - serious
     - ``sync_ready`` requires all channels parked, no notification held and
       the timer idle, and falls one cycle after a notification. A
       notification during a pending release is ignored and sets a sticky bit.
     - ``+test=sync`` (maximum delay with a second notification, and
       back-to-back SYNCs)
   * - DR-5
     - A core reset of 16 ``clk`` cycles ended before ``pclk`` saw it. The core
       left reset with the injection request still high and injected the word,
       while the APB access ended with ``pslverr``. An APB reset alone could
       inject twice or capture changing data.
     - serious
     - Minimum widths of 16 ``clk`` and 4 ``pclk`` cycles. Each side sees the
       other's reset, both abandon an open handshake, a standing request is
       not new after reset, and no reset clears data that the other side may
       sample. The APB side can see a minimum core reset only after the core
       has left it, so after a core reset the core serves no request until
       it has seen the APB side's copy of that reset rise and fall; a
       transfer that ends with ``pslverr`` then has no effect after the
       reset.
     - ``+test=core_reset``, ``+test=apb_reset`` (minimum width in each phase
       of the injection, delay and status handshakes), ``+test=inject``,
       ``+test=reset_sweep`` (``SYNC_DELAY`` and ``INJECT`` writes started
       from before ``rst_n`` falls to four ``pclk`` cycles after F, at eight
       ``pclk`` phases and both clock periods)
   * - DR-6
     - At 94 x 47 um, 58% of the area less the keep-out is 2,504 um2, which the
       synthesized cells fill alone. After taps, tree, repair and scan the tile
       lands near 70%.
     - serious
     - The outline is sized for synthesized cells at about 48% and derived
       again from the first synthesis (Specification, section Tile outline).
     - ``scripts/check_floorplan`` utilization, on the first placement and the
       final database
   * - DR-7
     - 384 ``ctrl_east`` pins on M4 at two tracks a pin had 375 places in the
       37 um below the keep-out. N = 20 needs 480 there and 839 on the north
       edge.
     - serious
     - Side pins on M4 and M6, north and south pins on M5 and M3, and the
       capacity of each edge given as a function of N (Specification, section
       Pins).
     - ``scripts/check_floorplan`` pin sides and layers, on the placed tile at
       the chosen N
   * - DR-8
     - With the four group multiplexers in the base, tiles 1 and 2 shared no
       clock above the base. 5% OCV on 165 to 250 ps of unshared latency left
       10 to 19 ps of hold at FF, and the fix needed about 2,700 buffers per
       tile, near 10% of cell area against the 8% limit.
     - serious
     - One functional spine with a pair multiplexer in the channel below each
       pair, capture on ``test_clk0`` through the functional tree, inter-tile
       skew of 20 ps at most, and hold at the tile inputs fixed once inside
       the tile.
     - flat timing script with inter-tile skew, hold-buffer share script
   * - DR-9
     - An injected word waits for an idle issue slot, and sustained traffic has
       none, so an access that waited for the acknowledge held ``pready`` low
       indefinitely.
     - serious
     - The write completes when the core latches the word into the channel's
       pending register. Status shows it pending, a second injection to the
       channel ends with ``pslverr``, and a sync release takes priority.
     - ``+test=inject`` (injection during full traffic, then a second one to
       the same channel)
   * - DR-10
     - In shift and capture the base's core and APB flip-flops share
       ``tclk0`` through two unbalanced trees, and direct paths between them
       missed hold by tens of picoseconds.
     - minor
     - Hold is repaired in all three modes.
     - sign-off ``slack`` in shift and capture
   * - DR-11
     - Four test clocks in capture made 41N+1 paths between clocks at each
       group boundary, which the crossings check would report as unlisted.
     - minor
     - Capture uses ``test_clk0`` alone, and the four test clocks are related.
     - sign-off ``crossings`` in shift and capture
   * - DR-12
     - A 5 ns APB delay each way on a 5 ns test clock leaves no time for the
       logic.
     - minor
     - The locked APB budgets hold in func only. Test modes take a share of
       the test period.
     - sign-off ``sdc``, ``constrained`` and ``slack`` in shift and capture
   * - DR-13
     - 450 ps outside, 500 ps inside and 30 ps of uncertainty left 20 ps
       against a setup time of 24 to 37 ps.
     - minor
     - Inside budgets of 480 ps and 380 ps, setup included.
     - sign-off ``slack`` on the port paths
   * - DR-14
     - With the platform's 2 um halo, a 3 um strip held 348 buffers against
       384, and a 5 um channel held three rows.
     - minor
     - Strips of 5 um, channels of 8 um, halos of 0.5 um at most, and rows
       aligned.
     - column placement, channel check (channel widths and strips)
   * - DR-15
     - Tester skew between the four test clock pins in capture added to the
       inter-tile hold budget.
     - minor
     - None needed after DR-11, since capture uses ``test_clk0`` alone.
     - sign-off ``slack`` (hold) in capture
   * - DR-16
     - The column's M7 spine and straps could cross the keep-out of each tile.
     - minor
     - The column blocks signal routing on M7 above each keep-out, and only
       supply straps cross it.
     - keep-out check, at both levels
   * - DR-17
     - About 6,144 strip buffers and their taps put the column's own count near
       29,000, which would distort the choice of N.
     - minor
     - Taps, fill, port buffers and channel cells are counted apart from the
       base.
     - cell counts recorded at the first synthesis and placement

2. Second Review
================

A second review of the plan found the cases below. Each was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A parked channel counted toward ``sync_ready`` even when the word after
       its SYNC had not yet arrived. A release could then start that channel
       later than the others.
     - serious
     - A channel counts only when it is parked and the word after its SYNC is
       at its queue head. A SYNC must be followed by a word, a NOP if needed.
     - ``+test=sync`` (one channel's word after SYNC is held back, and
       ``sync_ready`` stays low until it arrives)
   * - R2-2
     - A write of the release delay during a pending release could move an
       equality compare past its value, and every parked channel hung.
     - serious
     - The delay is copied into the release timer when a notification is
       accepted. A write during a pending release applies from the next
       notification, and the outcome of a write in the same cycle is specified
       (Interface Specification, section Sync park and release).
     - ``+test=sync`` (delay written during a pending release)
   * - R2-3
     - An injection of opcode 0x00 (NOP) or 0x01 (SYNC) had no consistent
       outcome, because neither may be issued.
     - minor
     - Such an injection ends with ``pslverr`` and leaves the pending register
       unchanged.
     - ``+test=inject``

3. Changes After the First Synthesis
====================================

The first synthesis and placement changed the channel count, the tile outline,
the pin rule of the side edges and the end of an APB transfer. These changes
were checked by working the cases below through in this document, against the
requirements and the specification, and not by a separate review. Each case is
listed with its outcome, and a case that holds is marked with a severity of
none.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Case worked
     - Severity
     - Fix or reason
     - Covered by
   * - C-1
     - The rule picks the N whose placed counts come nearest 22,000 per tile
       and 17,000 in the base. At N = 20, the largest N allowed, the placed
       tile has 10,095 instances and the base 15,664, and at N = 16 the tile
       synthesizes to 5,853 cells. No N reaches either estimate.
     - serious
     - N = 20, which comes nearest at both levels. Its 20 instructions per
       cycle meet the locked goal of at least 16. No logic was added and no
       function removed (Specification, section Channel count and
       throughput).
     - ``+test=workload`` (``FIGURE instructions_per_cycle``),
       ``make tile-place`` and ``make column-place`` counts
   * - C-2
     - At N = 20 the tile synthesizes to 1,103.4 um2. The 48% rule sizes the
       area less the keep-out at 2,299 um2, while the tile grew 34% by
       placement (1,482.7 um2) and is expected near 1,547 um2 at the final
       database, which is 67% against 58%.
     - serious
     - The outline is sized from the measured growth: 74.52 x 37.26 um,
       138 rows by 1,380 sites, first, at 58.4% on the final database. Once
       the word budget's re-split had taken 48.8 um2 of hold buffers out of
       the tile, it was derived again at 73.44 x 36.72 um, 136 rows by 1,360
       sites, 57.7% at placement and 58.3% at the final database
       (Specification, section Tile outline; Sign-off Run 03).
     - ``scripts/check_floorplan`` utilization, on the placed tile and the
       final database
   * - C-3
     - At 37.26 um the east edge keeps 26.18 um below the keep-out and the
       corner clearance. At two tracks a pin on M4 and M6 it has 442 sites
       for the 24N = 480 ``ctrl_east`` pins. A tile tall enough for them
       (39.2 um) would finish near 52%.
     - serious
     - Side pins take every M4 track and every second M6 track, which gives
       706 sites on the east edge and 979 on the west at the present 36.72 um
       outline, with the pins clear of the wide straps. The column's side pins follow the same rule
       (Specification, section Pins).
     - ``scripts/check_floorplan`` pin sides and layers, and the router's
       DRC count on the routed tile for pin access
   * - C-4
     - The north edge carries 41N + 19 = 839 pins at N = 20 on every second
       M3 and M5 track, west of the keep-out, where 63.44 um give 1,438 sites
       with the pins clear of the wide straps. The south edge carries 840
       pins in the same span.
     - none
     - At the present 73.44 um outline the span has 1,412 sites, and the
       edge holds its pins with 573 to spare. Every N from 12 to 20 fits (Budgets and Sizes, section Capacity as a function of N).
     - ``scripts/check_floorplan`` pin sides and layers, in and out pairs
       aligned
   * - C-5
     - The 138-row tile is off the 32-row step that keeps the column's M4 and
       M6 tracks in line with the tile's. On the 8-row step the tiles' M6
       side pins lie up to 48 nm off the column's M6 tracks.
     - minor
     - First, the column pins beside them moved to the nearest free track
       with channels of 30 rows (8.10 um). Detailed routing then could not
       reach the off-track M6 pins (column run 06), so the channel is the
       narrowest that makes the tile pitch a whole number of 32-row steps:
       22 rows (5.94 um) for that tile, and 24 rows (6.48 um) for the present
       136-row tile, both with a tile pitch of 160 rows. Every tile's M6 pins
       then lie on the column's tracks. The
       narrower channel still holds the pair muxes, the spine and the tile
       leaf buffers, against the 8 um that DR-14 planned (Column: Floorplan and Grid,
       section Up the stack).
     - ``make column-route`` (no router violation), channel check (channel
       widths and strips)
   * - C-6
     - ``penable`` drove no cell of the column, and the slave dropped
       ``pready`` one cycle after raising it, whatever ``psel`` and
       ``penable`` were at that edge. A transfer therefore ended on the
       slave's own count rather than on the access phase that takes it.
     - minor
     - ``pready`` stays high, with ``prdata`` and ``pslverr``, until the edge
       at which ``psel`` and ``penable`` are sampled high with it (Interface
       Specification, section Transfers).
     - ``+test=apb``

4. Change of the Column Clock
=============================

Release 1.3 moves the base's core tree from the root mux to pair mux 0
(Column Floorplan, section 8.2). The change was reviewed as the plan was,
against the requirements and the changed plan alone, before it was built,
with the cases worked across SS and FF, the three modes and the shift
stagger. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K-1
     - With the base's tree hung from the lower branch and tile 0 behind a
       pair mux, a leaf, a long leaf net and its own tree, nothing sets the
       base's side to match. If the two trees were equal, tile 0 would lag
       by the pair mux, about 15 ps at FF and 30 ps at SS, over the 10 ps
       aim and the 20 ps bound.
     - serious
     - The base hangs from pair mux 0's output, which equals the root mux's
       clock in every mode. Each pair gets a BUFx2 stage in front of its
       two leaves, the base a leaf and, after the tree, a BUFx16f stage, and
       the tree builder balances the base against the tiles at SS. The
       offset is judged at both corners.
     - ``make flat-timing`` offset lines, all six flat runs; spine report
       of the flow
   * - K-2
     - In shift the base took ``test_clk0`` through the root mux and the
       spine, and tiles 0 and 1 through the test clock line, so the two
       shared only the port. The line, balanced at SS with BUFx2 stages,
       drifts from the spine at FF, and on-chip variation applies to both
       whole paths. Hold on the down crossing from tile 0 into the base
       loses that margin.
     - serious
     - Fixed with K-1: the base and tiles 0 and 1 share pair mux 0, and so
       the line, in shift. Every scan crossing is timed flat in shift.
     - ``make flat-timing`` shift runs, offsets and scan crossings
   * - K-3
     - The APB tree is padded with BUFx2 stages to the core tree's time at
       SS, and in shift and capture both take ``test_clk0``. The padding
       scales by 2.0 and the core's path by less, so the APB registers
       come early at FF and paths from them into the core need hold cells.
     - minor
     - None. Hold repair pads those paths, with 123 and 7 buffers in the
       groups ``channels`` and ``base logic`` of ``make hold-buffers``,
       0.25% of the column's cell area (Sign-off Run 05 and Release 1.3,
       section Hold Cells).
     - ``make hold-buffers`` on the final column
   * - K-4
     - The spine puts some 500 ps of insertion ahead of the base's
       registers, which seems to leave the credit, ``sync_ready`` and
       control outputs too little of their external budgets.
     - none
     - No fault. The budgets count from the mean clock arrival of the
       level's registers (Budgets and Sizes, section 3.1), and the column's
       timing model carries the insertion in its arcs.
     - sign-off ``slack`` and ``clocks`` of the column
   * - K-5
     - ``tclk0`` and ``tclk2`` are complements, and the pair muxes switch on
       ``scan_en``. A change of ``scan_en`` while the test clocks run can
       give a pair a runt pulse.
     - minor
     - None needed in the design. The test procedure already stops every
       test clock low before each change of ``scan_en`` (Integration Notes,
       section Test). The clock muxes are not glitch-free, so the procedure
       is a requirement on the tester, and no run checks it.
     - not covered: the scan shift simulation runs without delays and
       holds ``scan_en`` through the shift
   * - K-6
     - The plan named neither the corner at which each padding row is
       matched nor whether the offset is taken on means or on pairs, and
       left out the down crossing from tile 0 into the base.
     - minor
     - The offset is the difference of mean register arrivals, the padding
       rows are matched at SS, and every crossing's hold is timed apart
       (Budgets and Sizes, section 3.3; Column Floorplan, section 8).
     - ``make flat-timing``

5. Speed Grade at 1.2 GHz
=========================

The 1.2 GHz grade (Specification, section 11; Budgets and Sizes, section
3.6) was reviewed before it was built, against the requirements and the
grade's plan alone, with the budgets worked through both clocks, both
corners and the three modes. The findings are listed below. Sign-off run 06
is the clean build of release 1.4 (Release 1.4, in the run records).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The word budgets at the grade gave the inside paths before the 30 ps
       of uncertainty (416 and 347 ps), where section 3.3 gives them after
       it, so a tile budgeted from them would miss by 30 ps.
     - defect
     - Budgets and Sizes, section 3.6, gives 386 and 317 ps after
       uncertainty.
     - sign-off ``slack`` of ``tile_1g2``
   * - G-2
     - The up-chain split was called even, but against the 1.0 GHz
       allowances of 200 and 230 ps it takes 23.5 ps from the output path
       and 60 ps from the input path.
     - defect
     - The split is derived from the measured paths instead: 112 and 109 ps
       in sign-off run 05, which leave 34 and 31 ps at the grade.
     - sign-off ``slack`` of ``tile_1g2`` and ``tile-func``
   * - G-3
     - A tile closed at +20 ps at 833 ps on ``scan_up_out`` keeps only
       +43.5 ps at 1.0 GHz, under the +50 ps target, and paths of the test
       modes and of ``pclk`` gain nothing from the slower clock.
     - defect
     - Both clocks are signed off on the same layout, and each target is
       judged on its own run: +20 ps from ``tile_1g2`` and ``column_1g2``,
       +50 ps from ``tile-func`` and ``column-func``, and flat timing at
       both clocks.
     - the six sign-off runs; ``make flat-timing``
   * - G-4
     - The time left to a fetch input at 1.0 GHz was quoted as 480 ps (the
       inside budget) instead of 520 ps, and no inside budget was given at
       the grade.
     - defect
     - Specification, section 11.1: 428 and 344 ps left, inside budgets of
       388 and 304 ps with 40 ps in hand.
     - sign-off ``slack`` of ``column_1g2``
   * - G-5
     - 344.85 ps left was rounded up to 345 ps and the test inputs' 208.25
       ps down to 208 ps.
     - note
     - Maximum delays are rounded up and time left down (344 ps, 209 ps).
       The column's SDC keeps the exact shares.
     - sign-off ``sdc`` of both grades
   * - G-6
     - The requirements give the core ports' budgets in ps, and the grade
       keeps their share of the cycle, so the fetch unit and the sync
       network must be 75 to 92 ps faster at 1.2 GHz.
     - risk
     - None in the block. The grade's locked limits state the shares, and
       Integration Notes names them as the grade's interface.
     - not covered by a run of the block
   * - G-7
     - The grade defaults to 1.0 GHz, so a step that leaves it unset times
       a clock that does not bind.
     - risk
     - The flow passes ``1g2`` to synthesis and every layout stage, every
       sign-off mode names its grade, the tile's early check in CI runs
       both grades, and the hand-off carries one SDC a grade.
     - ``make ci``; sign-off ``sdc`` of six runs
   * - G-8
     - Flat timing ran at one clock only.
     - risk
     - ``make flat-timing`` adds func at 833 ps at SS and FF and judges
       +100 ps at 1.0 GHz and +20 ps at the grade between registers.
     - ``make flat-timing``
   * - G-9
     - IR drop at the grade's power on an unchanged grid passes only if
       release 1.3 read under 1.44% (column) and 0.38% (tile) scaled.
     - risk
     - None before the build. Release 1.3 read 1.413% and 0.270% at
       1.0 GHz; the grade's drop is judged by sign-off ``ir`` of both
       levels.
     - sign-off ``ir`` of ``tile_1g2`` and ``column_1g2``
   * - G-10
     - If the workload's activity came from a 1 ns run, power at 833 ps
       would read 1.2 times too low.
     - risk
     - The grade's workload runs the bench at 0.833 ns
       (``+period_ns=0.833``), and sign-off runs it at the SDC's period.
     - sign-off ``power`` of ``tile_1g2`` (9.42 mW against 7.90 mW)
   * - G-11
     - Nothing showed that the frozen RTL fits 833 ps, and no register can
       be added to the credit loop or a tile.
     - risk
     - Both levels were synthesized and built at 833 ps before the plan
       was fixed, with the RTL unchanged.
     - the grade's sign-off runs
   * - G-12
     - Closing at 833 ps adds sizing, buffers and SLVT cells inside a fixed
       outline.
     - risk
     - The record gives cell area, utilization, the SLVT share and power
       at both clocks.
     - ``make checks`` (cells, floorplan); Release 1.4
   * - G-13
     - Hold repair on ``clk``/``pclk`` paths in the test modes adds delay
       that counts against the func crossing bound, now 833 ps.
     - risk
     - The bound is checked in func at both clocks.
     - sign-off ``slack`` of ``column_1g2``
   * - G-14
     - The skew bound of section 9 names func and capture, but the budgets
       use it in shift as well.
     - risk
     - No change: in shift the offsets of tiles 0 and 1 are judged against
       20 ps and every scan crossing's hold is timed flat.
     - ``make flat-timing`` shift runs
   * - G-15
     - Hold on the lockup latches' paths depends on the half cycle, so the
       hold checks of the two grades are not all the same.
     - note
     - Specification, section 11.2, says so, and hold is repaired with the
       grade's constraints.
     - sign-off ``slack`` hold of both grades
   * - G-16
     - The crossing bound into ``pclk`` is set by ``pclk``, which does not
       change, so 833 ps there is tighter than needed.
     - note
     - Kept at one core cycle, as written, since it is met.
     - sign-off ``slack`` of ``column_1g2``
   * - G-17
     - The half-cycle paths assume a 50% duty cycle.
     - note
     - None. The chip's clock tree delivers the duty cycle, and the 30 ps
       setup uncertainty covers its error at both clocks.
     - not covered
   * - G-18
     - The clock table and the terms table gave only the 1.0 GHz period.
     - note
     - Both list the grade's period.
     - none needed
   * - G-19
     - The comments on the cell limit in the four limits files disagree
       with its value (10,100 twice is 20,200, not 20,000).
     - note
     - The locked limits files now say that the limit is 10,100 doubled and
       rounded down; the value is unchanged.
     - ``signoff lock``
   * - G-20
     - The release 1.2 offset quoted in section 3.3 does not follow from
       the figures beside it.
     - note
     - None; the measured offsets of each release stand in its record.
     - ``make flat-timing``
   * - G-21
     - Capture runs at 200 MHz, so no test on the tester tells a part that
       meets 1.2 GHz from one that meets only 1.0 GHz.
     - note
     - None in the block. Speed screening is outside its scope and is
       named in Integration Notes.
     - not covered
