=============================
ICU Column: Project Checks
=============================

The sign-off command judges timing, electrical rules, crossings, the layout
decks and IR drop of each level. The targets of the specification that it
does not measure are held by the project's own checks, which read the
layouts, netlists, chain definitions and sign-off reports of a build. Each
check is a make target, fails when a limit is missed, and also fails when
it cannot read or recognize its input. Each has a bad case in
``tests/cases/checks`` that must fail with the lines of its ``.expect``
file.

1. Checks
=========

The checks, their limits and their commands are listed below. The limits
are the specification's (sections 6 to 9).

.. table::

   ========================  ==================================================  ===================  ============================  ===================
   Check                     Measures                                            Limit                Command                       Bad case
   ========================  ==================================================  ===================  ============================  ===================
   SLVT share                SLVT cells over counted cells, per level            32% at most          ``make check-cells LEVEL=L``  ``cells_share``
   hold-buffer share         hold cell area over counted cell area               under 8%             ``make check-cells LEVEL=L``  ``cells_share``,
                                                                                                                                    ``cells_unlogged``,
                                                                                                                                    ``cells_delay``
   keep-out, tile            cells, pins, wires and supply in the 10 x 10 um     none                 ``make check-keepout``        ``keepout_tile``
                             northeast corner
   keep-out, column          column cells and signal wires over each tile's      none, supply on M7   ``make check-keepout``        ``keepout_column``
                             keep-out, M7 signal blockage                        to M9 allowed
   channels                  gap from the base to tile 0 and between tiles       10 um at most        ``make check-channels``       ``channels_column``
   side strips               strip width, rows and one buffer per ``ctrl_*``     5 um at least        ``make check-channels``       ``channels_column``
                             port beside every tile
   scan chains               count, order of segments, lockup latches,           8 chains, 5%         ``make check-chains``         ``chains_tile``,
                             synchronizer ends, balance, definitions                                                                ``chains_column``
   scan shift                flush and random pattern through every chain on     no mismatch          ``make scan-shift``           ``scan_broken``
                             the final netlists
   flat timing               setup and hold through the tiles, inter-tile        slack 0 ps,          ``make flat-timing``          ``flat_skew``,
                             clock skew, clock offset of tile 0 from the base,   skew 20 ps, offset                                 ``flat_offset``,
                             scan crossings and lockup latches, tile model       20 ps (10 ps at FF                                 ``flat_stagger``,
                             against flat, SS and FF, all modes                  in func and capture),                              ``flat_compare``
                                                                                 all crossings timed
   column model              column's Liberty against its netlist and SPEF at    optimistic by 5 ps   ``make column-model``         ``column_model_arc``
                             every data port, setup and hold, SS and FF          at most
   IR maps                   picture and worst drop of every supply net, both    none (drawn only)    ``make ir-maps``              ``ir_bad``
                             levels, func and shift
   ========================  ==================================================  ===================  ============================  ===================

``make checks`` runs every check, and ``make checks-test`` every bad case
but those of the shift simulation and the column model, which need the
real design's views and run as ``make scan-shift-test`` after ``make
scan-shift`` and as ``make column-model-test``. The logs go to
``build/checks``. A check reads the final DEF of a level from its hand-off
views when they exist, and the placed DEF until then.

2. Cell Shares
==============

Cells are counted at one level from its DEF and the kit's LEF. Taps, end
caps, fill and decap cells are left out, and so are the tiles at the column
level, so each level is judged on its own cells. An SLVT cell is one whose
master ends in ``_SL``.

Hold cells are every delay cell (HB1xp67 to HB4xp67, under any name) and
every buffer that hold repair inserted, each counted once. The check prints
both parts, the delay cells under other names with their masters and name
stems, and judges their sum. Hold repair names its buffers ``hold`` and a
number. The names are held to the flow's logs of the stages
that made the DEF, which report how many buffers each repair inserted. A
later repair can remove some of them but add none under that name, so the
check cannot run when more cells carry the name than the logs report, or
when the logs report hold buffers and no cell carries the name. It also
cannot run when a stage's log is newer than the DEF, since a stage that was
run again no longer describes it; the GDS merge, which writes no database,
is left out of that test. Only the base flow and the ECO variant are
read, not trial variants. Hold buffers inserted by hand in an ECO must
follow the same naming.

3. Keep-out, Channels and Strips
================================

The keep-out of a tile is the 10 x 10 um square at the northeast corner of
its outline. At the tile level no cell, pin, signal wire or supply shape of
any layer may overlap it. Wires are judged by their drawn width, so a wire
whose edge alone enters the square is a miss. At the column level the
square is taken from each tile instance and its orientation. No column cell
or signal wire of any layer may overlap it, supply shapes on M1 to M6 are
misses, and supply straps and pads on M7 to M9 are counted but allowed. An
M7 blockage for signals must cover every keep-out.

