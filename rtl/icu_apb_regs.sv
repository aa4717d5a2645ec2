// ============================================================================
// icu_apb_regs.sv : APB3 slave and local registers
// ============================================================================

module icu_apb_regs
  import icu_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        send,
  output logic        send_write,
  output logic [7:0]  send_address,
  output logic [7:0]  send_data,
  output logic [31:0] inject_low,
  input  logic        core_down,
  input  logic        done,
  input  logic        reply_error,
  input  logic [31:0] reply_data
);

  localparam logic [31:0] CONFIG_VALUE = {16'd0, 4'(QUEUE_DEPTH), 4'(TILES), 8'(CHANNELS)};

  logic [3:0]  page;
  logic [5:0]  offset;
  logic        hit_config;
  logic        hit_inject_low;
  logic        hit_core;
  logic        local_error;
  logic [31:0] local_data;
  logic        start;
  logic        taken;
  logic        waiting;
  logic        reading;
  logic        inject_low_write;
  logic        inject_low_clk;

  // Address decode
  assign page   = paddr[11:8];
  assign offset = paddr[7:2];

  assign hit_config     = (page == 4'd0) & (offset == 6'd0);
  assign hit_inject_low = (page == 4'd0) & (offset == 6'd3);
  assign hit_core       = ((page == 4'd0) & ((offset == 6'd1) | (offset == 6'd2)))
                        | (((page == 4'd1) | (page == 4'd2)) & (offset < 6'(CHANNELS)));

  assign local_error = ~(hit_core | hit_inject_low | (hit_config & ~pwrite)) | (hit_core & core_down);

  always_comb begin
    local_data = '0;
    if (~pwrite & hit_config) begin
      local_data = CONFIG_VALUE;
    end else if (~pwrite & hit_inject_low) begin
      local_data = inject_low;
    end
  end

  // Transfer start
  // A transfer starts on psel alone while the slave is idle, so that an
  // access phase left open across an APB reset is still served.
  assign start = psel & ~waiting & ~pready;
  assign taken = pready & psel & penable;
  assign send  = start & hit_core & ~core_down;

  assign send_write   = pwrite;
  assign send_address = {paddr[9:8], paddr[7:2]};
  assign send_data    = pwdata[7:0];

  // Transfer state and response
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      waiting <= 1'b0;
      reading <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (waiting) begin
      if (core_down) begin
        waiting <= 1'b0;
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end else if (done) begin
        waiting <= 1'b0;
        pready  <= 1'b1;
        pslverr <= reply_error;
        prdata  <= reading ? reply_data : 32'd0;
      end
    end else if (pready) begin
      if (taken) begin
        pready  <= 1'b0;
        pslverr <= 1'b0;
        prdata  <= '0;
      end
    end else if (start) begin
      waiting <= send;
      reading <= ~pwrite;
      pready  <= ~send;
      pslverr <= local_error;
      prdata  <= local_data;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end
  end

  // Injected word, low bits
  assign inject_low_write = start & hit_inject_low & pwrite;

  icu_clock_gate u_inject_low_gate (
    .clk         (apb_clk),
    .enable      (inject_low_write | apb_reset),
    .test_enable (scan_en),
    .clk_gated   (inject_low_clk)
  );

  always_ff @(posedge inject_low_clk) begin
    if (apb_reset) begin
      inject_low <= '0;
    end else begin
      inject_low <= pwdata;
    end
  end

endmodule
