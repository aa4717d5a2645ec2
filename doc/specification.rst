=============================
ICU Column: Specification
=============================

The instruction control unit (ICU) column issues the statically scheduled
instruction streams of one hemisphere of the inference accelerator. It takes
instruction words from the fetch unit on N valid/credit channels, holds them in
four-entry queues in its base, and issues up to one word per channel per cycle
into a stack of eight identical superlane tiles. Each tile decodes the words it
receives into 48-bit slice controls for N/2 slices on its west side and N/2 on
its east side, and passes the words to the tile above one cycle later. The
compiler fixes the issue cycle of each instruction, and no handshake exists
past the intake. The design is implemented in ASAP7 and signed off at 1.0 GHz at
SS 0.63 V 100 C with staggered-clock full scan.

The behaviour at the ports and registers is given in the interface
specification. This document covers the structure, timing, floorplan, power
and sign-off of the design.

1. Design
=========

1.1 Levels
----------

The design is built in two levels, named as in the sign-off configurations.
The tile is hardened once and placed eight times with the same orientation.

.. table::

   ==========  ==============  ======================================  ========  ======
   Level       Top module      Contents                                Layers    Copies
   ==========  ==============  ======================================  ========  ======
   ``tile``    ``icu_tile``    N slices, word and control registers    M1 to M6  8
   ``column``  ``icu_column``  base (flat), 8 tiles, port buffers      M1 to M7  1
   ==========  ==============  ======================================  ========  ======

M8 and M9 carry power only, at the column level.

1.2 Channel count and throughput
--------------------------------

N is the package parameter ``CHANNELS``, with even values from 12 to 20. The
planned value is 16. Each channel can issue one instruction per cycle, and the
column sustains N instructions per cycle (16 at the planned N).

N is fixed once, after the first synthesis and placement, as the even value
whose instance count for eight tiles and the base together comes nearest
193,000. The throughput goal follows N. The locked goal of 16 instructions per
cycle belongs to N = 16, and another N needs that goal changed in the locked
limits. The pin capacity of the tile edges also bounds N (section 7.4).

1.3 Cell estimates
------------------

The estimates below are for N = 16 and are replaced from the first synthesis.
They count the logic only. Taps, fill, the column's port buffers and the cells
in the channels are counted separately.

.. table::

   =============  =========  ===========================
   Region         Instances  Flip-flops (estimate)
   =============  =========  ===========================
   tile           22,000     1,905
   base           17,000     about 5,300
   column total   193,000    about 20,500
   =============  =========  ===========================

The tile's flip-flops are the word register (41 per channel), the control
register (48 per slice), three 10-bit stream-register bases per slice and the
reset register. The base count adds up the intake, queue, issue, injection,
sync and APB registers that the interface specification defines.

2. Pipeline
===========

2.1 Issue pipeline
------------------

Cycles are counted from the cycle in which the fetch unit drives a word while it
holds a credit. The table gives the register that holds the word in each cycle
for a channel that issues without a stall.

.. table::

   =========  ===================================================  =======================
   Cycle      Register holding the word                            Unit
   =========  ===================================================  =======================
   0          none (``fetch_valid`` and ``fetch_word`` driven)     fetch unit
   1          intake register                                      ``icu_intake``
   2          queue entry, at the head at the earliest             ``icu_queue``
   3          issue register, driving tile 0 ``in_*``              ``icu_channel_issue``
   4 + k      tile k word register, driving tile k+1 ``in_*``      ``icu_tile``
   5 + k      tile k control register, driving ``ctrl_*``          ``icu_slice``
   =========  ===================================================  =======================

A word at the queue head in cycle 2 reaches the controls of tile 7 in cycle 12.
The latency from queue head to the eighth tile is therefore 10 cycles, one less
than the 11 allowed. No register is placed between tiles, and each tile adds
exactly one cycle.

2.2 Credit loop
---------------

The queue pops at the edge that loads the issue register, and the credit
register is set at the same edge. The fetch unit can spend a returned credit in
the cycle after it sees the pulse. The loop is four cycles long, as the table
shows for a word driven in cycle 0.

