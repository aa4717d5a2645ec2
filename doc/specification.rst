=============================
ICU Column: Specification
=============================

The instruction control unit (ICU) column issues the statically scheduled
instruction streams of one hemisphere of the inference accelerator. It takes
instruction words from the fetch unit on N valid/credit channels (N = 20),
holds them in four-entry queues in its base, and issues up to one word per
channel per cycle into a stack of eight identical superlane tiles. Each tile
decodes the words it receives into 48-bit slice controls for N/2 slices on its
west side and N/2 on its east side, and passes the words to the tile above one
cycle later. The compiler fixes the issue cycle of each instruction, and no
handshake exists past the intake. The design is implemented in ASAP7 and
signed off at 1.0 GHz at SS 0.63 V 100 C with staggered-clock full scan.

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

N is the package parameter ``CHANNELS``, with even values from 12 to 20, and
the design is built at N = 20. Each channel can issue one instruction per
cycle, so the column sustains 20 instructions per cycle. This meets the locked
goal of at least 16 instructions per cycle, and the locked limits are unchanged.

The plan set N = 16 and fixed N after the first synthesis as the even value
whose placed instance counts come nearest 22,000 per tile and 17,000 in the
base, which is 193,000 for the column. No N in the range reaches these
estimates, because the logic of a channel is far smaller than the estimates
assumed. N = 20 comes nearest at both levels and was chosen. No logic was added
to reach a size, and no function was removed. The pin capacity of the tile's
edges holds every N in the range (section 7.4).

1.3 Cell counts
---------------

The trial synthesis of each level at SS (RVT and LVT cells, 1,000 ps clock,
registers kept) gave the counts below. The tile was synthesized from the RTL at
commit 0389730 with ``CHANNELS`` set to each value. The base was synthesized at
N = 16 from commit 9431c4f and at N = 20 from commit 27f8a52, and not at
N = 12.

.. table::

   ====  ==========  ================  ==========  ==============
   N     Tile cells  Tile flip-flops   Base cells  Base registers
   ====  ==========  ================  ==========  ==============
   12    4,473       1,429             not run     not run
   16    5,853       1,905             12,472      5,366
   20    7,372       2,381             15,381      6,660
   ====  ==========  ================  ==========  ==============

The tile holds 119N + 1 flip-flops: the word register (41 per channel), the
control register (48 per slice), three 10-bit stream-register bases per slice
and the reset register.

The placed counts at N = 20 are compared with the plan's estimates below. They
leave out taps, fill, the column's port buffers and the cells in its channels
and strips, as the plan's estimates do. The tile's count includes its own 2,604
port buffers. The tile was placed by ``make tile-place`` at commit 61d4dc1 and
the base by ``make column-place`` at commit 0773b5b, on an abstract of the
placed tile.

.. table::

   ==============  ================  ==================
   Region          Plan's estimate   Placed at N = 20
   ==============  ================  ==================
   tile            22,000            10,095
   base            17,000            15,664
   column total    193,000           96,424
   ==============  ================  ==================

The column therefore places about half the instances that the plan expected.
The run record Channel Count gives the runs behind both tables.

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
   ``clk``      ``clk``          0.833          0            0.4165       func, 1.2 GHz     as above (section 11)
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
reset, and the minimum widths let that copy see the pulse: the base's core
reset lasts at least 16 ``clk`` cycles, which are longer than one ``pclk``
cycle, since ``clk`` runs at most fifteen times faster. The APB side may
see a minimum core reset only after the core has left it, so after a core
reset the core serves no APB request until it has seen the APB side's copy
of that reset rise and fall. A core transfer that the APB side ends with
``pslverr`` therefore has no effect after the reset. Each domain can be reset alone. The outcome of a reset of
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

Chains are balanced within 5% of the longest. A tile's 2,381 flip-flops do not
divide by eight, so its shares of the eight chains cannot all be equal, and
the balance is set by the split of the base segments. At the counts of
section 1.3 a chain holds about 3,210 flip-flops, which takes about 16 us to
load at 200 MHz.