Channels are measured from the column DEF. The channel between two tiles is
the gap between their outlines. The base has no outline of its own, so its
top is the top of the highest cell below tile 0 that lies outside the soft
placement blockages of the channels and strips. A strip is the space
between the die edge and a tile. It must be at least 5 um wide, hold rows
beside every tile, and hold the buffer that drives each ``ctrl_*`` port of
its side.

4. Scan Chains
==============

The chains are traced in each level's final DEF from the scan inputs,
through buffers and inverters, along scan inputs of flip-flops and data
inputs of lockup latches, to a scan port or a tile's scan pin. At the
column the trace crosses each tile by the tile's own traced segments. Each
traced segment is compared with its line in the chain definitions, which
give the segment's input and output, flip-flop count, inversions, lockup
latch and flip-flops in shift order.

Every chain must enter at ``scan_in[c]``, pass a base segment, go up
through tiles 0 to 7, turn above tile 7, come down through tiles 7 to 0,
pass a second base segment and leave at ``scan_out[c]``. Every up segment,
and the base segment into tile 0, must end in a lockup latch, no down
segment or other base segment may hold one, no segment may
end on the first stage of a synchronizer (a ``stage1`` register), and the
shortest chain must be within 5% of the longest. The check writes each
chain's length and inversions to ``build/checks/chains.txt`` for the shift
simulation, which refuses to run when that file is missing or older than
either netlist, so ``make check-chains`` comes first after a new layout.

5. Scan Shift Simulation
========================

The final column netlist and the tile netlist are simulated in the
simulator without delays. Cell models are read from the kit's typical
Liberty of every flavour, whose flip-flops load on nonblocking assignments,
so that flip-flops behind clock trees of different depths do not race. The
clock gates have no Liberty function and are modelled in
``scripts/scan_shift_cells.v``.

``test_mode`` and ``scan_en`` are held at 1, ``test_clk0`` to ``test_clk3``
run at 5.0 ns, rising at 0, 1.25, 2.5 and 3.75 ns, and the functional
clocks are held low. Each chain takes a flush of 0011 for the longest
chain's length plus 16 bits, then random bits for twice that length. The
input changes at each falling edge of ``test_clk0`` and the output is
strobed just before it. After rising edge t, the output of a chain of n
flip-flops must show the bit that entered at edge t - n + 1, inverted when
the chain's inversion count is odd. An unknown output is a mismatch.

6. Flat Timing
==============

The column is timed flat in OpenSTA, with the column netlist and
parasitics and the tile netlist and parasitics read under each of the
eight tile instances. Each of the six flat runs, SS and FF in func, shift
and capture, reads the column constraints of its mode and propagates the
clocks, with one corner's libraries alone. A run misses when its worst
setup or hold slack between registers is negative. The slack at the ports
is reported and judged by each level's sign-off.

6.1 Port reference
------------------

The port budgets count from the mean clock arrival of the registers that a
view sees, and the column constraints place each budget at the register
nearest that mean. The column's sign-off sees the tiles as cells, so its
mean is taken over the base's registers alone. Every run takes the same
reference, because the clock inputs of the tiles are cut while the
constraints are read and restored once they are in. In shift the test
clocks ``tclk1`` to ``tclk3`` reach no register of the base, so their
budgets count from the clock edge. Each run reports the reference register
of every clock and its clock arrival. Each view picks the register nearest
its own mean, so the two views can name different registers of the base.

6.2 Clock skew and offset
-------------------------

The clock arrival at a register is the mean of its early and late arrival.
A tile's arrival is the mean over its flip-flops, and the inter-tile skew is
the largest difference between the arrivals of any two tiles. The skew of
adjacent tiles is reported beside it. In shift the tile pairs take
staggered clocks, so the skew limit holds in func and capture alone.

The base's registers launch into tile 0 as one tile does into the next.
They are the register startpoints outside the tiles in the fan-in of tile
0's inputs other than ``clk``: the issue registers, the core reset
synchronizer and the lockup latches at the chain ends. The offset is tile
0's arrival less the mean arrival of these launching registers. In shift
tile 1 shifts with tile 0 and the base on ``test_clk0``, so its offset is
judged as well. A run in which no launching register is found fails. The
arrival of the base over all its registers is reported. The limits are
listed below.

.. table::

   ==========================  ==========  ==========
   Quantity                    SS (ps)     FF (ps)
   ==========================  ==========  ==========
   skew, func and capture      20          20
   offset, func and capture    20          10
   offset, shift               20          20
   ==========================  ==========  ==========