.. table::

   =======  =====================================================
   Cycle    Event
   =======  =====================================================
   0        word driven, one credit spent
   2        word at the queue head
   3        word in the issue register, ``fetch_credit`` high
   4        the returned credit can be spent on a new word
   =======  =====================================================

At one word per cycle, the words of cycles 0 to 3 hold four credits between
them. Four entries per channel therefore sustain one word per channel per cycle
with no margin, and no register can be added anywhere in this loop.

2.3 Sync release
----------------

A channel that pops a SYNC parks until a release. The table gives the timing of
a release with a delay of d cycles, counted from the cycle in which
``sync_notify`` is high at the port.

.. table::

   =============  ==============================================================
   Cycle          Event
   =============  ==============================================================
   c              ``sync_notify`` high at the port
   c + 1          notification held in the sync port registers
   c + 2          ``sync_ready`` low
   c + 2 + d      head word of each parked channel in its issue register
   c + 4 + d + k  controls of the released words at tile k
   =============  ==============================================================

Channels released together reach each tile in the same cycle. The path from
the sync port register to the issue registers fans out to N channels in one
cycle at d = 0. To keep it short, the sync port register is replicated once per
channel and the timer compare is precomputed into a register.

3. Base
=======

The base is flat in the column. It contains the units listed below, one module
per file.

.. table::

   ========================  ================================================================
   Unit                      Function
   ========================  ================================================================
   ``icu_intake``            intake register, credit register and credit count per channel
   ``icu_queue``             four-entry flip-flop queue per channel, clock-gated entries
   ``icu_channel_issue``     head control, NOP countdown, sync park, issue register, injection
   ``icu_sync_release``      sync port registers, release timer and compare, ``sync_ready``
   ``icu_apb_regs``          APB3 slave and register file on ``pclk``
   ``icu_cdc_handshake``     request and acknowledge crossings between ``pclk`` and ``clk``
   ``icu_sync_cell``         two-flop synchronizer wrapper
   ``icu_clock_gate``        clock gate wrapper
   ``icu_clock_mux``         clock multiplexer wrapper
   ``icu_reset_sync``        reset synchronizer wrapper
   ========================  ================================================================

The opcode is ``word[39:32]``. NOP (0x00) and SYNC (0x01) are consumed in the
base and are not issued. A NOP holds its channel on a 16-bit countdown, and a
SYNC parks the channel. All other opcodes are issued with ``valid`` high. Head
priority, NOP timing and injection are defined in the interface specification
(sections Queues and issue timing, and Debug injection).

A channel counts toward ``sync_ready`` only when it is parked and the word that
follows its SYNC is at its queue head. A SYNC must therefore be followed by
a word, a NOP if nothing else. ``sync_ready`` is a register and falls one cycle
after a notification is held, whatever the delay. A notification that arrives
while a release is pending is ignored and sets a sticky status bit.

The release delay has one operative register, in the ``clk`` domain, reset by
the core reset alone. APB writes it through the handshake and reads it through
the status snapshot. The delay is copied into the release timer when a
notification is accepted, and a write during a pending release applies from the
next notification (Interface Specification, section Sync park and release).

A debug injection write completes once the core has latched the word into the
channel's pending register, so a stream with no idle slot cannot hold the APB
bus. ``prdata``, ``pready`` and ``pslverr`` come from registers, and no path
runs from an input port to an output port.

4. Tiles
========

Each tile registers N words from its southern neighbour and drives them
unchanged on its north outputs. Channel i of the lower half of the channels
drives a west slice, and channel i of the upper half an east slice. Each slice
(``icu_slice``) decodes its word into a 48-bit control in one cycle. The opcode
selects a row of the decode table of the slice's kind. Each slice holds a
stream-register base per operand, written by an instruction, and adds each
operand's offset to its base, so the address generator holds state and has an
adder per operand. The control format and decode tables are in the interface
specification.

The tile registers the core reset once (``rst_in`` to ``rst_out``), so tile k
leaves reset one cycle after tile k-1, in step with the words.

5. Clocks, Modes and Resets
===========================

5.1 Clocks
----------

