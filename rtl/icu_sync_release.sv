// ============================================================================
// icu_sync_release.sv : sync notification, release timer and sync_ready
// ============================================================================

module icu_sync_release
  import icu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                sync_notify,
  input  logic [CHANNELS-1:0] channel_ready,
  input  logic                delay_write,
  input  logic [7:0]          delay_value,
  input  logic                overrun_clear,
  output logic [CHANNELS-1:0] release_now,
  output logic                sync_ready,
  output logic                pending,
  output logic                overrun,
  output logic [7:0]          delay
);

  logic       write_held;
  logic [7:0] value_held;
  logic       delay_zero;
  logic [7:0] delay_next;
  logic       zero_next;
  logic       accept;
  logic       accepted;
  logic       release_main;
  logic [7:0] timer;
  logic       timer_load;
  logic       immediate;
  logic       fire_next;
  logic       release_next;

  // Release delay
  // A write is held for one edge before it reaches the delay, which keeps the
  // request decode off the path into the release registers. The write takes
  // effect at that second edge (W).
  always_ff @(posedge clk) begin
    if (reset) begin
      write_held <= 1'b0;
    end else begin
      write_held <= delay_write;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_write) begin
      value_held <= delay_value;
    end
  end

  assign delay_next = write_held ? value_held : delay;
  assign zero_next  = write_held ? (value_held == 8'd0) : delay_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay      <= '0;
      delay_zero <= 1'b1;
    end else begin
      delay      <= delay_next;
      delay_zero <= zero_next;
    end
  end

  // Notification
  assign accept = sync_notify & ~pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
      pending  <= 1'b0;
      overrun  <= 1'b0;
    end else begin
      accepted <= accept;
      pending  <= accept | (pending & ~release_main);
      overrun  <= (overrun & ~overrun_clear) | (sync_notify & pending);
    end
  end

  // Release timer
  // The timer is loaded one edge after the notification, with the delay as it
  // stands after the notification's edge, and reaches zero at the release.
  assign timer_load = accepted & ~delay_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      timer <= '0;
    end else if (timer_load) begin
      timer <= delay;
    end else if (timer != 8'd0) begin
      timer <= timer - 8'd1;
    end
  end

  // Release registers
  // The timer compare is taken one edge early and each channel gets its own
  // copy of the result. The release at a channel is then a local register and
  // not a compare fanned out across the base.
  assign immediate    = ~pending & zero_next;
  assign fire_next    = timer_load ? (delay == 8'd1) : (timer == 8'd2);
  assign release_next = (sync_notify & immediate) | fire_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_main <= 1'b0;
      release_now  <= '0;
    end else begin
      release_main <= release_next;
      release_now  <= {CHANNELS{release_next}};
    end
  end

  // Ready
  always_ff @(posedge clk) begin
    if (reset) begin
      sync_ready <= 1'b0;
    end else begin
      sync_ready <= (&channel_ready) & ~pending;
    end
  end

endmodule
