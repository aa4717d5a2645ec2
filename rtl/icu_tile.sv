// ============================================================================
// icu_tile.sv : superlane tile with its slice decoders
// ============================================================================

module icu_tile
  import icu_pkg::*;
(
  // South edge
  input  logic                           clk,
  input  logic                           rst_in,
  input  logic [CHANNELS-1:0]            in_valid,
  input  logic [WORD_BITS*CHANNELS-1:0]  in_word,
  input  logic                           scan_en_in,
  input  logic                           test_mode_in,
  input  logic [CHAINS-1:0]              scan_up_in,
  output logic [CHAINS-1:0]              scan_down_out,

  // North edge
  output logic                           rst_out,
  output logic [CHANNELS-1:0]            out_valid,
  output logic [WORD_BITS*CHANNELS-1:0]  out_word,
  output logic                           scan_en_out,
  output logic                           test_mode_out,
  output logic [CHAINS-1:0]              scan_up_out,
  input  logic [CHAINS-1:0]              scan_down_in,

  // Side edges
  output logic [CTRL_BITS*HALF-1:0]      ctrl_west,
  output logic [CTRL_BITS*HALF-1:0]      ctrl_east
);

  // ==========================================================================
  // Reset and word registers
  // ==========================================================================

  logic                          reset;
  logic [CHANNELS-1:0]           valid;
  logic [WORD_BITS*CHANNELS-1:0] word;

  always_ff @(posedge clk) begin
    reset <= rst_in;
  end

  // Only the valid bits are reset, because a word whose valid bit is low
  // has no defined value.
  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    word <= in_word;
  end

  assign rst_out   = reset;
  assign out_valid = valid;
  assign out_word  = word;

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Channels below HALF go west, the rest east, each side in position order
  logic [CTRL_BITS*CHANNELS-1:0] control;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_slice
    icu_slice #(
      .KIND ((channel % HALF) % 4)
    ) u_slice (
      .clk     (clk),
      .reset   (reset),
      .valid   (valid[channel]),
      .word    (word[WORD_BITS*channel +: WORD_BITS]),
      .control (control[CTRL_BITS*channel +: CTRL_BITS])
    );
  end

  assign ctrl_west = control[CTRL_BITS*HALF-1:0];
  assign ctrl_east = control[CTRL_BITS*CHANNELS-1:CTRL_BITS*HALF];

  // ==========================================================================
  // Test
  // ==========================================================================

  assign scan_en_out   = scan_en_in;
  assign test_mode_out = test_mode_in;

  // Scan insertion puts the tile's chain segments between these ports. In
  // the RTL the chains pass straight through, so that a simulation with RTL
  // tiles beside a netlist carries the shifted pattern on.
  assign scan_up_out   = scan_up_in;
  assign scan_down_out = scan_down_in;

endmodule