7. Floorplan
============

The floorplan was derived again from the first synthesis and placement at
N = 20. The derivations are given in Budgets and Sizes (section Tile Outline)
for the tile and in Floorplan and Grid (section Outline) for the column, and
this section states the result. The plan's outlines at N = 16, a tile of about
102 x 51 um and a column of about 115 x 540 um, no longer apply.

7.1 Tile outline
----------------

The 58% utilization is measured on the final database, as standard-cell area
with taps over the tile area less the keep-out. The plan sized the outline for
the synthesized cells to fill 48% of that area, on the growth of 15 to 25% that
a logic block usually sees in ASAP7. The tile has 2,639 ports for 7,369 cells,
and its scan flip-flops and port buffers grew the synthesized area by 34% at
placement. The outline is therefore sized from the measured growth, and the
48% rule is dropped. Under that rule the same growth would finish near 67%.

The tile figures at N = 20 are listed below. The cell and timing figures
come from ``make tile-place`` at commit 61d4dc1, on the first outline. The
outline, its area and both utilizations are those of the outline derived
again in sign-off run 03, as ``make check-floorplan`` and ``make
check-floorplan-final`` measured them in sign-off run 04.

.. table::

   ==========================================  ===============================
   Figure                                      Value
   ==========================================  ===============================
   synthesized cells                           7,369 (2,381 flip-flops)
   synthesized area                            1,103.4 um2
   placed instances                            10,095 (2,604 port buffers)
   placed cell area                            1,482.7 um2
   taps                                        488 (14.2 um2)
   outline                                     73.44 x 36.72 um, 2:1
   rows and sites                              136 x 1,360
   area less the keep-out                      2,596.7 um2
   utilization at placement                    57.7%
   utilization at the final database           58.5%
   setup WNS and TNS at SS, before the tree    +245.5 ps, 0
   hold WNS at FF                              +2.0 ps
   ==========================================  ===============================

The row count is even, so all eight tiles share one row parity in the column.
The tile has no core margin or ring, and its rows fill the outline. The outline
is derived again if the final utilization lands outside 57% to 59%.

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

   ===============  ==========  =============  ===================================================
   Region           Rows        Height (um)    Contents
   ===============  ==========  =============  ===================================================
   base             296         79.92          intake on the south, issue registers on the north,
                                               APB and clock multiplexers on the west
   channel (x8)     24 each     6.48 each      below each tile, pair multiplexers, clock spine
   tile (x8)        136 each    36.72 each     one tile, with a strip on each side
   top margin       10          2.70           chain turns
   column           1,586       428.22         83.808 um wide
   ===============  ==========  =============  ===================================================

The column is the tile width plus two side strips of 96 sites (5.184 um). Tile
halos are 0.486 um across and 0.27 um up and down, which leaves 87 sites of row
in each strip, room for 16 of the smallest buffers per row. The strips hold one
buffer per ``ctrl_*`` port, 480 on each side of a tile and 7,680 in all.
Channels are 6.48 um, within the 10 um allowed. Each region is a whole number
of rows.

The base is sized for 58% at the final database from the column synthesis at
N = 20 (15,089 cells, 6,660 flip-flops, 2,733 um2), as derived in Floorplan and
Grid (section Base). It is 79.92 um tall against the plan's 50 um, because the
column is narrower than planned, and ends where tile 0 falls on the 32-row
step that keeps the column's M4 and M6 tracks in line with the tile's. The
channels of 24 rows make the tile pitch five such steps, so every tile's M6
side pins lie on the column's tracks (Floorplan and Grid, section Up the
stack).

The first column placement (``make column-place`` at commit 0773b5b) gave a
setup WNS of +177 ps at SS with ideal clocks. It ran on an abstract of the
placed tile, so this figure is an estimate.

