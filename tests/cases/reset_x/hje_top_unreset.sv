// ============================================================================
// hje_top_unreset.sv
// Stand-in top with an interrupt that never resets
// ============================================================================

module hje_top
(
  // Clocks, resets and scan (west edge)
  input  logic          clk,
  input  logic          rst_n,
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // APB control (west edge)
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq,

  // AXI read (south edge, westmost)
  output logic [3:0]    m_axi_arid,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arlock,
  output logic [3:0]    m_axi_arcache,
  output logic [2:0]    m_axi_arprot,
  output logic [3:0]    m_axi_arqos,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [3:0]    m_axi_rid,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,

  // AXI write
  output logic [3:0]    m_axi_awid,
  output logic [39:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awlock,
  output logic [3:0]    m_axi_awcache,
  output logic [2:0]    m_axi_awprot,
  output logic [3:0]    m_axi_awqos,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [255:0]  m_axi_wdata,
  output logic [31:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [3:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,

  // Probe in
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [511:0]  in_data,
  input  logic [3:0]    in_keep,
  input  logic          in_build,

  // Result out (south edge, eastmost)
  output logic          res_valid,
  input  logic          res_ready,
  output logic [511:0]  res_data,
  output logic [3:0]    res_keep
);

  // Control outputs of the stand-in. The interrupt register misses its reset.
  logic core_ready_q;
  logic apb_ready_q;
  logic irq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_ready_q <= 1'b0;
    end else begin
      apb_ready_q <= apb_psel && !apb_ready_q;
      irq_q <= irq_q | m_axi_bvalid;
    end
  end

  assign scan_out      = '0;
  assign apb_prdata    = '0;
  assign apb_pready    = apb_ready_q;
  assign apb_pslverr   = 1'b0;
  assign apb_irq       = irq_q;
  assign m_axi_arid    = '0;
  assign m_axi_araddr  = '0;
  assign m_axi_arlen   = 8'd31;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = '0;
  assign m_axi_arqos   = '0;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_rready  = core_ready_q;
  assign m_axi_awid    = '0;
  assign m_axi_awaddr  = '0;
  assign m_axi_awlen   = '0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = '0;
  assign m_axi_awqos   = '0;
  assign m_axi_awvalid = 1'b0;
  assign m_axi_wdata   = '0;
  assign m_axi_wstrb   = '0;
  assign m_axi_wlast   = 1'b0;
  assign m_axi_wvalid  = 1'b0;
  assign m_axi_bready  = core_ready_q;
  assign in_ready      = core_ready_q;
  assign res_valid     = 1'b0;
  assign res_data      = '0;
  assign res_keep      = '0;

endmodule
