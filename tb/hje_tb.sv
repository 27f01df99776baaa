// ============================================================================
// hje_tb.sv
// Self-checking top-level testbench of hje_top
// ============================================================================

`timescale 1ns / 1ps

module hje_tb;
  import hje_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  real clk_period_ns = 0.709;
  real apb_period_ns = 10.0;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.709;
    end
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset and stays asynchronous to clk
  initial begin
    #3.137;
    forever begin
      #(apb_period_ns / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // ===========================================================================
  // Design and models
  // ===========================================================================
  logic          in_valid;
  logic          in_ready;
  logic [511:0]  in_data;
  logic [3:0]    in_keep;
  logic          in_build;
  logic          res_valid;
  logic          res_ready;
  logic [511:0]  res_data;
  logic [3:0]    res_keep;

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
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
  logic          m_axi_arready;
  logic [3:0]    m_axi_rid;
  logic [255:0]  m_axi_rdata;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;
  logic          m_axi_rvalid;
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
  logic          m_axi_awready;
  logic [255:0]  m_axi_wdata;
  logic [31:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_wvalid;
  logic          m_axi_wready;
  logic [3:0]    m_axi_bid;
  logic [1:0]    m_axi_bresp;
  logic          m_axi_bvalid;
  logic          m_axi_bready;

  logic [15:0]   scan_out;

  hje_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_keep        (in_keep),
    .in_build       (in_build),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_keep       (res_keep)
  );

  hje_tb_apb_driver u_apb (
    .pclk     (apb_pclk),
    .presetn  (apb_presetn),
    .psel     (apb_psel),
    .penable  (apb_penable),
    .pwrite   (apb_pwrite),
    .paddr    (apb_paddr),
    .pwdata   (apb_pwdata),
    .prdata   (apb_prdata),
    .pready   (apb_pready),
    .pslverr  (apb_pslverr)
  );

  hje_tb_tuple_driver u_driver (
    .clk      (clk),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .in_keep  (in_keep),
    .in_build (in_build)
  );

  hje_tb_scoreboard u_scoreboard (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_keep   (in_keep),
    .in_build  (in_build),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_keep  (res_keep)
  );

  hje_tb_axi_memory u_memory (
    .clk      (clk),
    .rst_n    (rst_n),
    .arid     (m_axi_arid),
    .araddr   (m_axi_araddr),
    .arlen    (m_axi_arlen),
    .arsize   (m_axi_arsize),
    .arburst  (m_axi_arburst),
    .arlock   (m_axi_arlock),
    .arcache  (m_axi_arcache),
    .arprot   (m_axi_arprot),
    .arqos    (m_axi_arqos),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .rid      (m_axi_rid),
    .rdata    (m_axi_rdata),
    .rresp    (m_axi_rresp),
    .rlast    (m_axi_rlast),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready),
    .awid     (m_axi_awid),
    .awaddr   (m_axi_awaddr),
    .awlen    (m_axi_awlen),
    .awsize   (m_axi_awsize),
    .awburst  (m_axi_awburst),
    .awlock   (m_axi_awlock),
    .awcache  (m_axi_awcache),
    .awprot   (m_axi_awprot),
    .awqos    (m_axi_awqos),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .wdata    (m_axi_wdata),
    .wstrb    (m_axi_wstrb),
    .wlast    (m_axi_wlast),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .bid      (m_axi_bid),
    .bresp    (m_axi_bresp),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready)
  );

  // ===========================================================================
  // Port checks that hold in every run
  // ===========================================================================
  // Checks start once the first reset has acted, because a gate-level
  // start state is random.
  bit  checks_on = 1'b0;
  real last_clk_rise = 0.0;
  real last_rst_change = 0.0;

  function automatic bit gated_outputs_low();
    return !in_ready && !res_valid && !m_axi_arvalid && !m_axi_awvalid && !m_axi_wvalid
           && !m_axi_rready && !m_axi_bready;
  endfunction

  function automatic string gated_outputs_text();
    return $sformatf("in_ready %b res_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b",
                     in_ready, res_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready,
                     m_axi_bready);
  endfunction

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  // rst_n is driven only here, so that the time of each change is known
  // before the gated outputs follow it
  task automatic drive_rst_n(input logic level);
    last_rst_change = $realtime;
    rst_n = level;
  endtask

  // rst_n gates these outputs directly, so they must be low 1 ps after it
  // falls and at every edge while it is low
  always @(negedge rst_n) begin
    #0.001;
    if (checks_on && !rst_n && !gated_outputs_low()) begin
      fail($sformatf("outputs not low 1 ps after rst_n fell: %s", gated_outputs_text()));
    end
  end

  always @(posedge clk) begin
    if (checks_on && !rst_n && !gated_outputs_low()) begin
      fail($sformatf("outputs not low during core reset: %s", gated_outputs_text()));
    end
    if (checks_on && rst_n && ($isunknown({in_ready, res_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid,
                                           m_axi_rready, m_axi_bready}) || (res_valid && $isunknown(res_keep)))) begin
      fail($sformatf("unknown value on a control output: %s res_keep %b", gated_outputs_text(), res_keep));
    end
  end

  always @(posedge apb_pclk) begin
    if (checks_on && apb_presetn && $isunknown({apb_pready, apb_irq})) begin
      fail("unknown value on apb_pready or apb_irq");
    end
  end

  // in_ready is a register output: it changes only at a clock edge, or
  // when rst_n gates it
  always @(in_ready) begin
    if (checks_on && rst_n && $realtime != last_clk_rise && $realtime != last_rst_change) begin
      fail($sformatf("in_ready changed between clock edges, %.3f ns after the last", $realtime - last_clk_rise));
    end
  end

  // ===========================================================================
  // Keys and tuples
  // ===========================================================================
  key_book book = new();

  function automatic int fill_of(input int partition, input int bucket);
    return book.fill_of(partition, bucket);
  endfunction

  function automatic logic [63:0] fresh_key(input int partition, input int bucket);
    return book.fresh_key(partition, bucket);
  endfunction

  function automatic logic [63:0] lone_key();
    return book.lone_key();
  endfunction

  function automatic tuple_t tuple_of(input logic [63:0] key);
    return book.tuple_of(key);
  endfunction

  // Its key also becomes a stale key of the memory model
  function automatic tuple_t new_build(input int partition, input int bucket);
    tuple_t tuple;
    tuple = book.new_build(partition, bucket);
    u_memory.add_stale_key(partition, tuple.key);
    return tuple;
  endfunction

  function automatic tuple_t new_build_in(input int partition);
    return new_build(partition, book.roomy_bucket(partition, SLOTS));
  endfunction

  function automatic int roomy_bucket(input int partition, input int limit);
    return book.roomy_bucket(partition, limit);
  endfunction

  function automatic logic [63:0] built_key(input int partition);
    return book.built_key(partition);
  endfunction

  function automatic void forget_builds();
    book.forget();
  endfunction

  // ===========================================================================
  // Beats
  // ===========================================================================
  // Full beats in order, the last one partial, each in random lanes when
  // scatter is set
  function automatic void send(input bit build, input tuple_t tuples [$], input bit scatter);
    tuple_t     lanes [4];
    logic [3:0] keep;
    int         count;
    int         order [4];
    for (int first = 0; first < tuples.size(); first += LANES) begin
      count = (tuples.size() - first < LANES) ? tuples.size() - first : LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        order[lane] = lane;
        lanes[lane] = '0;
      end
      if (scatter) begin
        order.shuffle();
      end
      keep = '0;
      for (int i = 0; i < count; i++) begin
        lanes[order[i]] = tuples[first + i];
        keep[order[i]] = 1'b1;
      end
      u_driver.push_tuples(build, keep, lanes);
    end
  endfunction

  // One tuple a beat, all in one lane, so they are decided in this order
  function automatic void send_in_lane(input bit build, input tuple_t tuples [$], input int lane);
    tuple_t     lanes [4];
    for (int i = 0; i < tuples.size(); i++) begin
      lanes[0] = '0;
      lanes[1] = '0;
      lanes[2] = '0;
      lanes[3] = '0;
      lanes[lane] = tuples[i];
      u_driver.push_tuples(build, 4'(1 << lane), lanes);
    end
  endfunction

  function automatic void send_probes_of(input int partition, input int count);
    tuple_t tuples [$];
    for (int i = 0; i < count; i++) begin
      tuples.push_back(tuple_of(built_key(partition)));
    end
    send(1'b0, tuples, 1'b1);
  endfunction

  // Probes of every key built in the partitions
  function automatic void send_probes_of_all(input int partitions [$]);
    tuple_t tuples [$];
    foreach (partitions[i]) begin
      for (int k = 0; k < book.keys_of[partitions[i]].size(); k++) begin
        tuples.push_back(tuple_of(book.keys_of[partitions[i]][k]));
      end
    end
    tuples.shuffle();
    send(1'b0, tuples, 1'b1);
  endfunction

  // ===========================================================================
  // Background probe load
  // ===========================================================================
  // Probes of keys in load_partitions keep the driver queue full while
  // load_on is set. One probe in eight has a key that no build uses.
  bit load_on = 1'b0;
  int load_partitions [$];

  task automatic load_process();
    tuple_t tuples [$];
    int     partition;
    while (load_on) begin
      if (u_driver.pending() < 8) begin
        tuples.delete();
        for (int lane = 0; lane < LANES; lane++) begin
          partition = load_partitions[$urandom_range(load_partitions.size() - 1)];
          if ($urandom_range(7) == 0 || book.keys_of[partition].size() == 0) begin
            tuples.push_back(tuple_of(lone_key()));
          end else begin
            tuples.push_back(tuple_of(built_key(partition)));
          end
        end
        send(1'b0, tuples, 1'b0);
      end
      @(posedge clk);
    end
  endtask

  task automatic load_start(input int partitions [$]);
    load_partitions = partitions;
    load_on = 1'b1;
    fork
      load_process();
    join_none
  endtask

  task automatic load_stop();
    load_on = 1'b0;
    @(posedge clk);
    u_driver.wait_sent();
  endtask

  function automatic void all_partitions(output int partitions [$]);
    partitions.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      partitions.push_back(p);
    end
  endfunction

  // ===========================================================================
  // Registers and commands
  // ===========================================================================
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    u_apb.read(address, data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    u_apb.write(address, data);
  endtask

  task automatic command(input int op, input int partition, output bit refused);
    logic [31:0] unused;
    bit          aborted;
    u_apb.access(1'b1, REG_CMD, {22'd0, 2'(op), 8'(partition)}, unused, refused, aborted);
    if (aborted) begin
      fail($sformatf("command %0d for partition %0d was aborted", op, partition));
    end
  endtask

  task automatic command_accepted(input int op, input int partition);
    bit refused;
    command(op, partition, refused);
    if (refused) begin
      fail($sformatf("command %0d for partition %0d refused", op, partition));
    end
  endtask

  task automatic command_refused(input int op, input int partition);
    bit refused;
    command(op, partition, refused);
    if (!refused) begin
      fail($sformatf("command %0d for partition %0d accepted, expected PSLVERR", op, partition));
    end
  endtask

  task automatic part_state(input int partition, output int state, output int epoch);
    logic [31:0] data;
    reg_read(REG_PART_STATE + 12'(4 * partition), data);
    state = int'(data[2:0]);
    epoch = int'(data[5:4]);
  endtask

  task automatic wait_state(input int partition, input int state, input int timeout_cycles);
    int seen_epoch;
    wait_state_epoch(partition, state, timeout_cycles, seen_epoch);
  endtask

  task automatic wait_state_epoch(input int partition, input int state, input int timeout_cycles,
                                  output int epoch);
    int     seen_state;
    longint start;
    start = cycle;
    forever begin
      part_state(partition, seen_state, epoch);
      if (seen_state == state) begin
        break;
      end
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("partition %0d still in state %0d after %0d cycles, waiting for state %0d",
                       partition, seen_state, timeout_cycles, state));
        break;
      end
    end
  endtask

  // Waits for the state, then checks the epoch read with it
  task automatic expect_state(input int partition, input int state, input int epoch, input int timeout_cycles);
    int seen_epoch;
    wait_state_epoch(partition, state, timeout_cycles, seen_epoch);
    if (seen_epoch != epoch) begin
      fail($sformatf("partition %0d in state %0d with epoch %0d, expected epoch %0d",
                     partition, state, seen_epoch, epoch));
    end
  endtask

  // Commands for several partitions are sent back to back, then each is
  // waited for
  task automatic evict_all(input int partitions [$]);
    foreach (partitions[i]) begin
      command_accepted(OP_EVICT, partitions[i]);
      u_scoreboard.expect_results(partitions[i], 1'b0);
    end
    foreach (partitions[i]) begin
      wait_state(partitions[i], ST_SPILLED, 20000);
    end
  endtask

  task automatic reload_all(input int partitions [$]);
    foreach (partitions[i]) begin
      command_accepted(OP_RELOAD, partitions[i]);
    end
    foreach (partitions[i]) begin
      wait_state(partitions[i], ST_RESIDENT, 20000);
      u_scoreboard.expect_results(partitions[i], 1'b1);
    end
  endtask

  task automatic evict(input int partition);
    int partitions [$];
    partitions.push_back(partition);
    evict_all(partitions);
  endtask

  task automatic reload(input int partition);
    int partitions [$];
    partitions.push_back(partition);
    reload_all(partitions);
  endtask

  // Commands for a group of partitions, then one wait until STATUS.BUSY
  // shows that none is EVICTING, RELOADING or PURGING any more
  task automatic evict_group(input int partitions [$]);
    foreach (partitions[i]) begin
      command_accepted(OP_EVICT, partitions[i]);
      u_scoreboard.expect_results(partitions[i], 1'b0);
    end
    wait_not_busy(40000);
  endtask

  task automatic reload_group(input int partitions [$]);
    foreach (partitions[i]) begin
      command_accepted(OP_RELOAD, partitions[i]);
    end
    wait_not_busy(40000);
    foreach (partitions[i]) begin
      u_scoreboard.expect_results(partitions[i], 1'b1);
    end
  endtask

  task automatic wait_irq_status(input int irq_bit, input int timeout_cycles);
    logic [31:0] data;
    longint      start;
    start = cycle;
    forever begin
      reg_read(REG_IRQ_STATUS, data);
      if (data[irq_bit]) begin
        break;
      end
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("IRQ_STATUS bit %0d not set after %0d cycles", irq_bit, timeout_cycles));
        break;
      end
    end
  endtask

  task automatic wait_status(input int status_bit, input bit value, input int timeout_cycles);
    logic [31:0] data;
    longint      start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[status_bit] == value) begin
        break;
      end
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("STATUS bit %0d not %0d after %0d cycles", status_bit, value, timeout_cycles));
        break;
      end
    end
  endtask

  task automatic wait_not_busy(input int timeout_cycles);
    wait_status(STATUS_BUSY, 1'b0, timeout_cycles);
  endtask

  // ===========================================================================
  // Reset, start and drain
  // ===========================================================================
  // rst_n falls and rises away from clock edges, as an asynchronous reset.
  // It is held for eight edges, the shortest pulse that the specification
  // allows, since the synchronized reset needs several edges to reach every
  // flop.
  localparam int RESET_EDGES = 8;

  task automatic core_reset(input int cycles = RESET_EDGES);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    drive_rst_n(1'b0);
    u_driver.flush();
    repeat (cycles) begin
      @(posedge clk);
    end
    #(clk_period_ns * 0.6);
    drive_rst_n(1'b1);
    forget_builds();
    u_memory.spill_base = '0;
    u_memory.region_log2 = REGION_LOG2_RESET;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge apb_pclk);
    #(apb_period_ns * 0.4);
    apb_presetn = 1'b0;
    repeat (cycles) begin
      @(posedge apb_pclk);
    end
    #(apb_period_ns * 0.3);
    apb_presetn = 1'b1;
  endtask

  // A core register write repeated while the synchronized reset still
  // refuses it
  task automatic write_after_reset(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    for (int attempt = 0; attempt < 50; attempt++) begin
      u_apb.access(1'b1, address, data, unused, error, aborted);
      if (!error && !aborted) begin
        return;
      end
    end
    fail($sformatf("write to 0x%03h refused 50 times after reset", address));
  endtask

  task automatic configure_spill(input logic [39:0] base, input int region_log2);
    write_after_reset(REG_SPILL_BASE_LO, base[31:0]);
    reg_write(REG_SPILL_BASE_HI, {24'd0, base[39:32]});
    reg_write(REG_REGION_LOG2, region_log2);
    u_memory.spill_base = base;
    u_memory.region_log2 = region_log2;
  endtask

  task automatic enable_engine();
    write_after_reset(REG_CTRL, 32'd1);
  endtask

  // Waits for every owed result, then quiet cycles longer for stray ones
  task automatic drain(input int timeout_cycles, input int quiet = 40);
    longint start;
    u_driver.wait_sent();
    start = cycle;
    while (u_scoreboard.missing() != 0 && cycle - start < timeout_cycles) begin
      @(posedge clk);
    end
    if (u_scoreboard.missing() != 0) begin
      fail($sformatf("%0d results missing %0d cycles after the last beat", u_scoreboard.missing(),
                     timeout_cycles));
      u_scoreboard.report_missing(8);
    end
    repeat (quiet) begin
      @(posedge clk);
    end
  endtask

  task automatic check_counters();
    logic [31:0] data;
    reg_read(REG_CNT_PROBES, data);
    if (data != 32'(u_scoreboard.probes_since_reset)) begin
      fail($sformatf("CNT_PROBES %0d, %0d probes accepted", data, u_scoreboard.probes_since_reset));
    end
    reg_read(REG_CNT_BUILDS, data);
    if (data != 32'(u_scoreboard.builds_since_reset)) begin
      fail($sformatf("CNT_BUILDS %0d, %0d builds accepted", data, u_scoreboard.builds_since_reset));
    end
    reg_read(REG_CNT_RESULTS, data);
    if (data != 32'(u_scoreboard.results_since_reset)) begin
      fail($sformatf("CNT_RESULTS %0d, %0d results taken", data, u_scoreboard.results_since_reset));
    end
  endtask

  function automatic void figure(input string name, input string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  // ===========================================================================
  // Reloads in passes and results of single probes
  // ===========================================================================
  // Results found missing or in excess by the checks of single probes
  longint probe_results_lost = 0;
  longint probe_results_extra = 0;

  // Builds of each probe's key accepted so far, which is what a reload that
  // starts now reads for it
  function automatic void count_builds(input tuple_t probes [$], output int counts [$]);
    counts.delete();
    foreach (probes[i]) begin
      counts.push_back(u_scoreboard.builds_of(probes[i].key));
    end
  endfunction

  function automatic void no_results(input tuple_t probes [$], output int counts [$]);
    counts.delete();
    foreach (probes[i]) begin
      counts.push_back(0);
    end
  endfunction

  // Every probe must have had exactly its count of results so far
  function automatic void check_probe_results(input tuple_t probes [$], input int counts [$], input string what);
    int got;
    foreach (probes[i]) begin
      got = u_scoreboard.results_of(probes[i].rowid);
      if (got != counts[i]) begin
        if (got < counts[i]) begin
          probe_results_lost += counts[i] - got;
        end else begin
          probe_results_extra += got - counts[i];
        end
        fail($sformatf("%s: probe row 0x%012h key 0x%016h partition %0d has %0d results, expected %0d", what,
                       probes[i].rowid, probes[i].key, key_partition(probes[i].key), got, counts[i]));
      end
    end
  endfunction

  // Probes of the keys, count of each, in random lanes, added to sent
  function automatic void send_probes_of_keys(input logic [63:0] keys [$], input int count, ref tuple_t sent [$]);
    tuple_t tuples [$];
    foreach (keys[i]) begin
      repeat (count) begin
        tuples.push_back(tuple_of(keys[i]));
      end
    end
    tuples.shuffle();
    foreach (tuples[i]) begin
      sent.push_back(tuples[i]);
    end
    send(1'b0, tuples, 1'b1);
  endfunction

  // A reload that must run in passes, for a partition already sent RELOAD.
  // The state is polled until it is SPILLED again: it may only be
  // RELOADING or PURGING on the way, and the spells of PURGING are counted.
  task automatic await_passes(input int partition, input int epoch, output int purges, input int timeout_cycles = 40000);
    int     state;
    int     seen_epoch;
    int     last;
    longint start;
    start = cycle;
    last = ST_RELOADING;
    purges = 0;
    forever begin
      part_state(partition, state, seen_epoch);
      if (state == ST_PURGING && last != ST_PURGING) begin
        purges++;
      end
      if (state == ST_SPILLED) begin
        break;
      end
      if (state != ST_RELOADING && state != ST_PURGING) begin
        fail($sformatf("partition %0d in state %0d during a reload in passes", partition, state));
        break;
      end
      if (seen_epoch != epoch) begin
        fail($sformatf("partition %0d at epoch %0d during a reload in passes, expected %0d", partition,
                       seen_epoch, epoch));
      end
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("reload in passes of partition %0d not ended after %0d cycles", partition, timeout_cycles));
        break;
      end
      last = state;
    end
    expect_state(partition, ST_SPILLED, epoch, 0);
  endtask

  task automatic reload_in_passes(input int partition, input int epoch, output int purges);
    command_accepted(OP_RELOAD, partition);
    await_passes(partition, epoch, purges);
  endtask

  task automatic check_irq_clear(input int irq_bit, input string what);
    logic [31:0] data;
    reg_read(REG_IRQ_STATUS, data);
    if (data[irq_bit]) begin
      fail($sformatf("IRQ_STATUS bit %0d set after %s", irq_bit, what));
    end
  endtask

  // ===========================================================================
  // Run workload: sustained builds, then probes, at full rate
  // ===========================================================================
  // The table holds 16,384 builds. 3,840 build beats keep the build window
  // above 4,096 cycles up to 3.75 builds a cycle, and 4,100 probe beats keep
  // the probe window there at any rate the port allows.
  localparam int WORKLOAD_BUILD_BEATS = 3840;
  localparam int WORKLOAD_PROBE_BEATS = 4100;
  localparam int RATE_WINDOW_CYCLES   = 4096;

  task automatic run_workload();
    tuple_t      builds [$];
    tuple_t      probes [$];
    logic [63:0] keys [$];
    tuple_t      tuple;
    real         build_rate;
    real         probe_rate;
    longint      build_cycles;
    longint      probe_cycles;

    enable_engine();

    // Unique keys over every partition, no bucket above its slots
    for (int i = 0; i < WORKLOAD_BUILD_BEATS * LANES; i++) begin
      tuple = new_build_in($urandom_range(PARTITIONS - 1));
      builds.push_back(tuple);
      keys.push_back(tuple.key);
    end
    for (int i = 0; i < WORKLOAD_PROBE_BEATS * LANES; i++) begin
      probes.push_back(tuple_of(keys[$urandom_range(keys.size() - 1)]));
    end

    u_scoreboard.window_start();
    send(1'b1, builds, 1'b0);
    u_driver.wait_sent();
    u_scoreboard.window_stop();
    build_rate = u_scoreboard.window_rate();
    build_cycles = u_scoreboard.window_cycles();

    u_scoreboard.window_start();
    send(1'b0, probes, 1'b0);
    u_driver.wait_sent();
    u_scoreboard.window_stop();
    probe_rate = u_scoreboard.window_rate();
    probe_cycles = u_scoreboard.window_cycles();

    drain(4000, 100);
    check_counters();

    figure("build_rate", $sformatf("%0.4f", build_rate));
    figure("probe_rate", $sformatf("%0.4f", probe_rate));
    figure("result_backlog_max", $sformatf("%0d", u_scoreboard.window_backlog_max));
    figure("probe_ready_low_cycles", $sformatf("%0d", u_scoreboard.window_ready_low));
    figure("cycles", $sformatf("%0d", cycle));
    $display("build window %0d cycles, probe window %0d cycles", build_cycles, probe_cycles);

    if (build_cycles < RATE_WINDOW_CYCLES || probe_cycles < RATE_WINDOW_CYCLES) begin
      fail("a rate window is shorter than 4,096 cycles");
    end
    if (build_rate < 1.98) begin
      fail($sformatf("build rate %0.4f below 1.98 tuples a cycle", build_rate));
    end
    if (probe_rate < 3.96) begin
      fail($sformatf("probe rate %0.4f below 3.96 tuples a cycle", probe_rate));
    end
  endtask

  // ===========================================================================
  // Run latency: resident hits on an idle engine
  // ===========================================================================
  localparam int HIT_LATENCY_LIMIT = 17;

  task automatic wait_paid(input int timeout_cycles);
    longint start;
    u_driver.wait_sent();
    start = cycle;
    while (u_scoreboard.missing() != 0 && cycle - start < timeout_cycles) begin
      @(posedge clk);
    end
    if (u_scoreboard.missing() != 0) begin
      fail($sformatf("no result %0d cycles after the probe", timeout_cycles));
    end
  endtask

  task automatic run_latency();
    tuple_t      builds [$];
    tuple_t      probes [$];
    tuple_t      lanes [4];
    int          moved [$];
    logic [63:0] key_of [SLICES][LANES];
    tuple_t      tuple;

    enable_engine();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tuple = new_build_in(slice + SLICES * $urandom_range(PARTITIONS / SLICES - 1));
        key_of[slice][lane] = tuple.key;
        builds.push_back(tuple);
      end
    end
    send(1'b1, builds, 1'b1);
    drain(1000);
    u_scoreboard.latency_restart();

    // One probe at a time, every slice from every lane
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        probes.delete();
        probes.push_back(tuple_of(key_of[slice][lane]));
        send_in_lane(1'b0, probes, lane);
        wait_paid(100);
        repeat (8) begin
          @(posedge clk);
        end
      end
    end

    // Four probes in one beat, each lane to its own slice
    for (int first = 0; first < SLICES; first++) begin
      probes.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        probes.push_back(tuple_of(key_of[(first + 2 * lane) % SLICES][lane]));
      end
      send(1'b0, probes, 1'b0);
      wait_paid(100);
      repeat (8) begin
        @(posedge clk);
      end
    end

    // Epoch 2 after an EVICT and a RELOAD, for partition 17g of every
    // group g of 16, so that every high and every low half of the
    // partition number is looked up. Beat b sends group (b + 5n) % 16 in
    // lane n, which reaches four slices and every lane of every group.
    builds.delete();
    moved.delete();
    for (int group = 0; group < 16; group++) begin
      moved.push_back(17 * group);
      builds.push_back(new_build_in(moved[group]));
    end
    send(1'b1, builds, 1'b1);
    drain(1000);
    evict_group(moved);
    reload_group(moved);
    for (int beat = 0; beat < 16; beat++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane] = tuple_of(builds[(beat + 5 * lane) % 16].key);
      end
      u_driver.push_tuples(1'b0, 4'b1111, lanes);
      wait_paid(100);
      repeat (8) begin
        @(posedge clk);
      end
    end

    drain(500, 100);
    figure("hit_latency_max", $sformatf("%0d", u_scoreboard.latency_max));
    $display("hit latency %0d to %0d cycles over %0d probes", u_scoreboard.latency_min,
             u_scoreboard.latency_max, u_scoreboard.latency_count);
    if (u_scoreboard.latency_count != 2 * SLICES * LANES + 16 * LANES) begin
      fail($sformatf("%0d latencies measured, expected %0d", u_scoreboard.latency_count,
                     2 * SLICES * LANES + 16 * LANES));
    end
    if (u_scoreboard.latency_max > HIT_LATENCY_LIMIT) begin
      fail($sformatf("resident-hit latency %0d cycles above %0d", u_scoreboard.latency_max, HIT_LATENCY_LIMIT));
    end
  endtask

  // ===========================================================================
  // Run barrier: probes in the beat after builds of their keys
  // ===========================================================================
  task automatic run_barrier();
    tuple_t builds [$];
    tuple_t probes [$];
    tuple_t tuple;
    int     partition;
    int     bucket;
    int     slice;
    int     partitions [$];

    enable_engine();
    u_driver.valid_percent = 80;
    u_scoreboard.ready_percent = 70;

    // Builds that collide on slice, bucket and key, probed in the next beat
    for (int round = 0; round < 100; round++) begin
      builds.delete();
      probes.delete();
      partition = $urandom_range(PARTITIONS - 1);
      bucket = roomy_bucket(partition, SLOTS - LANES);
      for (int lane = 0; lane < LANES; lane++) begin
        case ($urandom_range(3))
          0: tuple = new_build_in($urandom_range(PARTITIONS - 1));
          1: tuple = new_build_in(partition_slice(partition) + SLICES * $urandom_range(PARTITIONS / SLICES - 1));
          2: tuple = new_build(partition, bucket);
          default: begin
            if (lane == 0) begin
              tuple = new_build(partition, bucket);
            end else begin
              // A second build of the previous key
              tuple = tuple_of(builds[lane - 1].key);
              book.add_fill(tuple.key, 1);
            end
          end
        endcase
        builds.push_back(tuple);
        probes.push_back(tuple_of(tuple.key));
      end
      if ($urandom_range(1) == 0 && round > 0) begin
        probes.push_back(tuple_of(built_key(key_partition(builds[0].key))));
      end
      send(1'b1, builds, 1'b1);
      send(1'b0, probes, 1'b1);
    end
    drain(3000);

    // DR-12: every lane to one slice, whose queue fills at once
    u_driver.valid_percent = 100;
    u_scoreboard.ready_percent = 100;
    slice = $urandom_range(SLICES - 1);
    builds.delete();
    partitions.delete();
    for (int i = 0; i < 16; i++) begin
      partitions.push_back(slice + SLICES * $urandom_range(PARTITIONS / SLICES - 1));
    end
    for (int i = 0; i < 64; i++) begin
      builds.push_back(new_build_in(partitions[i % partitions.size()]));
    end
    send(1'b1, builds, 1'b1);
    probes.delete();
    for (int i = 0; i < 100 * LANES; i++) begin
      probes.push_back(tuple_of(builds[$urandom_range(builds.size() - 1)].key));
    end
    u_scoreboard.window_start();
    send(1'b0, probes, 1'b0);
    u_driver.wait_sent();
    u_scoreboard.window_stop();
    $display("one-slice probes: %0d beats in %0d cycles, in_ready low in %0d", u_scoreboard.window_beats,
             u_scoreboard.window_cycles(), u_scoreboard.window_ready_low);
    if (u_scoreboard.window_ready_low == 0) begin
      fail("in_ready never fell while every lane went to one slice");
    end

    // Builds and probes of one slice alternating beat by beat
    for (int round = 0; round < 16; round++) begin
      builds.delete();
      probes.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        tuple = new_build_in(partitions[$urandom_range(partitions.size() - 1)]);
        builds.push_back(tuple);
        probes.push_back(tuple_of(tuple.key));
      end
      send(1'b1, builds, 1'b0);
      send(1'b0, probes, 1'b1);
    end
    drain(3000, 200);
    check_counters();
  endtask

  // ===========================================================================
  // Run streams: review cases R3-1 and R3-2
  // ===========================================================================
  // Lane n to slice n, one beat a cycle, after two beats that crowd slice
  // 0, and with res_ready low for one or two cycles while a lone probe
  // waits on another slice. Every result must come within the bound, where
  // starvation would take about as long as the stream.
  localparam int STREAM_BEATS         = 600;
  localparam int STREAM_LATENCY_LIMIT = 64;

  task automatic run_streams();
    tuple_t builds [$];
    tuple_t probes [$];
    int     slice;
    int     pools [SLICES];

    enable_engine();
    for (int owner = 0; owner < SLICES; owner++) begin
      pools[owner] = owner + SLICES * $urandom_range(PARTITIONS / SLICES - 1);
      builds.delete();
      repeat (8) begin
        builds.push_back(new_build_in(pools[owner]));
      end
      send(1'b1, builds, 1'b1);
    end
    drain(2000);
    for (int pattern = 0; pattern < 3; pattern++) begin
      u_scoreboard.latency_restart();
      for (int beat = 0; beat < STREAM_BEATS; beat++) begin
        probes.delete();
        for (int lane = 0; lane < LANES; lane++) begin
          slice = (pattern == 2) ? lane + 4 : lane;
          if (pattern == 0 && beat < 2) begin
            slice = (lane < 2) ? 0 : lane;
          end else if (pattern == 1 && beat == 150 && lane == 3) begin
            slice = 7;
          end else if (pattern == 2 && beat == 150 && lane == 0) begin
            slice = 0;
          end
          probes.push_back(tuple_of(built_key(pools[slice])));
        end
        send(1'b0, probes, 1'b0);
      end
      if (pattern != 0) begin
        repeat (100) begin
          @(posedge clk);
        end
        u_scoreboard.ready_low_cycles = pattern;
      end
      drain(3000);
      $display("stream pattern %0d: results within %0d cycles", pattern, u_scoreboard.latency_max);
      if (u_scoreboard.latency_max > STREAM_LATENCY_LIMIT) begin
        fail($sformatf("stream pattern %0d: a result took %0d cycles, limit %0d", pattern,
                       u_scoreboard.latency_max, STREAM_LATENCY_LIMIT));
      end
    end
    drain(1000, 200);
    check_counters();
  endtask

  // ===========================================================================
  // Run residency: EVICT and RELOAD while probes flow
  // ===========================================================================
  // DR-01: EVICT then RELOAD of one partition 0, 1, 10 and 100 APB cycles
  // apart. A RELOAD that finds the partition still EVICTING is refused and
  // sent again once it is SPILLED.
  task automatic evict_then_reload(input int partitions [4]);
    int delays [4];
    bit refused [4];
    delays = '{0, 1, 10, 100};
    for (int i = 0; i < 4; i++) begin
      command_accepted(OP_EVICT, partitions[i]);
      u_scoreboard.expect_results(partitions[i], 1'b0);
      u_apb.idle(delays[i]);
      command(OP_RELOAD, partitions[i], refused[i]);
    end
    for (int i = 0; i < 4; i++) begin
      if (refused[i]) begin
        wait_state(partitions[i], ST_SPILLED, 20000);
        command_accepted(OP_RELOAD, partitions[i]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      wait_state(partitions[i], ST_RESIDENT, 40000);
      u_scoreboard.expect_results(partitions[i], 1'b1);
    end
  endtask

  task automatic run_residency();
    longint      paid [SLICES];
    int          loaded [4];
    int          stores [$];
    int          paused [$];
    int          counts [4];
    int          partitions [$];
    int          overfull;
    int          purges;
    bit          running;
    logic [63:0] keys [$];
    tuple_t      builds [$];
    tuple_t      stored [$];
    tuple_t      arrived [$];
    int          counts_stored [$];
    int          counts_arrived [$];
    int          none [$];
    longint      lost;
    longint      duplicated;

    configure_spill(40'h23_8000_0000, 16);
    enable_engine();
    u_scoreboard.ready_percent = 90;

    for (int i = 0; i < 4; i++) begin
      loaded[i] = i + SLICES * 3;
      stores.push_back(i + 4 + SLICES * 11);
    end
    paused.push_back(5 + SLICES * 17);
    paused.push_back(5 + SLICES * 18);

    // Two stream slots of builds for each partition under test
    for (int i = 0; i < 4; i++) begin
      repeat (70) begin
        builds.push_back(new_build_in(loaded[i]));
      end
      repeat (20) begin
        builds.push_back(new_build_in(stores[i]));
      end
    end
    foreach (paused[i]) begin
      repeat (10) begin
        builds.push_back(new_build_in(paused[i]));
      end
    end
    repeat (600) begin
      builds.push_back(new_build_in($urandom_range(PARTITIONS - 1)));
    end
    builds.shuffle();
    send(1'b1, builds, 1'b1);
    drain(2000);

    // DR-01 under full probe load
    all_partitions(partitions);
    load_start(partitions);
    repeat (200) begin
      @(posedge clk);
    end
    evict_then_reload(loaded);
    repeat (300) begin
      @(posedge clk);
    end
    load_stop();
    drain(20000);
    for (int i = 0; i < 4; i++) begin
      expect_state(loaded[i], ST_RESIDENT, 2, 1000);
    end

    // DR-01 on an idle engine; the epoch wraps from 3 to 0
    evict_then_reload(loaded);
    partitions.delete();
    for (int i = 0; i < 4; i++) begin
      expect_state(loaded[i], ST_RESIDENT, 0, 1000);
      partitions.push_back(loaded[i]);
    end
    send_probes_of_all(partitions);
    drain(5000);

    // DR-02. Builds and 130 probes while spilled, which leaves real old
    // probes in slot 1 of each probe stream.
    evict_all(stores);
    builds.delete();
    foreach (stores[i]) begin
      repeat (6) begin
        builds.push_back(new_build_in(stores[i]));
      end
    end
    send(1'b1, builds, 1'b1);
    foreach (stores[i]) begin
      send_probes_of(stores[i], 130);
    end
    u_driver.wait_sent();
    reload_all(stores);
    drain(10000);

    // Then 100, 101 and 40 probes, whose replays must not read past the
    // tail, and 100 more with probes diverted while the replay runs
    counts = '{100, 101, 40, 100};
    evict_all(stores);
    foreach (stores[i]) begin
      send_probes_of(stores[i], counts[i]);
    end
    u_driver.wait_sent();
    repeat (100) begin
      @(posedge clk);
    end
    partitions.delete();
    partitions.push_back(stores[3]);
    load_start(partitions);
    reload_all(stores);
    repeat (300) begin
      @(posedge clk);
    end
    load_stop();
    drain(10000);

    // Review case W-1: two replays in one slice, slowed by read latency,
    // are paused by evictions and resume after the next reloads
    evict_all(paused);
    foreach (paused[i]) begin
      send_probes_of(paused[i], 200);
    end
    u_driver.wait_sent();
    u_memory.read_latency_min = 300;
    u_memory.read_latency_max = 300;
    reload_all(paused);
    evict_all(paused);
    $display("replays paused with %0d and %0d results owed", u_scoreboard.missing_in(paused[0]),
             u_scoreboard.missing_in(paused[1]));
    u_memory.read_latency_min = 6;
    u_memory.read_latency_max = 30;
    reload_all(paused);
    drain(10000);

    // In every slice a replay is paused by EVICT at its first result,
    // resumed by RELOAD and finished. Probes stored after that must be
    // replayed from the start of the emptied stream.
    partitions.delete();
    builds.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      partitions.push_back(slice + SLICES * 28);
      repeat (10) begin
        builds.push_back(new_build_in(partitions[slice]));
      end
    end
    send(1'b1, builds, 1'b1);
    drain(2000);
    evict_group(partitions);
    foreach (partitions[i]) begin
      send_probes_of(partitions[i], 130);
    end
    u_driver.wait_sent();
    u_memory.read_latency_min = 600;
    u_memory.read_latency_max = 600;
    foreach (partitions[i]) begin
      paid[i] = u_scoreboard.paid_in_partition[partitions[i]];
      command_accepted(OP_RELOAD, partitions[i]);
      u_scoreboard.expect_results(partitions[i], 1'b1);
    end
    foreach (partitions[i]) begin
      wait_paid_beyond(partitions[i], paid[i], 5000);
      command_accepted(OP_EVICT, partitions[i]);
      u_scoreboard.expect_results(partitions[i], 1'b0);
    end
    wait_not_busy(20000);
    foreach (partitions[i]) begin
      paid[i] = u_scoreboard.missing_in(partitions[i]);
    end
    $display("replays paused with %p results owed", paid);
    u_memory.read_latency_min = 6;
    u_memory.read_latency_max = 30;
    reload_group(partitions);
    drain(10000);
    evict_group(partitions);
    foreach (partitions[i]) begin
      send_probes_of(partitions[i], 70);
    end
    u_driver.wait_sent();
    reload_group(partitions);
    drain(10000);

    // A reload in passes under full probe load. Nine builds of one key
    // spill X, whose other keys the scan writes out beside them. Probes of
    // X stored before each RELOAD have all their results in its passes,
    // and those that arrive during the passes wait for the next RELOAD.
    overfull = 7 + SLICES * 9;
    builds.delete();
    builds.push_back(new_build(overfull, empty_bucket(7, 90)));
    repeat (SLOTS) begin
      builds.push_back(tuple_of(builds[0].key));
    end
    u_scoreboard.expect_results(overfull, 1'b0);
    send_in_lane(1'b1, builds, 3);
    u_driver.wait_sent();
    expect_state(overfull, ST_SPILLED, 1, 20000);
    builds.delete();
    repeat (6) begin
      builds.push_back(new_build_in(overfull));
    end
    send(1'b1, builds, 1'b1);
    leave_table(overfull);
    partitions.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (p != overfull) begin
        partitions.push_back(p);
      end
    end
    keys = book.keys_of[overfull];
    send_probes_of_keys(keys, 1, stored);
    u_driver.wait_sent();
    load_start(partitions);
    for (int round = 0; round < 2; round++) begin
      count_builds(stored, counts_stored);
      count_builds(arrived, counts_arrived);
      command_accepted(OP_RELOAD, overfull);
      running = 1'b1;
      fork
        begin
          await_passes(overfull, 1, purges);
          running = 1'b0;
        end
        begin
          while (running && round == 0) begin
            send_probes_of_keys(keys, 1, arrived);
            repeat (400) begin
              @(posedge clk);
            end
          end
        end
      join
      repeat (300) begin
        @(posedge clk);
      end
      if (round == 0) begin
        check_probe_results(stored, counts_stored, "residency, stored before a reload in passes");
        no_results(arrived, none);
        check_probe_results(arrived, none, "residency, arrived during the passes");
      end else begin
        check_probe_results(arrived, counts_arrived, "residency, arrived during the first reload in passes");
      end
    end
    load_stop();
    u_scoreboard.expect_results(overfull, 1'b1);
    drain(10000, 200);
    check_counters();
    $display("residency: %0d probes stored before a reload in passes, %0d arrived during its passes",
             stored.size(), arrived.size());
    lost = u_scoreboard.missing() + probe_results_lost;
    duplicated = u_scoreboard.duplicated_results + probe_results_extra;
    figure("residency_results_owed", $sformatf("%0d", u_scoreboard.owed_total));
    figure("residency_results_lost", $sformatf("%0d", lost));
    figure("residency_results_duplicated", $sformatf("%0d", duplicated));
    if (lost != 0 || duplicated != 0) begin
      fail($sformatf("%0d results lost and %0d duplicated while residency changed", lost, duplicated));
    end
    if (arrived.size() < 4) begin
      fail("fewer than four probes arrived during the passes under load, so the case did not happen");
    end
  endtask

  task automatic wait_paid_beyond(input int partition, input longint paid, input int timeout_cycles);
    longint start;
    start = cycle;
    while (u_scoreboard.paid_in_partition[partition] == paid && cycle - start < timeout_cycles) begin
      @(posedge clk);
    end
    if (u_scoreboard.paid_in_partition[partition] == paid) begin
      fail($sformatf("no replayed result of partition %0d after %0d cycles", partition, timeout_cycles));
    end
  endtask

  // ===========================================================================
  // Run overflow: bucket overflow and reload overflow
  // ===========================================================================
  function automatic void leave_table(input int partition);
    book.move(partition, -1);
  endfunction

  function automatic void enter_table(input int partition);
    book.move(partition, 1);
  endfunction

  function automatic int empty_bucket(input int slice, input int start);
    return book.empty_bucket(slice, start);
  endfunction

  task automatic check_overflow(input int slice, input int bucket, input int slot_partitions [8],
                                input bit overrun = 1'b0);
    logic [31:0] low;
    logic [31:0] high;
    u_apb.check(REG_OVF_INFO, {1'b1, overrun, 19'd0, 3'(slice), 8'(bucket)}, 32'hC000_07FF);
    for (int n = 0; n < 4; n++) begin
      low[8 * n +: 8] = 8'(slot_partitions[n]);
      high[8 * n +: 8] = 8'(slot_partitions[n + 4]);
    end
    u_apb.check(REG_OVF_PARTS_LO, low, '1);
    u_apb.check(REG_OVF_PARTS_HI, high, '1);
    u_apb.check(REG_OVF_MASK, 32'h0000_00FF, 32'h0000_00FF);
  endtask

  // A RELOAD that must end in a reload overflow, back in SPILLED with the
  // epoch unchanged
  task automatic reload_overflows(input int partition, input int epoch);
    command_accepted(OP_RELOAD, partition);
    wait_irq_status(IRQ_RELOAD_OVF, 20000);
    expect_state(partition, ST_SPILLED, epoch, 20000);
  endtask

  // Software's clear once the kept report is handled. OVERRUN outlives the
  // clear of RELOAD_OVF and keeps RELOAD_OVF at 1 until it is written
  // itself.
  task automatic clear_reload_overflow(input bit overrun = 1'b0);
    reg_write(REG_IRQ_STATUS, 32'(1 << IRQ_RELOAD_OVF));
    u_apb.check(REG_OVF_INFO, 32'(overrun) << OVF_OVERRUN, 32'hC000_0000);
    if (overrun) begin
      u_apb.check(REG_IRQ_STATUS, 32'(1 << IRQ_RELOAD_OVF), 32'(1 << IRQ_RELOAD_OVF));
      reg_write(REG_OVF_INFO, 32'(1 << OVF_OVERRUN));
      u_apb.check(REG_OVF_INFO, 32'd0, 32'hC000_0000);
      u_apb.check(REG_IRQ_STATUS, 32'd0, 32'(1 << IRQ_RELOAD_OVF));
    end
  endtask

  task automatic check_irq_line(input bit level);
    u_apb.idle(6);
    if (apb_irq !== level) begin
      fail($sformatf("apb_irq is %0d, expected %0d", apb_irq, level));
    end
  endtask

  // A report that is not kept while RELOAD_OVF waits for software. In
  // slice 3, A's reload overflows on the eight builds of X in bucket B1 and
  // its report is kept. In slice 6, P holds nine builds of one key in B2
  // and ten stored probes. Its reload fills B2 in pass 1, and after the
  // purge of that pass eight builds of Q fill B2 again, so the first tuple
  // of pass 2 finds B2 full of Q. That report finds VALID set and only sets
  // OVERRUN, and P waits in RELOADING for an eviction in its slice.
  // Software handles A's report first, then finds OVERRUN still set and
  // evicts Q. Reads 300 to 320 cycles late leave pass 2 waiting long
  // enough for the builds of Q to land after the purge.
  task automatic overrun_beside_later_pass();
    int          a;
    int          x;
    int          p;
    int          q;
    int          bucket_a;
    int          bucket_p;
    int          x_slots [8];
    int          state;
    int          epoch;
    int          last;
    longint      start;
    logic [31:0] info;
    logic [63:0] key;
    logic [63:0] keys [$];
    tuple_t      in_order [$];
    tuple_t      stored [$];
    int          counts [$];

    reg_write(REG_IRQ_ENABLE, 32'(1 << IRQ_RELOAD_OVF));
    a = 3 + SLICES * 27;
    x = 3 + SLICES * 28;
    p = 6 + SLICES * 29;
    q = 6 + SLICES * 30;

    // A's report is kept
    bucket_a = empty_bucket(3, 40);
    in_order.push_back(new_build(a, bucket_a));
    send_in_lane(1'b1, in_order, 2);
    u_driver.wait_sent();
    evict(a);
    leave_table(a);
    in_order.delete();
    for (int j = 0; j < SLOTS; j++) begin
      x_slots[j] = x;
      in_order.push_back(new_build(x, bucket_a));
    end
    send_in_lane(1'b1, in_order, 2);
    u_driver.wait_sent();
    reload_overflows(a, 1);
    check_overflow(3, bucket_a, x_slots);
    check_irq_line(1'b1);

    // P spills with ten probes stored
    bucket_p = empty_bucket(6, 60);
    spill_by_key(p, bucket_p, 1, key);
    leave_table(p);
    keys.push_back(key);
    send_probes_of_keys(keys, 10, stored);
    settle();
    count_builds(stored, counts);

    // Builds of Q refill B2 between the purge of pass 1 and pass 2
    u_memory.read_latency_min = 300;
    u_memory.read_latency_max = 320;
    command_accepted(OP_RELOAD, p);
    start = cycle;
    last = ST_RELOADING;
    forever begin
      part_state(p, state, epoch);
      if ((last == ST_PURGING && state == ST_RELOADING) || state == ST_SPILLED || cycle - start > 20000) begin
        break;
      end
      last = state;
    end
    if (state != ST_RELOADING) begin
      fail($sformatf("partition %0d not seen RELOADING after the purge of pass 1, state %0d", p, state));
    end
    in_order.delete();
    for (int j = 0; j < SLOTS; j++) begin
      in_order.push_back(new_build(q, bucket_p));
    end
    send_in_lane(1'b1, in_order, 0);
    u_driver.wait_sent();
    start = cycle;
    do begin
      reg_read(REG_OVF_INFO, info);
    end while (!info[OVF_OVERRUN] && cycle - start < 20000);
    if (!info[OVF_OVERRUN]) begin
      fail($sformatf("pass 2 of partition %0d set no OVERRUN, OVF_INFO 0x%08h", p, info));
    end
    check_overflow(3, bucket_a, x_slots, 1'b1);
    expect_state(p, ST_RELOADING, 1, 0);
    u_memory.read_latency_min = 6;
    u_memory.read_latency_max = 30;

    // Software handles A's report and clears RELOAD_OVF. OVERRUN remains.
    evict(x);
    leave_table(x);
    reg_write(REG_IRQ_STATUS, 32'(1 << IRQ_RELOAD_OVF));
    reload(a);
    enter_table(a);
    u_apb.check(REG_OVF_INFO, 32'(1 << OVF_OVERRUN), 32'hC000_0000);
    u_apb.check(REG_IRQ_STATUS, 32'(1 << IRQ_RELOAD_OVF), '1);
    check_irq_line(1'b1);

    // Then OVERRUN: its clear, PART_STATE, and the eviction of Q
    reg_read(REG_OVF_INFO, info);
    if (info[OVF_OVERRUN]) begin
      reg_write(REG_OVF_INFO, 32'(1 << OVF_OVERRUN));
      u_apb.check(REG_OVF_INFO, 32'd0, 32'hC000_0000);
      u_apb.check(REG_IRQ_STATUS, 32'd0, '1);
      check_irq_line(1'b0);
      part_state(p, state, epoch);
      if (state == ST_RELOADING) begin
        evict(q);
        leave_table(q);
      end
    end
    wait_not_busy(40000);
    expect_state(p, ST_SPILLED, 1, 0);
    settle();
    check_probe_results(stored, counts, "overrun beside a later pass");
    check_irq_clear(IRQ_RELOAD_OVF, "the reload of P ended");
    reg_write(REG_IRQ_ENABLE, 32'h7);
  endtask

  task automatic run_overflow();
    int     slice;
    int     bucket;
    int     occupants [8];
    int     slot_partitions [8];
    int     spilled;
    int     crowd [7];
    int     purged;
    int     intruder;
    int     crowd_bucket;
    int     other;
    int     pair [2];
    int     pair_bucket [2];
    int     pair_slots [2][8];
    tuple_t in_order [$];
    tuple_t builds [$];
    int     partitions [$];

    enable_engine();
    reg_write(REG_IRQ_ENABLE, 32'h7);
    slice = 5;
    bucket = 17;
    for (int j = 0; j < 8; j++) begin
      occupants[j] = slice + SLICES * j;
    end
    spilled = slice + SLICES * 8;

    // DR-07: eight partitions fill bucket 17 of slice 5, in slot order
    for (int j = 0; j < 8; j++) begin
      in_order.push_back(new_build(occupants[j], bucket));
    end
    for (int j = 0; j < 8; j++) begin
      repeat (3) begin
        builds.push_back(new_build_in(occupants[j]));
      end
    end
    repeat (6) begin
      builds.push_back(new_build_in(spilled));
    end
    repeat (100) begin
      builds.push_back(new_build_in($urandom_range(PARTITIONS - 1)));
    end
    send(1'b1, builds, 1'b1);
    send_in_lane(1'b1, in_order, 0);

    // The ninth build spills its own partition
    in_order.delete();
    in_order.push_back(new_build(spilled, bucket));
    send_in_lane(1'b1, in_order, 0);
    u_driver.wait_sent();
    u_scoreboard.expect_results(spilled, 1'b0);
    expect_state(spilled, ST_SPILLED, 1, 20000);
    leave_table(spilled);
    expect_state(occupants[0], ST_RESIDENT, 0, 0);
    expect_state(occupants[7], ST_RESIDENT, 0, 0);

    partitions.delete();
    for (int j = 0; j < 8; j++) begin
      partitions.push_back(occupants[j]);
    end
    partitions.push_back(spilled);
    send_probes_of_all(partitions);
    drain(3000);

    // The reload finds bucket 17 full
    reload_overflows(spilled, 1);
    check_overflow(slice, bucket, occupants);
    u_apb.check(REG_IRQ_STATUS, 32'(1 << IRQ_RELOAD_OVF), '1);
    check_irq_line(1'b1);
    clear_reload_overflow();
    check_irq_line(1'b0);

    // Evict an occupant and retry
    evict(occupants[3]);
    leave_table(occupants[3]);
    reload(spilled);
    enter_table(spilled);
    drain(5000);

    // A reload that inserts some tuples ahead of its overflow, and must
    // remove exactly those. The full bucket holds other partitions' tuples,
    // so the reload fails with the report and does not go on in passes.
    crowd_bucket = empty_bucket(slice, 99);
    purged = slice + SLICES * 9;
    intruder = slice + SLICES * 20;
    in_order.delete();
    builds.delete();
    for (int j = 0; j < 7; j++) begin
      crowd[j] = slice + SLICES * (10 + j);
      in_order.push_back(new_build(crowd[j], crowd_bucket));
    end
    in_order.push_back(new_build(purged, crowd_bucket));
    for (int j = 0; j < 10; j++) begin
      other = (j < 5) ? empty_bucket(slice, 10 + 7 * j) : empty_bucket(slice, 150 + 9 * j);
      builds.push_back(new_build(purged, other));
    end
    send(1'b1, builds, 1'b1);
    send_in_lane(1'b1, in_order, 0);
    partitions.delete();
    partitions.push_back(purged);
    send_probes_of_all(partitions);
    drain(3000);

    evict(purged);
    leave_table(purged);
    in_order.delete();
    in_order.push_back(new_build(intruder, crowd_bucket));
    send_in_lane(1'b1, in_order, 0);
    u_driver.wait_sent();
    reload_overflows(purged, 1);
    for (int j = 0; j < 7; j++) begin
      slot_partitions[j] = crowd[j];
    end
    slot_partitions[7] = intruder;
    check_overflow(slice, crowd_bucket, slot_partitions);
    clear_reload_overflow();

    // Leftovers of the failed reload would answer these probes twice
    send_probes_of_all(partitions);
    u_driver.wait_sent();
    evict(intruder);
    leave_table(intruder);
    reload(purged);
    enter_table(purged);
    drain(5000);

    // Review case R3-4: two reloads overflow one after the other. The
    // first report is kept with OVERRUN set. OVERRUN stays after the clear
    // of RELOAD_OVF until it is cleared itself, and the second partition
    // reports anew when it is sent RELOAD again.
    for (int k = 0; k < 2; k++) begin
      pair[k] = k + 1;
      pair_bucket[k] = empty_bucket(k + 1, 33);
      in_order.delete();
      for (int j = 0; j < SLOTS; j++) begin
        pair_slots[k][j] = (k + 1) + SLICES * (9 + j);
        in_order.push_back(new_build(pair_slots[k][j], pair_bucket[k]));
      end
      in_order.push_back(new_build(pair[k], pair_bucket[k]));
      send_in_lane(1'b1, in_order, 3);
      u_scoreboard.expect_results(pair[k], 1'b0);
    end
    u_driver.wait_sent();
    for (int k = 0; k < 2; k++) begin
      wait_state(pair[k], ST_SPILLED, 20000);
    end
    for (int k = 0; k < 2; k++) begin
      command_accepted(OP_RELOAD, pair[k]);
    end
    for (int k = 0; k < 2; k++) begin
      wait_state(pair[k], ST_SPILLED, 20000);
    end
    check_overflow(1, pair_bucket[0], pair_slots[0], 1'b1);
    clear_reload_overflow(1'b1);
    expect_state(pair[1], ST_SPILLED, 1, 0);
    reload_overflows(pair[1], 1);
    check_overflow(2, pair_bucket[1], pair_slots[1]);
    clear_reload_overflow();
    drain(5000);

    // In every slice a reload overflows with tuples still to insert: nine
    // builds of one key spill X, and two builds of Y then share its bucket.
    // The bucket that X's reload finds full holds Y's tuples, so the reload
    // fails with the report rather than going on in passes. The reload of
    // Z, another partition of the slice, must then complete.
    partitions.delete();
    builds.delete();
    for (int s = 0; s < SLICES; s++) begin
      bucket = empty_bucket(s, 150);
      in_order.delete();
      in_order.push_back(new_build(s + SLICES * 24, bucket));
      repeat (SLOTS) begin
        in_order.push_back(tuple_of(in_order[0].key));
      end
      book.add_fill(in_order[0].key, SLOTS);
      u_scoreboard.expect_results(s + SLICES * 24, 1'b0);
      send_in_lane(1'b1, in_order, s % LANES);
      partitions.push_back(s + SLICES * 26);
      repeat (4) begin
        builds.push_back(new_build_in(s + SLICES * 26));
      end
    end
    send(1'b1, builds, 1'b1);
    u_driver.wait_sent();
    for (int s = 0; s < SLICES; s++) begin
      wait_state(s + SLICES * 24, ST_SPILLED, 20000);
    end
    in_order.delete();
    for (int s = 0; s < SLICES; s++) begin
      bucket = key_bucket(book.keys_of[s + SLICES * 24][0]);
      in_order.push_back(new_build(s + SLICES * 25, bucket));
      in_order.push_back(new_build(s + SLICES * 25, bucket));
    end
    send(1'b1, in_order, 1'b1);
    evict_group(partitions);
    for (int s = 0; s < SLICES; s++) begin
      command_accepted(OP_RELOAD, s + SLICES * 24);
    end
    wait_irq_status(IRQ_RELOAD_OVF, 20000);
    wait_not_busy(20000);
    for (int s = 0; s < SLICES; s++) begin
      expect_state(s + SLICES * 24, ST_SPILLED, 1, 0);
    end
    clear_reload_overflow(1'b1);
    reload_group(partitions);
    send_probes_of_all(partitions);
    drain(5000, 200);
    check_counters();

    overrun_beside_later_pass();
    drain(5000, 200);
  endtask

  // ===========================================================================
  // Run spill: sustained builds while many partitions are spilled
  // ===========================================================================
  // DR-06. Six partitions in each of four slices are spilled first, each by
  // nine builds of its own into one bucket, which also keeps them from ever
  // being RESIDENT again. Uniform random builds then append to six streams a
  // slice against four write pages, so pages are flushed early.
  localparam int SPILL_BUILD_BEATS = 1024;
  localparam int SPILL_PROBE_BEATS = 512;

  task automatic run_spill();
    tuple_t builds [$];
    tuple_t probes [$];
    tuple_t in_order [$];
    int     spilled [$];
    int     partition;
    int     bucket;
    int     two_a_slice [$];
    longint w_beats_before;
    longint words_before;
    longint w_idle_before;
    real    build_rate;
    real    beats_per_tuple;

    enable_engine();
    for (int slice = 0; slice < 4; slice++) begin
      for (int k = 0; k < 6; k++) begin
        partition = slice * 2 + SLICES * (3 + 4 * k);
        bucket = empty_bucket(partition_slice(partition), 30 * k + 7);
        spilled.push_back(partition);
        u_scoreboard.expect_results(partition, 1'b0);
        in_order.delete();
        for (int j = 0; j < SLOTS + 1; j++) begin
          in_order.push_back(new_build(partition, bucket));
        end
        send_in_lane(1'b1, in_order, k % LANES);
      end
    end
    u_driver.wait_sent();
    foreach (spilled[i]) begin
      wait_state(spilled[i], ST_SPILLED, 20000);
    end

    for (int i = 0; i < SPILL_BUILD_BEATS * LANES; i++) begin
      builds.push_back(new_build_in($urandom_range(PARTITIONS - 1)));
    end
    w_beats_before = u_memory.w_beats;
    words_before = u_memory.words_written;
    u_scoreboard.window_start();
    send(1'b1, builds, 1'b0);
    u_driver.wait_sent();
    u_scoreboard.window_stop();
    build_rate = u_scoreboard.window_rate();
    beats_per_tuple = 0.0;
    if (u_memory.words_written != words_before) begin
      beats_per_tuple = real'(u_memory.w_beats - w_beats_before) / real'(u_memory.words_written - words_before);
    end

    figure("spill_build_rate", $sformatf("%0.4f", build_rate));
    figure("spill_w_beats_per_tuple", $sformatf("%0.4f", beats_per_tuple));
    $display("%0d W beats carried %0d spilled tuples", u_memory.w_beats - w_beats_before,
             u_memory.words_written - words_before);
    if (u_memory.words_written == words_before) begin
      fail("no spilled tuple was written, so the case did not happen");
    end

    for (int i = 0; i < SPILL_PROBE_BEATS * LANES; i++) begin
      probes.push_back(tuple_of(builds[$urandom_range(builds.size() - 1)].key));
    end
    send(1'b0, probes, 1'b0);
    drain(5000);

    // Review case R3-3: every build to a spilled partition, two a slice, so
    // W must carry one beat a cycle
    two_a_slice.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice % 2 == 0) begin
        two_a_slice.push_back(spilled[3 * slice]);
        two_a_slice.push_back(spilled[3 * slice + 1]);
      end else begin
        for (int k = 0; k < 2; k++) begin
          two_a_slice.push_back(slice + SLICES * (3 + 4 * k));
          spill_for_good(two_a_slice[$], k);
        end
      end
    end
    u_driver.wait_sent();
    foreach (two_a_slice[i]) begin
      wait_state(two_a_slice[i], ST_SPILLED, 20000);
    end
    builds.delete();
    for (int i = 0; i < SPILL_BUILD_BEATS * LANES / 2; i++) begin
      builds.push_back(new_build(two_a_slice[i % two_a_slice.size()], $urandom_range(BUCKETS - 1)));
    end
    w_idle_before = u_memory.w_idle_cycles;
    u_scoreboard.window_start();
    send(1'b1, builds, 1'b0);
    u_driver.wait_sent();
    u_scoreboard.window_stop();
    figure("spilled_only_build_rate", $sformatf("%0.4f", u_scoreboard.window_rate()));
    figure("spilled_only_w_idle_cycles", $sformatf("%0d", u_memory.w_idle_cycles - w_idle_before));
    $display("spilled-only builds over %0d cycles", u_scoreboard.window_cycles());
    drain(5000, 200);
    check_counters();
  endtask

  // ===========================================================================
  // Run axi: latency, interleaving, read and write errors
  // ===========================================================================
  // DR-08 bound: the reload of a partition with four builds, under probe
  // load and with write responses 200 to 250 cycles late, must finish in
  // 8,000 cycles. Without the per-stream wait it never issues its read.
  localparam int RELOAD_UNDER_LOAD_LIMIT = 8000;

  // Nine builds of one partition into one bucket spill that partition, and
  // it never becomes RESIDENT again
  task automatic spill_for_good(input int partition, input int lane);
    tuple_t in_order [$];
    int     bucket;
    bucket = empty_bucket(partition_slice(partition), $urandom_range(BUCKETS - 1));
    u_scoreboard.expect_results(partition, 1'b0);
    for (int j = 0; j < SLOTS + 1; j++) begin
      in_order.push_back(new_build(partition, bucket));
    end
    send_in_lane(1'b1, in_order, lane);
  endtask

  task automatic run_axi();
    int     group [$];
    int     failing [$];
    int     replayed;
    int     pressed;
    int     crowd [$];
    int     lost;
    int     partitions [$];
    tuple_t builds [$];
    longint start;
    longint reload_cycles;

    configure_spill(40'h00_4000_0000, 18);
    enable_engine();
    reg_write(REG_IRQ_ENABLE, 32'(1 << IRQ_AXI_ERR));
    u_scoreboard.ready_percent = 85;
    u_memory.read_latency_min = 100;
    u_memory.read_latency_max = 250;
    u_memory.write_latency_min = 5;
    u_memory.write_latency_max = 150;
    u_memory.arready_percent = 60;
    u_memory.awready_percent = 60;
    u_memory.wready_percent = 70;
    u_memory.rvalid_percent = 80;
    u_memory.interleave = 1'b1;

    for (int i = 0; i < 4; i++) begin
      group.push_back(2 * i + 1 + SLICES * 7);
    end
    failing.push_back(3 + SLICES * 12);
    failing.push_back(6 + SLICES * 12);
    replayed = 1 + SLICES * 13;
    lost = 2 + SLICES * 15;
    pressed = 4 + SLICES * 14;

    foreach (group[i]) begin
      repeat (70) begin
        builds.push_back(new_build_in(group[i]));
      end
    end
    repeat (70) begin
      builds.push_back(new_build_in(failing[0]));
    end
    repeat (20) begin
      builds.push_back(new_build_in(failing[1]));
      builds.push_back(new_build_in(replayed));
      builds.push_back(new_build_in(lost));
    end
    repeat (4) begin
      builds.push_back(new_build_in(pressed));
    end
    repeat (300) begin
      builds.push_back(new_build_in($urandom_range(PARTITIONS - 1)));
    end
    builds.shuffle();
    send(1'b1, builds, 1'b1);
    drain(3000);

    // Four slices reloading at once, with slow and interleaved read data
    evict_all(group);
    foreach (group[i]) begin
      send_probes_of(group[i], 40);
    end
    u_driver.wait_sent();
    reload_all(group);
    drain(10000);
    $display("read IDs seen %0d, interleaved beats %0d", u_memory.distinct_read_ids(), u_memory.interleaved_beats);
    if (u_memory.distinct_read_ids() < 4 || u_memory.interleaved_beats == 0) begin
      fail("read data of several IDs was never interleaved, so the case did not happen");
    end

    // DR-03: SLVERR on the second read of one reload, DECERR on the first
    // read of another. Both end SPILLED with the epoch unchanged, and a
    // retry gives one result per probe.
    evict_all(failing);
    foreach (failing[i]) begin
      send_probes_of(failing[i], 20);
    end
    u_driver.wait_sent();
    u_memory.arm_read_fault(2 * failing[0], 2, RESP_SLVERR);
    u_memory.arm_read_fault(2 * failing[1], 1, RESP_DECERR);
    foreach (failing[i]) begin
      command_accepted(OP_RELOAD, failing[i]);
    end
    wait_irq_status(IRQ_AXI_ERR, 20000);
    foreach (failing[i]) begin
      expect_state(failing[i], ST_SPILLED, 1, 20000);
    end
    u_apb.check(REG_IRQ_STATUS, 32'(1 << IRQ_AXI_ERR), '1);
    check_irq_line(1'b1);
    reg_write(REG_IRQ_STATUS, 32'(1 << IRQ_AXI_ERR));
    check_irq_line(1'b0);
    reload_all(failing);
    drain(10000);

    // A failed replay read is retried
    evict(replayed);
    send_probes_of(replayed, 90);
    u_driver.wait_sent();
    u_memory.arm_read_fault(2 * replayed + 1, 1, RESP_SLVERR);
    reload(replayed);
    drain(10000);
    wait_irq_status(IRQ_AXI_ERR, 1000);
    reg_write(REG_IRQ_STATUS, 32'(1 << IRQ_AXI_ERR));
    if (u_memory.faults_pending() != 0) begin
      fail("an armed read fault was never used");
    end

    // DR-08: six spilled partitions in one slice under probe load, write
    // responses slower than the page flushes, and a reload that must not
    // wait for the other streams
    u_memory.read_latency_min = 10;
    u_memory.read_latency_max = 40;
    u_memory.write_latency_min = 200;
    u_memory.write_latency_max = 250;
    u_memory.arready_percent = 100;
    u_memory.awready_percent = 100;
    u_memory.wready_percent = 100;
    u_memory.rvalid_percent = 100;
    u_scoreboard.ready_percent = 100;
    for (int i = 0; i < 5; i++) begin
      crowd.push_back(4 + SLICES * (20 + i));
      spill_for_good(crowd[i], i % LANES);
    end
    evict(pressed);
    partitions = crowd;
    partitions.push_back(pressed);
    load_start(partitions);
    repeat (400) begin
      @(posedge clk);
    end
    start = cycle;
    command_accepted(OP_RELOAD, pressed);
    wait_state(pressed, ST_RESIDENT, 20000);
    reload_cycles = cycle - start;
    u_scoreboard.expect_results(pressed, 1'b1);
    load_stop();
    figure("reload_cycles_under_load", $sformatf("%0d", reload_cycles));
    if (reload_cycles > RELOAD_UNDER_LOAD_LIMIT) begin
      fail($sformatf("reload under load took %0d cycles, limit %0d", reload_cycles, RELOAD_UNDER_LOAD_LIMIT));
    end
    drain(10000);
    u_memory.write_latency_min = 5;
    u_memory.write_latency_max = 60;

    // A failed write loses its stream. Software disables the engine and
    // sends CLEAR, after which the engine works from empty.
    evict(lost);
    u_memory.arm_write_fault(2 * lost + 1, 1, RESP_SLVERR);
    send_probes_of(lost, 70);
    u_driver.wait_sent();
    wait_irq_status(IRQ_AXI_ERR, 10000);
    drain(5000);
    reg_write(REG_CTRL, 32'd0);
    wait_not_busy(10000);
    command_accepted(OP_CLEAR, 0);
    u_scoreboard.clear_event();
    forget_builds();
    wait_status(STATUS_STREAMS_EMPTY, 1'b1, 20000);
    expect_state(lost, ST_RESIDENT, 0, 0);
    expect_state(crowd[0], ST_RESIDENT, 0, 0);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_CTRL, 32'd1);
    builds.delete();
    repeat (100) begin
      builds.push_back(new_build_in($urandom_range(PARTITIONS - 1)));
    end
    repeat (10) begin
      builds.push_back(new_build_in(lost));
    end
    send(1'b1, builds, 1'b1);
    all_partitions(partitions);
    send_probes_of_all(partitions);
    drain(5000, 200);
    check_counters();
  endtask

  // ===========================================================================
  // Run axi_reset: rst_n at every beat of a burst
  // ===========================================================================
  // DR-05. The outputs gated by rst_n are checked 1 ps after it falls by
  // the port checks above.
  task automatic reset_mid_cycle();
    #(clk_period_ns * 0.25);
    drive_rst_n(1'b0);
    u_driver.flush();
    u_memory.stall_w_beat = -1;
    u_memory.mark_r_beat = -1;
    u_memory.arready_percent = 100;
    u_memory.awready_percent = 100;
    repeat (RESET_EDGES) begin
      @(posedge clk);
    end
    #(clk_period_ns * 0.5);
    drive_rst_n(1'b1);
    forget_builds();
    u_memory.spill_base = '0;
    u_memory.region_log2 = REGION_LOG2_RESET;
  endtask

  // Probes of new keys to one partition
  function automatic void send_unmatched(input int partition, input int count);
    tuple_t tuples [$];
    for (int i = 0; i < count; i++) begin
      tuples.push_back(tuple_of(fresh_key(partition, $urandom_range(BUCKETS - 1))));
    end
    send(1'b0, tuples, 1'b0);
  endfunction

  // Waits until the memory model has seen the event: 0 a stalled W beat,
  // 1 the marked R beat, 2 a waiting AR, 3 a waiting AW. It polls at the
  // falling edge, so a reset a quarter cycle later falls inside the cycle
  // in which the marked R beat is offered.
  function automatic longint memory_events(input int kind);
    case (kind)
      0:       return u_memory.w_stalls;
      1:       return u_memory.r_marks;
      2:       return u_memory.ar_waits;
      default: return u_memory.aw_waits;
    endcase
  endfunction

  task automatic wait_for(input string what, input int kind, input longint earlier);
    longint start;
    start = cycle;
    while (memory_events(kind) == earlier && cycle - start < 5000) begin
      @(negedge clk);
    end
    if (memory_events(kind) == earlier) begin
      fail($sformatf("%s never happened", what));
    end
  endtask

  // The partition spills itself on its ninth build and then takes 64
  // probes, which fill a page and flush it as one 32-beat burst
  task automatic start_burst(input int partition);
    enable_engine();
    spill_for_good(partition, 0);
    send_unmatched(partition, 64);
  endtask

  task automatic run_axi_reset();
    int     partition;
    int     beats [2];
    longint earlier;
    tuple_t builds [$];
    int     partitions [$];

    partition = 2 + SLICES * 4;

    // Reset while beat n of a write burst waits
    for (int beat = 0; beat < 32; beat++) begin
      u_memory.stall_w_beat = beat;
      earlier = memory_events(0);
      start_burst(partition);
      wait_for($sformatf("write beat %0d", beat), 0, earlier);
      reset_mid_cycle();
    end

    // Reset while AW waits for awready
    u_memory.awready_percent = 0;
    earlier = memory_events(3);
    start_burst(partition);
    wait_for("a waiting AW", 3, earlier);
    reset_mid_cycle();

    // Reset while the first and the last beat of a read burst are offered,
    // and while AR waits for arready
    beats = '{0, 31};
    for (int i = 0; i < 3; i++) begin
      enable_engine();
      builds.delete();
      repeat (70) begin
        builds.push_back(new_build_in(partition));
      end
      send(1'b1, builds, 1'b0);
      u_driver.wait_sent();
      evict(partition);
      if (i < 2) begin
        u_memory.mark_r_beat = beats[i];
        earlier = memory_events(1);
      end else begin
        u_memory.arready_percent = 0;
        earlier = memory_events(2);
      end
      command_accepted(OP_RELOAD, partition);
      wait_for("the read beat or a waiting AR", (i < 2) ? 1 : 2, earlier);
      reset_mid_cycle();
    end

    // The engine works after all that
    enable_engine();
    builds.delete();
    repeat (100) begin
      builds.push_back(new_build_in($urandom_range(PARTITIONS - 1)));
    end
    send(1'b1, builds, 1'b1);
    all_partitions(partitions);
    send_probes_of_all(partitions);
    drain(5000, 200);
    check_counters();
  endtask

  // ===========================================================================
  // Run apb: registers, errors, refused commands and the APB reset
  // ===========================================================================
  task automatic run_apb();
    logic [39:0] base;
    int          kept;
    int          busy_part;
    int          flagged;
    int          partitions [$];
    tuple_t      builds [$];

    // Reset values, once the core answers
    write_after_reset(REG_IRQ_STATUS, 32'd0);
    u_apb.check(REG_ID, ID_VALUE, '1);
    u_apb.check(12'h003, ID_VALUE, '1);
    u_apb.check(REG_CTRL, 32'd0, '1);
    u_apb.check(REG_STATUS, 32'(1 << STATUS_STREAMS_EMPTY), '1);
    u_apb.check(REG_SPILL_BASE_LO, 32'd0, '1);
    u_apb.check(REG_SPILL_BASE_HI, 32'd0, '1);
    u_apb.check(REG_REGION_LOG2, 32'(REGION_LOG2_RESET), '1);
    u_apb.check(REG_IRQ_STATUS, 32'd0, '1);
    u_apb.check(REG_IRQ_ENABLE, 32'd0, '1);
    u_apb.check(REG_OVF_INFO, 32'd0, 32'h8000_0000);
    u_apb.check(REG_CNT_PROBES, 32'd0, '1);
    u_apb.check(REG_PART_STATE, 32'd0, '1);
    u_apb.check(REG_PART_STATE + 12'(4 * 255), 32'd0, '1);

    // Writable fields, and fields that read as zero
    reg_write(REG_ID, 32'h0);
    u_apb.check(REG_ID, ID_VALUE, '1);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    u_apb.check(REG_CTRL, 32'd0, '1);
    reg_write(REG_SPILL_BASE_LO, 32'hFFFF_FFFF);
    u_apb.check(REG_SPILL_BASE_LO, 32'hFFFF_FC00, '1);
    reg_write(REG_SPILL_BASE_HI, 32'hFFFF_FFFF);
    u_apb.check(REG_SPILL_BASE_HI, 32'h0000_00FF, '1);
    reg_write(REG_REGION_LOG2, 32'd26);
    u_apb.write_refused(REG_REGION_LOG2, 32'd9);
    u_apb.write_refused(REG_REGION_LOG2, 32'd27);
    u_apb.check(REG_REGION_LOG2, 32'd26, '1);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_apb.check(REG_IRQ_ENABLE, 32'h0000_0007, '1);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    u_apb.check(REG_IRQ_STATUS, 32'h0, '1);

    // Addresses that are not listed
    u_apb.read_refused(12'h034);
    u_apb.write_refused(12'h04C, 32'hFFFF_FFFF);
    u_apb.read_refused(12'h3FC);
    u_apb.write_refused(12'h800, 32'hFFFF_FFFF);
    u_apb.read_refused(12'hFFC);

    // Enabled, the region registers refuse writes
    base = 40'h31_2345_6400;
    configure_spill(base, 14);
    enable_engine();
    u_apb.write_refused(REG_SPILL_BASE_LO, 32'h0);
    u_apb.write_refused(REG_REGION_LOG2, 32'd20);

    // Commands refused, and EVICT of a spilled partition
    kept = 0 + SLICES * 6;
    busy_part = 3 + SLICES * 6;
    flagged = 5 + SLICES * 6;
    repeat (80) begin
      builds.push_back(new_build_in(kept));
      builds.push_back(new_build_in(busy_part));
    end
    repeat (20) begin
      builds.push_back(new_build_in(flagged));
    end
    repeat (100) begin
      builds.push_back(new_build_in($urandom_range(PARTITIONS - 1)));
    end
    send(1'b1, builds, 1'b1);
    u_driver.wait_sent();
    command_refused(OP_NONE, kept);
    command_refused(OP_RELOAD, kept);
    command_refused(OP_CLEAR, 0);
    partitions.push_back(kept);
    partitions.push_back(busy_part);
    evict_all(partitions);
    command_refused(OP_EVICT, kept);
    u_apb.check(REG_STATUS, 32'(1 << STATUS_ENABLE), 32'h0000_FF07);

    // Disabled with streams in memory: still refused
    reg_write(REG_CTRL, 32'd0);
    u_apb.write_refused(REG_SPILL_BASE_HI, 32'h0);

    // BUSY during a slow reload, and CLEAR refused while busy
    u_memory.read_latency_min = 800;
    u_memory.read_latency_max = 800;
    command_accepted(OP_RELOAD, busy_part);
    u_apb.check(REG_STATUS, 32'(1 << STATUS_BUSY), 32'(1 << STATUS_BUSY | 1 << STATUS_ENABLE));
    command_refused(OP_CLEAR, 0);
    wait_state(busy_part, ST_RESIDENT, 20000);
    u_scoreboard.expect_results(busy_part, 1'b1);
    u_memory.read_latency_min = 6;
    u_memory.read_latency_max = 30;
    reg_write(REG_CTRL, 32'd1);

    // DR-04: the APB reset alone, with a partition spilled and probes
    // flowing, keeps the spill registers and the streams
    send_probes_of(kept, 40);
    all_partitions(partitions);
    load_start(partitions);
    repeat (100) begin
      @(posedge clk);
    end
    reg_write(REG_IRQ_ENABLE, 32'h5);
    apb_reset(3);
    u_apb.check(REG_CTRL, 32'd1, '1);
    u_apb.check(REG_IRQ_ENABLE, 32'd0, '1);
    u_apb.check(REG_SPILL_BASE_LO, base[31:0], '1);
    u_apb.check(REG_SPILL_BASE_HI, {24'd0, base[39:32]}, '1);
    u_apb.check(REG_REGION_LOG2, 32'd14, '1);
    load_stop();
    reload(kept);
    partitions.delete();
    partitions.push_back(kept);
    send_probes_of_all(partitions);
    drain(5000);
    u_apb.write_refused(REG_SPILL_BASE_LO, 32'h0);

    // AXI_ERR from a failed replay read: the enables and write-one-to-clear
    evict(flagged);
    send_probes_of(flagged, 20);
    u_driver.wait_sent();
    u_memory.arm_read_fault(2 * flagged + 1, 1, RESP_DECERR);
    reload(flagged);
    wait_irq_status(IRQ_AXI_ERR, 10000);
    check_irq_line(1'b0);
    reg_write(REG_IRQ_ENABLE, 32'(1 << IRQ_AXI_ERR));
    check_irq_line(1'b1);
    reg_write(REG_IRQ_ENABLE, 32'(1 << IRQ_RELOAD_OVF | 1 << IRQ_FATAL));
    check_irq_line(1'b0);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_IRQ_STATUS, 32'(1 << IRQ_RELOAD_OVF | 1 << IRQ_FATAL));
    u_apb.check(REG_IRQ_STATUS, 32'(1 << IRQ_AXI_ERR), '1);
    check_irq_line(1'b1);
    reg_write(REG_IRQ_STATUS, 32'(1 << IRQ_AXI_ERR));
    check_irq_line(1'b0);
    drain(5000);
    check_counters();

    // CLEAR empties the table and every stream. Probes of the old keys
    // find nothing.
    reg_write(REG_CTRL, 32'd0);
    command_accepted(OP_CLEAR, 0);
    u_scoreboard.clear_event();
    wait_status(STATUS_STREAMS_EMPTY, 1'b1, 20000);
    expect_state(kept, ST_RESIDENT, 0, 0);
    reg_write(REG_SPILL_BASE_HI, 32'h0);
    u_memory.spill_base = {8'h00, base[31:0]};
    reg_write(REG_CTRL, 32'd1);
    partitions.delete();
    partitions.push_back(kept);
    partitions.push_back(busy_part);
    partitions.push_back(flagged);
    send_probes_of_all(partitions);
    forget_builds();
    builds.delete();
    repeat (100) begin
      builds.push_back(new_build_in($urandom_range(PARTITIONS - 1)));
    end
    send(1'b1, builds, 1'b1);
    all_partitions(partitions);
    send_probes_of_all(partitions);
    drain(5000, 200);
  endtask

  // ===========================================================================
  // Run resets: each reset alone in mid-traffic
  // ===========================================================================
  // A probe stream in each of four slices, lane n to slice REGION_SLICES[n].
  // The streams of lanes 0 and 1 are sent one tuple less than a region
  // holds and those of lanes 2 and 3 fill their regions, which must set
  // STATUS.FATAL for their two slices alone. One more tuple then fills each
  // of the first two. Tuple n of each stream must be at byte offset 16n of
  // its region.
  localparam int REGION_SLICES [4] = '{0, 3, 5, 6};

  localparam int PULSE_EDGES [6] = '{8, 9, 12, 17, 27, 35};

  // A slice stopped early by FATAL would hold the port for ever
  task automatic wait_sent_within(input int timeout_cycles);
    longint start;
    start = cycle;
    while ((u_driver.pending() != 0 || in_valid) && cycle - start < timeout_cycles) begin
      @(posedge clk);
    end
    if (u_driver.pending() != 0 || in_valid) begin
      fail($sformatf("%0d beats still waiting at the port after %0d cycles", u_driver.pending(), timeout_cycles));
      u_driver.flush();
    end
  endtask

  // Tuple n of a probe stream at byte offset 16n of its region
  function automatic void check_stream_tuples(input int stream, input int count, input int region_log2,
                                              input int part, input tuple_t sent [$]);
    logic [39:0] address;

    for (int n = 0; n < count; n++) begin
      address = u_memory.tuple_address(stream, n);
      if (!u_memory.word_written(address) || u_memory.read_word(address) != 128'(sent[n])) begin
        fail($sformatf("REGION_LOG2 %0d: tuple %0d of the probe stream of partition %0d is not at 0x%010h",
                       region_log2, n, part, address));
        break;
      end
    end
  endfunction

  task automatic fill_regions(input int region_log2, input logic [39:0] base);
    int          parts [4];
    int          group [$];
    int          capacity;
    int          stream;
    tuple_t      lanes [4];
    tuple_t      sent [4][$];
    logic [3:0]  keep;
    logic [39:0] address;
    logic [31:0] fatal_bits;
    longint      start;

    core_reset();
    configure_spill(base, region_log2);
    enable_engine();
    group.delete();
    for (int i = 0; i < LANES; i++) begin
      parts[i] = REGION_SLICES[i] + SLICES * 21;
      group.push_back(parts[i]);
    end
    evict_group(group);

    capacity = 1 << (region_log2 - 4);
    for (int n = 0; n < capacity; n++) begin
      lanes = '{default: '0};
      keep = '0;
      for (int i = 0; i < LANES; i++) begin
        if (i >= 2 || n < capacity - 1) begin
          lanes[i] = tuple_of(fresh_key(parts[i], $urandom_range(BUCKETS - 1)));
          sent[i].push_back(lanes[i]);
          keep[i] = 1'b1;
        end
      end
      u_driver.push_tuples(1'b0, keep, lanes);
    end
    wait_sent_within(capacity + 2000);
    wait_status(8 + REGION_SLICES[3], 1'b1, 20000);
    repeat (100) begin
      @(posedge clk);
    end
    fatal_bits = 32'(1 << (8 + REGION_SLICES[2]) | 1 << (8 + REGION_SLICES[3]));
    u_apb.check(REG_STATUS, fatal_bits, 32'h0000_FF00);

    lanes = '{default: '0};
    for (int i = 0; i < 2; i++) begin
      lanes[i] = tuple_of(fresh_key(parts[i], $urandom_range(BUCKETS - 1)));
      sent[i].push_back(lanes[i]);
    end
    u_driver.push_tuples(1'b0, 4'b0011, lanes);
    wait_sent_within(2000);
    wait_status(8 + REGION_SLICES[1], 1'b1, 20000);
    fatal_bits |= 32'(1 << (8 + REGION_SLICES[0]) | 1 << (8 + REGION_SLICES[1]));
    u_apb.check(REG_STATUS, fatal_bits, 32'h0000_FF00);

    // Layout, once the last page of each stream is in memory
    for (int i = 0; i < LANES; i++) begin
      stream = 2 * parts[i] + 1;
      start = cycle;
      while (!u_memory.word_written(u_memory.tuple_address(stream, capacity - 1)) && cycle - start < 5000) begin
        @(posedge clk);
      end
      check_stream_tuples(stream, capacity, region_log2, parts[i], sent[i]);
    end
  endtask

  // A core register read, repeated while accesses right after a reset
  // still end with PSLVERR
  task automatic read_after_reset(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 50; attempt++) begin
      u_apb.access(1'b0, address, '0, data, error, aborted);
      if (!error && !aborted) begin
        return;
      end
    end
    fail($sformatf("read of 0x%03h refused 50 times after reset", address));
  endtask

  // A pulse of rst_n that falls between two clk edges and is held low over
  // the given count of edges
  real rst_fall_time = 0.0;

  task automatic pulse_rst_n(input int edges);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_fall_time = $realtime;
    drive_rst_n(1'b0);
    u_driver.flush();
    repeat (edges) begin
      @(posedge clk);
    end
    #(clk_period_ns * 0.6);
    drive_rst_n(1'b1);
    forget_builds();
    u_memory.spill_base = '0;
    u_memory.region_log2 = REGION_LOG2_RESET;
  endtask

  // A read of PART_STATE[p] and, right behind it, a write of CMD (EVICT p)
  // or of CTRL = 1. The pulse falls offset_ns after the edge that ends the
  // read, so in the first two cycles of the write, before its request is
  // raised. The write must end with PSLVERR and must not run after the
  // reset. A pulse that falls later can meet an answer already given.
  task automatic pulse_cuts_write(input bit evict_command, input int partition, input real offset_ns,
                                  input int edges, output bit waiting, output bit no_error, output string ran);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] unused;
    bit          read_error;
    bit          read_aborted;
    bit          error;
    bit          aborted;
    int          ticket;
    real         start;

    address = evict_command ? REG_CMD : REG_CTRL;
    value = evict_command ? {22'd0, 2'(OP_EVICT), 8'(partition)} : 32'd1;
    write_after_reset(REG_CTRL, 32'd1);
    ticket = u_apb.issued + 2;
    fork
      u_apb.access(1'b0, REG_PART_STATE + 12'(4 * partition), '0, data, read_error, read_aborted);
      begin
        wait (u_apb.issued == ticket - 1);
        u_apb.access(1'b1, address, value, unused, error, aborted);
      end
      begin
        wait (u_apb.completed == ticket - 1);
        start = $realtime;
        #(offset_ns);
        pulse_rst_n(edges);
      end
    join
    waiting = rst_fall_time - start > u_apb.drive_delay_ns && rst_fall_time - start < 2.0 * apb_period_ns;
    no_error = waiting && (!error || aborted);

    ran = "";
    if (evict_command) begin
      read_after_reset(REG_PART_STATE + 12'(4 * partition), data);
      if (data[5:0] != 6'd0) begin
        ran = $sformatf("partition %0d in state %0d with epoch %0d", partition, data[2:0], data[5:4]);
      end
    end else begin
      read_after_reset(REG_CTRL, data);
      if (data != 32'd0) begin
        ran = $sformatf("CTRL reads 0x%08h", data);
      end
    end
  endtask

  // A read that the core may have answered is cut by rst_n, held for 80
  // edges. It must give the answer, the reset value, or PSLVERR.
  task automatic pulse_cuts_read(input logic [11:0] address, input real offset_ns, output bit answered,
                                 output logic [31:0] data);
    bit error;
    bit aborted;

    write_after_reset(REG_REGION_LOG2, 32'd16);
    u_apb.check(REG_REGION_LOG2, 32'd16, '1);
    u_apb.check(REG_STATUS, 32'(1 << STATUS_STREAMS_EMPTY), '1);
    fork
      u_apb.access(1'b0, address, '0, data, error, aborted);
      begin
        @(posedge apb_pclk iff apb_penable);
        #(offset_ns);
        pulse_rst_n(80);
      end
    join
    answered = !error && !aborted;
  endtask

  // Pulses of rst_n swept in phase against apb_pclk and in length. The
  // failures of each sweep are counted and reported once, with the first.
  task automatic pulse_sweeps(input int partition);
    bit          evict_command;
    bit          waiting;
    bit          no_error;
    bit          answered;
    string       ran;
    string       what;
    string       first_no_error;
    string       first_ran;
    string       first_wrong;
    int          writes;
    int          waited;
    int          no_errors;
    int          runs;
    int          reads;
    int          answers;
    int          wrong;
    real         step;
    logic [11:0] address;
    logic [31:0] data;

    // Writes cut before their request
    writes = 0;
    waited = 0;
    no_errors = 0;
    runs = 0;
    foreach (PULSE_EDGES[k]) begin
      step = (k == 0) ? 1.0 : 2.5;
      for (real offset = 0.2; offset < 18.0; offset += step) begin
        evict_command = (writes % 2 == 0);
        what = $sformatf("%s with rst_n low over %0d edges from %0.1f ns after the read",
                         evict_command ? "EVICT" : "CTRL write", PULSE_EDGES[k], offset);
        pulse_cuts_write(evict_command, partition, offset, PULSE_EDGES[k], waiting, no_error, ran);
        writes++;
        waited += waiting;
        if (no_error) begin
          if (no_errors == 0) begin
            first_no_error = what;
          end
          no_errors++;
        end
        if (ran != "") begin
          if (runs == 0) begin
            first_ran = $sformatf("%s: %s", what, ran);
          end
          runs++;
        end
      end
    end
    $display("rst_n pulses into %0d writes, %0d of them waiting: %0d without PSLVERR, %0d ran after the reset",
             writes, waited, no_errors, runs);
    if (no_errors != 0) begin
      fail($sformatf("%0d of %0d writes cut by rst_n ended without PSLVERR, the first %s", no_errors, waited,
                     first_no_error));
    end
    if (runs != 0) begin
      fail($sformatf("%0d of %0d writes cut by rst_n ran after the reset, the first %s", runs, writes, first_ran));
    end

    // Reads cut around their answer
    reads = 0;
    answers = 0;
    wrong = 0;
    for (real offset = 2.0; offset < 32.0; offset += 2.0) begin
      for (int k = 0; k < 2; k++) begin
        address = (k == 0) ? REG_REGION_LOG2 : REG_STATUS;
        pulse_cuts_read(address, offset, answered, data);
        reads++;
        answers += answered;
        if (answered && ((k == 0 && data != 32'd16 && data != 32'(REGION_LOG2_RESET))
                         || (k == 1 && data != 32'(1 << STATUS_STREAMS_EMPTY)))) begin
          if (wrong == 0) begin
            first_wrong = $sformatf("0x%03h returned 0x%08h with rst_n falling %0.1f ns into its access",
                                    address, data, offset);
          end
          wrong++;
        end
      end
    end
    $display("rst_n pulses into %0d reads: %0d answered without PSLVERR, %0d of them wrong", reads, answers, wrong);
    if (wrong != 0) begin
      fail($sformatf("%0d of %0d reads cut by rst_n ended without PSLVERR and with a wrong value, the first %s",
                     wrong, reads, first_wrong));
    end
  endtask

  // Commands in a slice that has set FATAL. P, Q and R of slice 2 have two
  // builds each, P and R are evicted, and 64 probes fill P's probe stream
  // to the end of its region at REGION_LOG2 10. The eviction of Q must
  // still end, because its build stream has room, and the RELOAD of R must
  // be answered, accepted or refused. A RELOAD left without an answer is
  // ended by rst_n, so that the run goes on.
  task automatic commands_after_fatal();
    int          slice;
    int          p;
    int          q;
    int          r;
    int          ticket;
    bit          refused;
    bit          aborted;
    bit          answered;
    logic [31:0] unused;
    tuple_t      builds [$];
    int          neighbour_writes;

    slice = 2;
    p = slice + SLICES * 11;
    q = slice + SLICES * 12;
    r = slice + SLICES * 13;
    core_reset();
    configure_spill(40'h00_0030_0000, 10);
    enable_engine();
    repeat (2) begin
      builds.push_back(new_build_in(p));
      builds.push_back(new_build_in(q));
      builds.push_back(new_build_in(r));
    end
    send(1'b1, builds, 1'b1);
    u_driver.wait_sent();
    command_accepted(OP_EVICT, p);
    command_accepted(OP_EVICT, r);
    u_scoreboard.expect_results(p, 1'b0);
    u_scoreboard.expect_results(r, 1'b0);
    wait_state(p, ST_SPILLED, 20000);
    wait_state(r, ST_SPILLED, 20000);
    // Eight probes past the end of P's region. Those decided before FATAL
    // stops the slice's input are appended to a full stream and must be
    // discarded, and the rest wait at the port until the reset.
    neighbour_writes = u_memory.writes_of_stream(2 * p + 2);
    send_unmatched(p, 72);
    wait_status(8 + slice, 1'b1, 20000);

    command_accepted(OP_EVICT, q);
    u_scoreboard.expect_results(q, 1'b0);
    wait_state(q, ST_SPILLED, 20000);
    ticket = u_apb.issued + 1;
    answered = 1'b1;
    fork
      u_apb.access(1'b1, REG_CMD, {22'd0, 2'(OP_RELOAD), 8'(r)}, unused, refused, aborted);
      begin
        for (int wait_cycles = 0; wait_cycles < 3000 && u_apb.completed < ticket; wait_cycles++) begin
          @(posedge apb_pclk);
        end
        if (u_apb.completed < ticket) begin
          fail("RELOAD in a slice with FATAL set got no answer in 3000 apb_pclk cycles");
          answered = 1'b0;
          core_reset();
        end
      end
    join
    if (answered) begin
      u_apb.check(REG_STATUS, 32'(1 << (8 + slice)), 32'h0000_FF00);

      // A page taken for P's full stream is written once the reload's fetch
      // closes the open pages of the upper bank. Its slot lies past P's
      // region, in that of the build stream of partition p + 1.
      repeat (200) begin
        @(posedge clk);
      end
      if (u_memory.writes_of_stream(2 * p + 2) != neighbour_writes) begin
        fail($sformatf("slice %0d wrote past the region of the full probe stream of partition %0d", slice, p));
      end
    end
    core_reset();
    write_after_reset(REG_IRQ_STATUS, 32'd0);
    u_apb.check(REG_STATUS, 32'd0, 32'h0000_FF00);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          evicting;
    int          spilled;
    int          state;
    int          epoch;
    int          partitions [$];
    int          interrupted [4];
    int          offsets [4];
    int          fatal_part;
    logic [63:0] old_keys [$];
    tuple_t      builds [$];
    tuple_t      probes [$];

    configure_spill(40'h05_0000_0000, 20);
    enable_engine();
    reg_write(REG_IRQ_ENABLE, 32'h5);
    spilled = 1 + SLICES * 2;
    evicting = 6 + SLICES * 2;
    for (int k = 0; k < 4; k++) begin
      interrupted[k] = 2 * k + SLICES * 9;
    end
    repeat (70) begin
      builds.push_back(new_build_in(spilled));
      builds.push_back(new_build_in(evicting));
    end
    for (int k = 0; k < 4; k++) begin
      repeat (20) begin
        builds.push_back(new_build_in(interrupted[k]));
      end
    end
    repeat (300) begin
      builds.push_back(new_build_in($urandom_range(PARTITIONS - 1)));
    end
    send(1'b1, builds, 1'b1);
    drain(2000);

    // The APB reset alone, at four points of an EVICT access, while tuples
    // flow. A command that the core took runs to its end; one it did not
    // take has no effect. The first access after each reset reads CTRL.
    all_partitions(partitions);
    load_start(partitions);
    offsets = '{0, 1, 2, 4};
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_IRQ_ENABLE, 32'h7);
      fork
        begin
          u_apb.access(1'b1, REG_CMD, {22'd0, 2'(OP_EVICT), 8'(interrupted[k])}, data, error, aborted);
        end
        begin
          @(posedge apb_pclk iff apb_psel);
          repeat (offsets[k]) begin
            @(posedge apb_pclk);
          end
          #(apb_period_ns * 0.3);
          apb_presetn = 1'b0;
          repeat (3) begin
            @(posedge apb_pclk);
          end
          #(apb_period_ns * 0.3);
          apb_presetn = 1'b1;
        end
      join
      u_apb.check(REG_CTRL, 32'd1, '1);
      u_apb.check(REG_IRQ_ENABLE, 32'd0, '1);
      part_state(interrupted[k], state, epoch);
      $display("APB reset %0d cycles into an EVICT: partition in state %0d", offsets[k], state);
      if (state != ST_RESIDENT) begin
        u_scoreboard.expect_results(interrupted[k], 1'b0);
        wait_state(interrupted[k], ST_SPILLED, 20000);
        reload(interrupted[k]);
      end
    end
    load_stop();
    u_apb.check(REG_SPILL_BASE_HI, 32'h05, '1);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    drain(10000);
    check_counters();

    // rst_n alone, while probes flow, one partition is spilled and another
    // is being evicted
    evict(spilled);
    send_probes_of(spilled, 100);
    load_start(partitions);
    command_accepted(OP_EVICT, evicting);
    repeat (100) begin
      @(posedge clk);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = 0; i < book.keys_of[p].size(); i++) begin
        old_keys.push_back(book.keys_of[p][i]);
      end
    end
    load_on = 1'b0;
    @(posedge clk);
    #(clk_period_ns * 0.37);
    drive_rst_n(1'b0);
    u_driver.flush();

    // During the reset a core register refuses access and an APB register
    // does not
    u_apb.read_refused(REG_CTRL);
    u_apb.check(REG_ID, ID_VALUE, '1);

    // Probes wait on the port across the end of the reset
    probes.delete();
    repeat (16) begin
      probes.push_back(tuple_of(old_keys[$urandom_range(old_keys.size() - 1)]));
    end
    send(1'b0, probes, 1'b0);
    repeat (3) begin
      @(posedge clk);
    end
    #(clk_period_ns * 0.41);
    drive_rst_n(1'b1);
    forget_builds();
    u_memory.spill_base = '0;
    u_memory.region_log2 = REGION_LOG2_RESET;

    // The first access after the reset, then the reset values
    u_apb.access(1'b0, REG_CTRL, '0, data, error, aborted);
    if (!error && data != 32'd0) begin
      fail($sformatf("CTRL reads 0x%08h in the first access after rst_n", data));
    end
    write_after_reset(REG_IRQ_STATUS, 32'd0);
    u_apb.check(REG_CTRL, 32'd0, '1);
    u_apb.check(REG_SPILL_BASE_HI, 32'd0, '1);
    u_apb.check(REG_IRQ_STATUS, 32'd0, '1);
    u_apb.check(REG_IRQ_ENABLE, 32'h5, '1);
    u_apb.check(REG_CNT_PROBES, 32'd0, '1);
    u_apb.check(REG_STATUS, 32'(1 << STATUS_STREAMS_EMPTY), '1);
    expect_state(spilled, ST_RESIDENT, 0, 0);
    expect_state(evicting, ST_RESIDENT, 0, 0);
    if (u_scoreboard.probes_since_reset != 0) begin
      fail("probes accepted while CTRL.ENABLE was 0 after the reset");
    end

    // The engine is empty: old keys find nothing, new ones do
    enable_engine();
    probes.delete();
    repeat (100) begin
      probes.push_back(tuple_of(old_keys[$urandom_range(old_keys.size() - 1)]));
    end
    send(1'b0, probes, 1'b1);
    builds.delete();
    repeat (100) begin
      builds.push_back(new_build_in($urandom_range(PARTITIONS - 1)));
    end
    send(1'b1, builds, 1'b1);
    send_probes_of_all(partitions);
    drain(5000);

    // A command that waits for the core when rst_n falls ends with PSLVERR
    // and never runs after the reset
    fork
      begin
        u_apb.access(1'b1, REG_CMD, {22'd0, 2'(OP_EVICT), 8'(evicting)}, data, error, aborted);
      end
      begin
        @(posedge apb_pclk iff apb_penable);
        #(apb_period_ns * 0.2);
        drive_rst_n(1'b0);
      end
    join
    if (!error || aborted) begin
      fail("a command waiting when rst_n fell did not end with PSLVERR");
    end
    repeat (RESET_EDGES) begin
      @(posedge clk);
    end
    #(clk_period_ns * 0.5);
    drive_rst_n(1'b1);
    forget_builds();
    write_after_reset(REG_IRQ_STATUS, 32'd0);
    u_apb.idle(20);
    expect_state(evicting, ST_RESIDENT, 0, 0);

    // Short pulses of rst_n into accesses that wait or have their answer
    pulse_sweeps(evicting);

    // A stream that reaches the end of its region stops its slice with
    // STATUS.FATAL until rst_n
    fatal_part = 4 + SLICES * 10;
    configure_spill(40'h00_0010_0000, 10);
    enable_engine();
    reg_write(REG_IRQ_ENABLE, 32'(1 << IRQ_FATAL));
    command_accepted(OP_EVICT, fatal_part);
    u_scoreboard.expect_results(fatal_part, 1'b0);
    send_unmatched(fatal_part, 96);
    wait_status(8 + partition_slice(fatal_part), 1'b1, 20000);
    u_apb.check(REG_STATUS, 32'(1 << (8 + partition_slice(fatal_part))), 32'h0000_FF00);
    u_apb.check(REG_IRQ_STATUS, 32'(1 << IRQ_FATAL), 32'(1 << IRQ_FATAL));
    check_irq_line(1'b1);
    reg_write(REG_CTRL, 32'd0);
    command_refused(OP_CLEAR, 0);
    core_reset();
    write_after_reset(REG_IRQ_STATUS, 32'd0);
    u_apb.check(REG_STATUS, 32'd0, 32'h0000_FF00);
    u_apb.check(REG_IRQ_STATUS, 32'd0, '1);
    check_irq_line(1'b0);

    // And the engine works again
    enable_engine();
    builds.delete();
    repeat (50) begin
      builds.push_back(new_build_in($urandom_range(PARTITIONS - 1)));
    end
    send(1'b1, builds, 1'b1);
    send_probes_of_all(partitions);
    drain(5000, 200);

    commands_after_fatal();

    // The end of a region at REGION_LOG2 11 to 14, one base below a 4 GiB
    // boundary that the regions cross
    fill_regions(11, 40'h00_0000_0400);
    fill_regions(12, 40'h7F_FFC0_0000);
    fill_regions(13, 40'h04_FFF0_0000);
    fill_regions(14, 40'hA5_5A5A_5C00);
    core_reset();
    write_after_reset(REG_IRQ_STATUS, 32'd0);
    u_apb.check(REG_STATUS, 32'd0, 32'h0000_FF00);
  endtask

  // ===========================================================================
  // Run region21: a 2 MiB region past its middle
  // ===========================================================================
  // At REGION_LOG2 21 a region holds 131,072 tuples in 2,048 slots. A probe
  // stream in each of two slices, lane n to slice HALF_SLICES[n], is sent
  // one slot more than half a region, 65,600 tuples, in beats of two, which
  // W carries in one beat or less a cycle. Neither
  // stream has reached the end of its region, so no FATAL bit may be set and
  // every tuple must be taken at the port. Tuple n of each stream must be at
  // byte offset 16n of its region, and nothing else may be written: no word
  // after the last tuple and no write to the next region, which is the build
  // stream of the next partition and stays empty. The base puts the middle
  // of slice 5's region at a 4 GiB boundary.
  localparam int HALF_SLICES [2] = '{0, 5};
  localparam int HALF_REGION_LOG2 = 21;
  localparam int HALF_TUPLES = (1 << (HALF_REGION_LOG2 - 5)) + 64;

  task automatic run_region21();
    int          parts [2];
    int          group [$];
    int          stream;
    tuple_t      lanes [4];
    tuple_t      sent [2][$];
    logic [39:0] address;
    logic [39:0] base;
    longint      words_before;
    longint      start;
    longint      sent_cycles;
    longint      last_taken;
    int          waiting;

    base = 40'h10_0000_0000 - 40'((2 * (HALF_SLICES[1] + SLICES * 21) + 1) << HALF_REGION_LOG2)
         - 40'(1 << (HALF_REGION_LOG2 - 1));
    configure_spill(base, HALF_REGION_LOG2);
    enable_engine();
    group.delete();
    for (int i = 0; i < 2; i++) begin
      parts[i] = HALF_SLICES[i] + SLICES * 21;
      group.push_back(parts[i]);
    end
    evict_group(group);
    u_apb.check(REG_STATUS, 32'd0, 32'h0000_FF00);

    words_before = u_memory.words_written;
    for (int n = 0; n < HALF_TUPLES; n++) begin
      lanes = '{default: '0};
      for (int i = 0; i < 2; i++) begin
        lanes[i] = tuple_of(fresh_key(parts[i], $urandom_range(BUCKETS - 1)));
        sent[i].push_back(lanes[i]);
      end
      u_driver.push_tuples(1'b0, 4'b0011, lanes);
    end
    // The port may hold a beat for a while as pages are taken and flushed,
    // but a slice stopped by FATAL would hold it for ever
    start = cycle;
    last_taken = cycle;
    waiting = u_driver.pending();
    while ((u_driver.pending() != 0 || in_valid) && cycle - last_taken < 2000) begin
      @(posedge clk);
      if (u_driver.pending() != waiting) begin
        waiting = u_driver.pending();
        last_taken = cycle;
      end
    end
    sent_cycles = cycle - start;
    if (u_driver.pending() != 0 || in_valid) begin
      fail($sformatf("REGION_LOG2 %0d: the port took no beat for 2000 cycles, %0d of %0d beats still waiting",
                     HALF_REGION_LOG2, u_driver.pending(), HALF_TUPLES));
      u_driver.flush();
    end else begin
      $display("REGION_LOG2 %0d: %0d tuples in each of 2 probe streams taken in %0d cycles", HALF_REGION_LOG2,
               HALF_TUPLES, sent_cycles);
    end

    // Every page of both streams in memory
    for (int i = 0; i < 2; i++) begin
      stream = 2 * parts[i] + 1;
      start = cycle;
      while (!u_memory.word_written(u_memory.tuple_address(stream, HALF_TUPLES - 1)) && cycle - start < 5000) begin
        @(posedge clk);
      end
    end
    repeat (200) begin
      @(posedge clk);
    end
    u_apb.check(REG_STATUS, 32'd0, 32'h0000_FF00);
    u_apb.check(REG_IRQ_STATUS, 32'd0, 32'(1 << IRQ_FATAL));

    for (int i = 0; i < 2; i++) begin
      stream = 2 * parts[i] + 1;
      check_stream_tuples(stream, HALF_TUPLES, HALF_REGION_LOG2, parts[i], sent[i]);
      if (u_memory.word_written(u_memory.tuple_address(stream, HALF_TUPLES))) begin
        fail($sformatf("REGION_LOG2 %0d: a word after the last tuple of the probe stream of partition %0d",
                       HALF_REGION_LOG2, parts[i]));
      end
      if (u_memory.writes_of_stream(stream + 1) != 0) begin
        fail($sformatf("REGION_LOG2 %0d: %0d writes to the region after the probe stream of partition %0d",
                       HALF_REGION_LOG2, u_memory.writes_of_stream(stream + 1), parts[i]));
      end
    end
    if (u_memory.words_written - words_before != longint'(2 * HALF_TUPLES)) begin
      fail($sformatf("REGION_LOG2 %0d: %0d words written for %0d tuples", HALF_REGION_LOG2,
                     u_memory.words_written - words_before, 2 * HALF_TUPLES));
    end
  endtask

  // ===========================================================================
  // Run cases: counterexamples of the protocol models
  // ===========================================================================
  // Each case is named as in the protocol model's list of cases. K0 and K1
  // are keys of partitions P0 and P1 of one slice in one bucket B.

  // Nine builds of one new key in one lane into an empty bucket: the ninth
  // finds the bucket full of the first eight and spills the partition
  task automatic spill_by_key(input int partition, input int bucket, input int lane, output logic [63:0] key);
    tuple_t in_order [$];
    in_order.push_back(new_build(partition, bucket));
    key = in_order[0].key;
    repeat (SLOTS) begin
      in_order.push_back(tuple_of(key));
    end
    u_scoreboard.expect_results(partition, 1'b0);
    send_in_lane(1'b1, in_order, lane);
    u_driver.wait_sent();
    expect_state(partition, ST_SPILLED, 1, 20000);
  endtask

  // Waits until the stream has been read more often than before
  task automatic wait_stream_read(input int stream, input int earlier, input string what);
    longint start;
    start = cycle;
    while (u_memory.reads_of_stream(stream) == earlier && cycle - start < 20000) begin
      @(posedge clk);
    end
    if (u_memory.reads_of_stream(stream) == earlier) begin
      fail($sformatf("%s: stream %0d was never read", what, stream));
    end
  endtask

  // Results of a pass replay leave before its purge ends, so a short wait
  // after SPILLED is enough
  task automatic settle();
    u_driver.wait_sent();
    repeat (100) begin
      @(posedge clk);
    end
  endtask

  // What software does after an AXI error: disable, wait until no reload
  // runs, CLEAR, enable
  task automatic clear_after_error();
    reg_write(REG_CTRL, 32'd0);
    wait_not_busy(20000);
    command_accepted(OP_CLEAR, 0);
    u_scoreboard.clear_event();
    forget_builds();
    wait_status(STATUS_STREAMS_EMPTY, 1'b1, 20000);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_CTRL, 32'd1);
  endtask

  // Reload in passes. P0 holds nine builds of K0 in bucket B (SLOTS + 1),
  // which overflow and spill it, and ten builds of other keys: four in the
  // table before the spill, in buckets that R shares, and six appended
  // after it. The scan writes out K0 after the ninth build, so pass 1 ends
  // at the last K0 of the scan and pass 2 reads the rest. P1 holds nine
  // builds of K1 alone, so the last tuple of its stream ends pass 1, and
  // its RELOAD waits in RELOADING for that of P0.
  task automatic case_overfull_bucket();
    int          p0;
    int          p1;
    int          r;
    int          bucket;
    int          sides [4];
    int          fillers [8];
    int          purges [2];
    int          build_reads;
    int          probe_reads;
    longint      start;
    longint      reload_cycles;
    logic [63:0] key0;
    logic [63:0] key1;
    logic [63:0] keys [$];
    tuple_t      in_order [$];
    tuple_t      builds [$];
    tuple_t      stored [$];
    tuple_t      late [$];
    tuple_t      fresh [$];
    int          stored_counts [$];
    int          late_counts [$];
    int          fresh_counts [$];
    int          none [$];
    int          partitions [$];
    tuple_t      lane_queues [LANES][$];
    int          found;
    logic [39:0] address;

    p0 = 0;
    p1 = 0 + SLICES * 1;
    r = 0 + SLICES * 9;
    sides = '{10, 20, 100, 150};
    reg_write(REG_IRQ_STATUS, 32'h7);

    // P0's other keys and R's in shared buckets on both sides of B
    bucket = empty_bucket(0, 40);
    foreach (sides[i]) begin
      sides[i] = empty_bucket(0, sides[i]);
      builds.push_back(new_build(p0, sides[i]));
      builds.push_back(new_build(r, sides[i]));
    end
    send(1'b1, builds, 1'b1);
    spill_by_key(p0, bucket, 0, key0);
    spill_by_key(p1, empty_bucket(0, 200), 1, key1);
    builds.delete();
    repeat (6) begin
      builds.push_back(new_build_in(p0));
    end
    send(1'b1, builds, 1'b1);
    leave_table(p0);
    leave_table(p1);

    // Stored probes: three of K0, one of every other key of P0, two of K1,
    // and three of keys that no build uses
    foreach (book.keys_of[p0][k]) begin
      if (book.keys_of[p0][k] != key0) begin
        keys.push_back(book.keys_of[p0][k]);
      end
    end
    keys.push_back(fresh_key(p0, 33));
    keys.push_back(fresh_key(p0, 77));
    keys.push_back(fresh_key(p1, 99));
    send_probes_of_keys(keys, 1, stored);
    keys.delete();
    keys.push_back(key0);
    send_probes_of_keys(keys, 3, stored);
    keys.delete();
    keys.push_back(key1);
    send_probes_of_keys(keys, 2, stored);
    settle();
    count_builds(stored, stored_counts);

    // RELOAD of both, then probes that must wait for the next RELOAD
    build_reads = u_memory.reads_of_stream(2 * p0);
    probe_reads = u_memory.reads_of_stream(2 * p0 + 1);
    start = cycle;
    command_accepted(OP_RELOAD, p0);
    command_accepted(OP_RELOAD, p1);
    keys.delete();
    keys.push_back(key0);
    keys.push_back(key1);
    keys.push_back(book.keys_of[p0][1]);
    keys.push_back(book.keys_of[p0][6]);
    send_probes_of_keys(keys, 2, late);
    await_passes(p0, 1, purges[0]);
    reload_cycles = cycle - start;
    await_passes(p1, 1, purges[1]);
    settle();
    build_reads = u_memory.reads_of_stream(2 * p0) - build_reads;
    probe_reads = u_memory.reads_of_stream(2 * p0 + 1) - probe_reads;
    check_probe_results(stored, stored_counts, "overfull_bucket, stored before the RELOAD");
    no_results(late, none);
    check_probe_results(late, none, "overfull_bucket, sent after the RELOAD");
    check_irq_clear(IRQ_RELOAD_OVF, "a reload in passes");
    check_irq_clear(IRQ_AXI_ERR, "a reload in passes");
    figure("pass_reload_cycles", $sformatf("%0d", reload_cycles));
    figure("pass_reload_build_reads", $sformatf("%0d", build_reads));
    figure("pass_reload_probe_reads", $sformatf("%0d", probe_reads));
    $display("overfull_bucket: PURGING seen %0d times for P0 and %0d for P1", purges[0], purges[1]);
    if (build_reads < 2 || probe_reads < 2) begin
      fail($sformatf("two passes of P0 read its build stream %0d times and its probe stream %0d times",
                     build_reads, probe_reads));
    end
    if (purges[0] == 0) begin
      fail("P0 was never seen PURGING between its passes");
    end

    // The second RELOAD matches the late probes alone, because the first
    // one released every probe up to its limit
    count_builds(late, late_counts);
    reload_in_passes(p0, 1, purges[0]);
    reload_in_passes(p1, 1, purges[1]);
    settle();
    check_probe_results(stored, stored_counts, "overfull_bucket, stored before the first RELOAD, after the second");
    check_probe_results(late, late_counts, "overfull_bucket, sent after the first RELOAD");

    // Nothing arrived during the second reload, so its release emptied the
    // probe stream, and the next probes are written from the start of the
    // region. The slice may take the lanes of a beat in any order, so each
    // word must be the oldest probe not yet found of one of the lanes.
    keys = book.keys_of[p0];
    for (int n = 0; n < 64; n++) begin
      fresh.push_back(tuple_of(keys[n % keys.size()]));
      lane_queues[n % LANES].push_back(fresh[n]);
    end
    send(1'b0, fresh, 1'b0);
    u_driver.wait_sent();
    start = cycle;
    while (!u_memory.word_written(u_memory.tuple_address(2 * p0 + 1, 63)) && cycle - start < 5000) begin
      @(posedge clk);
    end
    for (int n = 0; n < 64; n++) begin
      address = u_memory.tuple_address(2 * p0 + 1, n);
      found = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_memory.word_written(address) && lane_queues[lane].size() > 0 &&
            u_memory.read_word(address) == 128'(lane_queues[lane][0])) begin
          found = lane;
        end
      end
      if (found < 0) begin
        fail($sformatf("byte offset %0d of the probe stream of P0 after the release holds no probe that is next in its lane",
                       16 * n));
        break;
      end
      void'(lane_queues[found].pop_front());
    end

    // A RELOAD with arrivals, and the next one as soon as the state reads
    // SPILLED
    count_builds(fresh, fresh_counts);
    command_accepted(OP_RELOAD, p0);
    keys.delete();
    keys.push_back(key0);
    keys.push_back(book.keys_of[p0][3]);
    late.delete();
    send_probes_of_keys(keys, 2, late);
    count_builds(late, late_counts);
    await_passes(p0, 1, purges[0]);
    command_accepted(OP_RELOAD, p0);
    await_passes(p0, 1, purges[0]);
    settle();
    check_probe_results(fresh, fresh_counts, "overfull_bucket, stored after the release");
    check_probe_results(late, late_counts, "overfull_bucket, RELOAD right after the end of the passes");
    check_probe_results(stored, stored_counts, "overfull_bucket, stored before the first RELOAD, at the end");

    // No slot of P0 stays valid: eight other partitions fill B without an
    // overflow. No tuple of R was removed: its probes have their results.
    in_order.delete();
    for (int j = 0; j < SLOTS; j++) begin
      fillers[j] = 0 + SLICES * (10 + j);
      in_order.push_back(new_build(fillers[j], bucket));
      partitions.push_back(fillers[j]);
    end
    send_in_lane(1'b1, in_order, 2);
    partitions.push_back(r);
    send_probes_of_all(partitions);
    drain(3000);
    for (int j = 0; j < SLOTS; j++) begin
      expect_state(fillers[j], ST_RESIDENT, 0, 0);
    end
    expect_state(r, ST_RESIDENT, 0, 0);
    expect_state(p0, ST_SPILLED, 1, 0);
    expect_state(p1, ST_SPILLED, 1, 0);
  endtask

  // The head moves only after the last pass: each probe gives eight
  // results in pass 1 and one in pass 2, and the next RELOAD none
  task automatic case_early_release();
    int          p;
    int          purges;
    logic [63:0] key;
    logic [63:0] keys [$];
    tuple_t      stored [$];
    int          counts [$];

    p = 1 + SLICES * 4;
    spill_by_key(p, empty_bucket(1, 50), 0, key);
    leave_table(p);
    keys.push_back(key);
    send_probes_of_keys(keys, 3, stored);
    settle();
    count_builds(stored, counts);
    reload_in_passes(p, 1, purges);
    settle();
    check_probe_results(stored, counts, "early_release, first reload");
    reload_in_passes(p, 1, purges);
    settle();
    check_probe_results(stored, counts, "early_release, second reload");
  endtask

  // Probes that arrive while a reload runs in passes stay in the stream
  // for the next RELOAD. P holds nine builds of Ka and nine of Kb, each
  // set in a bucket of its own, and ten other builds, so its reload takes
  // three passes, slowed by read latency. Two probes arrive every 30
  // cycles of each reload, which sweeps their arrival over the passes.
  // During the second, a build of a new key Kn and a probe of Kn arrive
  // too: the build is held at the slice input until the last pass ends and
  // is then appended, so the probe of Kn has its result in the third
  // reload.
  task automatic case_no_probe_limit();
    int          p;
    int          purges;
    bit          running;
    logic [63:0] key_a;
    logic [63:0] key_b;
    logic [63:0] keys [$];
    logic [63:0] two_keys [$];
    tuple_t      in_order [$];
    tuple_t      builds [$];
    tuple_t      stored [$];
    tuple_t      arrived [3][$];
    tuple_t      arriving [$];
    int          stored_counts [$];
    int          arrived_counts [3][$];
    int          none [$];

    p = 2 + SLICES * 4;
    spill_by_key(p, empty_bucket(2, 30), 0, key_a);
    in_order.push_back(new_build(p, empty_bucket(2, 90)));
    key_b = in_order[0].key;
    repeat (SLOTS) begin
      in_order.push_back(tuple_of(key_b));
    end
    repeat (10) begin
      in_order.push_back(new_build_in(p));
    end
    send_in_lane(1'b1, in_order, 1);
    leave_table(p);
    keys = book.keys_of[p];
    send_probes_of_keys(keys, 1, stored);
    two_keys.push_back(key_a);
    two_keys.push_back(key_b);
    send_probes_of_keys(two_keys, 1, stored);
    settle();
    count_builds(stored, stored_counts);
    u_memory.read_latency_min = 60;
    u_memory.read_latency_max = 100;

    // Three reloads, the third without arrivals
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        count_builds(arrived[round - 1], arrived_counts[round - 1]);
      end
      command_accepted(OP_RELOAD, p);
      arriving.delete();
      running = 1'b1;
      fork
        begin
          await_passes(p, 1, purges);
          running = 1'b0;
        end
        begin
          for (int beat = 0; running && round < 2; beat++) begin
            two_keys.delete();
            two_keys.push_back(keys[$urandom_range(keys.size() - 1)]);
            two_keys.push_back(keys[$urandom_range(keys.size() - 1)]);
            send_probes_of_keys(two_keys, 1, arriving);
            if (round == 1 && beat == 4) begin
              builds.delete();
              builds.push_back(new_build(p, empty_bucket(2, 180)));
              book.add_fill(builds[0].key, -1);
              send(1'b1, builds, 1'b0);
              two_keys.delete();
              two_keys.push_back(builds[0].key);
              send_probes_of_keys(two_keys, 1, arriving);
              keys.push_back(builds[0].key);
            end
            repeat (30) begin
              @(posedge clk);
            end
          end
        end
      join
      arrived[round] = arriving;
      settle();
      $display("no_probe_limit: reload %0d, %0d probes arrived during its passes, PURGING seen %0d times",
               round + 1, arrived[round].size(), purges);
      check_irq_clear(IRQ_RELOAD_OVF, $sformatf("reload %0d in passes", round + 1));
      check_probe_results(stored, stored_counts, $sformatf("no_probe_limit, stored, after reload %0d", round + 1));
      for (int earlier = 0; earlier < round; earlier++) begin
        check_probe_results(arrived[earlier], arrived_counts[earlier],
                            $sformatf("no_probe_limit, arrived in reload %0d, after reload %0d", earlier + 1, round + 1));
      end
      no_results(arrived[round], none);
      check_probe_results(arrived[round], none, $sformatf("no_probe_limit, arrived in reload %0d", round + 1));
    end
    figure("pass_arrivals", $sformatf("%0d", arrived[0].size()));
    if (arrived[0].size() < 8 || arrived[1].size() < 8) begin
      fail("fewer than eight probes arrived during the passes, so the case did not happen");
    end
    u_memory.read_latency_min = 6;
    u_memory.read_latency_max = 30;
  endtask

  // Pass probes are matched whatever the state and tag, and never appended
  // again. The first probe of K0 follows the ninth build in the next beat,
  // so it enters while the map may still show P RESIDENT at epoch 0, and
  // the second follows the spill. Nothing may be written after them in the
  // probe stream.
  task automatic case_pass_probe_appended();
    int          p;
    int          purges;
    logic [63:0] key;
    tuple_t      in_order [$];
    tuple_t      stored [$];
    int          counts [$];

    p = 3 + SLICES * 4;
    in_order.push_back(new_build(p, empty_bucket(3, 70)));
    key = in_order[0].key;
    repeat (SLOTS) begin
      in_order.push_back(tuple_of(key));
    end
    u_scoreboard.expect_results(p, 1'b0);
    send_in_lane(1'b1, in_order, 0);
    stored.push_back(tuple_of(key));
    send_in_lane(1'b0, stored, 0);
    u_driver.wait_sent();
    expect_state(p, ST_SPILLED, 1, 20000);
    leave_table(p);
    stored.push_back(tuple_of(key));
    in_order.delete();
    in_order.push_back(stored[1]);
    send_in_lane(1'b0, in_order, 3);
    settle();
    count_builds(stored, counts);
    counts[0] = SLOTS + 1;

    reload_in_passes(p, 1, purges);
    settle();
    check_probe_results(stored, counts, "pass_probe_appended");
    for (int n = 2; n < 8; n++) begin
      if (u_memory.word_written(u_memory.tuple_address(2 * p + 1, n))) begin
        fail($sformatf("tuple %0d of the probe stream was written during the passes", n));
        break;
      end
    end
    reload_in_passes(p, 1, purges);
    settle();
    check_probe_results(stored, counts, "pass_probe_appended, second reload");
  endtask

  // A later pass whose first tuple finds its bucket full of other
  // partitions' tuples. P holds nine builds of K0 in bucket B, one of the
  // first buckets of slice 0. Once P is seen PURGING after pass 1, whose
  // purge has then cleared B, eight builds of O0 to O7 fill B in slot
  // order. Pass 2 reports B and waits in RELOADING, which holds the RELOAD
  // of Q behind it, until an eviction in the slice ends: that of R, which
  // leaves B full, reports anew, and that of O3 lets pass 2 finish.
  task automatic case_later_overflow_spills();
    int          slice;
    int          bucket;
    int          p;
    int          q;
    int          r;
    int          occupants [8];
    int          state;
    int          epoch;
    longint      start;
    logic [63:0] key;
    logic [63:0] keys [$];
    tuple_t      in_order [$];
    tuple_t      builds [$];
    tuple_t      stored [$];
    tuple_t      later [$];
    int          counts [$];
    int          pass_one [$];
    int          later_counts [$];

    slice = 0;
    p = slice + SLICES * 5;
    r = slice + SLICES * 14;
    q = slice + SLICES * 15;
    for (int j = 0; j < SLOTS; j++) begin
      occupants[j] = slice + SLICES * (6 + j);
      builds.push_back(new_build_in(occupants[j]));
    end
    repeat (3) begin
      builds.push_back(new_build_in(r));
      builds.push_back(new_build_in(q));
    end

    // B is chosen once the builds above have their buckets, because a random
    // bucket of an occupant, R or Q can be B and spill P a build early
    bucket = empty_bucket(slice, 0);
    if (bucket >= 8) begin
      fail($sformatf("buckets 0 to 7 of slice %0d are not empty", slice));
    end
    send(1'b1, builds, 1'b1);
    drain(2000);
    evict(q);
    leave_table(q);
    spill_by_key(p, bucket, 0, key);
    leave_table(p);
    keys.push_back(key);
    send_probes_of_keys(keys, 2, stored);
    keys = book.keys_of[q];
    send_probes_of_keys(keys, 1, later);
    settle();
    count_builds(stored, counts);
    reg_write(REG_IRQ_STATUS, 32'h7);

    // B fills once the purge after pass 1 has run
    command_accepted(OP_RELOAD, p);
    start = cycle;
    forever begin
      part_state(p, state, epoch);
      if (state == ST_PURGING || state == ST_SPILLED || cycle - start > 20000) begin
        break;
      end
    end
    if (state != ST_PURGING) begin
      fail($sformatf("partition %0d never seen PURGING after pass 1, state %0d", p, state));
    end
    for (int j = 0; j < SLOTS; j++) begin
      in_order.push_back(new_build(occupants[j], bucket));
    end
    send_in_lane(1'b1, in_order, 1);
    wait_irq_status(IRQ_RELOAD_OVF, 40000);
    check_overflow(slice, bucket, occupants);
    expect_state(p, ST_RELOADING, 1, 5000);
    u_apb.check(REG_STATUS, 32'(1 << STATUS_BUSY), 32'(1 << STATUS_BUSY));
    settle();
    foreach (stored[i]) begin
      pass_one.push_back(SLOTS);
    end
    check_probe_results(stored, pass_one, "later_overflow_spills, after pass 1");

    // RELOAD and EVICT of P and CLEAR are refused, and the RELOAD of Q
    // waits behind P. Probes of P sent now wait for a later RELOAD.
    command_refused(OP_RELOAD, p);
    command_refused(OP_EVICT, p);
    reg_write(REG_CTRL, 32'd0);
    command_refused(OP_CLEAR, 0);
    reg_write(REG_CTRL, 32'd1);
    command_accepted(OP_RELOAD, q);
    keys.delete();
    keys.push_back(key);
    send_probes_of_keys(keys, 2, later);
    repeat (1500) begin
      @(posedge clk);
    end
    expect_state(p, ST_RELOADING, 1, 0);
    expect_state(q, ST_RELOADING, 1, 0);
    clear_reload_overflow();

    // An eviction that leaves B full: the pass starts again and reports anew
    evict(r);
    leave_table(r);
    wait_irq_status(IRQ_RELOAD_OVF, 20000);
    check_overflow(slice, bucket, occupants);
    expect_state(p, ST_RELOADING, 1, 5000);
    part_state(q, state, epoch);
    if (state != ST_RELOADING) begin
      fail($sformatf("the RELOAD of Q ran ahead of the waiting reload, state %0d", state));
    end
    clear_reload_overflow();

    // The eviction of O3 frees a slot of B
    evict(occupants[3]);
    expect_state(p, ST_SPILLED, 1, 40000);
    wait_state(q, ST_RESIDENT, 40000);
    u_scoreboard.expect_results(q, 1'b1);
    enter_table(q);
    settle();
    check_irq_clear(IRQ_RELOAD_OVF, "the wait of a later pass ended");
    check_probe_results(stored, counts, "later_overflow_spills, at the end");
    foreach (later[i]) begin
      later_counts.push_back((key_partition(later[i].key) == q) ? 1 : 0);
    end
    check_probe_results(later, later_counts, "later_overflow_spills, Q's probes and P's sent during the wait");
    reload(r);
    enter_table(r);
    drain(5000);
  endtask

  // Pass 1 finds B full with a tuple of another partition in it, so the
  // reload fails with the report and no passes start. P1 holds three
  // builds of K1 in B, and P0 six appended builds of K0.
  task automatic case_occupant_starts_passes();
    int          p0;
    int          p1;
    int          bucket;
    int          slots [8];
    logic [63:0] key0;
    logic [63:0] keys [$];
    tuple_t      in_order [$];
    tuple_t      stored [$];
    int          counts [$];
    int          none [$];

    p0 = 5 + SLICES * 4;
    p1 = 5 + SLICES * 5;
    bucket = empty_bucket(5, 100);
    in_order.push_back(new_build(p1, bucket));
    in_order.push_back(tuple_of(in_order[0].key));
    in_order.push_back(tuple_of(in_order[0].key));
    book.add_fill(in_order[0].key, 2);
    send_in_lane(1'b1, in_order, 0);
    evict(p0);
    leave_table(p0);
    in_order.delete();
    in_order.push_back(new_build(p0, bucket));
    key0 = in_order[0].key;
    repeat (5) begin
      in_order.push_back(tuple_of(key0));
    end
    send_in_lane(1'b1, in_order, 1);
    book.add_fill(key0, -1);
    keys.push_back(key0);
    send_probes_of_keys(keys, 1, stored);
    settle();
    count_builds(stored, counts);
    reg_write(REG_IRQ_STATUS, 32'h7);

    reload_overflows(p0, 1);
    slots = '{p1, p1, p1, p0, p0, p0, p0, p0};
    check_overflow(5, bucket, slots);
    clear_reload_overflow();
    settle();
    no_results(stored, none);
    check_probe_results(stored, none, "occupant_starts_passes, after the failed reload");

    evict(p1);
    book.add_fill(key0, -2);
    reload(p0);
    enter_table(p0);
    book.add_fill(key0, 5);
    drain(3000);
    check_probe_results(stored, counts, "occupant_starts_passes, after the second RELOAD");
  endtask

  // Pass replays read their slots while the probe stream is appended at
  // the slice's full rate and its writes wait 100 cycles for BRESP. P
  // holds nine builds of K0 and 200 stored probes of K0, so the limit
  // falls in slot 3, which is still being appended.
  task automatic case_whole_stream_wait();
    int          p;
    int          purges;
    int          beside;
    bit          running;
    longint      arrivals;
    logic [63:0] key;
    logic [63:0] keys [$];
    tuple_t      stored [$];
    tuple_t      lanes [4];
    int          counts [$];

    p = 7 + SLICES * 4;
    spill_by_key(p, empty_bucket(7, 120), 0, key);
    leave_table(p);
    keys.push_back(key);
    send_probes_of_keys(keys, 200, stored);
    settle();
    count_builds(stored, counts);
    u_memory.write_latency_min = 100;
    u_memory.write_latency_max = 100;
    beside = u_memory.reads_of_stream_beside_writes(2 * p + 1);
    arrivals = 0;

    command_accepted(OP_RELOAD, p);
    running = 1'b1;
    fork
      begin
        await_passes(p, 1, purges, 60000);
        running = 1'b0;
      end
      begin
        while (running) begin
          if (u_driver.pending() < 8) begin
            for (int lane = 0; lane < LANES; lane++) begin
              lanes[lane] = tuple_of(key);
            end
            u_driver.push_tuples(1'b0, 4'b1111, lanes);
            arrivals += LANES;
          end
          @(posedge clk);
        end
      end
    join
    settle();
    beside = u_memory.reads_of_stream_beside_writes(2 * p + 1) - beside;
    $display("whole_stream_wait: %0d probes arrived during the passes, %0d probe stream reads beside writes",
             arrivals, beside);
    check_probe_results(stored, counts, "whole_stream_wait");
    u_apb.check(REG_STATUS, 32'd0, 32'h0000_FF00);
    if (beside == 0) begin
      fail("no read of the probe stream was issued while a write to another of its slots was open");
    end
    u_memory.write_latency_min = 3;
    u_memory.write_latency_max = 20;
  endtask

  // Read errors of a reload in passes. P holds nine builds of K0. SLVERR
  // on the build stream's read in pass 1 ends the reload with no probe
  // matched, so a RELOAD may follow. In that one, SLVERR on the read of
  // pass 2 ends the reload with the eight results of pass 1, and CLEAR
  // follows.
  task automatic case_later_read_error();
    int          p;
    int          purges;
    int          probe_reads;
    logic [63:0] key;
    logic [63:0] keys [$];
    tuple_t      stored [$];
    int          counts [$];

    p = 6 + SLICES * 7;
    spill_by_key(p, empty_bucket(6, 120), 2, key);
    leave_table(p);
    keys.push_back(key);
    send_probes_of_keys(keys, 2, stored);
    settle();
    reg_write(REG_IRQ_STATUS, 32'h7);

    u_memory.arm_read_fault(2 * p, 1, RESP_SLVERR);
    command_accepted(OP_RELOAD, p);
    wait_irq_status(IRQ_AXI_ERR, 20000);
    expect_state(p, ST_SPILLED, 1, 20000);
    settle();
    no_results(stored, counts);
    check_probe_results(stored, counts, "later_read_error, after a failed pass 1");
    check_irq_clear(IRQ_RELOAD_OVF, "a failed pass 1");
    reg_write(REG_IRQ_STATUS, 32'(1 << IRQ_AXI_ERR));

    probe_reads = u_memory.reads_of_stream(2 * p + 1);
    command_accepted(OP_RELOAD, p);
    wait_stream_read(2 * p + 1, probe_reads, "later_read_error");
    u_memory.arm_read_fault(2 * p, 1, RESP_SLVERR);
    await_passes(p, 1, purges);
    settle();
    wait_irq_status(IRQ_AXI_ERR, 0);
    if (u_memory.faults_pending() != 0) begin
      fail("the read fault armed for pass 2 was never used");
    end
    foreach (counts[i]) begin
      counts[i] = SLOTS;
    end
    check_probe_results(stored, counts, "later_read_error, after a failed pass 2");
    check_irq_clear(IRQ_RELOAD_OVF, "a failed pass 2");
    clear_after_error();
    expect_state(p, ST_RESIDENT, 0, 0);
  endtask

  // DECERR on the read of the probe stream after pass 2 ends the reload
  // without the release. The probes keep the eight results of pass 1, and
  // CLEAR follows.
  task automatic case_error_release();
    int          p;
    int          purges;
    int          probe_reads;
    logic [63:0] key;
    logic [63:0] keys [$];
    tuple_t      stored [$];
    int          counts [$];

    p = 6 + SLICES * 8;
    spill_by_key(p, empty_bucket(6, 60), 1, key);
    leave_table(p);
    keys.push_back(key);
    send_probes_of_keys(keys, 2, stored);
    settle();
    reg_write(REG_IRQ_STATUS, 32'h7);

    probe_reads = u_memory.reads_of_stream(2 * p + 1);
    command_accepted(OP_RELOAD, p);
    wait_stream_read(2 * p + 1, probe_reads, "error_release");
    u_memory.arm_read_fault(2 * p + 1, 1, RESP_DECERR);
    await_passes(p, 1, purges);
    settle();
    wait_irq_status(IRQ_AXI_ERR, 0);
    if (u_memory.faults_pending() != 0) begin
      fail("the read fault armed for the pass replay after pass 2 was never used");
    end
    foreach (stored[i]) begin
      counts.push_back(SLOTS);
    end
    check_probe_results(stored, counts, "error_release");
    clear_after_error();
    expect_state(p, ST_RESIDENT, 0, 0);
  endtask

  // In every slice a reload in passes ends pass 1 while probes of a key
  // with seven builds keep the slice busy. Each such probe holds the
  // slice's last stage for seven cycles, one result a cycle, so the
  // reload's inserts are decided between them and the last one waits in
  // the decision stage when the pass ends. Four slices are loaded at a
  // time, which the result port can serve. Each P holds nine builds of one
  // key alone, so the last tuple of its stream ends pass 1. Every stored
  // probe of P must have its nine results, P must stay at epoch 1 and end
  // SPILLED, and each probe of Q must have its seven results.
  task automatic case_reload_beside_matches();
    int          parts [SLICES];
    int          purges;
    int          state;
    int          epoch;
    bit          loading;
    bit          ended [LANES];
    logic [63:0] key;
    logic [63:0] keys [$];
    logic [63:0] busy_keys [$];
    tuple_t      in_order [$];
    tuple_t      stored [$];
    tuple_t      lanes [4];
    int          counts [$];
    longint      start;

    for (int slice = 0; slice < SLICES; slice++) begin
      parts[slice] = slice + SLICES * 19;
      in_order.delete();
      in_order.push_back(new_build(slice + SLICES * 18, empty_bucket(slice, 230)));
      busy_keys.push_back(in_order[0].key);
      repeat (6) begin
        in_order.push_back(tuple_of(in_order[0].key));
      end
      book.add_fill(in_order[0].key, 6);
      send_in_lane(1'b1, in_order, slice % LANES);
      spill_by_key(parts[slice], empty_bucket(slice, 210), (slice + 1) % LANES, key);
      leave_table(parts[slice]);
      keys.push_back(key);
    end
    send_probes_of_keys(keys, 3, stored);
    settle();
    count_builds(stored, counts);

    // Lane n loads slice 4h + n until every P of the group has ended pass 1
    for (int half = 0; half < 2; half++) begin
      loading = 1'b1;
      fork
        begin
          for (int n = 0; n < LANES; n++) begin
            command_accepted(OP_RELOAD, parts[LANES * half + n]);
            ended[n] = 1'b0;
          end
          start = cycle;
          while (!(ended[0] && ended[1] && ended[2] && ended[3]) && cycle - start < 20000) begin
            for (int n = 0; n < LANES; n++) begin
              if (!ended[n]) begin
                part_state(parts[LANES * half + n], state, epoch);
                ended[n] = (state != ST_RELOADING);
              end
            end
          end
          loading = 1'b0;
        end
        begin
          while (loading) begin
            if (u_driver.pending() < 8) begin
              for (int lane = 0; lane < LANES; lane++) begin
                lanes[lane] = tuple_of(busy_keys[LANES * half + lane]);
              end
              u_driver.push_tuples(1'b0, 4'b1111, lanes);
            end
            @(posedge clk);
          end
        end
      join
      for (int n = 0; n < LANES; n++) begin
        await_passes(parts[LANES * half + n], 1, purges);
      end
    end
    settle();
    check_probe_results(stored, counts, "reload_beside_matches");
    drain(20000);
  endtask

  // Builds of P0 stream in, one every two cycles, from before the EVICT
  // reaches the slice until well after it, so some are decided in the
  // first cycles of EVICTING ahead of the scan of bucket B. After the
  // reload, K0 has two builds and every other key one.
  task automatic case_late_truncation();
    int          p0;
    int          bucket;
    logic [63:0] key0;
    tuple_t      builds [$];
    tuple_t      first [$];
    int          partitions [$];

    p0 = 1 + SLICES * 1;
    bucket = empty_bucket(1, 128);
    first.push_back(new_build(p0, bucket));
    key0 = first[0].key;
    send(1'b1, first, 1'b0);
    u_driver.wait_sent();
    repeat (20) begin
      @(posedge clk);
    end

    builds.push_back(tuple_of(key0));
    book.add_fill(key0, 1);
    repeat (150) begin
      builds.push_back(new_build_in(p0));
    end
    fork
      begin
        command_accepted(OP_EVICT, p0);
      end
      begin
        @(posedge apb_pclk iff apb_psel);
        send(1'b1, builds, 1'b0);
      end
    join
    u_scoreboard.expect_results(p0, 1'b0);
    u_driver.wait_sent();
    wait_state(p0, ST_SPILLED, 20000);
    reload(p0);
    partitions.push_back(p0);
    send_probes_of_all(partitions);
    drain(3000);
  endtask

  // The reload of a stream whose last write has no response yet must wait
  // for it: once for a full page flushed just before the RELOAD, once for
  // the reload's own flush
  task automatic case_early_read();
    int     p0;
    int     p0b;
    tuple_t builds [$];
    int     partitions [$];
    longint earlier;

    p0 = 2 + SLICES * 1;
    p0b = 2 + SLICES * 2;
    partitions.push_back(p0);
    partitions.push_back(p0b);
    evict_all(partitions);
    u_memory.write_latency_min = 500;
    u_memory.write_latency_max = 500;

    repeat (64) begin
      builds.push_back(new_build_in(p0));
    end
    builds.push_back(new_build_in(p0b));
    earlier = u_memory.writes_of_stream(2 * p0);
    send(1'b1, builds, 1'b1);
    while (u_memory.writes_of_stream(2 * p0) == earlier) begin
      @(posedge clk);
    end
    reload_all(partitions);
    u_memory.write_latency_min = 3;
    u_memory.write_latency_max = 20;
    send_probes_of_all(partitions);
    drain(3000);
  endtask

  // apb_presetn pulses at several points of a RELOAD access, given in APB
  // cycles after the access phase starts, and an EVICT of another
  // partition follows in the first access after it. The EVICT
  // must complete once, without PSLVERR, and act on its own partition.
  task automatic case_resend_after_reset();
    int          first [8];
    int          second [8];
    real         offsets [8];
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          state;
    int          epoch;

    offsets = '{0.0, 0.3, 0.65, 1.0, 1.35, 1.7, 2.0, 2.5};
    for (int k = 0; k < 8; k++) begin
      first[k] = k + SLICES * 3;
      second[k] = 3 + SLICES * (20 + k);
      spill_for_good(first[k], k % LANES);
    end
    u_driver.wait_sent();
    repeat (400) begin
      @(posedge clk);
    end

    for (int k = 0; k < 8; k++) begin
      fork
        begin
          u_apb.access(1'b1, REG_CMD, {22'd0, 2'(OP_RELOAD), 8'(first[k])}, data, error, aborted);
        end
        begin
          @(posedge apb_pclk iff apb_penable);
          #(offsets[k] * apb_period_ns);
          apb_presetn = 1'b0;
          repeat (3) begin
            @(posedge apb_pclk);
          end
          #(apb_period_ns * 0.3);
          apb_presetn = 1'b1;
        end
      join
      u_apb.access(1'b1, REG_CMD, {22'd0, 2'(OP_EVICT), 8'(second[k])}, data, error, aborted);
      if (error || aborted) begin
        fail($sformatf("EVICT of partition %0d after an APB reset %0.2f cycles into RELOAD ended with %s",
                       second[k], offsets[k], aborted ? "an abort" : "PSLVERR"));
      end
      u_scoreboard.expect_results(second[k], 1'b0);
    end
    for (int k = 0; k < 8; k++) begin
      part_state(second[k], state, epoch);
      if (state == ST_RESIDENT) begin
        fail($sformatf("partition %0d still RESIDENT after its EVICT", second[k]));
      end
    end
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // rst_n low over eight edges in an EVICT write that follows a completed
  // EVICT back to back, so that the APB side still sees done of the first.
  // The fall is swept one clk cycle at a time from apb_pready of the first
  // write until it comes after the end of the second. To save a write at
  // each position, the third write, an EVICT of P1 20 apb_pclk cycles after
  // the second, is also the first write of the next position, and P0 and P1
  // then swap. It has left RESIDENT when it is accepted, and PART_STATE is
  // read for that after the last one only.
  localparam int SHORT_RESET_GAP = 20;

  int    short_reset_failures [string];
  string short_reset_first [string];

  function automatic void short_reset_failure(input string kind, input string text);
    if (!short_reset_failures.exists(kind)) begin
      short_reset_failures[kind] = 0;
      short_reset_first[kind] = text;
    end
    short_reset_failures[kind]++;
  endfunction

  task automatic short_reset_gap(input real second_end);
    int cycles;
    cycles = SHORT_RESET_GAP - 1 - $rtoi(($realtime - second_end) / apb_period_ns);
    if (cycles > 0) begin
      u_apb.idle(cycles);
    end
  endtask

  task automatic case_short_core_reset();
    int          p0;
    int          p1;
    int          ticket;
    int          positions;
    int          answered;
    int          state;
    int          epoch;
    bit          first_error;
    bit          second_error;
    bit          aborted;
    real         second_end;
    real         answer_limit;
    string       where;
    string       first_kind;
    logic [31:0] data;

    p0 = 6 + SLICES * 11;
    p1 = p0 + SLICES;
    short_reset_failures.delete();
    short_reset_first.delete();
    core_reset();
    read_after_reset(REG_PART_STATE + 12'(4 * p0), data);

    positions = 0;
    answered = 0;
    first_kind = "first write ended with PSLVERR";
    where = "the opening write";
    for (int offset = 0; offset < 400; offset++) begin
      if (offset > 0) begin
        short_reset_gap(second_end);
      end
      ticket = u_apb.issued + 2;
      fork
        u_apb.access(1'b1, REG_CMD, {22'd0, 2'(OP_EVICT), 8'(p0)}, data, first_error, aborted);
        begin
          wait (u_apb.issued == ticket - 1);
          u_apb.access(1'b1, REG_CMD, {22'd0, 2'(OP_EVICT), 8'(p1)}, data, second_error, aborted);
          second_end = $realtime;
        end
        begin
          @(posedge apb_pready);
          repeat (offset) begin
            @(posedge clk);
          end
          pulse_rst_n(RESET_EDGES);
        end
      join
      if (first_error) begin
        short_reset_failure(first_kind, $sformatf("%s, partition %0d", where, p0));
      end
      positions++;
      where = $sformatf("rst_n falling %0d clk cycles after apb_pready of the first write", offset);
      first_kind = "third write ended with PSLVERR";

      // An answer that ends the access at edge E was taken by the APB
      // side's synchronizer at E - 3, and the reset reaches the core's flops
      // about four clk edges after rst_n falls
      answer_limit = second_end - 3.0 * apb_period_ns - 5.0 * clk_period_ns;
      if (!second_error) begin
        answered++;
        if (rst_fall_time < answer_limit) begin
          short_reset_failure("second write ended without PSLVERR although cut before its answer",
                              $sformatf("%s, %0.1f ns before the end of the access", where,
                                        second_end - rst_fall_time));
        end
      end

      read_after_reset(REG_PART_STATE + 12'(4 * p1), data);
      if (data[5:0] != 6'd0) begin
        short_reset_failure("EVICT of P1 ran after the reset",
                            $sformatf("%s: partition %0d in state %0d with epoch %0d", where, p1, data[2:0],
                                      data[5:4]));
      end

      {p0, p1} = {p1, p0};
      if (rst_fall_time > second_end) begin
        break;
      end
    end

    if (rst_fall_time <= second_end) begin
      fail($sformatf("short_core_reset: rst_n still fell inside the second write after %0d positions",
                     positions));
    end

    // Last third write
    short_reset_gap(second_end);
    command(OP_EVICT, p0, first_error);
    if (first_error) begin
      short_reset_failure(first_kind, $sformatf("%s, partition %0d", where, p0));
    end else begin
      part_state(p0, state, epoch);
      if (state == ST_RESIDENT) begin
        fail($sformatf("short_core_reset: partition %0d RESIDENT after an accepted EVICT", p0));
      end
    end

    $display("short_core_reset: %0d rst_n positions, %0d second writes answered before the reset", positions,
             answered);
    foreach (short_reset_failures[kind]) begin
      fail($sformatf("short_core_reset: %s at %0d of %0d positions, the first with %s", kind,
                     short_reset_failures[kind], positions, short_reset_first[kind]));
    end

    core_reset();
    enable_engine();
  endtask

  // Two builds to one bucket in consecutive beats take two slots
  task automatic case_single_cycle_insert();
    int     p0;
    int     p1;
    int     bucket;
    int     lanes [4][2];
    tuple_t pair [$];
    tuple_t probes [$];

    p0 = 6 + SLICES * 20;
    p1 = 6 + SLICES * 21;
    bucket = empty_bucket(6, 60);
    lanes = '{'{0, 0}, '{0, 1}, '{2, 3}, '{3, 0}};
    for (int k = 0; k < 4; k++) begin
      pair.delete();
      pair.push_back(new_build(p0, bucket));
      send_in_lane(1'b1, pair, lanes[k][0]);
      probes.push_back(tuple_of(pair[0].key));
      pair.delete();
      pair.push_back(new_build(p1, bucket));
      send_in_lane(1'b1, pair, lanes[k][1]);
      probes.push_back(tuple_of(pair[0].key));
    end
    send(1'b0, probes, 1'b1);
    drain(2000);
  endtask

  // A probe in the beat after a build of its key, both in one slice
  task automatic case_no_op_barrier();
    tuple_t one [$];
    tuple_t build;
    int     lanes [4][2];

    lanes = '{'{0, 1}, '{1, 0}, '{2, 3}, '{3, 3}};
    for (int k = 0; k < 8; k++) begin
      build = new_build_in(7 + SLICES * $urandom_range(PARTITIONS / SLICES - 1));
      one.delete();
      one.push_back(build);
      send_in_lane(1'b1, one, lanes[k % 4][0]);
      one.delete();
      one.push_back(tuple_of(build.key));
      send_in_lane(1'b0, one, lanes[k % 4][1]);
    end
    drain(2000);
  endtask

  // Probes of K1 flow while P0, which shares bucket B, is evicted, so one
  // of them is decided in the cycle in which the scan clears bucket B
  task automatic case_scan_beside_lookup();
    int     p0;
    int     p1;
    int     bucket;
    tuple_t pair [$];
    int     partitions [$];

    p0 = 0 + SLICES * 5;
    p1 = 0 + SLICES * 6;
    bucket = empty_bucket(0, 200);
    pair.push_back(new_build(p1, bucket));
    pair.push_back(new_build(p0, bucket));
    send(1'b1, pair, 1'b0);
    u_driver.wait_sent();
    partitions.push_back(p1);
    load_start(partitions);
    evict(p0);
    load_stop();
    partitions.delete();
    partitions.push_back(p0);
    send_probes_of_all(partitions);
    u_driver.wait_sent();
    reload(p0);
    drain(3000);
  endtask

  // ===========================================================================
  // Run cases: directed cases of the spill path
  // ===========================================================================
  // In every slice, eight builds of P0 fill bucket B. The P0 partitions are
  // evicted while probes of the P1 partitions, in other buckets, keep the
  // slices deciding, so lookups of other buckets follow the scan steps.
  // Every slot of bucket B must reach the build stream, and after the
  // reload each key of P0 gives its result.
  task automatic case_full_bucket_scan();
    int     bucket;
    tuple_t in_order [$];
    tuple_t builds [$];
    int     full [$];
    int     others [$];

    for (int slice = 0; slice < SLICES; slice++) begin
      full.push_back(slice + SLICES * 30);
      others.push_back(slice + SLICES * 31);
      bucket = empty_bucket(slice, 70);
      in_order.delete();
      for (int j = 0; j < SLOTS; j++) begin
        in_order.push_back(new_build(full[slice], bucket));
      end
      send_in_lane(1'b1, in_order, slice % LANES);
      repeat (20) begin
        builds.push_back(new_build_in(others[slice]));
      end
    end
    send(1'b1, builds, 1'b1);
    drain(2000);

    load_start(others);
    evict_group(full);
    load_stop();
    reload_group(full);
    send_probes_of_all(full);
    drain(3000);
  endtask

  // rst_n low across a single clk edge, while a reload build is offered and
  // waits. Q in slice 4 holds one build, spilled, and its RELOAD reads it
  // with 1,500 cycles of read latency. Meanwhile probes of R's build in the
  // same slice, with res_ready low, fill the result queue and hold the
  // pipeline, so the build is still offered when the reset comes. The
  // reset must leave an empty engine in which a reload of Q, sent again one
  // build, ends RESIDENT and gives its probe a result. The case runs first,
  // so that the slice has read nothing since the start of the run.
  task automatic case_short_reset();
    tuple_t builds [$];
    tuple_t probes [$];
    int     q;
    int     r;

    q = 4 + SLICES * 22;
    r = q + SLICES;
    builds.push_back(new_build_in(q));
    builds.push_back(new_build_in(r));
    send(1'b1, builds, 1'b1);
    drain(2000);
    evict(q);

    u_memory.read_latency_min = 1500;
    u_memory.read_latency_max = 1500;
    command_accepted(OP_RELOAD, q);
    u_scoreboard.ready_percent = 0;
    repeat (40) begin
      probes.push_back(tuple_of(builds[1].key));
    end
    send(1'b0, probes, 1'b1);
    repeat (2500) begin
      @(posedge clk);
    end

    // Results formed before the reset are still offered until the
    // synchronized reset acts, about five edges after rst_n rises, so
    // res_ready stays low until then
    core_reset(1);
    repeat (8) begin
      @(posedge clk);
    end
    u_scoreboard.ready_percent = 100;
    u_memory.read_latency_min = 6;
    u_memory.read_latency_max = 30;
    write_after_reset(REG_IRQ_STATUS, 32'd0);
    expect_state(q, ST_RESIDENT, 0, 0);
    u_apb.check(REG_STATUS, 32'(1 << STATUS_STREAMS_EMPTY), '1);
    enable_engine();

    builds.delete();
    builds.push_back(new_build_in(q));
    send(1'b1, builds, 1'b1);
    drain(2000);
    evict(q);
    command_accepted(OP_RELOAD, q);
    wait_state(q, ST_RESIDENT, 3000);
    u_scoreboard.expect_results(q, 1'b1);
    send_probes_of(q, 1);
    drain(2000);
  endtask

  // Three partitions of each of slices 0 to 3 that hold no build are
  // evicted, which gives six streams a slice: A the build and B the probe
  // stream of the first, C and D of the second, E and F of the third. Lane
  // n carries the tuples of slice n, to the same stream in each slice. A
  // stream that needs a page while four are held must flush the page with
  // the oldest first tuple (Design Specification, section 4.3), and a page
  // flushes at once when it takes the last tuple of its slot. One tuple
  // each of A to D takes the four pages, then E flushes A, F flushes B, A
  // flushes C and B flushes D. From step 8 on, three streams are filled to
  // the end of a slot, each followed by five single tuples. The slice takes
  // the lowest free page, so the page freed out of turn leaves the two
  // oldest pages in every order in which the older one has the higher
  // number. A CLEAR ends the case.
  localparam int PAGE_STEPS = 26;

  // Stream of each step (A to F as 0 to 5) and its tuple count, where 0
  // fills the stream to the end of its slot
  localparam int PAGE_STREAM [PAGE_STEPS] = '{0, 1, 2, 3, 4, 5, 0, 1,
                                             5, 2, 5, 4, 0, 1,
                                             0, 2, 0, 5, 4, 1,
                                             5, 2, 5, 0, 4, 1};
  localparam int PAGE_TUPLES [PAGE_STEPS] = '{1, 1, 1, 1, 1, 1, 1, 1,
                                             0, 1, 1, 1, 1, 1,
                                             0, 1, 1, 1, 1, 1,
                                             0, 1, 1, 1, 1, 1};

  task automatic case_oldest_page();
    int     parts [$];
    int     stream [LANES][6];
    int     writes [LANES][6];
    int     tail [6];
    int     held [$];
    int     count;
    int     index;
    int     seen;
    int     kind;
    tuple_t lanes [4];

    for (int slice = 0; slice < LANES; slice++) begin
      for (int j = 0; j < 3; j++) begin
        parts.push_back(slice + SLICES * (26 + j));
        stream[slice][2 * j] = 2 * parts[$];
        stream[slice][2 * j + 1] = 2 * parts[$] + 1;
      end
    end
    evict_group(parts);
    for (int slice = 0; slice < LANES; slice++) begin
      for (int i = 0; i < 6; i++) begin
        writes[slice][i] = u_memory.writes_of_stream(stream[slice][i]);
      end
    end
    foreach (tail[i]) begin
      tail[i] = 0;
    end

    for (int step = 0; step < PAGE_STEPS; step++) begin
      kind = PAGE_STREAM[step];
      count = (PAGE_TUPLES[step] == 0) ? 64 - tail[kind] % 64 : PAGE_TUPLES[step];
      repeat (count) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lanes[lane] = tuple_of(fresh_key(stream[lane][kind] / 2, $urandom_range(BUCKETS - 1)));
        end
        u_driver.push_tuples(kind % 2 == 0, 4'b1111, lanes);

        // Pages held, oldest first tuple first
        index = -1;
        foreach (held[i]) begin
          if (held[i] == kind) begin
            index = i;
          end
        end
        if (index < 0) begin
          if (held.size() == 4) begin
            for (int slice = 0; slice < LANES; slice++) begin
              writes[slice][held[0]]++;
            end
            void'(held.pop_front());
          end
          index = held.size();
          held.push_back(kind);
        end
        tail[kind]++;
        if (tail[kind] % 64 == 0) begin
          for (int slice = 0; slice < LANES; slice++) begin
            writes[slice][kind]++;
          end
          held.delete(index);
        end
      end
      u_driver.wait_sent();
      repeat (100) begin
        @(posedge clk);
      end

      for (int slice = 0; slice < LANES; slice++) begin
        for (int i = 0; i < 6; i++) begin
          seen = u_memory.writes_of_stream(stream[slice][i]);
          if (seen != writes[slice][i]) begin
            fail($sformatf("slice %0d, step %0d: stream %0d of 6 has %0d writes, expected %0d",
                           slice, step, i, seen, writes[slice][i]));
          end
        end
      end
    end

    reg_write(REG_CTRL, 32'd0);
    command_accepted(OP_CLEAR, 0);
    u_scoreboard.clear_event();
    forget_builds();
    wait_status(STATUS_STREAMS_EMPTY, 1'b1, 20000);
    reg_write(REG_CTRL, 32'd1);
  endtask

  // Probes that the slice appended before a RELOAD but that still wait for
  // a page are below the reload's limit. P in slice 5 holds nine builds of
  // K0, and the streams of Q1 to Q3, evicted empty, take the four pages of
  // the slice one tuple at a time while write responses are held. Each new
  // stream flushes the oldest page, until four writes lack a response. The
  // first of two probes of K0 then flushes one more page, which cannot be
  // requested, so both probes wait for a page when the RELOAD of P is
  // executed. Once the responses are let go, the reload runs in two passes
  // and each probe must have nine results.
  task automatic case_queued_before_reload();
    int          p;
    int          purges;
    int          queued [$];
    int          order [7];
    logic [63:0] key;
    tuple_t      stored [$];
    tuple_t      single [$];
    int          counts [$];

    p = 5 + SLICES * 22;
    for (int j = 0; j < 3; j++) begin
      queued.push_back(5 + SLICES * (23 + j));
    end
    spill_by_key(p, empty_bucket(5, 40), 1, key);
    leave_table(p);
    evict_all(queued);

    // Streams by their turn: 2j is the build and 2j + 1 the probe stream
    // of Q(j+1)
    order = '{0, 1, 2, 3, 4, 5, 0};
    u_memory.hold_write_responses = 1'b1;
    foreach (order[i]) begin
      single.delete();
      single.push_back(tuple_of(fresh_key(queued[order[i] / 2], $urandom_range(BUCKETS - 1))));
      send_in_lane(order[i] % 2 == 0, single, 2);
      u_driver.wait_sent();
      repeat (100) begin
        @(posedge clk);
      end
    end
    stored.push_back(tuple_of(key));
    stored.push_back(tuple_of(key));
    send_in_lane(1'b0, stored, 2);
    settle();
    count_builds(stored, counts);

    command_accepted(OP_RELOAD, p);
    repeat (300) begin
      @(posedge clk);
    end
    u_memory.hold_write_responses = 1'b0;
    await_passes(p, 1, purges);
    settle();
    check_probe_results(stored, counts, "queued_before_reload");
  endtask

  // A reload must not wait for a long replay in its slice, because a replay
  // pauses while a reload of its slice can start. R has 600 stored probes
  // read back with 400 cycles of read latency, and Q must be RESIDENT again
  // while R still owes results.
  task automatic case_reload_beside_replay();
    int     r;
    int     q;
    tuple_t builds [$];
    int     partitions [$];
    longint start;

    r = SLICES * 25;
    q = SLICES * 26;
    repeat (16) begin
      builds.push_back(new_build_in(r));
    end
    repeat (4) begin
      builds.push_back(new_build_in(q));
    end
    send(1'b1, builds, 1'b1);
    drain(2000);
    partitions.push_back(r);
    partitions.push_back(q);
    evict_group(partitions);
    send_probes_of(r, 600);
    u_driver.wait_sent();

    u_memory.read_latency_min = 400;
    u_memory.read_latency_max = 400;
    command_accepted(OP_RELOAD, r);
    wait_state(r, ST_RESIDENT, 20000);
    u_scoreboard.expect_results(r, 1'b1);
    start = cycle;
    while (u_scoreboard.missing_in(r) > 500 && cycle - start < 5000) begin
      @(posedge clk);
    end
    command_accepted(OP_RELOAD, q);
    wait_state(q, ST_RESIDENT, 20000);
    u_scoreboard.expect_results(q, 1'b1);
    $display("reload beside a replay: %0d results of the replay still owed", u_scoreboard.missing_in(r));
    if (u_scoreboard.missing_in(r) == 0) begin
      fail("the reload waited for the replay of its slice to end");
    end
    u_memory.read_latency_min = 6;
    u_memory.read_latency_max = 30;
    drain(10000);
  endtask

  // An eviction whose scan ends while a reload in passes waits for its
  // purge between passes. P holds nine builds of Ka in bucket A, nine of Kb
  // in bucket B and ten others, so its reload takes three passes. Probes of
  // four resident loaders of the slice keep its input full, which leaves
  // each scan one decision in eight or sixteen, about 2,000 cycles or more.
  // Q is evicted once P is first seen PURGING, so Q's scan starts when that
  // purge ends and is still running when pass 2 has replayed its probes.
  // Q must then end SPILLED, and P must stay in passes and run pass 3.
  task automatic case_eviction_beside_purge();
    int          slice;
    int          p;
    int          q;
    int          state;
    int          epoch;
    int          purges;
    int          loaders [$];
    int          evicted [$];
    bit          loading;
    logic [63:0] key_a;
    logic [63:0] key_b;
    logic [63:0] keys [$];
    tuple_t      builds [$];
    tuple_t      in_order [$];
    tuple_t      stored [$];
    tuple_t      lanes [4];
    int          counts [$];

    slice = 4;
    p = slice + SLICES * 10;
    q = slice + SLICES * 2;
    for (int j = 0; j < 4; j++) begin
      loaders.push_back(slice + SLICES * (11 + j));
    end
    repeat (4) begin
      builds.push_back(new_build_in(q));
      foreach (loaders[i]) begin
        builds.push_back(new_build_in(loaders[i]));
      end
    end
    send(1'b1, builds, 1'b1);
    drain(2000);

    // Three passes of P
    spill_by_key(p, empty_bucket(slice, 20), 0, key_a);
    in_order.push_back(new_build(p, empty_bucket(slice, 140)));
    key_b = in_order[0].key;
    repeat (SLOTS) begin
      in_order.push_back(tuple_of(key_b));
    end
    repeat (10) begin
      in_order.push_back(new_build(p, empty_bucket(slice, 160)));
    end
    send_in_lane(1'b1, in_order, 1);
    leave_table(p);
    keys = book.keys_of[p];
    send_probes_of_keys(keys, 1, stored);
    settle();
    count_builds(stored, counts);

    // EVICT of Q during the first purge, under load
    loading = 1'b1;
    fork
      begin
        command_accepted(OP_RELOAD, p);
        wait_state(p, ST_PURGING, 20000);
        command_accepted(OP_EVICT, q);
        u_scoreboard.expect_results(q, 1'b0);
        expect_state(q, ST_SPILLED, 1, 20000);
        part_state(p, state, epoch);
        loading = 1'b0;
      end
      begin
        while (loading) begin
          if (u_driver.pending() < 8) begin
            for (int lane = 0; lane < LANES; lane++) begin
              lanes[lane] = tuple_of(built_key(loaders[$urandom_range(loaders.size() - 1)]));
            end
            u_driver.push_tuples(1'b0, 4'b1111, lanes);
          end
          @(posedge clk);
        end
      end
    join
    if (state != ST_PURGING || epoch != 1) begin
      fail($sformatf("eviction_beside_purge: after the eviction of Q, P in state %0d at epoch %0d, expected PURGING at epoch 1",
                     state, epoch));
    end
    leave_table(q);

    // Pass 3 still runs
    await_passes(p, 1, purges);
    settle();
    check_irq_clear(IRQ_RELOAD_OVF, "a reload in passes beside an eviction");
    check_probe_results(stored, counts, "eviction_beside_purge");
    reload(q);
    enter_table(q);
    evicted.push_back(q);
    send_probes_of_all(evicted);
    drain(5000);
  endtask

  // +case=NAME runs one case alone
  string case_name = "";

  function automatic bit case_on(input string name);
    return case_name == "" || case_name == name;
  endfunction

  task automatic run_cases();
    void'($value$plusargs("case=%s", case_name));
    enable_engine();
    if (case_on("short_reset")) case_short_reset();
    if (case_on("oldest_page")) case_oldest_page();
    if (case_on("queued_before_reload")) case_queued_before_reload();
    if (case_on("overfull_bucket")) case_overfull_bucket();
    if (case_on("early_release")) case_early_release();
    if (case_on("no_probe_limit")) case_no_probe_limit();
    if (case_on("pass_probe_appended")) case_pass_probe_appended();
    if (case_on("later_overflow_spills")) case_later_overflow_spills();
    if (case_on("occupant_starts_passes")) case_occupant_starts_passes();
    if (case_on("whole_stream_wait")) case_whole_stream_wait();
    if (case_on("later_read_error")) case_later_read_error();
    if (case_on("error_release")) case_error_release();
    if (case_on("late_truncation")) case_late_truncation();
    if (case_on("early_read")) case_early_read();
    if (case_on("resend_after_reset")) case_resend_after_reset();
    if (case_on("short_core_reset")) case_short_core_reset();
    if (case_on("single_cycle_insert")) case_single_cycle_insert();
    if (case_on("no_op_barrier")) case_no_op_barrier();
    if (case_on("scan_beside_lookup")) case_scan_beside_lookup();
    if (case_on("full_bucket_scan")) case_full_bucket_scan();
    if (case_on("reload_beside_replay")) case_reload_beside_replay();
    if (case_on("reload_beside_matches")) case_reload_beside_matches();
    if (case_on("eviction_beside_purge")) case_eviction_beside_purge();
    drain(3000, 200);
    check_counters();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  string  test_name = "workload";
  longint watchdog_cycles = 400000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload") begin
      watchdog_cycles = 60000;
    end
  end

  initial begin
    while (cycle < watchdog_cycles && error_count < 200) begin
      @(posedge clk);
    end
    if (error_count >= 200) begin
      $display("ERROR: stopped after %0d errors", error_count);
    end else begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    end
    finish_run();
  end

  function automatic void finish_run();
    $display("cycles %0d, APB accesses %0d, results %0d (%0d with a later build)", cycle, u_apb.accesses,
             u_scoreboard.results_total, u_scoreboard.late_results);
    $display("AXI reads %0d, writes %0d, R beats %0d, W beats %0d, error responses %0d", u_memory.ar_count,
             u_memory.aw_count, u_memory.r_beats, u_memory.w_beats,
             u_memory.read_errors_sent + u_memory.write_errors_sent);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endfunction

  // Both resets start low and are held long enough for the synchronizers
  // of both clocks
  initial begin
    repeat (12) begin
      @(posedge clk);
    end
    checks_on = 1'b1;
    repeat (3) begin
      @(posedge apb_pclk);
    end
    #(apb_period_ns * 0.3);
    apb_presetn = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.45);
    drive_rst_n(1'b1);

    case (test_name)
      "workload":  run_workload();
      "latency":   run_latency();
      "barrier":   run_barrier();
      "streams":   run_streams();
      "residency": run_residency();
      "overflow":  run_overflow();
      "spill":     run_spill();
      "axi":       run_axi();
      "axi_reset": run_axi_reset();
      "apb":       run_apb();
      "resets":    run_resets();
      "region21":  run_region21();
      "cases":     run_cases();
      default:     fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