The offset of 20 ps is the inter-tile skew budget, and 10 ps at FF is the
target of the current release. The worst paths are written to
``build/checks/flat``.

6.3 Scan crossings
------------------

In shift the run also reads the chain definitions. Every hop of a chain
that enters or leaves a tile is a scan crossing, 17 on each chain, and a
crossing whose two segments shift on different test clocks crosses the
stagger, 6 on each chain. Each crossing is timed at its capture side, and
the run misses when a crossing has negative setup or hold slack, when fewer
crossings are timed than the definitions give, when the clock that timing
finds at either end is not the one that the definitions give, and when a
crossing into a later test clock does not start at a lockup latch, or not
at the one that the definitions name. The last rule catches a bypassed
latch or a reversed stagger, which plain slack does not, because timing
then takes the later edge of the same test cycle as the capture edge.

The shift constraints cut hold at the tiles' functional inputs
(``in_valid``, ``in_word`` and ``rst_in``) when the tile's timing model
stands in for its netlist, because every tile register takes its scan
input in shift and the model, written in func, cannot see its scan
selects held. The flat shift runs time those paths with the tile netlist
and miss when any of them is untimed or has negative slack.

6.4 Model against flat
----------------------

The same six runs are made again with the tile's timing model in place of
its netlist and parasitics, as the column's sign-off sees the tile. Each
run writes the worst setup and hold slack through every tile pin but the
clock, taken at the leaf pins on the far side of the pin from its driver,
and whether those paths end at a register or at a port of the column. It
also writes the slack at every data port of the column and the reference
register of each clock with its arrival. ``scripts/flat_compare.tcl`` then
sets the two tables side by side for each corner and mode and reports, for
each group below, the largest difference and the pin where the model is
most optimistic.

.. table::

   ================  ==================================================
   Group             Pins
   ================  ==================================================
   ``registers``     tile pins whose paths end at registers
   ``tile_to_port``  tile pins whose paths end at a port of the column
   ``fetch``         ``fetch_valid``, ``fetch_word``
   ``sync``          ``sync_notify``
   ``credit``        ``fetch_credit``, ``sync_ready``
   ``ctrl``          ``ctrl_west``, ``ctrl_east``
   ``apb``           APB inputs and outputs
   ``scan``          ``scan_in``, ``scan_out``
   ``static``        ``test_mode``, ``scan_en``, ``rst_n``, ``presetn``
   ================  ==================================================

The comparison misses when the reference registers of a clock in the two
views lie in a tile or differ in clock arrival by more than 1 ps, since
every port slack moves with that arrival, when a pin is in one table alone,
when the flat run times a slack that the model leaves untimed other than
the cut holds, or when a cut hold is timed with the model or left untimed
flat. Note that a pin's slack in the tables is the vertex slack, which in
the flat view can exceed the worst path through the pin when clock
reconvergence pessimism is removed, so a large difference is confirmed
from the paths of both views.

7. Column Model
===============

The column's Liberty is timed as a cell and compared with the column's own
timing of its final netlist and SPEF, the slow views at SS and the fast
views at FF, each in a session of its own. One session loads the model as
the only cell under a top netlist that the check writes, with no derates on
the model. The other loads the netlist, the SPEF and the tile's Liberty for
each tile, with the column's derates. Both read the same constraints in
func: ideal edges of ``clk`` and ``pclk`` at the clock pins, input and
output delays of 0 against each port's clock, a BUFx8 driving each data
input and 4 fF on each output. Each session writes the setup and hold
slack of every data port, and ``scripts/column_model_compare.tcl`` groups
the ports (fetch, sync, credit, control, APB and the rest) and prints the
largest difference in each group. The check misses when the model's slack
exceeds the netlist's by more than 5 ps at any port, when a port is timed
in one session only, and when a group has no port. The bad case takes
20 ps off the setup tables of one ``fetch_word`` pin in a copy of the fast
Liberty.

8. IR Drop Maps
===============

The maps are drawn from the voltage files of each sign-off run, one picture
for each supply net, level and mode, as
``doc/images/ir_LEVEL_MODE_NET.png``. Each picture shows the worst drop of
the instance pins in bins of two rows (0.54 um) at the tile and eight rows (2.16 um) at the column, on
a scale from no drop (blue) to the level's limit (red), with the worst drop
marked on the scale bar. The drop of a power net is taken from the
supply that the sign-off report implies, and that of a ground net from 0 V.
The map does not judge the drop, which the sign-off command does, but it
cannot run when a voltage file is missing or unreadable, or when its pins
disagree with the report by more than 1%.
