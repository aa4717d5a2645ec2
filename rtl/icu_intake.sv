// ============================================================================
// icu_intake.sv : fetch intake registers and credit return
// ============================================================================

module icu_intake
  import icu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic [CHANNELS-1:0]                 fetch_valid,
  input  logic [CHANNELS-1:0][WORD_BITS-1:0]  fetch_word,
  input  logic [CHANNELS-1:0]                 pop,
  input  logic [CHANNELS-1:0]                 error_clear,
  output logic [CHANNELS-1:0]                 fetch_credit,
  output logic [CHANNELS-1:0]                 intake_valid,
  output logic [CHANNELS-1:0][WORD_BITS-1:0]  intake_word,
  output logic [CHANNELS-1:0]                 protocol_error
);

  logic [2:0] startup;
  logic       initial_credit;

  // Initial credits
  // The step count runs from 0 at edge F and stops at 7. Steps 3 to 6 load
  // the credit registers at edges F+3 to F+6, late enough for a fetch unit
  // that leaves reset up to two cycles after the base.
  always_ff @(posedge clk) begin
    if (reset) begin
      startup <= '0;
    end else if (startup != 3'd7) begin
      startup <= startup + 3'd1;
    end
  end

  assign initial_credit = (startup >= 3'd3) & (startup <= 3'd6);

  // Channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [2:0] credits;
    logic       accept;

    assign accept = fetch_valid[c] & (credits != 3'd0);

    always_ff @(posedge clk) begin
      intake_word[c] <= fetch_word[c];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        intake_valid[c]   <= 1'b0;
        credits           <= '0;
        fetch_credit[c]   <= 1'b0;
        protocol_error[c] <= 1'b0;
      end else begin
        intake_valid[c]   <= accept;
        credits           <= credits + {2'b0, fetch_credit[c]} - {2'b0, accept};
        fetch_credit[c]   <= pop[c] | initial_credit;
        protocol_error[c] <= (protocol_error[c] & ~error_clear[c]) | (fetch_valid[c] & ~accept);
      end
    end
  end

endmodule