7.4 Pins
--------

Bit i of ``in_*`` and ``out_*`` lies at the same x on the south and north edges,
so each connection crosses a channel as one straight vertical wire. North and
south pins use every second M3 and M5 track. Side pins use every M4 track and
every second M6 track, between the M6 supply straps. East pins lie below the
keep-out, and north pins west of it. South pins keep to the span of the north
pins, although the south edge has no keep-out.

The plan gave every pin two tracks. At the outline of section 7.1 the east edge
then holds 433 pins below the keep-out against the 480 that N = 20 needs, and a
tile tall enough for them (39.2 um) would finish near 52%. Side pins therefore
take every M4 track. The column's side pins beside the tiles follow the same
rule. Every pin also keeps a pitch and a width clear of the supply straps on
its layer, because the technology asks 72 nm of spacing next to the wide M6
straps (Tile Run 03: Pin Spacing at Routing). The pins of the tile at N = 20
are listed below against the sites of each edge.

.. table::

   =====  ===========  ============  ==========================================  =======
   Edge   Pins needed  Pins, N = 20  Layers                                      Sites
   =====  ===========  ============  ==========================================  =======
   north  41N + 19     839           M3 and M5, every second track               1,412
   south  41N + 20     840           M3 and M5, every second track               1,412
   west   24N          480           M4 every track, M6 every second track       979
   east   24N          480           M4 every track, M6 every second track       706
   =====  ===========  ============  ==========================================  =======

The capacity of each edge as a function of N is given in Budgets and Sizes
(section Capacity as a function of N). With these rules every edge holds the
pins of every N from 12 to 20, so the pin capacity sets no bound in that range.

The column's fetch, credit, sync, clock and reset pins are on the south edge of
the base, and each fetch pin takes the x of the tile 0 input that it feeds
where the track is free (Floorplan and Grid, section Pins). APB, test, scan and
the four test clocks are on the west edge of the base. Tile k's ``ctrl_west``
and ``ctrl_east`` bits leave the column beside tile k, each at its tile pin's
height.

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

At the column outline of section 7.3 there are two columns of nine pads,
centred on the outline.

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
Shift power comes from the testbench's chain shift on the final netlist:
``scan_in`` alternates in every test period, and the power is averaged over
3,300 periods that follow 3,300 periods of filling, so that every flip-flop of
the netlist toggles in every period of the window. The RTL tiles around a
netlist pass the chains straight through, so that the pattern reaches every
segment of the netlist.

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

SLVT cells stay at or below 32% of cells, and hold cells below 8% of cell
area, at each level. Hold cells are every delay cell (HB1xp67 to HB4xp67),
whatever its name, and every buffer that hold repair inserted.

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
same limits that takes its power from the chain shift (section 8), for the IR
drop in shift.

Scripts of the project measure what the command does not, as listed below.
The Project Checks document gives the command and bad case of each.

.. table::

   ==============================  ===========================================================  ====================
   Script                          Measures                                                     Limit
   ==============================  ===========================================================  ====================
   floorplan check                 utilization of the area the keep-out leaves                  58% within one point
   floorplan check                 tile outline, pin edges and layers, routing layers           section 7
   keep-out check                  keep-out contents at both levels                             section 7.2
   channel check                   channel widths and side strips                               10 um, section 7.3
   flat timing                     setup and hold across the levels, inter-tile skew            20 ps
   hold-buffer share               hold cell area over cell area, per level                     below 8%
   SLVT share                      SLVT cells over cells, per level                             32% at most
   chain check                     chain count and balance                                      8 chains, 5%
   scan shift simulation           a pattern shifted through every chain                        no mismatch
   four-state reset simulation     ``ctrl_*`` and other outputs after the minimum resets        none unknown
   ==============================  ===========================================================  ====================

The design is signed off when one run from a clean checkout gives SIGNOFF PASS
at both levels and these scripts pass.

11. Speed Grade at 1.2 GHz
==========================

