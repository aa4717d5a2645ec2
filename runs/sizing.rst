===========================
Run Record: Channel Count
===========================

The channel count N was fixed from the trial synthesis of both levels and the
first placement at N = 20. The plan's rule takes the even N from 12 to 20
whose placed instance counts come nearest 22,000 per tile and 17,000 in the
base. No N reaches these estimates, and N = 20 comes nearest at both levels.
The design was set to N = 20 at commit 27f8a52 (``CHANNELS`` = 20).

1. Runs
=======

The runs behind this record are listed below. The trial synthesis ran before
the Makefile existed, so it has no make target. It used the synthesis script
by hand at SS with RVT and LVT cells, a 1,000 ps clock and every register
kept, with ``CHANNELS`` set to the N of the run.

.. table::

   ==============================  ==========================  =========
   Run                             Command                     Commit
   ==============================  ==========================  =========
   tile trial synthesis, N = 12,   synthesis script by hand    0389730
   16 and 20
   base trial synthesis, N = 16    synthesis script by hand    9431c4f
   base trial synthesis, N = 20    synthesis script by hand    27f8a52
   tile flow at N = 20             ``make tile-place``         61d4dc1
   column flow at N = 20           ``make column-place``       0773b5b
   ==============================  ==========================  =========

Both flow runs were made again on an export of their commit for this record
and gave the same figures.

2. Trial Synthesis
==================

The counts of the trial synthesis are listed below. The base was not
synthesized at N = 12.

.. table::

   ====  ==========  ===============  ==========  ==============
   N     Tile cells  Tile flip-flops  Base cells  Base registers
   ====  ==========  ===============  ==========  ==============
   12    4,473       1,429            not run     not run
   16    5,853       1,905            12,472      5,366
   20    7,372       2,381            15,381      6,660
   ====  ==========  ===============  ==========  ==============

The tile grows by about 360 cells and 119 flip-flops per channel, and the
base by about 730 cells per channel. At N = 16 the tile synthesizes to 5,853
cells against the estimate of 22,000 placed instances, and even the placed
tile at N = 20 (section 3) is under half of it. The logic per channel is far
smaller than the estimate assumed, so no N in the range meets the rule.

3. Placement at N = 20
======================

The tile flow's placement summary reads as follows.

.. code-block:: text

   instances                         10095
   taps                                488
   port buffers                       2604
   cell area (um2)                  1482.7
   tap area (um2)                     14.2
   utilization (%)                    55.9
   setup WNS slow (ps)               245.5
   hold WNS fast (ps)                  2.0

The floorplan check on the same database passed:

.. code-block:: text

   PASS  outline 74.52 x 37.26 um, 2:1
   PASS  2639 pins on their planned edges and layers, 820 in/out pairs aligned
   PASS  utilization 55.9% (1496.9 of 2676.6 um2) at placement, below 59.0%

The column flow's placement summary reads as follows. It ran on an abstract
of the placed tile with ideal clocks, so its timing is an estimate.

.. code-block:: text

   base instances                        15664
   base port buffers                       937
   strip instances                        7680
   channel instances                        24
   taps                                   6580
   setup WNS slow (ps)                   177.4
   hold WNS fast (ps)                      1.0

4. Decision
===========

N = 20 was chosen because its placed counts come nearest both estimates. Its
throughput of 20 instructions per cycle meets the locked goal of at least 16,
so the locked limits stay as they are. No logic was added to reach a size, and
no function was removed. The plan and the design at N = 20 compare as below.

.. table::

   ===================================  ==================  ===================
   Figure                               Plan, N = 16        Design, N = 20
   ===================================  ==================  ===================
   throughput (instructions per cycle)  16                  20
   tile instances                       22,000              10,095
   base instances                       17,000              15,664
   column instances, logic only         193,000             96,424
   tile outline (um)                    about 102 x 51      74.52 x 37.26
   column outline (um)                  about 115 x 540     84.888 x 441.72
   ===================================  ==================  ===================

The logic counts leave out taps, fill, the column's port buffers and the cells
in its channels and strips, as the estimates do. With all of these the column
places about 115,500 instances, against about 193,000 in the requirements.

5. Open Points
==============

The tile was placed at N = 20 only, and the base was not synthesized at
N = 12. Because the counts grow with N and N = 20 is still below both
estimates, a smaller N can only lie further from them.

``make column-place`` cannot run at commit 3ada196, which added the column
flow, because the column constraints came later. At commit 1521546 it gave
15,574 base instances, 931 port buffers, 31 channel cells and a setup WNS of
+195.6 ps. Commit 0773b5b, which holds the script-placed cells only after port
buffering, is the first to give the figures of section 3.

The trial synthesis logs are not kept with the repository. The workload run
of the testbench, which measures the throughput, is not part of this record.
