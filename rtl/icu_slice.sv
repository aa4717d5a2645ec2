// ============================================================================
// icu_slice.sv : slice decoder and stream address generator
// ============================================================================

module icu_slice
  import icu_pkg::*;
#(
  parameter int KIND = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 valid,
  input  logic [WORD_BITS-1:0] word,
  output logic [CTRL_BITS-1:0] control
);

  // ==========================================================================
  // Decode rows
  // ==========================================================================

  localparam int KIND_MEM = 0;
  localparam int KIND_VXM = 1;
  localparam int KIND_MXM = 2;
  localparam int KIND_SXM = 3;

  // {legal, read 0, read 1, write}
  localparam logic [3:0] ILLEGAL        = 4'b0000;
  localparam logic [3:0] OPERANDS_0     = 4'b1100;
  localparam logic [3:0] OPERANDS_2     = 4'b1001;
  localparam logic [3:0] OPERANDS_0_1   = 4'b1110;
  localparam logic [3:0] OPERANDS_0_2   = 4'b1101;
  localparam logic [3:0] OPERANDS_0_1_2 = 4'b1111;

  logic [7:0] opcode;
  logic [3:0] row;

  assign opcode = word[39:32];

  // Nibbles 0x0 and 0xF are illegal for every kind, which also gives
  // SETBASE its all-zero control.
  if (KIND == KIND_MEM) begin : gen_mem
    always_comb begin
      unique case (opcode[7:4])
        4'h1:    row = OPERANDS_0_2;
        4'h2:    row = OPERANDS_0_2;
        4'h3:    row = OPERANDS_0_1;
        4'h4:    row = OPERANDS_0_1_2;
        4'h5:    row = OPERANDS_2;
        4'h6:    row = OPERANDS_0;
        4'h7:    row = OPERANDS_0_2;
        4'h8:    row = OPERANDS_0_1_2;
        4'h9:    row = OPERANDS_0_2;
        4'hA:    row = OPERANDS_2;
        4'hB:    row = OPERANDS_0_1;
        4'hC:    row = OPERANDS_0_2;
        4'hE:    row = OPERANDS_0_1_2;
        default: row = ILLEGAL;
      endcase
    end
  end else if (KIND == KIND_VXM) begin : gen_vxm
    always_comb begin
      unique case (opcode[7:4])
        4'h1:    row = OPERANDS_0_2;
        4'h2:    row = OPERANDS_0_1_2;
        4'h3:    row = OPERANDS_0_1_2;
        4'h4:    row = OPERANDS_0_2;
        4'h5:    row = OPERANDS_0_1_2;
        4'h6:    row = OPERANDS_0_2;
        4'h7:    row = OPERANDS_0_1_2;
        4'h8:    row = OPERANDS_0_1;
        4'h9:    row = OPERANDS_0_2;
        4'hA:    row = OPERANDS_0_1_2;
        4'hB:    row = OPERANDS_2;
        4'hC:    row = OPERANDS_0_1_2;
        4'hD:    row = OPERANDS_0_2;
        default: row = ILLEGAL;
      endcase
    end
  end else if (KIND == KIND_MXM) begin : gen_mxm
    always_comb begin
      unique case (opcode[7:4])
        4'h1:    row = OPERANDS_0_2;
        4'h2:    row = OPERANDS_0;
        4'h3:    row = OPERANDS_0_1_2;
        4'h4:    row = OPERANDS_2;
        4'h5:    row = OPERANDS_0_1_2;
        4'h6:    row = OPERANDS_0;
        4'h7:    row = OPERANDS_0_1_2;
        4'h8:    row = OPERANDS_2;
        4'h9:    row = OPERANDS_0_2;
        4'hA:    row = OPERANDS_0_1;
        4'hB:    row = OPERANDS_0_2;
        4'hC:    row = OPERANDS_0_1_2;
        4'hD:    row = OPERANDS_2;
        4'hE:    row = OPERANDS_0_1_2;
        default: row = ILLEGAL;
      endcase
    end
  end else if (KIND == KIND_SXM) begin : gen_sxm
    always_comb begin
      unique case (opcode[7:4])
        4'h1:    row = OPERANDS_0_2;
        4'h2:    row = OPERANDS_0_2;
        4'h3:    row = OPERANDS_0_1_2;
        4'h4:    row = OPERANDS_0_2;
        4'h5:    row = OPERANDS_0_1_2;
        4'h6:    row = OPERANDS_0_2;
        4'h7:    row = OPERANDS_2;
        4'h8:    row = OPERANDS_0_1_2;
        4'h9:    row = OPERANDS_0;
        4'hA:    row = OPERANDS_0_2;
        4'hB:    row = OPERANDS_0_1;
        4'hC:    row = OPERANDS_0_2;
        4'hD:    row = OPERANDS_0_1_2;
        default: row = ILLEGAL;
      endcase
    end
  end

  // ==========================================================================
  // Stream-register bases
  // ==========================================================================

  logic       setbase;
  logic [2:0] base_load;
  logic [9:0] base [3];

  assign setbase = valid && opcode == OP_SETBASE;

  // Operand select 3 loads all three bases
  for (genvar operand = 0; operand < 3; operand++) begin : gen_base
    assign base_load[operand] = setbase && (word[25:24] == 2'(operand) || word[25:24] == 2'd3);

    always_ff @(posedge clk) begin
      if (reset)
        base[operand] <= '0;
      else if (base_load[operand])
        base[operand] <= word[9:0];
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       active;
  logic [2:0] enable;
  logic [9:0] offset  [3];
  logic [9:0] address [3];

  assign active = valid && row[3];
  assign enable = row[2:0] & {3{active}};

  assign offset[0] = {2'b00, word[23:16]};
  assign offset[1] = {2'b00, word[15:8]};
  assign offset[2] = {2'b00, word[7:0]};

  for (genvar operand = 0; operand < 3; operand++) begin : gen_address
    assign address[operand] = (base[operand] + offset[operand]) & {10{enable[2 - operand]}};
  end

  logic [CTRL_BITS-1:0] control_next;

  assign control_next = {active,
                         opcode[5:0] & {6{active}},
                         enable,
                         word[31:24] & {8{active}},
                         address[0],
                         address[1],
                         address[2]};

  always_ff @(posedge clk) begin
    if (reset)
      control <= '0;
    else
      control <= control_next;
  end

endmodule
