=========================================
Column Run 11: Sign-off in Both Variants
=========================================

1. Runs
=======

The routed column of commit fb0f8ac (the layout of 0b319b6, with the final
DEF written from the final database so that it keeps the M7 blockages over
the keep-outs) was signed off whole in both variants. The first func run,
made with ``--record``, passed every check but ``record``, which failed only
because the pending row that stood for the missing figures had nothing left
to hold. With the row removed, func was run again without ``--record`` and
shift with it. Both ended in a pass.

.. code-block:: text

   SIGNOFF FAIL column-func (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           fail pending/*: nothing fails under the pending row column:record: remove the row
   SIGNOFF PASS column-func: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS column-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The commands were ``signoff run signoff/column.toml -j 8`` and
``signoff run signoff/column.toml -D variant=shift --record -j 6``, the two
side by side.

2. Results
==========

The sign-off figures are listed below. The two variants differ only in the
power run and so in power and IR drop.

.. table::

   =======================================  ==============  ==============
   Figure                                   column-func     column-shift
   =======================================  ==============  ==============
   setup slack func, SS (ps)                +72.1           +72.1
   setup slack shift and capture, SS (ps)   +411.3          +411.3
   hold slack func, FF (ps)                 +7.8            +7.8
   hold slack shift and capture, FF (ps)    +9.6            +9.6
   hold slack, every mode, SS (ps)          +30.0           +30.0
   port register skew, clk, SS (ps)         3.6 of 50       3.6 of 50
   clock pin slew, TT (ps)                  27.1 of 60      27.1 of 60
   power, TT (mW)                           82.95           25.30
   static IR drop, VDD (%)                  1.395           0.439
   static IR drop, VSS (%)                  1.312           0.430
   static IR drop, VDD (mV)                 9.77            3.08
   cell area (um2)                          4,657.6         4,657.6
   wire length (um)                         241,277         241,277
   DRC markers, router and deck             0               0
   LVS opens and shorts                     0               0
   =======================================  ==============  ==============

The worst setup path in func runs from ``fetch_valid[17]`` to the credit
counter of channel 17, against the port budget. The worst hold at FF in
func runs from ``pwdata[19]`` into the debug injection register. Each tile
counts with the power of its own run in the same mode: 7.942 mW in func and
2.485 mW in shift (tile run 04 and the tile's shift run of 9c6cb35). The
worst drop lies in the base's south corners, over the densest logic and
furthest from the pads.

3. The Project's Checks
=======================

The project's own checks were run on the same final database, its views
and the sign-off runs above. Each passed.

.. table::

   =====================================  ====================================================
   Command                                Result
   =====================================  ====================================================
   ``make check-cells LEVEL=column``      SLVT 0.90% (292 of 32,596 cells); hold buffers
                                          5.12% of cell area (3,459 cells, 238.3 um2)
   ``make check-keepout``                 no cell, pin, signal wire or M1 to M6 supply in the
                                          8 keep-outs; an M7 signal blockage over each
   ``make check-channels``                widest channel 5.94 um; 7,680 control buffers in
                                          their tile's strips
   ``make check-chains``                  8 chains of 3,200 to 3,217 flops, 0.53% apart
   ``make scan-shift``                    flush and random pattern through all 8 chains,
                                          0 mismatches, 9,667 cycles
   ``make flat-timing``                   inter-tile skew 11.2 ps at SS and 10.5 ps at FF;
                                          register-to-register hold +31.6 ps at SS and
                                          +4.4 ps at FF, setup +158.4 ps at SS (func)
   ``make ir-maps``                       the eight maps in ``doc/images``
   =====================================  ====================================================

Flat timing reads both levels' netlists with each tile's parasitics under
its instance. Its tiles arrive in two groups, the upper tile of each pair
about 10 ps after the lower one, since the upper tile's leaf net is the
longer. Hold between registers at FF is 3.4 ps less there than with the
tile's timing views (+7.8 ps), within the 4 to 6 ps that a flat run is
expected to lose inside a block; it stays positive.

.. code-block:: text

   PASS  slow func inter-tile clock skew 11.2 ps (adjacent tiles 10.7 ps), at most 20.0 ps
   PASS  fast func worst hold slack between registers 4.4 ps
   PASS  fast capture inter-tile clock skew 10.5 ps (adjacent tiles 10.3 ps), at most 20.0 ps
   PASS  hold-buffer share 5.12% (3459 cells, 238.31 um2), under 8.0%
   PASS  M7 signal blockage over each of the 8 keep-outs
   SCAN PASS: 8 chains, 9667 cycles

4. Clean Rebuild
================

A clean clone of commit 9dcfef9, with its own empty build folder, ran
``make tile-views`` and then ``make column-views``. The first attempt
stopped at the column's typical view, since nothing copied the tile's
typical view in a clean build; commit 9920f28 adds that prerequisite, and
the rerun finished. Every hand-off view of both levels then equalled this
run's byte for byte (netlists, DEF, LEF, Liberty, SPEF, SDC and chain
definitions), the GDS of both levels equalled it in content by KLayout's
layout comparison (their headers carry the date), and so did the column
picture. The whole build took about 8 minutes of wall time.

5. Unchecked
============

The flat run times func and capture; shift is judged by each level's
sign-off alone, because its staggered test clocks are not a skew to bound.
Power and IR drop are static estimates, with the tiles counted as a figure
each rather than by their cells.