The clocks are listed below with the names used in the constraints. ``clk`` and
``pclk`` are asynchronous to each other. The four test clocks have a fixed phase
and are related.

.. table::

   ===========  ===============  =============  ===========  ===========  ================  ==========================================
   Clock        Port             Period (ns)    Rise (ns)    Fall (ns)    Modes             Reaches
   ===========  ===============  =============  ===========  ===========  ================  ==========================================
   ``clk``      ``clk``          1.0            0            0.5          func              base core domain, every tile
   ``pclk``     ``pclk``         10.0           0            5.0          func              APB register file
   ``tclk0``    ``test_clk0``    5.0            0            2.5          shift, capture    base, tiles 0 and 1 (all tiles in capture)
   ``tclk1``    ``test_clk1``    5.0            1.25         3.75         shift             tiles 2 and 3
   ``tclk2``    ``test_clk2``    5.0            2.5          5.0          shift             tiles 4 and 5
   ``tclk3``    ``test_clk3``    5.0            3.75         6.25         shift             tiles 6 and 7
   ===========  ===============  =============  ===========  ===========  ================  ==========================================

The tile has one clock port, ``clk``, and its constraints name the clock
``clk`` in all three modes.

5.2 Clock structure
-------------------

The functional clock runs on one spine from the clock root in the base up the
middle of the column. Three kinds of clock multiplexer select the sources, as
listed below. Each is an ``icu_clock_mux``.

.. table::

   ==============  ==========================  ====================  ==========================  ===========================
   Multiplexer     Location                    Drives                Inputs (0, 1)               Select
   ==============  ==========================  ====================  ==========================  ===========================
   root            base, west side             spine, base core      ``clk``, ``test_clk0``      ``test_mode``
   APB             base, west side             APB domain            ``pclk``, ``test_clk0``     ``test_mode``
   pair g (0..3)   channel below tile 2g       tiles 2g and 2g+1     spine, ``test_clk<g>``      ``test_mode`` and ``scan_en``
   ==============  ==========================  ====================  ==========================  ===========================

In func and capture all tiles are clocked from the spine, and adjacent tiles
share their clock path up to the channel between them. Capture runs at 5.0 ns
from ``test_clk0`` alone through the functional tree, so ``tclk1`` to ``tclk3``
exist only in shift.

The pair multiplexers change source with ``scan_en``. Because one of the four
staggered test clocks is high at any instant while they run, ``scan_en`` must
change only while all four test clocks are stopped low. For the same reason
``test_mode`` changes only while all clocks are stopped low, and both resets are
applied after a return to func.

5.3 Modes
---------

The modes are set by case analysis on ``test_mode`` and ``scan_en``, as listed
below. The combination of ``test_mode`` low and ``scan_en`` high is not used.

.. table::

   ===========  ==============  ============  ==========================================
   Mode         ``test_mode``   ``scan_en``   Clocks
   ===========  ==============  ============  ==========================================
   func         0               0             ``clk``, ``pclk``
   shift        1               1             ``tclk0`` to ``tclk3``, staggered 1.25 ns
   capture      1               0             ``tclk0`` through the functional tree
   ===========  ==============  ============  ==========================================

5.4 Resets
----------

ASAP7 scan flip-flops have no asynchronous reset. All registers reset
synchronously, and their clock must run while the reset is asserted. The two
resets are listed below.

.. table::

   ========  ============  ===============================  ================================  ================
   Reset     Pin           Synchronizer                     Resets                            Minimum width
   ========  ============  ===============================  ================================  ================
   core      ``rst_n``     two flip-flops on ``clk``        base core domain, tiles in turn   16 ``clk`` cycles
   APB       ``presetn``   two flip-flops on ``pclk``       APB register file                 4 ``pclk`` cycles
   ========  ============  ===============================  ================================  ================

Both pins are asserted asynchronously. The core reset reaches tile 7 ten edges
after ``rst_n`` is sampled low (two synchronizer stages and eight tile
registers). A 16-cycle reset therefore reaches tile 7 before ``rst_n``
rises. Each side of a crossing sees a synchronized copy of the other side's
reset, and the minimum widths let that copy see the pulse (16 ns spans at least
one ``pclk`` edge). Each domain can be reset alone. The outcome of a reset of
one domain, and the fetch unit's window for the initial credits, are defined in
the interface specification (sections Resets and Initial credits after reset).

