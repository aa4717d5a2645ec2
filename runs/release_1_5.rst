==================================================================
Sign-off Run 07 and Release 1.5: Core Reset Mend and Shift Load
==================================================================

1. What Changed
===============

Release 1.5 mends two faults of release 1.4 and is a new layout of both
levels from the mended RTL, built by the whole flow at 833 ps as before. No
ECO script or patch was written for it, and every ECO stage of the flow
runs in the build. The limits files were copied again from the locked set;
only their comments on the cell limit changed.

Core-register writes around a minimum core reset
------------------------------------------------

A core-register write whose setup phase fell around a core reset of 16
``clk`` edges could end with ``pslverr`` and still act after the reset.
The APB side sees the core reset only through two ``pclk`` flops, 10 to
30 ns late, and the core armed its handshake two edges after leaving
reset, so it served a request that the APB side then ended with
``pslverr``. ``SYNC_DELAY`` kept the refused value, and a refused
``INJECT`` issued its word after the reset.

The core side of the handshake (``icu_cdc_handshake``) now returns the APB
side's copy of the core reset through a two-flop synchronizer, and arms
only after it has seen that copy rise and fall since its own reset. The APB
side is unchanged, so it still sees the core leave reset within four
``pclk`` cycles of edge F. The base gains four flip-flops, and the column's
crossing list names the returned copy.

The bench run ``+test=reset_sweep`` (Design Review, DR-5) starts a
``SYNC_DELAY`` write and an ``INJECT`` write from three ``pclk`` edges
before ``rst_n`` falls to eight after, against a 16-edge core reset at
eight ``clk`` phases of ``pclk``, at 1.0 ns and then at 0.833 ns: 384
points. It requires that a write ending with ``pslverr`` leave
``SYNC_DELAY`` at 0 and issue no word at tiles 0 and 7 after the reset,
that a write starting after ``rst_n`` falls and ending without ``pslverr``
take effect once, and that one starting more than four ``pclk`` cycles
after the release end without ``pslverr``.

.. table::

   ================================================  ====================================================
   RTL                                               ``+test=reset_sweep``
   ================================================  ====================================================
   release 1.4 (commit 3a0d4b4), at 1.0 and 0.833    BENCH FAIL, through the model: an ``INJECT`` write
   ns                                                ended with ``pslverr``, "which no serving edge gives"
   release 1.4, with the model's verdicts only       BENCH FAIL at both periods, through the sweep's own
   printed (a probe outside the tree)                checks: at phase 0, start 1 (setup 18.8 ns and
                                                     18.6 ns after ``rst_n`` fell) the refused ``INJECT``
                                                     reached tile 0 after the reset; with ``INJECT``
                                                     left out, ``SYNC_DELAY`` read 0x34 after a refused
                                                     write
   release 1.5, at 1.0 and 0.833 ns                  BENCH PASS: 144 writes ended with ``pslverr``, 176
                                                     took effect after the reset
   ================================================  ====================================================

The sweep also met a fault of the reference model: it counted a core
reset from the edge after the one that puts the base into it, so a transfer
opened within that cycle was judged as started deep in a reset (at phase
2). The model now counts from the earlier edge.

Shift load
----------

Both shift variants took their power from the bench's shift run, 300 test
periods of random data after 20 idle cycles. A chain holds up to 3,217
flip-flops, so new data reached only the first 300 flip-flops of each
chain, all in the base, and every tile flip-flop shifted the idle state.

The bench's shift run now takes ``+shift_fill=F +shift_window=W``, with
which ``scan_in`` alternates in every test period; the shift variants use
F = W = 3,300 and average over the last W periods. The tile's RTL passes
each chain from its scan input to its scan output, so that the column's
chain shift carries the pattern from the first base segment through the
RTL tiles to the second. Scan stitching removes those feedthroughs, and
synthesis leaves them untimed. Each power run's activity file shows every
flip-flop of the netlist toggling once a period in the window:

- ``tile-shift``: all eight tiles are the tile's netlist in that run, and
  every one of their 2,381 flip-flops' outputs toggles 2.0e8 times a
  second (one toggle per 5 ns period);
- ``column-shift``: all 6,664 flip-flops of the base toggle 1.999e8 times
  a second, the first and the second base segments alike.

The first attempt met both IR limits, so no other was needed.

2. Figures Before and After
===========================

Release 1.4 is sign-off run 06; release 1.5 is sign-off run 07 (section 3).

.. table::

   =======================================  =====================  =====================
   Figure                                   Release 1.4 (run 06)   Release 1.5 (run 07)
   =======================================  =====================  =====================
   tile setup func SS, 1.0 GHz / 833 ps     +57.8 / +34.1 ps       +54.5 / +31.0 ps
   tile hold SS / FF, every mode            +9.5 / +8.2 ps         +10.2 / +8.5 ps
   tile shift setup SS                      +202.6 ps              +197.3 ps
   tile power: func / shift / grade         7.858 / 2.471 /        7.819 / 2.840 /
                                            9.391 mW               9.345 mW
   tile IR drop: func / shift / grade       0.286 / 0.073 /        0.356 / 0.088 /
                                            0.343%                 0.427%
   column setup func SS, 1.0 GHz / 833 ps   +128.3 / +36.5 ps      +120.0 / +35.2 ps
   column hold SS / FF: func, shift,        +23.6 / +5.3,          +18.6 / +7.5,
   capture                                  +12.9 / +4.4,          +8.1 / +4.6,
                                            +19.6 / +3.1 ps        +11.6 / +2.5 ps
   column shift setup SS, 1.0 GHz / 833 ps  +334.9 / +167.9 ps     +335.0 / +168.0 ps
   column power: func / shift / grade       80.80 / 24.74 /        80.48 / 29.41 /
                                            96.53 mW               95.78 mW
   column IR drop: func / shift / grade     1.424 / 0.421 /        1.323 / 0.601 /
                                            1.700%                 1.579%
   cell area, tile / column (um2)           1,505.4 / 4,377.5      1,505.1 / 4,381.0
   synthesized cells, tile / base           7,335 / 15,097         7,332 / 15,286
   =======================================  =====================  =====================

