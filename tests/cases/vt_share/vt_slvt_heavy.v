// ============================================================================
// vt_slvt_heavy.v
// Netlist with half its cells SLVT, over the limit
// ============================================================================

module vt_slvt_heavy (clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire b;
  wire c;

  INVx1_ASAP7_75t_SL u_fast0 (.A(d), .Y(a));
  INVx1_ASAP7_75t_SL u_fast1 (.A(a), .Y(b));
  BUFx2_ASAP7_75t_L u_slow (.A(b), .Y(c));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(c), .QN(q));
endmodule