6. Scan
=======

Scan is full and is inserted by the flow. Scan flip-flops replace the
functional ones after the floorplan, and the chains are stitched by location
after the first global placement. The scan ports stand in the RTL with their
outputs tied low. Clock gates take ``scan_en`` on their test enable.

Eight chains enter at ``scan_in[7:0]`` and leave at ``scan_out[7:0]`` on the
west edge of the base. Each chain passes through the segments below in order.

.. table::

   ==========  ====================================================  ====================
   Order       Segment                                               Shift clock
   ==========  ====================================================  ====================
   1           first base segment, from ``scan_in``                  ``tclk0``
   2 to 9      up segment of tiles 0 to 7, each ending in a latch    clock of the pair
   10 to 17    down segment of tiles 7 to 0                          clock of the pair
   18          second base segment, to ``scan_out``                  ``tclk0``
   ==========  ====================================================  ====================

The chain turns above tile 7, from ``scan_up_out`` to ``scan_down_in``. Each
up segment ends in a lockup latch that is open while its clock is low. Where an
up segment crosses into the next group, the tile above shifts 1.25 ns later,
and the latch holds the bit until the falling edge, 2.5 ns after launch. The
later tile then captures with 1.25 ns of hold margin and 3.75 ns for setup.
Down segments need no latch, because their capture clock is the earlier one
and its edge in the same period comes 1.25 ns before the launch.

Chains are balanced within 5% of the longest. Each tile contributes the same
count to each chain, and the balance is set by the split of the base segments.
At the flip-flop estimates of section 1.3 a chain holds about 2,560 flip-flops,
which takes 12.8 us to load at 200 MHz.

7. Floorplan
============

The sizes in this section are derived from the cell estimates at N = 16.
The floorplan is derived again from the first synthesis, and the figures here
are replaced then.

7.1 Tile outline
----------------

The 58% utilization is measured on the final database, as standard-cell area
with taps over the tile area less the keep-out. Taps, the clock tree, repair and
scan add 15 to 25% to the synthesized area in ASAP7, so the outline is sized for
the synthesized cells to fill 48% of that area. The first estimate takes
0.36 um2 per scan flip-flop and 0.10 um2 per other cell, as listed below.

.. table::

   ===========================================  ==========  ===========
   Item                                         Count       Area (um2)
   ===========================================  ==========  ===========
   scan flip-flops                              1,905       686
   other cells                                  20,095      2,010
   synthesized cells                            22,000      2,695
   area less the keep-out, at 48%                           5,615
   keep-out, 10 x 10 um                                     100
   tile outline                                             5,715
   ===========================================  ==========  ===========

At 2:1, long east-west, the outline is 106.92 x 53.46 um, which is 1,980 sites
(0.054 um) by 198 rows (0.27 um). The synthesized cells then fill 48.0%, and
growth of 15 to 25% places the final utilization between 55% and 60%. The tile
has no core margin or ring, and its rows fill the outline.

The outline replaces an earlier estimate of about 102 x 51 um, which left room
for about 2,450 um2 of synthesized cells, less than the 2,695 um2 counted
above.

7.2 Keep-out
------------

Each tile keeps out 10 x 10 um at its northeast corner for a supply droop
monitor. Inside the tile the keep-out is a placement blockage and a routing
blockage on M1 to M6 for every net, supply included. The column keeps signal
routing off M7 above each keep-out. The column's M7 to M9 supply straps may
cross it, because the monitor takes its supply from them.

7.3 Column
----------

Words flow south to north through the whole column, and controls leave
sideways. The west-bound channels' registers therefore lie in the west half of
each tile, and the control registers lie along the side edges. The regions of
the column are listed below from south to north.

