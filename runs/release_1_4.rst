==================================================
Sign-off Run 06 and Release 1.4: 1.2 GHz Grade
==================================================

1. What Changed
===============

Release 1.4 adds the 1.2 GHz speed grade (Specification, section 11;
Budgets and Sizes, section 3.6) on one layout for both clocks. Both levels
are built at 833 ps (``ICU_GRADE=1g2``) and the same final databases are
signed off in six configurations: ``tile-func``, ``tile-shift``,
``column-func`` and ``column-shift`` at 1.0 GHz, and ``tile_1g2`` and
``column_1g2`` at the grade. The RTL is frozen at 27f8a52 and nothing under
``tb/`` changed. The grade's plan was reviewed before it was built (Design
Review, section 5).

Three findings on release 1.3 were fixed:

- Thread counts. ``COLUMN_THREADS`` now defaults to 8 and ``THREADS`` to 6,
  those of the release build, so a plain ``make signoff`` builds the
  released layout. A repeat of the flow (``make tile-views`` and ``make
  column-gds`` at the defaults, in a second build folder at commit
  c655e10, whose flow inputs equal 48a0871's) gave final DEFs equal to
  run 06's byte for byte: SHA-256 ``424c96ec...`` (tile) and
  ``380f6632...`` (column). The column's layout stages are pinned to six
  cores (``COLUMN_CORES``), and the router's log reports six threads there.
- Port budgets in the flow. The repairs read the constraints after their
  wires were estimated or extracted; release 1.3 read them before, which
  chose the budgets' reference register on the routing stage's wires and
  read the fetch inputs 13.3 ps kinder than sign-off (Column Run 13,
  section 1). On the grade's worst path the flow's last repair and
  sign-off now read +34.7 and +36.5 ps (attempt C), against +73.6 and
  +61.5 ps in release 1.3; on attempt B two paths agreed within 0.4 ps.
  The 1.8 ps left on attempt C was not traced further.
- Counts. Release 1.3's record gave 820 launching flip-flops into tile 0;
  the flat logs print 829 registers, 821 flip-flops and eight chain-end
  latches. The record was corrected to 821. Run 06's flat logs print 829
  again.

2. Closure by Class
===================

Worst setup path of each class at SS in func. Release 1.3's figures are
its record's; "predicted" is release 1.3's margin less 167 ps, as the
grade's plan gave it. Release 1.4's tile figures come from ``make
class-paths`` with ``ANALYSIS_PARASITICS=signoff`` on run 06's final
databases; the column's fetch path and the overall worst from the
sign-off reports of ``column_1g2`` and ``column-func``; flat timing from
``make flat-timing`` of run 06.

.. table::

   =================================================  ============  =========  ===================  ===================
   Class                                              Rel. 1.3,     Predicted  Rel. 1.4, 833 ps     Rel. 1.4, 1.0 GHz
                                                      1.0 GHz       at 833 ps
   =================================================  ============  =========  ===================  ===================
   base: queue read pointer to issue word             +130.4        -37        over +36.5 (not      over +128.3 (not
                                                                               reported alone)      reported alone)
   base: ``fetch_valid`` to the credit counter        +61.5         -30        +36.5                +128.3
   tile: core reset register to control registers     +177.4        +10        +98.3                +265.3
   tile: ``scan_up_in`` to the first flops' SI        +91.1         re-derive  +34.1                +94.1
   tile: lockup latch to ``scan_up_out``              +57.9         re-derive  +34.3                +57.8
   flat, between registers                            +122.2        -45        +66.1                +209.0
   =================================================  ============  =========  ===================  ===================

The column's worst path at the grade is ``fetch_valid[18]`` to
``credits[2]`` of channel 18, seven stages with two hold cells,
``hold9326`` (BUFx4, 39.2 ps) and ``hold12116`` (BUFx2, 29.6 ps), 68.8 ps
in all (release 1.3: two cells of 59.8 ps on the same class). The queue
read pointer class is not the worst path of ``column_1g2`` or
``column-func``, so it lies above their figures; ``make class-paths`` on
the column did not finish within 20 minutes in two tries (once on the
sign-off's extraction, stopped after two hours; once on the views'
extraction, stopped by a time-out of 20 minutes), and the cause was not
traced. Its own figure is therefore not reported.

The tile's scan-port budgets at 833 ps were derived from the measured
paths of release 1.3 (Budgets and Sizes, section 3.6): ``chain_in`` 663 ps
maximum, 230 ps minimum, ``chain_out`` 240 ps maximum, -250 ps minimum.

3. Attempts
===========

Column Run 13, section 2, gives the three attempts with their figures.
Attempt A was release 1.3's flow at the grade; it missed hold in capture
and shift by up to 2.5 ps at FF on the kinder budgets. Attempt B chose the
budgets' reference on the repair's wires and met hold, but put tile 0
24.8 ps before the base's launching registers at SS. Attempt C dropped the
base's extra clock stage and met every target; it is the release. No RTL
change, sizing by hand or placement change was needed: synthesis at 833 ps
mapped the base's intake, queue and issue logic for the shorter cycle.

4. Figures of Sign-off Run 06
=============================

``make signoff`` ran without a stop on a fresh clone of commit 48a0871,
with an empty build folder and the default thread counts, in 59 minutes
(12:20 UTC end). All six configurations gave SIGNOFF PASS, and the record
check passed in each, so the figures equal ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS tile_1g2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS column-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. table::

   ====================================  ============  ============  ============  ============  ============  ============
   Figure                                tile-func     tile-shift    tile_1g2      column-func   column-shift  column_1g2
   ====================================  ============  ============  ============  ============  ============  ============
   setup func, SS (ps)                   +57.8         +57.8         +34.1         +128.3        +128.3        +36.5
   hold func, SS / FF (ps)               +9.5 / +8.2   +9.5 / +8.2   +9.5 / +8.2   +23.6 / +5.3  +23.6 / +5.3  +23.6 / +5.3
   hold shift, SS / FF (ps)              +9.5 / +8.2   +9.5 / +8.2   +9.5 / +8.2   +12.9 / +4.4  +12.9 / +4.4  +12.9 / +4.4
   hold capture, SS / FF (ps)            +9.5 / +8.2   +9.5 / +8.2   +9.5 / +8.2   +19.6 / +3.1  +19.6 / +3.1  +19.6 / +3.1
   setup shift, SS (ps)                  +202.6        +202.6        +202.6        +334.9        +334.9        +167.9
   power at TT (mW)                      7.858         2.471         9.391         80.80         24.74         96.53
   static IR drop (% of supply)          0.286         0.073         0.343         1.424         0.421         1.700
   cell area (um2)                       1,505.4       1,505.4       1,505.4       4,377.5       4,377.5       4,377.5
   ====================================  ============  ============  ============  ============  ============  ============

The column's shift setup at the grade is +167.9 ps because the reset's
bound in shift counts from the func period. IR drop at the grade stays
within the limits (tile 0.5%, column 1.9%).

Power at 1.0 GHz fell against release 1.3: the tile from 7.897 to
7.858 mW (-0.5%) and the column from 81.13 to 80.80 mW (-0.4%), so the
10% bound on growth holds. At the grade the tile takes 9.391 mW and the
column 96.53 mW, each tile counted at the grade's own figure.

Project checks of run 06 (``make checks`` and ``make
check-floorplan-final``), all passing:

.. table::

   ===================================  ============================================================
   Check                                Figure
   ===================================  ============================================================
   cells, tile                          SLVT 0.00% (0 of 10,333); hold cells 4.44% (1,055 cells,
                                        66.82 um2: 0.71% inserted, 3.73% delay cells under other
                                        names)
   cells, column                        SLVT 2.05% (572 of 27,935); hold cells 5.15% (2,923 cells,
                                        225.29 um2: 5.04% inserted, 0.11% under other names)
   floorplan, tile                      73.44 x 36.72 um, 2:1, utilization 58.5%
   channels, keep-outs                  widest channel 6.48 um; keep-outs clean, M7 blocked
   chains                               3,200 to 3,217 flops, 0.53% apart; shift simulation 9,667
                                        cycles, no mismatch
   flat, func 1.0 GHz                   setup +209.0 ps SS (target +100); hold +26.2 SS, +3.8 FF
   flat, func 833 ps                    setup +66.1 ps SS (target +20); hold +26.2 SS, +3.8 FF
   flat, capture and shift              hold +23.7 SS, +3.8 FF (capture), +26.2 SS, +3.8 FF
                                        (shift); 136 of 136 scan crossings timed, 48 of 48
                                        across the stagger, crossing hold +138.5 SS, +62.8 FF
   offsets of tile 0                    +1.3 ps SS, +6.5 ps FF in func, capture and shift
                                        (tile 1 in shift: -1.0 SS, +4.3 FF); 829 launching
                                        registers
   inter-tile skew                      16.1 ps SS, 9.0 ps FF (capture 16.3, 9.1)
   column model against its netlist     at most +2.2 ps optimistic (hold at ``fetch_word[710]``,
                                        SS), at both periods
   IR maps                              tile 0.286% func, 0.073% shift; column 1.424%, 0.421%
   ===================================  ============================================================

5. Release Runs and Hand-off
============================

``signoff run ... --release`` then ran on all six configurations on the
same build, each into its own folder under ``build/release``, and each
gave SIGNOFF PASS with the counts above (14:15 to 17:01 UTC). ``make
signoff`` had already written the hand-off: 38 files at 48a0871, the
grade's SDC of each level (``icu_tile_func_1g2.sdc``,
``icu_column_func_1g2.sdc``) beside the 1.0 GHz ones. ``make handoff`` was
run again after the release runs and wrote the same 38 files; its
manifest names the commit as 48a0871-dirty, since the build had rewritten
the committed IR map pictures in that checkout (they are committed from
it with this record).

6. Failed or Not Run
====================

- ``make class-paths`` did not finish on the column (section 2); the
  queue read pointer class has no figure of its own.
- The working build of column run 13 was lost with its machine; run 06 is
  the only build of release 1.4, and the repeat of the flow in section 1
  is the evidence that it rebuilds byte for byte.
- CI (``.ci/run`` with an empty HOME, at 48a0871) passed in 562 s while
  the clean build ran beside it.
- The flow's figure and sign-off's for the grade's worst path differ by
  1.8 ps, not traced; the tile's router reads the latch paths into
  ``scan_up_out`` about 27 ps worse than sign-off (Column Run 13).
- No test patterns were generated; power and IR drop are static.
