=======================================
ICU Column: Interface Specification
=======================================

The ICU column takes instruction words from the fetch unit on N valid/credit
channels (N = ``CHANNELS`` = 20), queues them in the base, issues at most one
word per channel per cycle and passes the issued words north through eight
superlane tiles. Every tile decodes the words it holds into 48-bit slice
controls on its east and west edges. This document gives everything that can be
seen at the ports and registers of both levels, cycle by cycle, so that a
testbench and a reference model can be written from it alone.

.. contents::
   :local:
   :depth: 1

1. Conventions
==============

Edges are rising edges of ``clk`` unless ``pclk`` is named. A signal is
*sampled at edge e* when its value just before e is taken, and a register is
*loaded at edge e* when its new value is visible from just after e. A cycle is
named by the edge that ends it. Bit vectors are little-endian, channel c of a
bus occupies bits ``[40c+39:40c]`` of a word bus and bit c of a valid or credit
bus. All registers reset synchronously.

2. Ports
========

2.1 Column ports
----------------

The column's ports are listed below by edge of the outline.

.. table::

   ==================  =====  =========  ========  =====================================
   Port                Dir    Width      Clock     Function
   ==================  =====  =========  ========  =====================================
   ``clk``             in     1          ``clk``   core clock, 1.0 GHz
   ``rst_n``           in     1          async     core reset, active low
   ``fetch_valid``     in     N          ``clk``   word valid, one per channel
   ``fetch_word``      in     40N        ``clk``   instruction words
   ``fetch_credit``    out    N          ``clk``   credit return pulses
   ``sync_notify``     in     1          ``clk``   chip-wide sync notification
   ``sync_ready``      out    1          ``clk``   every queue parked and ready
   ``pclk``            in     1          ``pclk``  APB clock, 100 MHz
   ``presetn``         in     1          async     APB reset, active low
   ``psel``            in     1          ``pclk``  APB3 select
   ``penable``         in     1          ``pclk``  APB3 enable
   ``pwrite``          in     1          ``pclk``  APB3 write
   ``paddr``           in     12         ``pclk``  APB3 byte address
   ``pwdata``          in     32         ``pclk``  APB3 write data
   ``prdata``          out    32         ``pclk``  APB3 read data
   ``pready``          out    1          ``pclk``  APB3 ready
   ``pslverr``         out    1          ``pclk``  APB3 error
   ``test_mode``       in     1          static    test mode select
   ``scan_en``         in     1          static    scan shift enable
   ``test_clk0..3``    in     1 each     test      shift clocks of the four tile groups
   ``scan_in``         in     8          test      scan chain inputs
   ``scan_out``        out    8          test      scan chain outputs
   ``ctrl_west``       out    192N       ``clk``   west slice controls, 24N bits per tile
   ``ctrl_east``       out    192N       ``clk``   east slice controls, 24N bits per tile
   ==================  =====  =========  ========  =====================================

Tile k drives ``ctrl_west[24N*k +: 24N]`` and ``ctrl_east[24N*k +: 24N]``.
In the RTL ``scan_out`` is tied low, and scan insertion connects it.

2.2 Tile ports
--------------

The tile's ports are listed below. Words enter on the south edge and leave on
the north edge, and controls leave on the side edges.

.. table::

   ==================  =====  =========  =====  ======================================
   Port                Dir    Width      Edge   Function
   ==================  =====  =========  =====  ======================================
   ``clk``             in     1          S      tile clock
   ``rst_in``          in     1          S      reset from the tile below, active high
   ``in_valid``        in     N          S      word valid from the tile below
   ``in_word``         in     40N        S      words from the tile below
   ``scan_en_in``      in     1          S      scan enable from below
   ``test_mode_in``    in     1          S      test mode from below
   ``scan_up_in``      in     8          S      up chain segments in
   ``scan_down_out``   out    8          S      down chain segments out
   ``rst_out``         out    1          N      registered reset to the tile above
   ``out_valid``       out    N          N      word valid to the tile above
   ``out_word``        out    40N        N      words to the tile above
   ``scan_en_out``     out    1          N      ``scan_en_in`` passed through
   ``test_mode_out``   out    1          N      ``test_mode_in`` passed through
   ``scan_up_out``     out    8          N      up chain segments out
   ``scan_down_in``    in     8          N      down chain segments in
   ``ctrl_west``       out    24N        W      controls of the N/2 west slices
   ``ctrl_east``       out    24N        E      controls of the N/2 east slices
   ==================  =====  =========  =====  ======================================

