// ============================================================================
// hje_top_port_gate.sv
// Raw core reset gating of the handshake outputs
// ============================================================================

// AXI4 wants the valids low from the moment the fabric's reset is asserted,
// which the synchronized reset reaches only three edges later. The gates sit
// in this module so that the constraints can bound the path from rst_n.
module hje_top_port_gate (
  input  logic rst_n,

  input  logic in_ready_core,
  input  logic res_valid_core,
  input  logic arvalid_core,
  input  logic awvalid_core,
  input  logic wvalid_core,
  input  logic rready_core,
  input  logic bready_core,

  output logic in_ready,
  output logic res_valid,
  output logic m_axi_arvalid,
  output logic m_axi_awvalid,
  output logic m_axi_wvalid,
  output logic m_axi_rready,
  output logic m_axi_bready
);

  assign in_ready      = in_ready_core  & rst_n;
  assign res_valid     = res_valid_core & rst_n;
  assign m_axi_arvalid = arvalid_core   & rst_n;
  assign m_axi_awvalid = awvalid_core   & rst_n;
  assign m_axi_wvalid  = wvalid_core    & rst_n;
  assign m_axi_rready  = rready_core    & rst_n;
  assign m_axi_bready  = bready_core    & rst_n;

endmodule
