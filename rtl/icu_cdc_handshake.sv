// ============================================================================
// icu_cdc_handshake.sv : request and acknowledge crossing, APB to core
// ============================================================================

module icu_cdc_handshake #(
  parameter int REQUEST_BITS  = 1,
  parameter int RESPONSE_BITS = 1
) (
  input  logic                     apb_clk,
  input  logic                     apb_reset,
  input  logic                     scan_en,
  input  logic                     send,
  input  logic [REQUEST_BITS-1:0]  send_data,
  output logic                     core_down,
  output logic                     done,
  output logic [RESPONSE_BITS-1:0] response,

  input  logic                     clk,
  input  logic                     core_reset,
  output logic                     serve,
  output logic [REQUEST_BITS-1:0]  request,
  input  logic [RESPONSE_BITS-1:0] reply
);

  logic open;
  logic request_flag;
  logic acknowledge_seen;
  logic request_clk;
  logic request_seen;
  logic apb_down;
  logic down_seen;
  logic down_risen;
  logic settled;
  logic armed;
  logic acknowledge;
  logic response_clk;

  // ==========================================================================
  // APB side
  // ==========================================================================

  icu_sync_cell #(.WIDTH(1)) u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  icu_sync_cell #(.WIDTH(1)) u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_reset),
    .q   (core_down)
  );

  // Request flag
  // A new request waits until the previous acknowledge is seen low, so that
  // a late acknowledge is never taken for the new one. Either reset drops an
  // open request.
  always_ff @(posedge apb_clk) begin
    if (apb_reset | core_down) begin
      open         <= 1'b0;
      request_flag <= 1'b0;
    end else if (send) begin
      open         <= 1'b1;
      request_flag <= ~acknowledge_seen;
    end else if (done) begin
      open         <= 1'b0;
      request_flag <= 1'b0;
    end else if (open & ~acknowledge_seen) begin
      request_flag <= 1'b1;
    end
  end

  assign done = open & request_flag & acknowledge_seen;

  // Held request
  // No reset clears it, because the core may be sampling it.
  icu_clock_gate u_request_gate (
    .clk         (apb_clk),
    .enable      (send),
    .test_enable (scan_en),
    .clk_gated   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= send_data;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  icu_sync_cell #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_flag),
    .q   (request_seen)
  );

  icu_sync_cell #(.WIDTH(1)) u_apb_reset_sync (
    .clk (clk),
    .d   (apb_reset),
    .q   (apb_down)
  );

  // The APB side's copy of the core reset, returned to the core
  icu_sync_cell #(.WIDTH(1)) u_core_down_sync (
    .clk (clk),
    .d   (core_down),
    .q   (down_seen)
  );

  // Settled
  // After a core reset the core waits until it has seen the APB side's copy
  // of that reset rise and fall. By then the APB side has dropped every
  // request that was open when it saw the reset, and ended its transfer
  // with pslverr, so no such request is served after the reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      down_risen <= 1'b0;
      settled    <= 1'b0;
    end else if (down_seen) begin
      down_risen <= 1'b1;
    end else if (down_risen) begin
      settled    <= 1'b1;
    end
  end

  // Acknowledge
  // The core serves a request only after it has settled and has seen the
  // flag low since its last reset or acknowledge. A request still standing
  // from before a reset of either side is therefore never taken as new.
  assign serve = armed & request_seen & ~apb_down;

  always_ff @(posedge clk) begin
    if (core_reset | apb_down) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else if (~request_seen) begin
      armed       <= settled;
      acknowledge <= 1'b0;
    end else if (serve) begin
      armed       <= 1'b0;
      acknowledge <= 1'b1;
    end
  end

  // Held response
  // No reset clears it, because the APB side may be sampling it.
  icu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (serve),
    .test_enable (scan_en),
    .clk_gated   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= reply;
  end

endmodule