``scan_en_out`` and ``test_mode_out`` are combinational copies of their
inputs. ``scan_up_out`` and ``scan_down_out`` are tied low in the RTL.

3. Instruction words
====================

A word has an 8-bit opcode in ``word[39:32]``. The base consumes two opcodes,
and all other opcodes are slice instructions that are issued.

.. table::

   ===========  ===========  ==========================================================
   Opcode       Name         Fields
   ===========  ===========  ==========================================================
   0x00         NOP          ``word[15:0]`` count; other bits ignored
   0x01         SYNC         none; other bits ignored
   0x02         SETBASE      ``word[25:24]`` operand select, ``word[9:0]`` base value
   0x03..0xFF   slice        ``word[31:24]`` immediate, ``word[23:16]``,
                instruction  ``word[15:8]``, ``word[7:0]`` offsets of operands 0, 1, 2
   ===========  ===========  ==========================================================

SETBASE is issued like any slice instruction and acts in the slices
(section 7).

4. Fetch channels
=================

4.1 Valid/credit protocol
-------------------------

Channel c takes a word when ``fetch_valid[c]`` is sampled high, and the word is
``fetch_word[40c+39:40c]`` at the same edge. The fetch unit may drive
``fetch_valid[c]`` high in a cycle only while it holds a credit for channel c.
It starts with none, gains one for each edge at which it samples
``fetch_credit[c]`` high, and spends one for each word. A credit sampled at edge
e may be spent on a word sampled at edge e+1 or later, never at edge e.

The base keeps its own count of the credits that the fetch unit holds. At
every edge the count rises by one when ``fetch_credit[c]`` is high and falls by
one when a word is accepted. A word sampled while the count is zero breaks the
protocol. It is dropped and sets the sticky protocol error bit of the channel
(section 9.4). Because every accepted word holds a credit, at most four words
of a channel are ever in the intake register and the queue together, and the
queue never receives a word while it is full.

4.2 Credit return
-----------------

``fetch_credit[c]`` is driven from a register. It is high for one cycle after
each edge at which channel c pops a word from its queue (sections 5 and 6),
whether the word is issued, a NOP or a SYNC. Injected words (section 9.5)
neither take a queue entry nor return a credit.

4.3 Initial credits after reset
-------------------------------

Let edge R be the first edge at which ``rst_n`` is sampled high after a reset.
The core's two-stage reset synchronizer releases the base so that its registers
take their first functional values at edge F = R + 2. The base then returns
four initial credits on every channel: ``fetch_credit[c]`` is loaded high at
edges F+3, F+4, F+5 and F+6, and is therefore high during the four cycles that
end at edges F+4 to F+7. No word can have been popped before edge F+7, so these
pulses never meet a pop credit.

The fetch unit must be reset with every core reset, so that it holds no
credit when it starts counting. It must be counting credits by edge F+4. A
fetch unit whose own
reset synchronizer resolves zero, one or two cycles after the base's (edge F,
F+1 or F+2) meets this and holds four credits by edge F+7, after which every
channel can carry one word per cycle.

While the core is in reset, ``fetch_credit`` is low and ``fetch_valid`` is
ignored. A word sampled while the base is in reset is neither taken nor
counted as a protocol error.

5. Queues and issue timing
==========================

5.1 Pipeline
------------

A word sampled at edge e0 is loaded into the channel's intake register at e0,
written into its four-entry queue at e0+1 and is at the queue head from then
until it is popped. When the channel is free, the head is popped and the issue
register is loaded at edge e0+2. The issue register drives tile 0's ``in_*``
ports. Tile k loads the word into its word register at edge e0+3+k and its slice
control register at e0+4+k. Tile 7's controls therefore appear ten cycles
after the word reached the queue head, and each tile adds exactly one cycle.

