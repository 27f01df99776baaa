// ============================================================================
// tiny_block.v
// Two-stage block for the flat timing self-test
// ============================================================================

module tiny_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_L u_inv0 (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_L u_inv1 (.A(n2), .Y(q));
endmodule
