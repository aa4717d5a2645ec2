// ============================================================================
// icu_reset_sync.sv : reset synchronizer, active-high output
// ============================================================================

module icu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset
);

  logic released;

  icu_sync_cell #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (released)
  );

  assign reset = ~released;

endmodule
