// ============================================================================
// icu_base.sv : ICU base, intake, queues, issue and registers
// ============================================================================

module icu_base
  import icu_pkg::*;
(
  input  logic                            clk,
  input  logic                            apb_clk,
  input  logic                            rst_n,
  input  logic                            presetn,
  input  logic                            scan_en,

  input  logic [CHANNELS-1:0]             fetch_valid,
  input  logic [WORD_BITS*CHANNELS-1:0]   fetch_word,
  output logic [CHANNELS-1:0]             fetch_credit,
  input  logic                            sync_notify,
  output logic                            sync_ready,

  input  logic                            psel,
  input  logic                            penable,
  input  logic                            pwrite,
  input  logic [11:0]                     paddr,
  input  logic [31:0]                     pwdata,
  output logic [31:0]                     prdata,
  output logic                            pready,
  output logic                            pslverr,

  output logic [CHANNELS-1:0]             issue_valid,
  output logic [WORD_BITS*CHANNELS-1:0]   issue_word,
  output logic                            core_reset
);

  localparam int REQUEST_BITS  = 1 + 8 + 8 + 32;
  localparam int RESPONSE_BITS = 1 + 32;

  logic                               apb_reset;
  logic [CHANNELS-1:0][WORD_BITS-1:0] intake_word;
  logic [CHANNELS-1:0]                intake_valid;
  logic [CHANNELS-1:0]                pop;
  logic [CHANNELS-1:0]                protocol_error;
  logic [CHANNELS-1:0]                error_clear;
  logic [CHANNELS-1:0]                release_now;
  logic [CHANNELS-1:0]                ready;
  logic [CHANNELS-1:0]                inject_load;
  logic [CHANNELS-1:0]                inject_pending;
  logic [CHANNELS-1:0][31:0]          channel_status;
  logic                               release_pending;
  logic                               overrun;
  logic [7:0]                         delay;
  logic                               delay_write;
  logic                               overrun_clear;

  logic                               send;
  logic                               send_write;
  logic [7:0]                         send_address;
  logic [7:0]                         send_data;
  logic [31:0]                        inject_low;
  logic                               core_down;
  logic                               done;
  logic [RESPONSE_BITS-1:0]           response;
  logic                               serve;
  logic [REQUEST_BITS-1:0]            request;
  logic [RESPONSE_BITS-1:0]           reply;

  // ==========================================================================
  // Resets
  // ==========================================================================

  icu_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .reset       (core_reset)
  );

  icu_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .rst_n_async (presetn),
    .reset       (apb_reset)
  );

  // ==========================================================================
  // Intake
  // ==========================================================================

  icu_intake u_intake (
    .clk            (clk),
    .reset          (core_reset),
    .fetch_valid    (fetch_valid),
    .fetch_word     (fetch_word),
    .pop            (pop),
    .error_clear    (error_clear),
    .fetch_credit   (fetch_credit),
    .intake_valid   (intake_valid),
    .intake_word    (intake_word),
    .protocol_error (protocol_error)
  );

  // ==========================================================================
  // Queues and issue
  // ==========================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                 head_valid;
    logic                 head_nop;
    logic                 head_sync;
    logic [WORD_BITS-1:0] head_word;
    logic [2:0]           occupancy;
    logic                 parked;
    logic                 counting;
    logic [15:0]          countdown;

    icu_queue u_queue (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .push       (intake_valid[c]),
      .push_word  (intake_word[c]),
      .pop        (pop[c]),
      .head_valid (head_valid),
      .head_nop   (head_nop),
      .head_sync  (head_sync),
      .head_word  (head_word),
      .occupancy  (occupancy)
    );

    icu_channel_issue u_issue (
      .clk            (clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .head_valid     (head_valid),
      .head_nop       (head_nop),
      .head_sync      (head_sync),
      .head_word      (head_word),
      .release_now    (release_now[c]),
      .inject_load    (inject_load[c]),
      .inject_word    (request[39:0]),
      .pop            (pop[c]),
      .issue_valid    (issue_valid[c]),
      .issue_word     (issue_word[WORD_BITS*c +: WORD_BITS]),
      .parked         (parked),
      .ready          (ready[c]),
      .counting       (counting),
      .countdown      (countdown),
      .inject_pending (inject_pending[c])
    );

    assign channel_status[c] = {countdown, 9'd0, protocol_error[c], inject_pending[c], counting, parked, occupancy};
  end

  // ==========================================================================
  // Sync release
  // ==========================================================================

  icu_sync_release u_sync_release (
    .clk           (clk),
    .reset         (core_reset),
    .sync_notify   (sync_notify),
    .channel_ready (ready),
    .delay_write   (delay_write),
    .delay_value   (request[39:32]),
    .overrun_clear (overrun_clear),
    .release_now   (release_now),
    .sync_ready    (sync_ready),
    .pending       (release_pending),
    .overrun       (overrun),
    .delay         (delay)
  );

  // ==========================================================================
  // APB slave and crossing
  // ==========================================================================

  icu_apb_regs u_apb_regs (
    .apb_clk      (apb_clk),
    .apb_reset    (apb_reset),
    .scan_en      (scan_en),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .send         (send),
    .send_write   (send_write),
    .send_address (send_address),
    .send_data    (send_data),
    .inject_low   (inject_low),
    .core_down    (core_down),
    .done         (done),
    .reply_error  (response[32]),
    .reply_data   (response[31:0])
  );

  icu_cdc_handshake #(
    .REQUEST_BITS  (REQUEST_BITS),
    .RESPONSE_BITS (RESPONSE_BITS)
  ) u_handshake (
    .apb_clk    (apb_clk),
    .apb_reset  (apb_reset),
    .scan_en    (scan_en),
    .send       (send),
    .send_data  ({send_write, send_address, send_data, inject_low}),
    .core_down  (core_down),
    .done       (done),
    .response   (response),
    .clk        (clk),
    .core_reset (core_reset),
    .serve      (serve),
    .request    (request),
    .reply      (reply)
  );

  // ==========================================================================
  // Core register access
  // ==========================================================================

  logic       write;
  logic [1:0] page;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  logic [5:0] index;
  logic [CHANNEL_BITS-1:0] channel;
  logic [7:0] data;
  logic       hit_delay;
  logic       hit_status;
  logic       hit_channel;
  logic       hit_inject;
  logic       legal_opcode;
  logic       refused;

  assign write = request[48];
  assign page  = request[47:46];
  assign index = request[45:40];
  assign channel = index[CHANNEL_BITS-1:0];
  assign data  = request[39:32];

  assign hit_delay   = (page == 2'd0) & (index[1:0] == 2'd1);
  assign hit_status  = (page == 2'd0) & (index[1:0] == 2'd2);
  assign hit_channel = (page == 2'd1);
  assign hit_inject  = (page == 2'd2);

  // Writes
  assign delay_write   = serve & write & hit_delay;
  assign overrun_clear = serve & write & hit_status & data[2];

  assign legal_opcode = (data != OP_NOP) & (data != OP_SYNC);
  assign refused      = write & hit_inject & (~legal_opcode | inject_pending[channel]);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_access
    logic selected;

    assign selected       = serve & write & (index == 6'(c));
    assign error_clear[c] = selected & hit_channel & data[6];
    assign inject_load[c] = selected & hit_inject & ~refused;
  end

  // Snapshot
  always_comb begin
    reply = '0;
    reply[32] = refused;
    if (hit_delay) begin
      reply[7:0] = delay;
    end else if (hit_status) begin
      reply[2:0] = {overrun, release_pending, sync_ready};
    end else if (hit_channel) begin
      reply[31:0] = channel_status[channel];
    end
  end

endmodule
