// ============================================================================
// reset_x_tb.sv
// Four-state reset bench for the top's control outputs
// ============================================================================

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CORE_HALF = 354;
  localparam int APB_HALF  = 5000;

  // Cycles of apb_pclk, the slower clock, for each phase
  localparam int RESET_CYCLES  = 12;
  localparam int ACTED_CYCLES  = 6;
  localparam int RUN_CYCLES    = 48;
  localparam int ACCESS_CYCLES = 64;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          apb_pclk = 1'b0;
  logic          apb_presetn = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          apb_irq;

  logic [3:0]    m_axi_arid;
  logic [39:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_arlock;
  logic [3:0]    m_axi_arcache;
  logic [2:0]    m_axi_arprot;
  logic [3:0]    m_axi_arqos;
  logic          m_axi_arvalid;
  logic          m_axi_arready = 1'b0;
  logic [3:0]    m_axi_rid = '0;
  logic [255:0]  m_axi_rdata = '0;
  logic [1:0]    m_axi_rresp = '0;
  logic          m_axi_rlast = 1'b0;
  logic          m_axi_rvalid = 1'b0;
  logic          m_axi_rready;

  logic [3:0]    m_axi_awid;
  logic [39:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic [1:0]    m_axi_awburst;
  logic          m_axi_awlock;
  logic [3:0]    m_axi_awcache;
  logic [2:0]    m_axi_awprot;
  logic [3:0]    m_axi_awqos;
  logic          m_axi_awvalid;
  logic          m_axi_awready = 1'b0;
  logic [255:0]  m_axi_wdata;
  logic [31:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_wvalid;
  logic          m_axi_wready = 1'b0;
  logic [3:0]    m_axi_bid = '0;
  logic [1:0]    m_axi_bresp = '0;
  logic          m_axi_bvalid = 1'b0;
  logic          m_axi_bready;

  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [511:0]  in_data = '0;
  logic [3:0]    in_keep = '0;
  logic          in_build = 1'b0;

  logic          res_valid;
  logic          res_ready = 1'b1;
  logic [511:0]  res_data;
  logic [3:0]    res_keep;

  hje_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // apb_pclk starts a sixth of its period late, so that no edge of the two
  // clocks lines up at the start.
  always #(CORE_HALF) clk = !clk;

  initial begin
    #(APB_HALF / 3);
    forever #(APB_HALF) apb_pclk = !apb_pclk;
  end

  // ==========================================================================
  // Watch
  // ==========================================================================
  bit watching = 1'b0;
  int unknown_count = 0;
  int core_cycles = 0;
  int apb_cycles = 0;
  string first_unknown = "";

  task automatic note(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown_count < 20) begin
        $display("RESET_X unknown %s at %0t ps", name, $time);
      end
      if (first_unknown == "") begin
        first_unknown = name;
      end
      unknown_count++;
    end
  endtask

  always @(posedge clk) begin
    if (watching) begin
      core_cycles++;
      note("in_ready", in_ready);
      note("res_valid", res_valid);
      note("m_axi_arvalid", m_axi_arvalid);
      note("m_axi_awvalid", m_axi_awvalid);
      note("m_axi_wvalid", m_axi_wvalid);
      note("m_axi_rready", m_axi_rready);
      note("m_axi_bready", m_axi_bready);
    end
  end

  always @(posedge apb_pclk) begin
    if (watching) begin
      apb_cycles++;
      note("apb_pready", apb_pready);
      note("apb_pslverr", apb_pslverr);
      note("apb_irq", apb_irq);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Both resets are low from the start. The outputs are watched once the
  // resets have passed their synchronizers, through the rest of the reset,
  // after each release and through one read of the ID register.
  int waited;

  initial begin
    // The design's assertions are disabled by reset, which is unknown until
    // it has passed the synchronizers, so they start with the watch.
    $assertoff(0, dut);
    repeat (ACTED_CYCLES) @(posedge apb_pclk);
    $asserton(0, dut);
    watching = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge apb_pclk);

    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge apb_pclk);
    #(APB_HALF / 2);
    apb_presetn = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge apb_pclk);

    @(negedge apb_pclk);
    apb_psel = 1'b1;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < ACCESS_CYCLES);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge apb_pclk);

    if (waited >= ACCESS_CYCLES) begin
      $display("RESET_X no apb_pready within %0d cycles of a read of ID", ACCESS_CYCLES);
      if (first_unknown == "") begin
        first_unknown = "apb_pready (no response)";
      end
      unknown_count++;
    end
    if (unknown_count == 0) begin
      $display("RESET_X PASS, 10 control outputs known over %0d clk and %0d apb_pclk cycles", core_cycles,
               apb_cycles);
    end else begin
      $display("RESET_X FAIL, %0d unknown samples, first on %s", unknown_count, first_unknown);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
