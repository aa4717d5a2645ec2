// ============================================================================
// icu_clock_mux.sv : static two-input clock mux
// ============================================================================

module icu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no mux cell, so the mux is an AO22 with its own select
  // inverter. Both are instantiated to give the constraints fixed pin names.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
