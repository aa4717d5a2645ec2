// ============================================================================
// icu_channel_issue.sv : head control and issue register of one channel
// ============================================================================

module icu_channel_issue
  import icu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 head_valid,
  input  logic                 head_nop,
  input  logic                 head_sync,
  input  logic [WORD_BITS-1:0] head_word,
  input  logic                 release_now,
  input  logic                 inject_load,
  input  logic [WORD_BITS-1:0] inject_word,
  output logic                 pop,
  output logic                 issue_valid,
  output logic [WORD_BITS-1:0] issue_word,
  output logic                 parked,
  output logic                 ready,
  output logic                 counting,
  output logic [15:0]          countdown,
  output logic                 inject_pending
);

  logic                 released;
  logic                 issue_head;
  logic                 issue_inject;
  logic                 inject_clk;
  logic [WORD_BITS-1:0] inject_held;

  // Slot choice
  assign released     = parked & release_now;
  assign pop          = head_valid & (released | (~parked & ~counting));
  assign issue_head   = pop & ~head_nop & ~head_sync;
  assign issue_inject = inject_pending & ~released & ~issue_head;

  // Channel state
  // counting is kept beside the countdown as its own register, so that the
  // slot choice does not wait for a 16-bit compare.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid    <= 1'b0;
      parked         <= 1'b0;
      countdown      <= '0;
      counting       <= 1'b0;
      inject_pending <= 1'b0;
    end else begin
      issue_valid    <= issue_head | issue_inject;
      parked         <= (pop & head_sync) | (parked & ~released);
      inject_pending <= inject_load | (inject_pending & ~issue_inject);
      if (pop & head_nop) begin
        countdown <= head_word[15:0];
        counting  <= (head_word[15:0] != 16'd0);
      end else if (counting) begin
        countdown <= countdown - 16'd1;
        counting  <= (countdown != 16'd1);
      end
    end
  end

  // Issue word
  always_ff @(posedge clk) begin
    issue_word <= issue_head ? head_word : inject_held;
  end

  // Injected word
  icu_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inject_load),
    .test_enable (scan_en),
    .clk_gated   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject_held <= inject_word;
  end

  assign ready = parked & head_valid;

endmodule