The table gives the register that holds a word at each edge after it is
sampled, for a channel that issues without a stall.

.. table::

   ========  ============================================  ==========================
   Edge      Register loaded                               Seen at
   ========  ============================================  ==========================
   e0        intake register                               none
   e0+1      queue entry, at the head                      ``CHANNEL_STATUS``  occupancy
   e0+2      issue register, credit register               tile 0 ``in_*``, ``fetch_credit``
   e0+3+k    tile k word register                          tile k ``out_*``
   e0+4+k    tile k control register                       ``ctrl_*`` of tile k
   ========  ============================================  ==========================

The loop from a word to the use of its credit is four edges (e0 to e0+4), so
four credits sustain one word per channel per cycle.

5.2 Head control
----------------

At every edge each channel loads its issue register with exactly one of the
following, in order of priority:

1. Reset: nothing is issued.
2. Release: if the channel is parked and a release occurs at this edge
   (section 6), the channel is unparked and treats its head as in item 4.
   A pending injection waits.
3. Countdown: if the NOP countdown is not zero, it falls by one.
4. Head: if the queue head is valid and the channel is not parked, the head is
   popped.

   * A slice instruction (0x02 to 0xFF) is issued with ``valid`` high.
   * A NOP loads its count into the countdown, and nothing is issued.
   * A SYNC parks the channel, and nothing is issued.
5. Otherwise nothing is issued.

Whenever items 3 to 5 leave the issue register empty and the channel has a
pending injected word, that word is issued instead (section 9.5).

When nothing is issued, ``in_valid`` of tile 0 is low for the channel and the
word field holds no defined value.

5.3 NOP timing
--------------

A NOP with count n occupies exactly n + 1 issue slots: the edge that pops it and
the n edges that follow issue nothing, and the next word can issue at the
edge after those. Count 0 leaves one empty slot, count 1 two, and count 65535
leaves 65536. The countdown bit of ``CHANNEL_STATUS`` is set while the
countdown is not zero.

6. Sync park and release
========================

6.1 Notification and release
----------------------------

A SYNC parks its channel until a release. ``sync_notify`` is sampled by the
sync port register. A notification sampled high at edge E while no release is
pending is accepted. The release delay d is the value of the ``SYNC_DELAY``
register just after edge E. The release occurs at edge E + 1 + d, and frees
every channel that is parked at that edge. With d = 0 the release is at the
edge after the one that sampled the notification.

A release is pending from edge E to edge E + 1 + d inclusive. A notification
sampled at any edge from E+1 to E+1+d is ignored and sets the sticky overrun
bit of ``SYNC_STATUS``. A notification sampled at E+2+d or later is a new one.
A notification that finds no channel parked is accepted and releases nothing.
A notification sampled while the base is in reset is ignored.

A write of ``SYNC_DELAY`` takes effect at one core edge, named W. W is the edge
after the one at which the core serves the request. When W is at or before E, the notification at E uses the new value. When W is after E, the
pending release keeps the value it took, and the new value applies from the
next notification.

6.2 ``sync_ready``
------------------

A channel is ready when it is parked and the word that follows its SYNC is at
its queue head. ``sync_ready`` is a register. It is loaded at every edge with
the logical AND of:

* every channel ready, as sampled at that edge,
* no release pending, as sampled at that edge (no notification held and the
  release timer idle),
* the core out of reset.

``sync_ready`` therefore falls at edge E+1 after a notification accepted at E,
whatever the delay. The program must follow every SYNC with a word, a NOP if
nothing else, or ``sync_ready`` never rises. A notification that arrives while
``sync_ready`` is low is still accepted when no release is pending, and
releases the channels that are parked.

6.3 Release timing at the tiles
-------------------------------

A channel released at edge r with a slice instruction at its head issues it at
r, so tile k's control for it appears after edge r+2+k. Channels released
together reach every tile in the same cycle.

7. Slices
=========

7.1 Slice kinds
---------------

