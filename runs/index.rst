==========
Run Table
==========

Each run that decided something has a record in this folder. The table
gives the stage it reached and its figures at SS (setup) and FF (hold),
with the commit it ran at. Figures before the clock tree are with ideal
clocks. Cell area excludes taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
   * - `sizing <sizing.rst>`_, tile
     - placement
     - +245.5
     - 0
     - +2.0
     - none
     - none
     - 1,482.7
     - 61d4dc1
   * - `sizing <sizing.rst>`_, column
     - placement
     - +177.4
     - 0
     - +1.0
     - none
     - none
     - base only
     - 0773b5b
   * - `tile 01 <tile_01_scan_stitch.rst>`_
     - placement
     - +77.8
     - 0
     - +2.0
     - none
     - none
     - 1,485.4
     - 889e1b3
   * - `tile 02 <tile_02_hold_buffers.rst>`_
     - clock tree
     - +26.5
     - 0
     - +10.0
     - none
     - none
     - 1,537.4
     - 889e1b3
   * - `tile 03 <tile_03_route.rst>`_
     - GDS
     - +31.3
     - 0
     - +9.5
     - 0
     - 1, then 0
     - 1,549.7
     - 889e1b3
   * - `tile 04 <tile_04_signoff.rst>`_
     - SIGNOFF PASS
     - +33.4
     - 0
     - +7.7
     - 0
     - 0
     - 1,549.7
     - a2edebd
   * - `column 01 <column_01_interim_tile_views.rst>`_
     - clock tree
     - see record
     - see record
     - see record
     - none
     - none
     - see record
     - 3ede4af
   * - `column 02 <column_02_clock_mux_selects.rst>`_
     - clock tree
     - see record
     - see record
     - see record
     - none
     - none
     - see record
     - 3ede4af
   * - `column 03 <column_03_scan_order.rst>`_
     - clock tree
     - -55.3, then +95.5
     - -72.9, then 0
     - see record
     - none
     - none
     - see record
     - 3ede4af
   * - `column 04 <column_04_tile_pin_access.rst>`_
     - global route
     - see record
     - see record
     - see record
     - 0
     - none
     - see record
     - 3ede4af
   * - `column 05 <column_05_repair_at_global_route.rst>`_
     - detailed route
     - see record
     - see record
     - see record
     - 1,357,367, then 0
     - none
     - see record
     - 3ede4af
   * - `column 06 <column_06_side_pin_tracks.rst>`_
     - detailed route
     - see record
     - see record
     - see record
     - 0
     - 23,090, then 12
     - see record
     - 3ede4af
   * - `column 07 <column_07_pin_strap_spacing.rst>`_
     - GDS
     - see record
     - see record
     - see record
     - 0
     - 12, then 0
     - see record
     - 3ede4af
   * - column first whole sign-off run
     - SIGNOFF FAIL (DRC, equivalence, RTL comparison, record)
     - +108.8
     - 0
     - +9.6
     - 0
     - 6 (M9.W.5)
     - 4,522.6
     - 556761e
   * - `column 08 <column_08_routed_repair.rst>`_
     - GDS
     - +54.7
     - 0
     - +11.2
     - 0
     - 0
     - 4,553.2
     - 9a0373c
   * - `column 09 <column_09_bump_pads.rst>`_
     - SIGNOFF OPEN (record)
     - +93.6
     - 0
     - +9.7
     - 0
     - 6, then 0
     - 4,392.2
     - 9a0373c
   * - `column 10 <column_10_tile_power.rst>`_
     - power and IR drop
     - see record
     - see record
     - see record
     - 0
     - 0
     - see record
     - 0b319b6
   * - `column 11 <column_11_signoff.rst>`_
     - SIGNOFF PASS, func and shift
     - +72.1
     - 0
     - +7.8
     - 0
     - 0
     - 4,657.6
     - fb0f8ac
   * - `sign-off 01 <signoff_01_clean_build.rst>`_, both levels
     - SIGNOFF PASS, all four; checks after two fixes
     - +72.1 (column), +33.4 (tile)
     - 0
     - +7.8 (column), +7.7 (tile)
     - 0
     - 0
     - 4,657.6 (column), 1,549.7 (tile)
     - 040f2b9, c53c7c9
   * - `sign-off 02 <signoff_02_closure.rst>`_, both levels
     - SIGNOFF PASS, all four; goals judged; flat timing in shift
     - +70.5 (column), +33.4 (tile)
     - 0
     - +8.4 (column), +7.7 (tile)
     - 0
     - 0
     - 4,683.9 (column), 1,549.7 (tile)
     - e2adc6f
   * - `release 1.0 <release_1_0.rst>`_, both levels
     - release bars passed, all four; hand-off views
     - as sign-off 02
     - 0
     - as sign-off 02
     - 0
     - 0
     - as sign-off 02
     - e2adc6f
   * - `sign-off 03 <signoff_03_word_budget.rst>`_, both levels
     - SIGNOFF PASS, all four; word budget split, tile outline derived again
     - +23.6 (column), +32.0 (tile)
     - 0
     - +9.4 (column), +7.1 (tile)
     - 0
     - 0
     - 4,443.2 (column), 1,501.0 (tile)
     - 408a604
   * - `release 1.1 <release_1_1.rst>`_, both levels
     - release bars passed, all four; hand-off views
     - as sign-off 03
     - 0
     - as sign-off 03
     - 0
     - 0
     - as sign-off 03
     - 408a604
   * - `hold count <hold_count_release_1_1.rst>`_, both levels
     - release 1.1 counted whole: tile 11.28%, column 7.63% of cell area in hold cells
     - as sign-off 03
     - 0
     - as sign-off 03
     - 0
     - 0
     - as sign-off 03
     - 408a604
   * - `sign-off 04 and release 1.2 <release_1_2.rst>`_, both levels
     - SIGNOFF PASS, all four; release bars passed; hold cells counted whole, 4.73% (tile) and 5.32% (column)
     - +62.7 (column), +57.9 (tile)
     - 0
     - +6.1 (column), +7.8 (tile)
     - 0
     - 0
     - 4,452.0 (column), 1,505.7 (tile)
     - 922e25e
   * - `column 12 <column_12_base_clock.rst>`_, column
     - routed, eight trials of the base's clock; base on pair mux 0 kept
     - +61.5
     - 0
     - +8.8
     - 0
     - 0
     - 4,412.2
     - 78f125f
   * - `sign-off 05 and release 1.3 <release_1_3.rst>`_, both levels
     - SIGNOFF PASS, all four; release bars passed; tile 0 offset -6.7 ps SS, +5.8 ps FF; no hold buffer into tile 0; hold cells 5.44% (column)
     - +61.5 (column), +57.9 (tile)
     - 0
     - +8.8 (column), +7.8 (tile)
     - 0
     - 0
     - 4,412.2 (column), 1,505.7 (tile)
     - e81b8ac
   * - `column 13 <column_13_speed_grade.rst>`_, attempts A to C at 833 ps
     - sign-off slack, flat timing of func
     - C: +36.5 at 833 ps, +128.3 at 1.0 GHz (column); +34.1, +57.8 (tile)
     - 0
     - C: +3.1 (column), +8.2 (tile)
     - 0
     - 0
     - 4,377.5 (column), 1,505 (tile)
     - e0bb3f3
   * - `sign-off 06 and release 1.4 <release_1_4.rst>`_, both levels, both clocks
     - SIGNOFF PASS, all six
     - +36.5 (column_1g2), +128.3 (column-func), +34.1 (tile_1g2), +57.8 (tile-func)
     - 0
     - +3.1 (column), +8.2 (tile)
     - 0
     - 0
     - 4,377.5 (column), 1,505 (tile)
     - 48a0871
   * - `sign-off 07 and release 1.5 <release_1_5.rst>`_, both levels, both clocks, new layout from mended RTL
     - SIGNOFF PASS, all six
     - +35.2 (column_1g2), +120.0 (column-func), +31.0 (tile_1g2), +54.5 (tile-func)
     - 0
     - +2.5 (column), +8.5 (tile)
     - 0
     - 0
     - 4,381.0 (column), 1,505.1 (tile)
     - 77591eb

The tile's sign-off was repeated at 9c6cb35, after the testbench changed,
with the same verdict and figures in func; the shift variant's power moved
with the bench's shift run and was recorded again (``runs/signoff.csv``).

Column run 08's figures are the ECO stage's own, on its extraction; the
others in the column rows from 09 on are the sign-off command's.