.. table::

   ===============  ==============  ==============  ===================================================
   Region           Rows            Height (um)     Contents
   ===============  ==============  ==============  ===================================================
   base             204             55.08           intake on the south, issue registers on the north,
                                                    APB and clock multiplexers on the west
   channel (x8)     30 each         8.10 each       below each tile, pair multiplexers, clock buffers
   tile (x8)        198 each        53.46 each      one tile
   top margin       10              2.70            chain turns
   column           2,038           550.26
   ===============  ==============  ==============  ===================================================

The base is sized at the tile's density for its estimated 3,070 um2 of
synthesized cells. Channels are planned at 8 um and must stay at or below
10 um. Each region is a whole number of rows, and the even row counts of the
tile and the channel put all eight tiles on the same row parity.

A side strip of 5 um runs east and west of the tiles and channels, with one
buffer per ``ctrl_*`` port and its taps. Halos around the tiles are 0.5 um at
most, which leaves 4.5 um of strip, or 16 of the smallest buffers (0.27 um
wide) per row. The 384 buffers beside one tile at N = 16 take about one eighth
of its 198 rows. With the strips, the column outline is about 117 x 550 um,
against an earlier estimate of 115 x 540 um. The column's rows line up with the channels
and strips so that each holds full rows.

7.4 Pins
--------

Bit i of ``in_*`` and ``out_*`` lies at the same x on the south and north edges,
so each connection crosses a channel as one straight vertical wire. North and
south pins use M5 and M3. Side pins use M4 and M6, between the M6 supply straps.
East pins lie below the keep-out, and north pins west of it. Each pin takes two
tracks. The pitches in the table come from the ASAP7 technology LEF. The M5 and
M6 straps are taken to leave 80% of their tracks free until the tile's grid is
drawn.

.. table::

   =======  ===========  ===========  ================  ================
   Layer    Direction    Pitch (um)   Pin pitch (um)    Pins per um
   =======  ===========  ===========  ================  ================
   M3       vertical     0.036        0.072             13.9
   M4       horizontal   0.048        0.096             10.4
   M5       vertical     0.048        0.096             8.3 with straps
   M6       horizontal   0.064        0.128             6.25 with straps
   =======  ===========  ===========  ================  ================

North and south edges thus hold 22.2 pins per um over the width W less the
keep-out, and the side edges 16.7 pins per um, over the height H on the west
and H less 10 um on the east. The north edge needs 41N + 19 pins, the south
edge 41N + 20 and each side edge 24N. The synthesized area grows as
168.4 um2 per channel, so the outline and its capacity follow N as listed
below.

.. table::

   ===  ==================  ===============  ===============  ==============  ==============
   N    Outline (um)        North, need/cap  South, need/cap  East, need/cap  West, need/cap
   ===  ==================  ===============  ===============  ==============  ==============
   12   92.9 x 46.4         511 / 1,841      512 / 1,841      288 / 607       288 / 774
   14   100.1 x 50.1        593 / 2,003      594 / 2,003      336 / 668       336 / 834
   16   106.9 x 53.5        675 / 2,154      676 / 2,154      384 / 724       384 / 891
   18   113.3 x 56.6        757 / 2,295      758 / 2,295      432 / 777       432 / 944
   20   119.3 x 59.7        839 / 2,429      840 / 2,429      480 / 828       480 / 994
   ===  ==================  ===============  ===============  ==============  ==============

The east edge is the tightest. With M4 and M6 it holds the pins of any N up to
70, and with M4 alone up to 22, so the pin capacity sets no bound inside the
range of 12 to 20. South pins are kept within the same span as the north pins,
although the south edge has no keep-out.

The column's fetch, credit, sync, clock and reset pins are on the south edge of
the base. APB, test, scan and the four test clocks are on its west edge. Tile
k's ``ctrl_west`` and ``ctrl_east`` bits leave the column beside tile k.

8. Power
========

The supply grid of each level is listed below.

.. table::

   ========  =============  =========================================================
   Level     Layers         Use
   ========  =============  =========================================================
   tile      M1, M2         rails along the rows
   tile      M5, M6         straps, the M6 straps are the tile's supply pins
   column    M1, M2, M5,    rails and straps of the base, channels and strips, in the
             M6             pattern of the tile
   column    M7             straps, reaching the tiles' M6 pins
   column    M8             straps
   column    M9             bump pads on a 50 um pitch, alternating VDD and VSS
   ========  =============  =========================================================