Every tile holds N slices. Channel c drives a west slice when c < N/2 and an
east slice otherwise, with position j = c mod N/2 on its side. The slice's
control occupies bits ``[48j+47:48j]`` of ``ctrl_west`` or ``ctrl_east``. The
slice kind is j mod 4: 0 memory (MEM), 1 vector (VXM), 2 matrix (MXM),
3 switch (SXM).

7.2 Control format
------------------

Each slice drives a 48-bit control from its control register, loaded at every
edge. The fields are listed below.

.. table::

   ==========  ===========  ==========================================================
   Bits        Field        Value for a legal slice instruction
   ==========  ===========  ==========================================================
   47          active       1
   46:41       function     ``opcode[5:0]``
   40          read 0       operand 0 enable, from the decode table
   39          read 1       operand 1 enable, from the decode table
   38          write        operand 2 enable, from the decode table
   37:30       immediate    ``word[31:24]``
   29:20       address 0    operand 0 stream-register address, or 0 when disabled
   19:10       address 1    operand 1 stream-register address, or 0 when disabled
   9:0         address 2    operand 2 stream-register address, or 0 when disabled
   ==========  ===========  ==========================================================

The control is all zeros when the word register's valid bit is low, for
SETBASE, and for an opcode that is illegal for the slice's kind. In reset it is
all zeros.

7.3 Decode tables
-----------------

The opcode's upper nibble selects a row of the table of the slice's kind. An
entry lists the enabled operands (0 and 1 are read, 2 is written), and a dash
marks an illegal opcode. Opcodes 0x03 to 0x0F and 0xF0 to 0xFF are illegal for
every kind.

.. table::

   ==========  ===========  ===========  ===========  ===========
   opcode      MEM          VXM          MXM          SXM
   ==========  ===========  ===========  ===========  ===========
   0x1x        0 2          0 2          0 2          0 2
   0x2x        0 2          0 1 2        0            0 2
   0x3x        0 1          0 1 2        0 1 2        0 1 2
   0x4x        0 1 2        0 2          2            0 2
   0x5x        2            0 1 2        0 1 2        0 1 2
   0x6x        0            0 2          0            0 2
   0x7x        0 2          0 1 2        0 1 2        2
   0x8x        0 1 2        0 1          2            0 1 2
   0x9x        0 2          0 2          0 2          0
   0xAx        2            0 1 2        0 1          0 2
   0xBx        0 1          2            0 2          0 1
   0xCx        0 2          0 1 2        0 1 2        0 2
   0xDx        \-           0 2          2            0 1 2
   0xEx        0 1 2        \-           0 1 2        \-
   ==========  ===========  ===========  ===========  ===========

7.4 Stream-register address generator
-------------------------------------

Every slice holds three 10-bit stream-register bases, one per operand, which
reset to zero. For a legal slice instruction, the address of an enabled operand
i is ``(base[i] + offset[i]) mod 1024``, where the offsets are ``word[23:16]``,
``word[15:8]`` and ``word[7:0]`` for operands 0, 1 and 2, zero-extended.

SETBASE loads ``word[9:0]`` into ``base[word[25:24]]``, or into all three bases
when ``word[25:24]`` is 3, at the edge that loads its (all-zero) control. The
slice's next instruction uses the new base.

8. Tiles
========

Each tile loads ``in_valid`` and ``in_word`` into its word register at every edge
and drives ``out_valid`` and ``out_word`` from it. The word field of a channel
whose valid bit is low holds no defined value.

The tile loads ``rst_in`` into its reset register at every edge and drives
``rst_out`` from it. Every other register of the tile is reset at an edge at
which the reset register holds 1. Tile 0's ``rst_in`` is the base's
synchronized core reset, so the base's registers and tile k's registers are
reset k+1 edges apart. A word issued just before a core reset therefore travels
north ahead of the reset and may be cut off in any tile.

9. APB register file
====================

9.1 Transfers
-------------

The register file is an APB3 slave on ``pclk``. ``prdata``, ``pready`` and
``pslverr`` come from registers, and ``prdata`` is zero except while ``pready``
is high for a read. The slave starts a transfer at a ``pclk`` edge at which
``psel`` is high and it is idle, and takes ``pwrite``, ``paddr`` and ``pwdata``
at that edge. ``paddr[1:0]`` is ignored.

