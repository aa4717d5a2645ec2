// ============================================================================
// scan_shift_tb.sv : flush and random pattern through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import icu_pkg::*;

  // CHAIN_FLOPS and CHAIN_INVERSIONS of each chain, from the chain check
  `include "scan_chains.svh"

  localparam real PERIOD  = 5.0;
  localparam real STAGGER = 1.25;
  localparam real START   = 20.0;

  localparam int LONGEST = CHAIN_LONGEST;
  localparam int FLUSH   = LONGEST + 16;
  localparam int CYCLES  = FLUSH + 2 * LONGEST;

  // ==========================================================================
  // Column
  // ==========================================================================

  logic                                clk = 1'b0;
  logic                                rst_n = 1'b1;
  logic [CHANNELS-1:0]                 fetch_valid = '0;
  logic [WORD_BITS*CHANNELS-1:0]       fetch_word = '0;
  logic [CHANNELS-1:0]                 fetch_credit;
  logic                                sync_notify = 1'b0;
  logic                                sync_ready;
  logic                                pclk = 1'b0;
  logic                                presetn = 1'b1;
  logic                                psel = 1'b0;
  logic                                penable = 1'b0;
  logic                                pwrite = 1'b0;
  logic [11:0]                         paddr = '0;
  logic [31:0]                         pwdata = '0;
  logic [31:0]                         prdata;
  logic                                pready;
  logic                                pslverr;
  logic                                test_mode = 1'b1;
  logic                                scan_en = 1'b1;
  logic                                test_clk0 = 1'b0;
  logic                                test_clk1 = 1'b0;
  logic                                test_clk2 = 1'b0;
  logic                                test_clk3 = 1'b0;
  logic [CHAINS-1:0]                   scan_in = '0;
  logic [CHAINS-1:0]                   scan_out;
  logic [TILES*CTRL_BITS*HALF-1:0]     ctrl_west;
  logic [TILES*CTRL_BITS*HALF-1:0]     ctrl_east;

  icu_column dut (.*);

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  // Four groups, each rising a quarter period after the one below
  task automatic run_clock(ref logic test_clk, input int group);
    #(START + group * STAGGER);
    forever begin
      test_clk = 1'b1;
      #(PERIOD / 2);
      test_clk = 1'b0;
      #(PERIOD / 2);
    end
  endtask

  initial fork
    run_clock(test_clk0, 0);
    run_clock(test_clk1, 1);
    run_clock(test_clk2, 2);
    run_clock(test_clk3, 3);
  join_none

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // A flush of 0011 first, then random bits
  logic [CHAINS-1:0] stream [CYCLES];

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[cycle][chain] = cycle < FLUSH ? cycle[1] : $urandom_range(0, 1);
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // scan_in changes at each falling edge of test_clk0, and scan_out is
  // strobed just before the next one. After rising edge t the output of a
  // chain holds the bit that entered at edge t - flops + 1, since every
  // flop takes one period whatever its group.
  int checked    [CHAINS];
  int mismatches [CHAINS];

  initial begin
    #(START - PERIOD / 2);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      #(PERIOD - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - CHAIN_FLOPS[chain] + 1;
        if (entered < 0) continue;
        expected = stream[entered][chain] ^ logic'(CHAIN_INVERSIONS[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("SCAN chain %0d: cycle %0d shows %b, expected %b (bit %0d of the %s)",
                     chain, cycle, scan_out[chain], expected, entered,
                     entered < FLUSH ? "flush" : "random pattern");
          end
        end
      end
      #0.1;
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("SCAN chain %0d: %0d flops, %0d inversions, %0d bits checked, %0d mismatches",
                 chain, CHAIN_FLOPS[chain], CHAIN_INVERSIONS[chain], checked[chain], mismatches[chain]);
        if (mismatches[chain] || checked[chain] < FLUSH) failed++;
      end
      if (failed) begin
        $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
      end
    end
    $finish;
  end

endmodule
