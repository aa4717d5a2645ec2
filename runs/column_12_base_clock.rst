==========================================
Column Run 12: Base Clock from Pair Mux 0
==========================================

1. Cause
========

In release 1.2 the base's core tree started at the root mux, and the tree
builder padded it with BUFx2 stages until it met the spine and the tile's
insertion delay at SS. Flat timing of release 1.2's final netlists gave
the mean clock arrival of tile 0's registers less that of the base
registers that launch into it as below.

.. table::

   =======  ========  ========
   Mode     SS (ps)   FF (ps)
   =======  ========  ========
   func     -13.3     +30.8
   capture  -12.4     +31.3
   shift    +26.3     +31.1
   =======  ========  ========

The base's tree scaled by 2.00 from FF to SS, and the spine with the tile's
own tree by 1.72. In shift the base took ``test_clk0`` through the root mux
and the spine, and tiles 0 and 1 through the test clock line, whose BUFx2
row arrived 40 ps after the spine at SS and with it at FF.

The offset at FF grew from 12 to 20 ps in sign-off run 03 to 31 ps in run
04 because the tree builder built a different trunk for the base. Both
runs met the same SS target (465.9 and 467.1 ps), but run 04's trunk made
up its delay with two BUFx2 stages, which carried about 174 ps at SS and
80 ps at FF behind them, where run 03's five BUFx4 stages scaled by 1.9.
The base's mean at FF fell from 247.7 to 233.5 ps while the tiles stayed.
Rerunning the tree on the saved placements showed that the placement chose
the trunk: run 04's placement with run 03's tile views gave the BUFx2 pair
again, and run 03's placement with run 04's views the BUFx4 trunk. Three of
the eight new lockup latches hang on the root net, and removing them from
run 04's placement brought back a BUFx4 trunk and 7 of the 14 ps.

2. Runs
=======

Each run rebuilt the column from its placement with the tile of release
1.2. Offsets are tile 0 less the base's launching registers, from flat
timing of the final netlists.

.. table::

   ===  ============================================  ===============  ===============  ================================
   Run  Base clock                                    func SS / FF     shift SS / FF    Result
   ===  ============================================  ===============  ===============  ================================
   1    BUFx16f leaf on the lower branch              +5.9 / +8.2      +48.2 / +8.7     shift misses at SS
   2    BUFx12f leaf, ``test_clk0`` line along spine  -6.9 / +35.1     +43.4 / +7.7     tree padded with BUFx2 again
   3    BUFx16f leaf, line along spine                +5.3 / +7.9      +54.2 / +29.6    the line does not track
   4    leaf on pair mux 0                            not reached      not reached      trim failed, 2,068 chosen
   5    pair stage BUFx2 on every pair                +14.8 / +17.0    +14.8 / +17.0    FF over the 10 ps aim
   6    base stage BUFx16f after the tree             -6.6 / +5.7      -6.6 / +5.7      trim refused 1,303 buffers
   7    trim takes out buffers at held loads          -6.6 / +5.7      -6.6 / +5.7      sign-off setup +39.5 ps
   8    last hold repair keeps 70 ps, then sizing     -6.6 / +5.7      -6.6 / +5.7      kept
   ===  ============================================  ===============  ===============  ================================

With the base on the lower branch (runs 1 and 3) func was within the aim,
but in shift the base still went by the spine and tiles 0 and 1 by the
line. A line built along the spine's course with the spine's masters
(runs 2 and 3) scaled no better than the BUFx2 row. Pair mux 0's output
equals the root mux's clock in every mode, because it leaves the spine
only when ``test_mode`` and ``scan_en`` are both high and the root mux then
passes ``test_clk0`` too. From run 4 on the base hangs there, so shift
equals func. The sign-off equivalence check passed on run 7's netlist.

Run 5 put a BUFx2 between each pair mux and its leaves, standing for the
mux on the base's side, and left tile 0 15 to 17 ps late at both corners,
within the tree builder's 25 ps skew limit. Run 6 added one BUFx16f after
the base's leaf once the tree was built, which moved the base by 12 ps at
FF and 22 ps at SS.

3. Hold Trim and Setup
======================

With the base later, hold repair after the tree padded 1,305 control
outputs from the lower tiles of each pair, whose leaf nets the router
lengthens only later. The trim found them spare on the routed database,
but the removal refused every buffer that drives a strip's held port
buffer (run 4 stopped on the check that every chosen buffer goes). The
trim now takes such a buffer out itself and moves its loads to its input
net (run 7: 1,305 of 3,759 removed).

The last hold repair with 50 ps of setup margin still cut the column's
setup at SS from +75.1 to +48.2 ps in the flow, and sign-off read +39.5 ps
(run 7). Its worst path, from ``fetch_valid[15]`` to the credit counter of
channel 15, carried two HB1xp67 at the counter's input, one from each hold
repair. The last repair now keeps 70 ps, and sizing then works on paths
below 60 ps (run 8: +73.6 ps in the flow, +61.5 ps at sign-off).