A local register answers with no wait state: ``pready`` is high in the first
access cycle. Once raised, ``pready`` stays high, with ``prdata`` and
``pslverr``, until the edge at which ``psel`` and ``penable`` are sampled high
with it, which ends the transfer. ``pready`` falls at that edge and is low
between transfers. A register on the core side is reached through a request and
acknowledge handshake, and the transfer has wait states. ``clk`` must run at
least four and at most fifteen times faster than ``pclk``. While the core is
out of reset, a core transfer ends within twelve ``pclk`` cycles of the edge
that starts it. The exact number is not fixed.

A transfer ends with ``pslverr`` high, and no effect, for an address that is not
mapped, a write to a read-only register, a core register while the core is in
reset (section 10), and an injection that section 9.5 refuses. An unmapped
address is answered with ``pslverr`` and no wait state.

9.2 Register map
----------------

The register map is below. N is 20, so channel registers c = 0 to 19 exist.

.. table::

   =============  ==================  ======  ======  =======  ========================
   Address        Name                Side    Access  Reset    Contents
   =============  ==================  ======  ======  =======  ========================
   0x000          ``CONFIG``          local   RO      const    channels, tiles, depth
   0x004          ``SYNC_DELAY``      core    RW      0        release delay
   0x008          ``SYNC_STATUS``     core    RO/W1C  0        sync state
   0x00C          ``INJECT_LOW``      local   RW      0        injected word bits 31:0
   0x100 + 4c     ``CHANNEL_STATUS``  core    RO/W1C  0        channel c state
   0x200 + 4c     ``INJECT``          core    WO      none     injects into channel c
   =============  ==================  ======  ======  =======  ========================

9.3 Register fields
-------------------

The fields of each register are listed below. Unlisted bits read as 0 and are
ignored on writes.

.. table::

   ==================  ======  ======================================================
   Register            Bits    Field
   ==================  ======  ======================================================
   ``CONFIG``          7:0     N (20)
   ``CONFIG``          11:8    tiles (8)
   ``CONFIG``          15:12   queue depth (4)
   ``SYNC_DELAY``      7:0     release delay d, 0 to 255 cycles
   ``SYNC_STATUS``     0       ``sync_ready`` (RO)
   ``SYNC_STATUS``     1       release pending (RO)
   ``SYNC_STATUS``     2       overrun: a notification was ignored (W1C)
   ``INJECT_LOW``      31:0    bits 31:0 of the next injected word
   ``CHANNEL_STATUS``  2:0     queue occupancy, 0 to 4 (RO)
   ``CHANNEL_STATUS``  3       parked (RO)
   ``CHANNEL_STATUS``  4       countdown active (RO)
   ``CHANNEL_STATUS``  5       injection pending (RO)
   ``CHANNEL_STATUS``  6       protocol error (W1C)
   ``CHANNEL_STATUS``  31:16   countdown value (RO)
   ``INJECT``          7:0     opcode of the injected word (WO)
   ==================  ======  ======================================================

A read of ``INJECT`` returns 0 with no error while the core is out of reset.
A core register is read from a snapshot of the state as sampled at the edge at
which the core serves the request, so the fields of one read are consistent
with each other. A W1C bit that is set
by an event at the same core edge as its clearing write stays set.

9.4 Release delay and status
----------------------------

``SYNC_DELAY`` has one operative register, in the ``clk`` domain, reset by the
core reset alone. A write reaches it through the handshake, and a read returns
it through the snapshot. An APB reset leaves it unchanged.

9.5 Debug injection
-------------------

A write to ``INJECT`` of channel c forms the word ``{pwdata[7:0], INJECT_LOW}``.
The core serves it at one core edge:

* an opcode of 0x00 or 0x01 is refused with ``pslverr``, and the pending
  register is left unchanged;
* if the channel has a word pending as sampled at that edge, the write is
  refused with ``pslverr``;
* otherwise the word is loaded into the channel's pending register and the
  transfer ends without error.

