// ============================================================================
// icu_pkg.sv : ICU column sizes and opcodes
// ============================================================================

package icu_pkg;

  // Sizing
  localparam int CHANNELS    = 20;
  localparam int HALF        = CHANNELS / 2;
  localparam int TILES       = 8;
  localparam int WORD_BITS   = 40;
  localparam int CTRL_BITS   = 48;
  localparam int QUEUE_DEPTH = 4;
  localparam int CHAINS      = 8;

  // Base opcodes
  localparam logic [7:0] OP_NOP     = 8'h00;
  localparam logic [7:0] OP_SYNC    = 8'h01;
  localparam logic [7:0] OP_SETBASE = 8'h02;

endpackage