11.1 Clock and ports
--------------------

The block has a second speed grade, ``1g2``: the same RTL and the same layout,
with the core clock ``clk`` at 833 ps (1.2 GHz) at SS in func. The grade's
limits stand in ``signoff/tile_1g2.limits.toml`` and
``signoff/column_1g2.limits.toml``. The core ports keep the share of the cycle
that section 9 gives them at 1.0 GHz, as listed below.

.. table::

   ============================================  =====  ============  ============
   Ports                                         Share  1.0 GHz (ps)  1.2 GHz (ps)
   ============================================  =====  ============  ============
   ``fetch_*`` inputs, ``fetch_credit`` outputs  45%    450           374.85
   ``sync_notify`` input                         55%    550           458.15
   ``sync_ready`` output                         45%    450           374.85
   ``ctrl_*`` outputs                            40%    400           333.2
   ============================================  =====  ============  ============

Unchanged from 1.0 GHz: ``pclk`` and its APB budgets, the four test clocks and
every budget of shift and capture, the 5% OCV, the setup and hold uncertainty
(30 and 10 ps), the inter-tile skew bound (20 ps), the IR-drop limits, the
cell bars, the routing layers, the die-area goals and every architectural
latency of section 2. The RTL is the same, so a word still takes one cycle per
tile and reaches tile 7's controls 10 cycles after the queue head.

After 30 ps of uncertainty a fetch input has 428 ps of the cycle left (520 ps
at 1.0 GHz) and the sync input 344 ps (420 ps). Inside budgets of 388 ps and
304 ps keep the same 40 ps in hand as at 1.0 GHz. The bounds on the
``clk``/``pclk`` crossings and on the reset pins are one core cycle, so at
the grade they are 833 ps. The scan ports, idle in func, take half the core
cycle (416.5 ps). Maximum delays derived at the grade are rounded up, and
the time left inside is rounded down.

11.2 One layout for both clocks
-------------------------------

Both levels are built at 833 ps. The final databases are signed off in six
configurations, listed below; all six must give SIGNOFF PASS.

.. table::

   ======  ==============================  ================  ========================
   Level   Configuration                   Name              Core clock and power run
   ======  ==============================  ================  ========================
   tile    ``signoff/tile.toml``           ``tile-func``     1,000 ps, workload
   tile    ``signoff/tile.toml``, shift    ``tile-shift``    1,000 ps, chain shift
   tile    ``signoff/tile_1g2.toml``       ``tile_1g2``      833 ps, workload
   column  ``signoff/column.toml``         ``column-func``   1,000 ps, workload
   column  ``signoff/column.toml``, shift  ``column-shift``  1,000 ps, chain shift
   column  ``signoff/column_1g2.toml``     ``column_1g2``    833 ps, workload
   ======  ==============================  ================  ========================

The constraints take the grade from ``ICU_GRADE`` (``1g0``, the default, or
``1g2``), which changes only the core clock of func and the budgets that
follow from it. Every sign-off mode names its grade, and the flow builds and
repairs at ``1g2``. Both grades ask the same minimum delay of every port, so
the hold checks of paths launched and captured on the rising edge are the
same at both. A path from an up chain's lockup latch has half a cycle less
at 833 ps, so hold is repaired with the grade's constraints.

11.3 Targets of the grade
-------------------------

At 833 ps the setup margin at SS is at least +20 ps at both levels and in flat
timing between registers. At 1.0 GHz the same layouts keep at least +50 ps at
both levels and +100 ps in flat timing between registers. Every other target
of the project holds at both clocks: hold at SS and FF in every mode, the
base-to-tile offsets and the inter-tile skew, the SLVT and hold-cell shares,
and the IR drop, which is judged at the grade's peak power and in shift.
Functional power at 1.0 GHz may grow by at most 10% over release 1.3 (tile
7.90 mW, column 81.13 mW) unless the record gives the reason.