The IR drops are the worst rail of each run, in percent of the supply;
the limits are 0.5% (tile) and 1.9% (column). Shift power rose from 2.471
to 2.840 mW in the tile and from 24.74 to 29.41 mW in the column, with the
tiles counted at their own shift figure, and the shift drops rose with it
(tile 0.073% to 0.088%, column 0.421% to 0.601%); both stay within their
limits. Functional power at 1.0 GHz fell against release 1.3 (tile 7.90,
column 81.13 mW), so the 10% bound on growth holds.

The tile's functional drop rose from 0.286% to 0.356% at about the same
power (7.858 and 7.819 mW), on the new placement; the cause was not
traced. It stays within the tile's 0.5%.

The column's worst setup path at the grade is ``fetch_valid[19]`` to
``credits[2]`` of channel 19, +35.2 ps, with three hold cells
(``hold9495``, ``hold9496``, ``hold12354``, BUFx2, 84.5 ps in all); release
1.4's was the same class on channel 18, with two cells of 68.8 ps.

3. Sign-off Run 07
==================

``make signoff`` ran without a stop on a fresh clone of commit 77591eb,
with an empty build folder and the default thread counts, in 67 minutes
(03:45 UTC end). All six configurations gave SIGNOFF PASS, and the record
check passed in each. The figures had been written to ``runs/signoff.csv``
(commit 4090a89) by one ``--record`` run of each configuration on the
working build, which was built from the same flow inputs and whose final
DEFs equal run 07's byte for byte (SHA-256 ``da289a7c...`` tile,
``1e71a748...`` column).

.. code-block:: text

   SIGNOFF PASS tile_1g2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile-shift: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS column-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

On the working build the first column runs had failed two checks, which
led to the commits before 4090a89: ``crossings``, for the returned copy of
the core reset, which had no ``[[crossing]]`` entry, and ``record``, for
the figures that the changes moved (shift power, and four more excepted
endpoints in the column). ``tile-shift`` had failed ``record`` alone.

Project checks of run 07 (``make checks``, run by ``make signoff``), all
passing:

.. table::

   ===================================  ============================================================
   Check                                Figure
   ===================================  ============================================================
   cells, tile                          SLVT 0.00% (0 of 10,345); hold cells 4.23% (997 cells,
                                        63.66 um2)
   cells, column                        SLVT 0.91% (255 of 27,971); hold cells 5.46% (3,116 cells,
                                        239.21 um2)
   channels, keep-outs                  widest channel 6.48 um; keep-outs clean, M7 blocked
   chains                               3,201 to 3,217 flops, 0.50% apart; shift simulation 9,667
                                        cycles, no mismatch
   flat, func 1.0 GHz                   setup +214.8 ps SS (target +100); hold +24.6 SS, +5.3 FF
   flat, func 833 ps                    setup +47.8 ps SS (target +20); hold +24.6 SS, +5.3 FF
   flat, capture and shift              hold +24.6 SS, +5.3 FF in both; 136 of 136 scan
                                        crossings timed, 48 of 48 across the stagger, crossing
                                        hold +112.3 SS, +52.3 FF
   offsets of tile 0                    -0.7 ps SS, +4.5 ps FF in func, capture and shift
                                        (tile 1 in shift: -2.7 SS, +2.5 FF); 829 launching
                                        registers
   inter-tile skew                      16.4 ps SS, 9.1 ps FF (capture 16.5, 9.2)
   column model against its netlist     at most +2.8 ps optimistic (hold at ``fetch_word[99]``,
                                        SS), at both periods
   IR maps                              tile 0.356% func, 0.088% shift; column 1.323%, 0.601%
   ===================================  ============================================================

The RTL checks ran on the release RTL in the working checkout: ``make
bench`` (12 runs in Verilator, ``reset_sweep`` among them) and ``make
bench-poppy`` (the same runs and the tile bench's two seeds in the
four-state simulator) all gave BENCH PASS; ``make xcheck`` gave XCHECK
PASS, and ``make xcheck-selftest`` failed as it must without a reset. CI
(``.ci/run`` with an empty HOME, at 77591eb) passed in 179 s.

``make hold-buffers``, run afterwards on the same build, accounts for all
2,936 hold buffers of the column (5.17% of its cell area): 1,795 on the
fetch and sync inputs, 936 in scan segments, 99 in the channels' logic, 67
on APB inputs, 31 on credit and APB outputs and 8 in other base logic, all
in the base, so none lies on the words into tile 0. The tile has 153 (0.66%)
and 844 delay cells under other names (3.57%).

``make signoff`` also wrote the hand-off, 38 files at 77591eb, and the IR
maps in ``doc/images``, which are committed from that checkout with this
record.

4. Release Runs
===============

``signoff run ... --release`` then ran on all six configurations on run
07's build, each into its own folder under ``build/release``, and each gave
SIGNOFF PASS with the counts of section 3 (03:53 to 04:39 UTC).

5. Failed or Not Run
====================

- ``make class-paths`` was not run on release 1.5.
- The flow's figure for the tile's latch paths into ``scan_up_out`` was
  not compared with sign-off again (27 ps pessimistic on release 1.4).
- No test patterns were generated; power and IR drop are static.
