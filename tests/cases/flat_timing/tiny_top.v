// ============================================================================
// tiny_top.v
// Top of two tiny blocks for the flat timing self-test
// ============================================================================

module tiny_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire b;
  wire c;

  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk), .D(d), .QN(a));
  tiny_block u_block0 (.clk(clk), .d(a), .q(b));
  tiny_block u_block1 (.clk(clk), .d(b), .q(c));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk), .D(c), .QN(q));
endmodule
