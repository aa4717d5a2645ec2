// ============================================================================
// icu_column.sv : ICU column, base and eight superlane tiles
// ============================================================================

module icu_column
  import icu_pkg::*;
(
  // Fetch and sync
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [CHANNELS-1:0]                 fetch_valid,
  input  logic [WORD_BITS*CHANNELS-1:0]       fetch_word,
  output logic [CHANNELS-1:0]                 fetch_credit,
  input  logic                                sync_notify,
  output logic                                sync_ready,

  // APB
  input  logic                                pclk,
  input  logic                                presetn,
  input  logic                                psel,
  input  logic                                penable,
  input  logic                                pwrite,
  input  logic [11:0]                         paddr,
  input  logic [31:0]                         pwdata,
  output logic [31:0]                         prdata,
  output logic                                pready,
  output logic                                pslverr,

  // Test
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic                                test_clk0,
  input  logic                                test_clk1,
  input  logic                                test_clk2,
  input  logic                                test_clk3,
  input  logic [CHAINS-1:0]                   scan_in,
  output logic [CHAINS-1:0]                   scan_out,

  // Slice controls
  output logic [TILES*CTRL_BITS*HALF-1:0]     ctrl_west,
  output logic [TILES*CTRL_BITS*HALF-1:0]     ctrl_east
);

  localparam int SIDE_BITS = CTRL_BITS * HALF;

  // ==========================================================================
  // Root clocks
  // ==========================================================================

  logic spine_clk;
  logic apb_clk;

  icu_clock_mux u_root_mux (
    .clk0    (clk),
    .clk1    (test_clk0),
    .select  (test_mode),
    .clk_out (spine_clk)
  );

  icu_clock_mux u_apb_mux (
    .clk0    (pclk),
    .clk1    (test_clk0),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  // ==========================================================================
  // Base
  // ==========================================================================

  // Index k of these arrays is what tile k receives from below
  logic                          tile_reset     [TILES+1];
  logic [CHANNELS-1:0]           tile_valid     [TILES+1];
  logic [WORD_BITS*CHANNELS-1:0] tile_word      [TILES+1];
  logic                          tile_scan_en   [TILES+1];
  logic                          tile_test_mode [TILES+1];

  icu_base u_base (
    .clk          (spine_clk),
    .apb_clk      (apb_clk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid),
    .fetch_word   (fetch_word),
    .fetch_credit (fetch_credit),
    .sync_notify  (sync_notify),
    .sync_ready   (sync_ready),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .issue_valid  (tile_valid[0]),
    .issue_word   (tile_word[0]),
    .core_reset   (tile_reset[0])
  );

  assign tile_scan_en[0]   = scan_en;
  assign tile_test_mode[0] = test_mode;

  // ==========================================================================
  // Pair clocks
  // ==========================================================================

  logic [3:0] test_clk;
  logic [3:0] pair_select;
  logic [3:0] pair_clk;

  assign test_clk = {test_clk3, test_clk2, test_clk1, test_clk0};

  // Each pair takes its test clock in shift only, with the test mode and scan
  // enable seen below its lower tile.
  for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
    assign pair_select[pair] = tile_test_mode[2*pair] & tile_scan_en[2*pair];

    icu_clock_mux u_pair_mux (
      .clk0    (spine_clk),
      .clk1    (test_clk[pair]),
      .select  (pair_select[pair]),
      .clk_out (pair_clk[pair])
    );
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [CHAINS-1:0] scan_up   [TILES+1];
  logic [CHAINS-1:0] scan_down [TILES+1];

  assign scan_up[0] = scan_in;

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    icu_tile u_tile (
      .clk           (pair_clk[tile/2]),
      .rst_in        (tile_reset[tile]),
      .in_valid      (tile_valid[tile]),
      .in_word       (tile_word[tile]),
      .scan_en_in    (tile_scan_en[tile]),
      .test_mode_in  (tile_test_mode[tile]),
      .scan_up_in    (scan_up[tile]),
      .scan_down_out (scan_down[tile]),
      .rst_out       (tile_reset[tile+1]),
      .out_valid     (tile_valid[tile+1]),
      .out_word      (tile_word[tile+1]),
      .scan_en_out   (tile_scan_en[tile+1]),
      .test_mode_out (tile_test_mode[tile+1]),
      .scan_up_out   (scan_up[tile+1]),
      .scan_down_in  (scan_down[tile+1]),
      .ctrl_west     (ctrl_west[SIDE_BITS*tile +: SIDE_BITS]),
      .ctrl_east     (ctrl_east[SIDE_BITS*tile +: SIDE_BITS])
    );
  end

  // ==========================================================================
  // Scan chain ends
  // ==========================================================================

  // Chains turn above the top tile
  assign scan_down[TILES] = scan_up[TILES];

  // Scan insertion stitches the chains through the base and drives scan_out
  assign scan_out = '0;

endmodule