The static IR drop limit is 3% per rail at 1.25 times peak power. Static drop
is proportional to current, so the limit is 2.4% at the measured peak. A cell in
a tile sees the column's drop from the bumps to the tile's M6 pins plus the
tile's drop from those pins, so the drops of the two levels add. The share is
listed below.

.. table::

   ============  ================  =================
   Level         Drop at peak      Reference point
   ============  ================  =================
   tile          0.5%              tile M6 pins
   column        1.9%              M9 bump pads
   total         2.4%
   ============  ================  =================

The limit holds in func and in shift. Peak functional power comes from the
testbench's sustained workload run, with all channels issuing in each cycle.
Shift power comes from the shift run on the final netlist, in which all
flip-flops toggle.

9. Timing Budgets
=================

The budgets below hold at SS with 5% OCV and 30 ps of setup uncertainty, and
hold is checked at SS and FF with 10 ps of uncertainty. Port budgets apply in func.
In shift and capture the APB ports take a share of the 5.0 ns test period.

.. table::

   ====================================================  ================================================
   Path                                                  Budget
   ====================================================  ================================================
   ``fetch_*`` input to intake register                  450 ps outside, 480 ps inside with setup
   ``sync_notify`` to the N sync port registers          550 ps outside, 380 ps inside with setup
   sync port register to each issue register             one cycle
   tile word register to control register                one cycle, address add included
   tile k word register to tile k+1 word register        one cycle, across one channel
   control register to ``ctrl_*`` through the strip      400 ps outside
   credit and ``sync_ready`` registers to their ports    450 ps outside
   APB input to register, register to APB output         5 ns outside each way
   inter-tile clock skew, func and capture               20 ps at most, all corners
   ====================================================  ================================================

After 30 ps of uncertainty, a fetch input has 520 ps of the cycle left, and the
inside budget of 480 ps keeps 40 ps in hand. The sync input has 420 ps left and
keeps the same 40 ps.

The column tree is balanced to the tile's routed insertion delay. The tile's
input minimum delay includes the 20 ps of inter-tile skew, so hold at the tile
inputs is fixed once, inside the tile. A boundary that still misses hold is
fixed in its channel. Hold is repaired in all three modes, because in shift and
capture the base's core and APB flip-flops share ``tclk0`` through two trees.

SLVT cells stay at or below 32% of cells, and hold buffers below 8% of cell
area, at each level.

10. Sign-off
============

Sign-off is the installed ``signoff`` command, run on each level's
configuration. The configurations are listed below.

.. table::

   ==========  =========================  ==========================  ==============================
   Level       Configuration              Design                      Modes
   ==========  =========================  ==========================  ==============================
   tile        ``signoff/tile.toml``      ``designs/tile.json``       func, shift, capture
   column      ``signoff/column.toml``    ``design.json``             func, shift, capture
   ==========  =========================  ==========================  ==============================

The locked limits are ``signoff/tile.limits.toml`` and
``signoff/column.limits.toml``. Each level has a second configuration with the
same limits that takes its power from the shift run, for the IR drop in shift.

Scripts of the project measure what the command does not, as listed below.

.. table::

   ==============================  ===========================================================  ====================
   Script                          Measures                                                     Limit
   ==============================  ===========================================================  ====================
   ``scripts/check_floorplan``     utilization of the area the keep-out leaves                  58% within one point
   ``scripts/check_floorplan``     keep-out contents, pin sides and layers, channel widths      section 7
   flat timing                     setup and hold across the levels, inter-tile skew            20 ps
   hold-buffer share               hold buffer area over cell area, per level                   below 8%
   SLVT share                      SLVT cells over cells, per level                             32% at most
   chain check                     chain count and balance                                      8 chains, 5%
   scan shift simulation           a pattern shifted through every chain                        no mismatch
   four-state reset simulation     ``ctrl_*`` and other outputs after the minimum resets        none unknown
   ==============================  ===========================================================  ====================

The design is signed off when one run from a clean checkout gives SIGNOFF PASS
at both levels and these scripts pass.
