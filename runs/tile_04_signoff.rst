======================================
Tile Run 04: Sign-off in Both Variants
======================================

1. Runs
=======

The routed tile was signed off whole in both variants, each once with
``--record``, which wrote the figures that later runs are held to. Both
ended in a pass.

.. code-block:: text

   SIGNOFF PASS tile-func: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tile-shift: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first configuration of the shift variant took its power from the whole
shift run, and the power check refused it, because that run clocks the tile
at 1 ns around the shift. The bench now runs at the 5 ns test period
(``+period_ns=5``), and the window from 1,200 to 2,600 ns keeps the shift
alone. The chains shift from 1,142.5 to 2,642.5 ns in that run, found with a
monitor of the bench's shift clock enable.

2. Results
==========

The sign-off figures are listed below. Slack is the worst over the three
modes, which agree to the picosecond except in setup.

.. table::

   ===============================  ============  ============
   Figure                           tile-func     tile-shift
   ===============================  ============  ============
   setup slack func, SS (ps)        +33.4         +33.4
   setup slack shift, SS (ps)       +180.3        +180.3
   setup slack capture, SS (ps)     +180.3        +180.3
   hold slack, every mode, FF (ps)  +7.7          +7.7
   hold slack, every mode, SS (ps)  +30.4         +30.4
   clock latency (ps)               124.4         124.4
   clock skew (ps)                  6.3           6.3
   power (mW)                       7.94          2.78
   static IR drop (%)               0.276         0.097
   static IR drop (mV)              1.93          0.68
   cell area (um2)                  1,549.7       1,549.7
   utilization of the core (%)      56.3          56.3
   router violations                0             0
   DRC markers beyond stock         0             0
   ===============================  ============  ============

The project's own checks on the same database gave 58.4% utilization of the
area that the keep-out leaves, a hold-buffer share of 4.86%, an SLVT share of
0.00% and 16 scan segments of 148 or 149 flip-flops, traced and matching
their definitions.

The sign-off was repeated at commit 9c6cb35 after the testbench changed.
Func kept every figure; the shift variant's power fell to 2.485 mW with the
bench's shift run, and its static drop to 0.085% on VDD and 0.086% on VSS
(0.60 mV), which ``runs/signoff.csv`` and the IR maps hold.

3. Unchecked
============

The shift window is fixed by hand and will not follow a change of the
bench's shift run. Flat timing with the column, the inter-tile skew and the
scan shift simulation belong to the column's runs and were not run here.