The write thus completes once the word is latched, whatever the traffic. The
pending word is issued at the first edge at which the head control issues
nothing (items 3 to 5 of section 5.2), and never at an edge at which the
channel is released. An injected word takes no queue entry and returns no
credit. The injection pending bit is set from the edge that latches the word
until the edge that issues it.

10. Resets
==========

10.1 Reset domains
------------------

Each clock domain has its own reset. ``rst_n`` resets the core domain (the
base's ``clk`` logic and, in turn, the tiles), and ``presetn`` resets the APB
domain. Both are asserted asynchronously at their pins and pass through
two-stage synchronizers. ``rst_n`` must be held low for at least 16 ``clk``
cycles and ``presetn`` for at least 4 ``pclk`` cycles. Each side of the
handshake sees a synchronized copy of the other side's reset.

10.2 Core reset alone
---------------------

The table below lists what a core reset does.

.. table::

   =================================  =============================================
   Item                               During and after a core reset
   =================================  =============================================
   queues, intake, credit counts      emptied; initial credits per section 4.3
   issue registers, countdowns        nothing issued, countdowns 0, not parked
   pending injections                 cleared
   ``SYNC_DELAY``                     0
   ``SYNC_STATUS``, status bits       0
   tiles                              reset in turn (section 8)
   ``fetch_credit``, ``sync_ready``   low
   APB local registers                unchanged
   APB transfers to core registers    end with ``pslverr``
   =================================  =============================================

An APB transfer to a core register that is open when the APB side sees the
core reset ends with ``pslverr``. Whether its action took place before the
reset is free; any effect is cleared by the reset, except that an injected
word already issued stays issued. A transfer that starts while the APB side
sees the core in reset ends with ``pslverr`` and no wait state. The APB side
sees a core reset within four ``pclk`` cycles of the first ``clk`` edge that
samples ``rst_n`` low, and sees the core leave reset within four ``pclk``
cycles of edge F. A transfer
that starts earlier may end either way, and one that starts later is served.
A request that is still standing when the core leaves reset is never taken as
new.

10.3 APB reset alone
--------------------

An APB reset clears ``INJECT_LOW`` and the slave's transfer state, and holds
``pready``, ``pslverr`` and ``prdata`` low. The slave starts no transfer while
it is in reset, and starts serving at the second ``pclk`` edge after the first
edge that samples ``presetn`` high. Core registers, including ``SYNC_DELAY`` and
pending injections, are unchanged. A request that the core has already
accepted is carried out once and never repeated, and the core takes no request
as new until the APB side has withdrawn the old one.

11. Requests that meet
======================

The outcome of every pair of requests that can meet on one register or
resource is listed below.

.. table::

   ==========================================  ======================================
   Case                                        Outcome
   ==========================================  ======================================
   ``SYNC_DELAY`` write and a notification     write at or before E: used; after E:
   at the same or nearby edges                 next notification (section 6.1)
   notification during a pending release       ignored, overrun bit set
   injection and release on one channel        release first, injection at a later
                                               empty slot
   injection and a slice instruction at the    the instruction issues, the injection
   head                                        waits
   second injection while one is pending       ``pslverr``, first one unchanged
   word arrives while the queue is full        cannot happen: the word was sent
                                               without a credit and is dropped at
                                               intake with the protocol error set
   W1C write and a new event at one edge       the bit stays set
   two APB transfers around a core reset       the open one ends with ``pslverr``,
                                               its effect is free; later ones per
                                               section 10.2
   two APB transfers around an APB reset       the open one is abandoned; a request
                                               already accepted by the core acts
                                               once
   credit pulse and word at one edge           the credit counts from the next edge
   ==========================================  ======================================

12. Test ports
==============

In functional operation ``test_mode`` and ``scan_en`` are 0. Shift mode has both
at 1, with ``test_clk0`` to ``test_clk3`` at 5.0 ns rising at 0, 1.25, 2.5 and
3.75 ns. Capture mode has ``test_mode`` at 1 and ``scan_en`` at 0, and is clocked
by ``test_clk0`` alone. The scan chains are defined with the scan-inserted
netlist.
