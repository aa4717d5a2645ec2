=====================================
Tile Run 01: Scan Chains at Placement
=====================================

1. Cause
========

The chains were stitched after the first global placement, in eight chains
of an up and a down segment, each segment a vertical stripe of 149 or 148
flip-flops. The first placement with the chains lost 192 ps of setup slack.
The worst paths now ran from the lockup latches to ``scan_up_out``.

.. code-block:: text

   500.0  500.0   clock clk (fall edge)
    65.1  565.1 v scan_up_lockup_7/Q (DLLx1_ASAP7_75t_R)
    24.8  589.9 v rebuffer2776/Y (BUFx3_ASAP7_75t_SL)
    26.5  616.4 v scan_up_output_7/Y (BUFx3_ASAP7_75t_SL)
  -300.0  670.0   output external delay
           53.3   slack (MET)

The latch opens at the falling edge and its output has only the 200 ps that
the budget of ``scan_up_out`` leaves after it. The latch stood at the last
flip-flop of its stripe, up to 30 um from the pin, so that the wire and two
buffers took the rest.

2. Fix
======

Each latch is placed at its ``scan_up_out`` pin. The long wire now lies
between the last flip-flop and the latch input, which has half a cycle
before the latch opens.

3. Results
==========

The placed tile at SS compares as follows, with ideal clocks.

.. table::

   ==========================  ==========  ===============  ==============
   Figure                      No chains   Latch at flop    Latch at pin
   ==========================  ==========  ===============  ==============
   instances                   10,095      10,139           10,139
   cell area (um2)             1,482.7     1,485.4          1,485.4
   utilization (%)             55.9        56.0             56.0
   setup WNS, slow (ps)        +245.5      +53.3            +77.8
   setup TNS (ps)              0           0                0
   hold WNS, fast (ps)         +2.0        +2.0             +2.0
   ==========================  ==========  ===============  ==============

The chain check traced all 16 segments on the final layout. Hold is
unchecked here, because the clocks are ideal until the tree is built.
