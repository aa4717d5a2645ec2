// ============================================================================
// scan_broken.sv : one chain cut at its first flop
// ============================================================================

`include "scan_broken.svh"

module scan_broken;
  initial force `SCAN_SHIFT_BROKEN = 1'b0;
endmodule
