// ============================================================================
// icu_queue.sv : four-entry instruction queue of one channel
// ============================================================================

module icu_queue
  import icu_pkg::*;
#(
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH),
  localparam int COUNT_BITS   = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WORD_BITS-1:0]  push_word,
  input  logic                  pop,
  output logic                  head_valid,
  output logic                  head_nop,
  output logic                  head_sync,
  output logic [WORD_BITS-1:0]  head_word,
  output logic [COUNT_BITS-1:0] occupancy
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WORD_BITS+1:0]    entry [QUEUE_DEPTH];
  logic [7:0]              push_opcode;
  logic [COUNT_BITS-1:0]   occupancy_next;

  // Entries
  // Each entry keeps its word with the NOP and SYNC decode beside it, so that
  // the head decision does not wait for an opcode compare behind the mux.
  assign push_opcode = push_word[WORD_BITS-1:WORD_BITS-8];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS+1:0] stored;

    icu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_opcode == OP_NOP, push_opcode == OP_SYNC, push_word};
    end

    assign entry[e] = stored;
  end

  // Pointers and occupancy
  assign occupancy_next = occupancy + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      occupancy     <= occupancy_next;
      head_valid    <= (occupancy_next != '0);
    end
  end

  // Head
  assign {head_nop, head_sync, head_word} = entry[read_pointer];

endmodule
