// ============================================================================
// hje_top_axi.sv
// AXI merge under the AXI pins
// ============================================================================

module hje_top_axi
  import hje_pkg::*;
  import hje_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [39:10]              spill_base,
  input  logic [4:0]                region_log2,

  // Stations and the west end of the chains
  input  logic [SLICES-1:0]         read_new,
  output logic [SLICES-1:0]         read_pop,
  input  logic [SLICES-1:0]         write_new,
  output logic [SLICES-1:0]         write_pop,
  output logic [SLICES-1:0]         pull,
  input  logic                      read_chain_valid,
  input  spill_request_t            read_chain,
  input  logic                      write_chain_valid,
  input  spill_request_t            write_chain,
  input  logic                      beat_chain_valid,
  input  write_beat_t               beat_chain,

  // Broadcasts along the strip
  output logic                      read_valid,
  output logic [3:0]                read_id,
  output read_beat_t                read_beat,
  output logic                      response_valid,
  output logic [3:0]                response_id,
  output logic [1:0]                response,
  output logic                      axi_error,

  // Pins (valids and readies before the reset gate)
  output logic [3:0]                m_axi_arid,
  output logic [AXI_ADDR_W-1:0]     m_axi_araddr,
  output logic [7:0]                m_axi_arlen,
  output logic                      arvalid_core,
  input  logic                      m_axi_arready,
  input  logic [3:0]                m_axi_rid,
  input  logic [AXI_DATA_W-1:0]     m_axi_rdata,
  input  logic [1:0]                m_axi_rresp,
  input  logic                      m_axi_rlast,
  input  logic                      m_axi_rvalid,
  output logic                      rready_core,
  output logic [3:0]                m_axi_awid,
  output logic [AXI_ADDR_W-1:0]     m_axi_awaddr,
  output logic [7:0]                m_axi_awlen,
  output logic                      awvalid_core,
  input  logic                      m_axi_awready,
  output logic [AXI_DATA_W-1:0]     m_axi_wdata,
  output logic [AXI_DATA_W/8-1:0]   m_axi_wstrb,
  output logic                      m_axi_wlast,
  output logic                      wvalid_core,
  input  logic                      m_axi_wready,
  input  logic [3:0]                m_axi_bid,
  input  logic [1:0]                m_axi_bresp,
  input  logic                      m_axi_bvalid,
  output logic                      bready_core
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // AR
  // ---------------------------------------------------------------------------
  hje_top_axi_request #(
    .QUEUE     (READ_QUEUE),
    .OUT_DEPTH (READ_OUT_DEPTH)
  ) u_read_request (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request_new   (read_new),
    .pop           (read_pop),
    .chain_valid   (read_chain_valid),
    .chain_request (read_chain),
    .spill_base    (spill_base),
    .region_log2   (region_log2),
    .axi_valid     (arvalid_core),
    .axi_id        (m_axi_arid),
    .axi_addr      (m_axi_araddr),
    .axi_len       (m_axi_arlen),
    .axi_ready     (m_axi_arready),
    .issued        (),
    .issued_slice  (),
    .issued_len    ()
  );

  // ---------------------------------------------------------------------------
  // AW and W
  // ---------------------------------------------------------------------------
  logic       write_issued;
  logic [2:0] write_issued_slice;
  logic [4:0] write_issued_len;

  hje_top_axi_request #(
    .QUEUE     (WRITE_QUEUE),
    .OUT_DEPTH (WRITE_OUT_DEPTH)
  ) u_write_request (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request_new   (write_new),
    .pop           (write_pop),
    .chain_valid   (write_chain_valid),
    .chain_request (write_chain),
    .spill_base    (spill_base),
    .region_log2   (region_log2),
    .axi_valid     (awvalid_core),
    .axi_id        (m_axi_awid),
    .axi_addr      (m_axi_awaddr),
    .axi_len       (m_axi_awlen),
    .axi_ready     (m_axi_awready),
    .issued        (write_issued),
    .issued_slice  (write_issued_slice),
    .issued_len    (write_issued_len)
  );

  hje_top_axi_write u_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issued       (write_issued),
    .issued_slice (write_issued_slice),
    .issued_len   (write_issued_len),
    .pull         (pull),
    .beat_valid   (beat_chain_valid),
    .beat         (beat_chain),
    .axi_wvalid   (wvalid_core),
    .axi_wdata    (m_axi_wdata),
    .axi_wstrb    (m_axi_wstrb),
    .axi_wlast    (m_axi_wlast),
    .axi_wready   (m_axi_wready)
  );

  // ---------------------------------------------------------------------------
  // R and B registered at the pins
  // ---------------------------------------------------------------------------
  // Every slice takes a beat in every cycle, so RREADY and BREADY stay high
  // once the core is out of reset.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rready_core    <= 1'b0;
      bready_core    <= 1'b0;
      read_valid     <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      rready_core    <= 1'b1;
      bready_core    <= 1'b1;
      read_valid     <= m_axi_rvalid & rready_core;
      response_valid <= m_axi_bvalid & bready_core;
    end
  end

  // R is registered in every cycle without a clock gate. RVALID comes too
  // late for a gate enable, and a registered copy would open it a cycle late.
  always_ff @(posedge clk) begin
    read_id        <= m_axi_rid;
    read_beat.data <= m_axi_rdata;
    read_beat.resp <= m_axi_rresp;
    read_beat.last <= m_axi_rlast;
  end

  always_ff @(posedge clk) begin
    response_id <= m_axi_bid;
    response    <= m_axi_bresp;
  end

  // SLVERR and DECERR both have bit 1 set
  assign axi_error = (read_valid & read_beat.resp[1]) | (response_valid & response[1]);

endmodule
