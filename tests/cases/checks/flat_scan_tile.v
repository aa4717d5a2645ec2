module icu_tile (clk, in_word, scan_up_in, scan_up_out, scan_down_in, scan_down_out);
  input clk;
  input [0:0] in_word;
  input scan_up_in;
  output scan_up_out;
  input scan_down_in;
  output scan_down_out;
  wire clk_leaf;
  wire up_stage;
  wire word_stage;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R up_flop (.CLK(clk_leaf), .D(scan_up_in), .QN(up_stage));
  DLLx1_ASAP7_75t_R up_lockup (.CLK(clk_leaf), .D(up_stage), .Q(scan_up_out));
  DFFHQNx1_ASAP7_75t_R down_flop (.CLK(clk_leaf), .D(scan_down_in), .QN(scan_down_out));
  DFFHQNx1_ASAP7_75t_R word_flop (.CLK(clk_leaf), .D(in_word[0]), .QN(word_stage));
endmodule
