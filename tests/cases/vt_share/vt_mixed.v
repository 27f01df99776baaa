// ============================================================================
// vt_mixed.v
// Netlist with one SLVT cell in four, under the limit
// ============================================================================

module vt_mixed (clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire b;
  wire c;

  INVx1_ASAP7_75t_SL u_fast (.A(d), .Y(a));
  INVx1_ASAP7_75t_L u_slow0 (.A(a), .Y(b));
  BUFx2_ASAP7_75t_L u_slow1 (.A(b), .Y(c));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(c), .QN(q));
  TAPCELL_ASAP7_75t_SL u_tap ();
endmodule
