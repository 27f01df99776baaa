// ============================================================================
// hje_top.sv
// Hash-join probe engine, eight slices and the top strip
// ============================================================================

module hje_top
  import hje_pkg::*;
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

  import hje_top_pkg::*;

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic core_rst_n;
  logic apb_rst_n;

  hje_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n)
  );

  // Assertions look at the design only once the pin reset and the internal
  // reset have both acted, since every flop starts at a random value. The
  // flop has no load in the netlist and synthesis removes it.
  logic checks_armed;
  logic checks_on;

  always_ff @(posedge clk) begin
    checks_armed <= rst_n & core_rst_n;
  end

  assign checks_on = rst_n & checks_armed;

  // ===========================================================================
  // Signals by slice (index = slice number) and by column
  // ===========================================================================
  // Slice ports
  logic [COLUMNS-1:0]                   slice_rst_n;
  logic [SLICES-1:0][7:0]               slice_scan_out;
  logic [SLICES-1:0]                    tup_valid;
  logic [SLICES-1:0]                    tup_build;
  logic [SLICES-1:0][TUPLE_W-1:0]       tup_data;
  logic [SLICES-1:0][4:0]               tup_part;
  logic [SLICES-1:0][7:0]               tup_bucket;
  logic [SLICES-1:0][EPOCH_W-1:0]       tup_epoch;
  logic [SLICES-1:0]                    tup_credit;
  logic [SLICES-1:0]                    mat_valid;
  logic [SLICES-1:0][RESULT_W-1:0]      mat_data;
  logic [SLICES-1:0]                    mat_credit;
  logic [SLICES-1:0]                    rd_ar_valid;
  logic [SLICES-1:0][5:0]               rd_ar_stream;
  logic [SLICES-1:0][SLOT_IDX_W-1:0]    rd_ar_slot;
  logic [SLICES-1:0]                    rd_valid;
  logic [COLUMNS-1:0][AXI_DATA_W-1:0]   rd_data;
  logic [COLUMNS-1:0][1:0]              rd_resp;
  logic [COLUMNS-1:0]                   rd_last;
  logic [SLICES-1:0]                    wr_aw_valid;
  logic [SLICES-1:0][5:0]               wr_aw_stream;
  logic [SLICES-1:0][SLOT_IDX_W-1:0]    wr_aw_slot;
  logic [SLICES-1:0][4:0]               wr_aw_row;
  logic [SLICES-1:0][4:0]               wr_aw_len;
  logic [SLICES-1:0]                    wr_w_pull;
  logic [SLICES-1:0]                    wr_w_valid;
  logic [SLICES-1:0][AXI_DATA_W-1:0]    wr_w_data;
  logic [SLICES-1:0][AXI_DATA_W/8-1:0]  wr_w_strb;
  logic [SLICES-1:0]                    wr_w_last;
  logic [SLICES-1:0]                    wr_b_valid;
  logic [COLUMNS-1:0][1:0]              wr_b_resp;
  logic [SLICES-1:0]                    ctl_cmd_valid;
  logic [COLUMNS-1:0][1:0]              ctl_cmd_op;
  logic [COLUMNS-1:0][4:0]              ctl_cmd_part;
  logic [SLICES-1:0]                    ctl_cmd_done;
  logic [SLICES-1:0][1:0]               ctl_cmd_result;
  logic [COLUMNS-1:0][4:0]              ctl_region_log2;
  logic [SLICES-1:0]                    ctl_evt_valid;
  logic [SLICES-1:0][4:0]               ctl_evt_part;
  logic [SLICES-1:0][2:0]               ctl_evt_state;
  logic [SLICES-1:0][EPOCH_W-1:0]       ctl_evt_epoch;
  logic [SLICES-1:0]                    ctl_ovf_valid;
  logic [SLICES-1:0][7:0]               ctl_ovf_bucket;
  logic [SLICES-1:0][8*5-1:0]           ctl_ovf_parts;
  logic [SLICES-1:0][7:0]               ctl_ovf_mask;
  logic [SLICES-1:0]                    ctl_streams_empty;
  logic [SLICES-1:0]                    ctl_fatal;

  // Strip side of the stations
  logic [SLICES-1:0]                    send_valid;
  tagged_tuple_t [SLICES-1:0]           send_tuple;
  logic [SLICES-1:0]                    credit_return;
  logic [SLICES-1:0]                    result_valid;
  logic [SLICES-1:0][RESULT_W-1:0]      result_data;
  logic [SLICES-1:0]                    result_credit;
  logic [SLICES-1:0]                    read_new;
  logic [SLICES-1:0]                    read_pop;
  logic [SLICES-1:0]                    write_new;
  logic [SLICES-1:0]                    write_pop;
  logic [SLICES-1:0]                    pull;
  logic [SLICES-1:0]                    command_valid;
  logic [SLICES-1:0]                    command_done;
  logic [SLICES-1:0][1:0]               command_result;
  logic [SLICES-1:0]                    event_valid;
  residency_event_t [SLICES-1:0]        event_data;
  logic [SLICES-1:0]                    overflow_valid;
  overflow_report_t [SLICES-1:0]        overflow;
  logic [SLICES-1:0]                    streams_empty;
  logic [SLICES-1:0]                    fatal;

  // Chains, each column's register, running west
  logic [COLUMNS-1:0]                   read_chain_valid;
  spill_request_t [COLUMNS-1:0]         read_chain;
  logic [COLUMNS-1:0]                   write_chain_valid;
  spill_request_t [COLUMNS-1:0]         write_chain;
  logic [COLUMNS-1:0]                   beat_chain_valid;
  write_beat_t [COLUMNS-1:0]            beat_chain;

  // Broadcasts and configuration
  logic                                 read_valid;
  logic [3:0]                           read_id;
  read_beat_t                           read_beat;
  logic                                 response_valid;
  logic [3:0]                           response_id;
  logic [1:0]                           response;
  logic [1:0]                           command_op;
  logic [4:0]                           command_part;
  logic                                 enable;
  logic [39:10]                         spill_base;
  logic [4:0]                           region_log2;

  // ===========================================================================
  // Probe input, hashes, map and tuple crossbar
  // ===========================================================================
  logic                                 in_ready_core;
  logic                                 dispatch;
  logic [LANES-1:0]                     beat_keep;
  logic                                 beat_build;
  logic [LANES*TUPLE_W-1:0]             beat_data;
  logic                                 accept_valid;
  logic                                 accept_build;
  logic [2:0]                           accept_count;
  logic                                 input_empty;
  logic                                 hash_valid;
  logic                                 hash_hold;
  logic                                 drained;
  logic [LANES-1:0][15:0]               lookup_high;
  logic [LANES-1:0][15:0]               lookup_low;
  logic [LANES-1:0][EPOCH_W-1:0]        lookup_epoch;
  logic                                 tag_stall;
  logic [SLICES-1:0][LANES-1:0]         tag_hit;
  tagged_tuple_t [LANES-1:0]            tag_tuple;
  logic                                 queues_empty;
  logic                                 slices_idle;
  logic [7:0]                           status_part;
  logic [2:0]                           status_state;
  logic [EPOCH_W-1:0]                   status_epoch;
  logic                                 any_busy;

  // Op barrier: no earlier tuple in the hash stage, in a queue, on a link or
  // undecided in a slice (every credit home).
  assign drained = ~hash_valid & slices_idle;

  hje_top_input u_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_keep      (in_keep),
    .in_build     (in_build),
    .in_ready     (in_ready_core),
    .enable       (enable),
    .hash_hold    (hash_hold),
    .drained      (drained),
    .dispatch     (dispatch),
    .beat_keep    (beat_keep),
    .beat_build   (beat_build),
    .beat_data    (beat_data),
    .accept_valid (accept_valid),
    .accept_build (accept_build),
    .accept_count (accept_count),
    .empty        (input_empty)
  );

  hje_top_tag u_tag (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .dispatch       (dispatch),
    .beat_keep      (beat_keep),
    .beat_build     (beat_build),
    .beat_data      (beat_data),
    .hash_valid     (hash_valid),
    .hash_hold      (hash_hold),
    .lookup_high    (lookup_high),
    .lookup_low     (lookup_low),
    .lookup_epoch   (lookup_epoch),
    .tag_stall      (tag_stall),
    .tag_hit        (tag_hit),
    .tag_tuple      (tag_tuple)
  );

  hje_top_map u_map (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .lookup_high  (lookup_high),
    .lookup_low   (lookup_low),
    .lookup_epoch (lookup_epoch),
    .status_part  (status_part),
    .status_state (status_state),
    .status_epoch (status_epoch),
    .any_busy     (any_busy)
  );

  hje_top_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tag_hit        (tag_hit),
    .tag_tuple      (tag_tuple),
    .tag_stall      (tag_stall),
    .send_valid     (send_valid),
    .send_tuple     (send_tuple),
    .credit_return  (credit_return),
    .queues_empty   (queues_empty),
    .idle           (slices_idle)
  );

  // ===========================================================================
  // Result selection and output stage
  // ===========================================================================
  logic                                 out_push;
  logic [LANES-1:0]                     out_keep;
  logic [LANES*RESULT_W-1:0]            out_data;
  logic                                 out_taken;
  logic                                 res_valid_core;

  hje_top_result u_result (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_credit     (result_credit),
    .out_credit_return (out_taken),
    .beat_valid        (out_push),
    .beat_keep         (out_keep),
    .beat_data         (out_data)
  );

  logic out_rst_q;

  always_ff @(posedge clk) begin
    out_rst_q <= core_rst_n;
  end

  // Output register at the result pins (edge 13) with its skid entries
  hje_top_pin_stage #(
    .WIDTH (LANES + LANES*RESULT_W),
    .DEPTH (OUT_CREDITS)
  ) u_output (
    .clk       (clk),
    .rst_n     (out_rst_q),
    .scan_en   (scan_en),
    .push      (out_push),
    .push_data ({out_keep, out_data}),
    .ready     (res_ready),
    .valid     (res_valid_core),
    .data      ({res_keep, res_data}),
    .taken     (out_taken)
  );

  // ===========================================================================
  // AXI merge
  // ===========================================================================
  logic arvalid_core;
  logic awvalid_core;
  logic wvalid_core;
  logic rready_core;
  logic bready_core;
  logic axi_error;

  hje_top_axi u_axi (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .spill_base        (spill_base),
    .region_log2       (region_log2),
    .read_new          (read_new),
    .read_pop          (read_pop),
    .write_new         (write_new),
    .write_pop         (write_pop),
    .pull              (pull),
    .read_chain_valid  (read_chain_valid[0]),
    .read_chain        (read_chain[0]),
    .write_chain_valid (write_chain_valid[0]),
    .write_chain       (write_chain[0]),
    .beat_chain_valid  (beat_chain_valid[0]),
    .beat_chain        (beat_chain[0]),
    .read_valid        (read_valid),
    .read_id           (read_id),
    .read_beat         (read_beat),
    .response_valid    (response_valid),
    .response_id       (response_id),
    .response          (response),
    .axi_error         (axi_error),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .arvalid_core      (arvalid_core),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .rready_core       (rready_core),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .awvalid_core      (awvalid_core),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .wvalid_core       (wvalid_core),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .bready_core       (bready_core)
  );

  // Fixed AXI fields
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'd0;
  assign m_axi_arqos   = 4'd0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'd0;
  assign m_axi_awqos   = 4'd0;

  // ===========================================================================
  // Raw reset gate of the handshake outputs
  // ===========================================================================
  hje_top_port_gate u_port_gate (
    .rst_n          (rst_n),
    .in_ready_core  (in_ready_core),
    .res_valid_core (res_valid_core),
    .arvalid_core   (arvalid_core),
    .awvalid_core   (awvalid_core),
    .wvalid_core    (wvalid_core),
    .rready_core    (rready_core),
    .bready_core    (bready_core),
    .in_ready       (in_ready),
    .res_valid      (res_valid),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_bready   (m_axi_bready)
  );

  // ===========================================================================
  // Control: APB side, handshake and core registers
  // ===========================================================================
  logic        request;
  logic [11:2] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        core_busy;
  logic        core_done;
  logic        reset_flag;
  logic        reset_ack;
  logic [31:0] response_rdata;
  logic        response_error;
  logic [2:0]  irq_status;
  logic        tuple_path_empty;

  assign tuple_path_empty = input_empty & ~hash_valid & queues_empty;

  hje_top_apb u_apb (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .reset_flag     (reset_flag),
    .reset_ack      (reset_ack),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .core_busy      (core_busy),
    .core_done      (core_done),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .irq_status     (irq_status)
  );

  hje_top_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request          (request),
    .request_addr     (request_addr),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .core_busy        (core_busy),
    .core_done        (core_done),
    .reset_flag       (reset_flag),
    .reset_ack        (reset_ack),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .enable           (enable),
    .spill_base       (spill_base),
    .region_log2      (region_log2),
    .status_part      (status_part),
    .status_state     (status_state),
    .status_epoch     (status_epoch),
    .any_busy         (any_busy),
    .tuple_path_empty (tuple_path_empty),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_part     (command_part),
    .command_done     (command_done),
    .command_result   (command_result),
    .streams_empty    (streams_empty),
    .fatal            (fatal),
    .overflow_valid   (overflow_valid),
    .overflow         (overflow),
    .axi_error        (axi_error),
    .accept_valid     (accept_valid),
    .accept_build     (accept_build),
    .accept_count     (accept_count),
    .result_taken     (res_valid_core & res_ready),
    .result_keep      (res_keep),
    .irq_status       (irq_status)
  );

  // ===========================================================================
  // Column strips, west to east
  // ===========================================================================
  hje_top_column #(
    .COLUMN (0)
  ) u_column0 (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .checks_on            (checks_on),
    .scan_en              (scan_en),
    .slice_rst_n          (slice_rst_n[0]),
    .send_valid           ({send_valid[4], send_valid[0]}),
    .send_tuple           ({send_tuple[4], send_tuple[0]}),
    .credit_return        ({credit_return[4], credit_return[0]}),
    .result_valid         ({result_valid[4], result_valid[0]}),
    .result_data          ({result_data[4], result_data[0]}),
    .result_credit        ({result_credit[4], result_credit[0]}),
    .read_new             ({read_new[4], read_new[0]}),
    .read_pop             ({read_pop[4], read_pop[0]}),
    .write_new            ({write_new[4], write_new[0]}),
    .write_pop            ({write_pop[4], write_pop[0]}),
    .pull                 ({pull[4], pull[0]}),
    .read_chain_valid_in  (read_chain_valid[1]),
    .read_chain_in        (read_chain[1]),
    .read_chain_valid     (read_chain_valid[0]),
    .read_chain           (read_chain[0]),
    .write_chain_valid_in (write_chain_valid[1]),
    .write_chain_in       (write_chain[1]),
    .write_chain_valid    (write_chain_valid[0]),
    .write_chain          (write_chain[0]),
    .beat_chain_valid_in  (beat_chain_valid[1]),
    .beat_chain_in        (beat_chain[1]),
    .beat_chain_valid     (beat_chain_valid[0]),
    .beat_chain           (beat_chain[0]),
    .read_valid           (read_valid),
    .read_id              (read_id),
    .read_beat            (read_beat),
    .response_valid       (response_valid),
    .response_id          (response_id),
    .response             (response),
    .command_valid        ({command_valid[4], command_valid[0]}),
    .command_op           (command_op),
    .command_part         (command_part),
    .command_done         ({command_done[4], command_done[0]}),
    .command_result       ({command_result[4], command_result[0]}),
    .region_log2          (region_log2),
    .event_valid          ({event_valid[4], event_valid[0]}),
    .event_data           ({event_data[4], event_data[0]}),
    .overflow_valid       ({overflow_valid[4], overflow_valid[0]}),
    .overflow             ({overflow[4], overflow[0]}),
    .streams_empty        ({streams_empty[4], streams_empty[0]}),
    .fatal                ({fatal[4], fatal[0]}),
    .tup_valid            ({tup_valid[4], tup_valid[0]}),
    .tup_build            ({tup_build[4], tup_build[0]}),
    .tup_data             ({tup_data[4], tup_data[0]}),
    .tup_part             ({tup_part[4], tup_part[0]}),
    .tup_bucket           ({tup_bucket[4], tup_bucket[0]}),
    .tup_epoch            ({tup_epoch[4], tup_epoch[0]}),
    .tup_credit           ({tup_credit[4], tup_credit[0]}),
    .mat_valid            ({mat_valid[4], mat_valid[0]}),
    .mat_data             ({mat_data[4], mat_data[0]}),
    .mat_credit           ({mat_credit[4], mat_credit[0]}),
    .rd_ar_valid          ({rd_ar_valid[4], rd_ar_valid[0]}),
    .rd_ar_stream         ({rd_ar_stream[4], rd_ar_stream[0]}),
    .rd_ar_slot           ({rd_ar_slot[4], rd_ar_slot[0]}),
    .rd_valid             ({rd_valid[4], rd_valid[0]}),
    .rd_data              (rd_data[0]),
    .rd_resp              (rd_resp[0]),
    .rd_last              (rd_last[0]),
    .wr_aw_valid          ({wr_aw_valid[4], wr_aw_valid[0]}),
    .wr_aw_stream         ({wr_aw_stream[4], wr_aw_stream[0]}),
    .wr_aw_slot           ({wr_aw_slot[4], wr_aw_slot[0]}),
    .wr_aw_row            ({wr_aw_row[4], wr_aw_row[0]}),
    .wr_aw_len            ({wr_aw_len[4], wr_aw_len[0]}),
    .wr_w_pull            ({wr_w_pull[4], wr_w_pull[0]}),
    .wr_w_valid           ({wr_w_valid[4], wr_w_valid[0]}),
    .wr_w_data            ({wr_w_data[4], wr_w_data[0]}),
    .wr_w_strb            ({wr_w_strb[4], wr_w_strb[0]}),
    .wr_w_last            ({wr_w_last[4], wr_w_last[0]}),
    .wr_b_valid           ({wr_b_valid[4], wr_b_valid[0]}),
    .wr_b_resp            (wr_b_resp[0]),
    .ctl_cmd_valid        ({ctl_cmd_valid[4], ctl_cmd_valid[0]}),
    .ctl_cmd_op           (ctl_cmd_op[0]),
    .ctl_cmd_part         (ctl_cmd_part[0]),
    .ctl_cmd_done         ({ctl_cmd_done[4], ctl_cmd_done[0]}),
    .ctl_cmd_result       ({ctl_cmd_result[4], ctl_cmd_result[0]}),
    .ctl_region_log2      (ctl_region_log2[0]),
    .ctl_evt_valid        ({ctl_evt_valid[4], ctl_evt_valid[0]}),
    .ctl_evt_part         ({ctl_evt_part[4], ctl_evt_part[0]}),
    .ctl_evt_state        ({ctl_evt_state[4], ctl_evt_state[0]}),
    .ctl_evt_epoch        ({ctl_evt_epoch[4], ctl_evt_epoch[0]}),
    .ctl_ovf_valid        ({ctl_ovf_valid[4], ctl_ovf_valid[0]}),
    .ctl_ovf_bucket       ({ctl_ovf_bucket[4], ctl_ovf_bucket[0]}),
    .ctl_ovf_parts        ({ctl_ovf_parts[4], ctl_ovf_parts[0]}),
    .ctl_ovf_mask         ({ctl_ovf_mask[4], ctl_ovf_mask[0]}),
    .ctl_streams_empty    ({ctl_streams_empty[4], ctl_streams_empty[0]}),
    .ctl_fatal            ({ctl_fatal[4], ctl_fatal[0]})
  );

  hje_top_column #(
    .COLUMN (1)
  ) u_column1 (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .checks_on            (checks_on),
    .scan_en              (scan_en),
    .slice_rst_n          (slice_rst_n[1]),
    .send_valid           ({send_valid[5], send_valid[1]}),
    .send_tuple           ({send_tuple[5], send_tuple[1]}),
    .credit_return        ({credit_return[5], credit_return[1]}),
    .result_valid         ({result_valid[5], result_valid[1]}),
    .result_data          ({result_data[5], result_data[1]}),
    .result_credit        ({result_credit[5], result_credit[1]}),
    .read_new             ({read_new[5], read_new[1]}),
    .read_pop             ({read_pop[5], read_pop[1]}),
    .write_new            ({write_new[5], write_new[1]}),
    .write_pop            ({write_pop[5], write_pop[1]}),
    .pull                 ({pull[5], pull[1]}),
    .read_chain_valid_in  (read_chain_valid[2]),
    .read_chain_in        (read_chain[2]),
    .read_chain_valid     (read_chain_valid[1]),
    .read_chain           (read_chain[1]),
    .write_chain_valid_in (write_chain_valid[2]),
    .write_chain_in       (write_chain[2]),
    .write_chain_valid    (write_chain_valid[1]),
    .write_chain          (write_chain[1]),
    .beat_chain_valid_in  (beat_chain_valid[2]),
    .beat_chain_in        (beat_chain[2]),
    .beat_chain_valid     (beat_chain_valid[1]),
    .beat_chain           (beat_chain[1]),
    .read_valid           (read_valid),
    .read_id              (read_id),
    .read_beat            (read_beat),
    .response_valid       (response_valid),
    .response_id          (response_id),
    .response             (response),
    .command_valid        ({command_valid[5], command_valid[1]}),
    .command_op           (command_op),
    .command_part         (command_part),
    .command_done         ({command_done[5], command_done[1]}),
    .command_result       ({command_result[5], command_result[1]}),
    .region_log2          (region_log2),
    .event_valid          ({event_valid[5], event_valid[1]}),
    .event_data           ({event_data[5], event_data[1]}),
    .overflow_valid       ({overflow_valid[5], overflow_valid[1]}),
    .overflow             ({overflow[5], overflow[1]}),
    .streams_empty        ({streams_empty[5], streams_empty[1]}),
    .fatal                ({fatal[5], fatal[1]}),
    .tup_valid            ({tup_valid[5], tup_valid[1]}),
    .tup_build            ({tup_build[5], tup_build[1]}),
    .tup_data             ({tup_data[5], tup_data[1]}),
    .tup_part             ({tup_part[5], tup_part[1]}),
    .tup_bucket           ({tup_bucket[5], tup_bucket[1]}),
    .tup_epoch            ({tup_epoch[5], tup_epoch[1]}),
    .tup_credit           ({tup_credit[5], tup_credit[1]}),
    .mat_valid            ({mat_valid[5], mat_valid[1]}),
    .mat_data             ({mat_data[5], mat_data[1]}),
    .mat_credit           ({mat_credit[5], mat_credit[1]}),
    .rd_ar_valid          ({rd_ar_valid[5], rd_ar_valid[1]}),
    .rd_ar_stream         ({rd_ar_stream[5], rd_ar_stream[1]}),
    .rd_ar_slot           ({rd_ar_slot[5], rd_ar_slot[1]}),
    .rd_valid             ({rd_valid[5], rd_valid[1]}),
    .rd_data              (rd_data[1]),
    .rd_resp              (rd_resp[1]),
    .rd_last              (rd_last[1]),
    .wr_aw_valid          ({wr_aw_valid[5], wr_aw_valid[1]}),
    .wr_aw_stream         ({wr_aw_stream[5], wr_aw_stream[1]}),
    .wr_aw_slot           ({wr_aw_slot[5], wr_aw_slot[1]}),
    .wr_aw_row            ({wr_aw_row[5], wr_aw_row[1]}),
    .wr_aw_len            ({wr_aw_len[5], wr_aw_len[1]}),
    .wr_w_pull            ({wr_w_pull[5], wr_w_pull[1]}),
    .wr_w_valid           ({wr_w_valid[5], wr_w_valid[1]}),
    .wr_w_data            ({wr_w_data[5], wr_w_data[1]}),
    .wr_w_strb            ({wr_w_strb[5], wr_w_strb[1]}),
    .wr_w_last            ({wr_w_last[5], wr_w_last[1]}),
    .wr_b_valid           ({wr_b_valid[5], wr_b_valid[1]}),
    .wr_b_resp            (wr_b_resp[1]),
    .ctl_cmd_valid        ({ctl_cmd_valid[5], ctl_cmd_valid[1]}),
    .ctl_cmd_op           (ctl_cmd_op[1]),
    .ctl_cmd_part         (ctl_cmd_part[1]),
    .ctl_cmd_done         ({ctl_cmd_done[5], ctl_cmd_done[1]}),
    .ctl_cmd_result       ({ctl_cmd_result[5], ctl_cmd_result[1]}),
    .ctl_region_log2      (ctl_region_log2[1]),
    .ctl_evt_valid        ({ctl_evt_valid[5], ctl_evt_valid[1]}),
    .ctl_evt_part         ({ctl_evt_part[5], ctl_evt_part[1]}),
    .ctl_evt_state        ({ctl_evt_state[5], ctl_evt_state[1]}),
    .ctl_evt_epoch        ({ctl_evt_epoch[5], ctl_evt_epoch[1]}),
    .ctl_ovf_valid        ({ctl_ovf_valid[5], ctl_ovf_valid[1]}),
    .ctl_ovf_bucket       ({ctl_ovf_bucket[5], ctl_ovf_bucket[1]}),
    .ctl_ovf_parts        ({ctl_ovf_parts[5], ctl_ovf_parts[1]}),
    .ctl_ovf_mask         ({ctl_ovf_mask[5], ctl_ovf_mask[1]}),
    .ctl_streams_empty    ({ctl_streams_empty[5], ctl_streams_empty[1]}),
    .ctl_fatal            ({ctl_fatal[5], ctl_fatal[1]})
  );

  hje_top_column #(
    .COLUMN (2)
  ) u_column2 (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .checks_on            (checks_on),
    .scan_en              (scan_en),
    .slice_rst_n          (slice_rst_n[2]),
    .send_valid           ({send_valid[6], send_valid[2]}),
    .send_tuple           ({send_tuple[6], send_tuple[2]}),
    .credit_return        ({credit_return[6], credit_return[2]}),
    .result_valid         ({result_valid[6], result_valid[2]}),
    .result_data          ({result_data[6], result_data[2]}),
    .result_credit        ({result_credit[6], result_credit[2]}),
    .read_new             ({read_new[6], read_new[2]}),
    .read_pop             ({read_pop[6], read_pop[2]}),
    .write_new            ({write_new[6], write_new[2]}),
    .write_pop            ({write_pop[6], write_pop[2]}),
    .pull                 ({pull[6], pull[2]}),
    .read_chain_valid_in  (read_chain_valid[3]),
    .read_chain_in        (read_chain[3]),
    .read_chain_valid     (read_chain_valid[2]),
    .read_chain           (read_chain[2]),
    .write_chain_valid_in (write_chain_valid[3]),
    .write_chain_in       (write_chain[3]),
    .write_chain_valid    (write_chain_valid[2]),
    .write_chain          (write_chain[2]),
    .beat_chain_valid_in  (beat_chain_valid[3]),
    .beat_chain_in        (beat_chain[3]),
    .beat_chain_valid     (beat_chain_valid[2]),
    .beat_chain           (beat_chain[2]),
    .read_valid           (read_valid),
    .read_id              (read_id),
    .read_beat            (read_beat),
    .response_valid       (response_valid),
    .response_id          (response_id),
    .response             (response),
    .command_valid        ({command_valid[6], command_valid[2]}),
    .command_op           (command_op),
    .command_part         (command_part),
    .command_done         ({command_done[6], command_done[2]}),
    .command_result       ({command_result[6], command_result[2]}),
    .region_log2          (region_log2),
    .event_valid          ({event_valid[6], event_valid[2]}),
    .event_data           ({event_data[6], event_data[2]}),
    .overflow_valid       ({overflow_valid[6], overflow_valid[2]}),
    .overflow             ({overflow[6], overflow[2]}),
    .streams_empty        ({streams_empty[6], streams_empty[2]}),
    .fatal                ({fatal[6], fatal[2]}),
    .tup_valid            ({tup_valid[6], tup_valid[2]}),
    .tup_build            ({tup_build[6], tup_build[2]}),
    .tup_data             ({tup_data[6], tup_data[2]}),
    .tup_part             ({tup_part[6], tup_part[2]}),
    .tup_bucket           ({tup_bucket[6], tup_bucket[2]}),
    .tup_epoch            ({tup_epoch[6], tup_epoch[2]}),
    .tup_credit           ({tup_credit[6], tup_credit[2]}),
    .mat_valid            ({mat_valid[6], mat_valid[2]}),
    .mat_data             ({mat_data[6], mat_data[2]}),
    .mat_credit           ({mat_credit[6], mat_credit[2]}),
    .rd_ar_valid          ({rd_ar_valid[6], rd_ar_valid[2]}),
    .rd_ar_stream         ({rd_ar_stream[6], rd_ar_stream[2]}),
    .rd_ar_slot           ({rd_ar_slot[6], rd_ar_slot[2]}),
    .rd_valid             ({rd_valid[6], rd_valid[2]}),
    .rd_data              (rd_data[2]),
    .rd_resp              (rd_resp[2]),
    .rd_last              (rd_last[2]),
    .wr_aw_valid          ({wr_aw_valid[6], wr_aw_valid[2]}),
    .wr_aw_stream         ({wr_aw_stream[6], wr_aw_stream[2]}),
    .wr_aw_slot           ({wr_aw_slot[6], wr_aw_slot[2]}),
    .wr_aw_row            ({wr_aw_row[6], wr_aw_row[2]}),
    .wr_aw_len            ({wr_aw_len[6], wr_aw_len[2]}),
    .wr_w_pull            ({wr_w_pull[6], wr_w_pull[2]}),
    .wr_w_valid           ({wr_w_valid[6], wr_w_valid[2]}),
    .wr_w_data            ({wr_w_data[6], wr_w_data[2]}),
    .wr_w_strb            ({wr_w_strb[6], wr_w_strb[2]}),
    .wr_w_last            ({wr_w_last[6], wr_w_last[2]}),
    .wr_b_valid           ({wr_b_valid[6], wr_b_valid[2]}),
    .wr_b_resp            (wr_b_resp[2]),
    .ctl_cmd_valid        ({ctl_cmd_valid[6], ctl_cmd_valid[2]}),
    .ctl_cmd_op           (ctl_cmd_op[2]),
    .ctl_cmd_part         (ctl_cmd_part[2]),
    .ctl_cmd_done         ({ctl_cmd_done[6], ctl_cmd_done[2]}),
    .ctl_cmd_result       ({ctl_cmd_result[6], ctl_cmd_result[2]}),
    .ctl_region_log2      (ctl_region_log2[2]),
    .ctl_evt_valid        ({ctl_evt_valid[6], ctl_evt_valid[2]}),
    .ctl_evt_part         ({ctl_evt_part[6], ctl_evt_part[2]}),
    .ctl_evt_state        ({ctl_evt_state[6], ctl_evt_state[2]}),
    .ctl_evt_epoch        ({ctl_evt_epoch[6], ctl_evt_epoch[2]}),
    .ctl_ovf_valid        ({ctl_ovf_valid[6], ctl_ovf_valid[2]}),
    .ctl_ovf_bucket       ({ctl_ovf_bucket[6], ctl_ovf_bucket[2]}),
    .ctl_ovf_parts        ({ctl_ovf_parts[6], ctl_ovf_parts[2]}),
    .ctl_ovf_mask         ({ctl_ovf_mask[6], ctl_ovf_mask[2]}),
    .ctl_streams_empty    ({ctl_streams_empty[6], ctl_streams_empty[2]}),
    .ctl_fatal            ({ctl_fatal[6], ctl_fatal[2]})
  );

  hje_top_column #(
    .COLUMN (3)
  ) u_column3 (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .checks_on            (checks_on),
    .scan_en              (scan_en),
    .slice_rst_n          (slice_rst_n[3]),
    .send_valid           ({send_valid[7], send_valid[3]}),
    .send_tuple           ({send_tuple[7], send_tuple[3]}),
    .credit_return        ({credit_return[7], credit_return[3]}),
    .result_valid         ({result_valid[7], result_valid[3]}),
    .result_data          ({result_data[7], result_data[3]}),
    .result_credit        ({result_credit[7], result_credit[3]}),
    .read_new             ({read_new[7], read_new[3]}),
    .read_pop             ({read_pop[7], read_pop[3]}),
    .write_new            ({write_new[7], write_new[3]}),
    .write_pop            ({write_pop[7], write_pop[3]}),
    .pull                 ({pull[7], pull[3]}),
    .read_chain_valid_in  (1'b0),
    .read_chain_in        ('0),
    .read_chain_valid     (read_chain_valid[3]),
    .read_chain           (read_chain[3]),
    .write_chain_valid_in (1'b0),
    .write_chain_in       ('0),
    .write_chain_valid    (write_chain_valid[3]),
    .write_chain          (write_chain[3]),
    .beat_chain_valid_in  (1'b0),
    .beat_chain_in        ('0),
    .beat_chain_valid     (beat_chain_valid[3]),
    .beat_chain           (beat_chain[3]),
    .read_valid           (read_valid),
    .read_id              (read_id),
    .read_beat            (read_beat),
    .response_valid       (response_valid),
    .response_id          (response_id),
    .response             (response),
    .command_valid        ({command_valid[7], command_valid[3]}),
    .command_op           (command_op),
    .command_part         (command_part),
    .command_done         ({command_done[7], command_done[3]}),
    .command_result       ({command_result[7], command_result[3]}),
    .region_log2          (region_log2),
    .event_valid          ({event_valid[7], event_valid[3]}),
    .event_data           ({event_data[7], event_data[3]}),
    .overflow_valid       ({overflow_valid[7], overflow_valid[3]}),
    .overflow             ({overflow[7], overflow[3]}),
    .streams_empty        ({streams_empty[7], streams_empty[3]}),
    .fatal                ({fatal[7], fatal[3]}),
    .tup_valid            ({tup_valid[7], tup_valid[3]}),
    .tup_build            ({tup_build[7], tup_build[3]}),
    .tup_data             ({tup_data[7], tup_data[3]}),
    .tup_part             ({tup_part[7], tup_part[3]}),
    .tup_bucket           ({tup_bucket[7], tup_bucket[3]}),
    .tup_epoch            ({tup_epoch[7], tup_epoch[3]}),
    .tup_credit           ({tup_credit[7], tup_credit[3]}),
    .mat_valid            ({mat_valid[7], mat_valid[3]}),
    .mat_data             ({mat_data[7], mat_data[3]}),
    .mat_credit           ({mat_credit[7], mat_credit[3]}),
    .rd_ar_valid          ({rd_ar_valid[7], rd_ar_valid[3]}),
    .rd_ar_stream         ({rd_ar_stream[7], rd_ar_stream[3]}),
    .rd_ar_slot           ({rd_ar_slot[7], rd_ar_slot[3]}),
    .rd_valid             ({rd_valid[7], rd_valid[3]}),
    .rd_data              (rd_data[3]),
    .rd_resp              (rd_resp[3]),
    .rd_last              (rd_last[3]),
    .wr_aw_valid          ({wr_aw_valid[7], wr_aw_valid[3]}),
    .wr_aw_stream         ({wr_aw_stream[7], wr_aw_stream[3]}),
    .wr_aw_slot           ({wr_aw_slot[7], wr_aw_slot[3]}),
    .wr_aw_row            ({wr_aw_row[7], wr_aw_row[3]}),
    .wr_aw_len            ({wr_aw_len[7], wr_aw_len[3]}),
    .wr_w_pull            ({wr_w_pull[7], wr_w_pull[3]}),
    .wr_w_valid           ({wr_w_valid[7], wr_w_valid[3]}),
    .wr_w_data            ({wr_w_data[7], wr_w_data[3]}),
    .wr_w_strb            ({wr_w_strb[7], wr_w_strb[3]}),
    .wr_w_last            ({wr_w_last[7], wr_w_last[3]}),
    .wr_b_valid           ({wr_b_valid[7], wr_b_valid[3]}),
    .wr_b_resp            (wr_b_resp[3]),
    .ctl_cmd_valid        ({ctl_cmd_valid[7], ctl_cmd_valid[3]}),
    .ctl_cmd_op           (ctl_cmd_op[3]),
    .ctl_cmd_part         (ctl_cmd_part[3]),
    .ctl_cmd_done         ({ctl_cmd_done[7], ctl_cmd_done[3]}),
    .ctl_cmd_result       ({ctl_cmd_result[7], ctl_cmd_result[3]}),
    .ctl_region_log2      (ctl_region_log2[3]),
    .ctl_evt_valid        ({ctl_evt_valid[7], ctl_evt_valid[3]}),
    .ctl_evt_part         ({ctl_evt_part[7], ctl_evt_part[3]}),
    .ctl_evt_state        ({ctl_evt_state[7], ctl_evt_state[3]}),
    .ctl_evt_epoch        ({ctl_evt_epoch[7], ctl_evt_epoch[3]}),
    .ctl_ovf_valid        ({ctl_ovf_valid[7], ctl_ovf_valid[3]}),
    .ctl_ovf_bucket       ({ctl_ovf_bucket[7], ctl_ovf_bucket[3]}),
    .ctl_ovf_parts        ({ctl_ovf_parts[7], ctl_ovf_parts[3]}),
    .ctl_ovf_mask         ({ctl_ovf_mask[7], ctl_ovf_mask[3]}),
    .ctl_streams_empty    ({ctl_streams_empty[7], ctl_streams_empty[3]}),
    .ctl_fatal            ({ctl_fatal[7], ctl_fatal[3]})
  );

  // ===========================================================================
  // Slices
  // ===========================================================================
  // The slice chains are stitched in the layout, so their scan inputs and the
  // top's scan outputs are tied here.
  // Column 0, south row
  hje_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          (slice_scan_out[0]),
    .tup_valid         (tup_valid[0]),
    .tup_build         (tup_build[0]),
    .tup_data          (tup_data[0]),
    .tup_part          (tup_part[0]),
    .tup_bucket        (tup_bucket[0]),
    .tup_epoch         (tup_epoch[0]),
    .tup_credit        (tup_credit[0]),
    .mat_valid         (mat_valid[0]),
    .mat_data          (mat_data[0]),
    .mat_credit        (mat_credit[0]),
    .rd_ar_valid       (rd_ar_valid[0]),
    .rd_ar_stream      (rd_ar_stream[0]),
    .rd_ar_slot        (rd_ar_slot[0]),
    .rd_valid          (rd_valid[0]),
    .rd_data           (rd_data[0]),
    .rd_resp           (rd_resp[0]),
    .rd_last           (rd_last[0]),
    .wr_aw_valid       (wr_aw_valid[0]),
    .wr_aw_stream      (wr_aw_stream[0]),
    .wr_aw_slot        (wr_aw_slot[0]),
    .wr_aw_row         (wr_aw_row[0]),
    .wr_aw_len         (wr_aw_len[0]),
    .wr_w_pull         (wr_w_pull[0]),
    .wr_w_valid        (wr_w_valid[0]),
    .wr_w_data         (wr_w_data[0]),
    .wr_w_strb         (wr_w_strb[0]),
    .wr_w_last         (wr_w_last[0]),
    .wr_b_valid        (wr_b_valid[0]),
    .wr_b_resp         (wr_b_resp[0]),
    .ctl_cmd_valid     (ctl_cmd_valid[0]),
    .ctl_cmd_op        (ctl_cmd_op[0]),
    .ctl_cmd_part      (ctl_cmd_part[0]),
    .ctl_cmd_done      (ctl_cmd_done[0]),
    .ctl_cmd_result    (ctl_cmd_result[0]),
    .ctl_region_log2   (ctl_region_log2[0]),
    .ctl_evt_valid     (ctl_evt_valid[0]),
    .ctl_evt_part      (ctl_evt_part[0]),
    .ctl_evt_state     (ctl_evt_state[0]),
    .ctl_evt_epoch     (ctl_evt_epoch[0]),
    .ctl_ovf_valid     (ctl_ovf_valid[0]),
    .ctl_ovf_bucket    (ctl_ovf_bucket[0]),
    .ctl_ovf_parts     (ctl_ovf_parts[0]),
    .ctl_ovf_mask      (ctl_ovf_mask[0]),
    .ctl_streams_empty (ctl_streams_empty[0]),
    .ctl_fatal         (ctl_fatal[0])
  );

  // Column 1, south row
  hje_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          (slice_scan_out[1]),
    .tup_valid         (tup_valid[1]),
    .tup_build         (tup_build[1]),
    .tup_data          (tup_data[1]),
    .tup_part          (tup_part[1]),
    .tup_bucket        (tup_bucket[1]),
    .tup_epoch         (tup_epoch[1]),
    .tup_credit        (tup_credit[1]),
    .mat_valid         (mat_valid[1]),
    .mat_data          (mat_data[1]),
    .mat_credit        (mat_credit[1]),
    .rd_ar_valid       (rd_ar_valid[1]),
    .rd_ar_stream      (rd_ar_stream[1]),
    .rd_ar_slot        (rd_ar_slot[1]),
    .rd_valid          (rd_valid[1]),
    .rd_data           (rd_data[1]),
    .rd_resp           (rd_resp[1]),
    .rd_last           (rd_last[1]),
    .wr_aw_valid       (wr_aw_valid[1]),
    .wr_aw_stream      (wr_aw_stream[1]),
    .wr_aw_slot        (wr_aw_slot[1]),
    .wr_aw_row         (wr_aw_row[1]),
    .wr_aw_len         (wr_aw_len[1]),
    .wr_w_pull         (wr_w_pull[1]),
    .wr_w_valid        (wr_w_valid[1]),
    .wr_w_data         (wr_w_data[1]),
    .wr_w_strb         (wr_w_strb[1]),
    .wr_w_last         (wr_w_last[1]),
    .wr_b_valid        (wr_b_valid[1]),
    .wr_b_resp         (wr_b_resp[1]),
    .ctl_cmd_valid     (ctl_cmd_valid[1]),
    .ctl_cmd_op        (ctl_cmd_op[1]),
    .ctl_cmd_part      (ctl_cmd_part[1]),
    .ctl_cmd_done      (ctl_cmd_done[1]),
    .ctl_cmd_result    (ctl_cmd_result[1]),
    .ctl_region_log2   (ctl_region_log2[1]),
    .ctl_evt_valid     (ctl_evt_valid[1]),
    .ctl_evt_part      (ctl_evt_part[1]),
    .ctl_evt_state     (ctl_evt_state[1]),
    .ctl_evt_epoch     (ctl_evt_epoch[1]),
    .ctl_ovf_valid     (ctl_ovf_valid[1]),
    .ctl_ovf_bucket    (ctl_ovf_bucket[1]),
    .ctl_ovf_parts     (ctl_ovf_parts[1]),
    .ctl_ovf_mask      (ctl_ovf_mask[1]),
    .ctl_streams_empty (ctl_streams_empty[1]),
    .ctl_fatal         (ctl_fatal[1])
  );

  // Column 2, south row
  hje_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          (slice_scan_out[2]),
    .tup_valid         (tup_valid[2]),
    .tup_build         (tup_build[2]),
    .tup_data          (tup_data[2]),
    .tup_part          (tup_part[2]),
    .tup_bucket        (tup_bucket[2]),
    .tup_epoch         (tup_epoch[2]),
    .tup_credit        (tup_credit[2]),
    .mat_valid         (mat_valid[2]),
    .mat_data          (mat_data[2]),
    .mat_credit        (mat_credit[2]),
    .rd_ar_valid       (rd_ar_valid[2]),
    .rd_ar_stream      (rd_ar_stream[2]),
    .rd_ar_slot        (rd_ar_slot[2]),
    .rd_valid          (rd_valid[2]),
    .rd_data           (rd_data[2]),
    .rd_resp           (rd_resp[2]),
    .rd_last           (rd_last[2]),
    .wr_aw_valid       (wr_aw_valid[2]),
    .wr_aw_stream      (wr_aw_stream[2]),
    .wr_aw_slot        (wr_aw_slot[2]),
    .wr_aw_row         (wr_aw_row[2]),
    .wr_aw_len         (wr_aw_len[2]),
    .wr_w_pull         (wr_w_pull[2]),
    .wr_w_valid        (wr_w_valid[2]),
    .wr_w_data         (wr_w_data[2]),
    .wr_w_strb         (wr_w_strb[2]),
    .wr_w_last         (wr_w_last[2]),
    .wr_b_valid        (wr_b_valid[2]),
    .wr_b_resp         (wr_b_resp[2]),
    .ctl_cmd_valid     (ctl_cmd_valid[2]),
    .ctl_cmd_op        (ctl_cmd_op[2]),
    .ctl_cmd_part      (ctl_cmd_part[2]),
    .ctl_cmd_done      (ctl_cmd_done[2]),
    .ctl_cmd_result    (ctl_cmd_result[2]),
    .ctl_region_log2   (ctl_region_log2[2]),
    .ctl_evt_valid     (ctl_evt_valid[2]),
    .ctl_evt_part      (ctl_evt_part[2]),
    .ctl_evt_state     (ctl_evt_state[2]),
    .ctl_evt_epoch     (ctl_evt_epoch[2]),
    .ctl_ovf_valid     (ctl_ovf_valid[2]),
    .ctl_ovf_bucket    (ctl_ovf_bucket[2]),
    .ctl_ovf_parts     (ctl_ovf_parts[2]),
    .ctl_ovf_mask      (ctl_ovf_mask[2]),
    .ctl_streams_empty (ctl_streams_empty[2]),
    .ctl_fatal         (ctl_fatal[2])
  );

  // Column 3, south row
  hje_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          (slice_scan_out[3]),
    .tup_valid         (tup_valid[3]),
    .tup_build         (tup_build[3]),
    .tup_data          (tup_data[3]),
    .tup_part          (tup_part[3]),
    .tup_bucket        (tup_bucket[3]),
    .tup_epoch         (tup_epoch[3]),
    .tup_credit        (tup_credit[3]),
    .mat_valid         (mat_valid[3]),
    .mat_data          (mat_data[3]),
    .mat_credit        (mat_credit[3]),
    .rd_ar_valid       (rd_ar_valid[3]),
    .rd_ar_stream      (rd_ar_stream[3]),
    .rd_ar_slot        (rd_ar_slot[3]),
    .rd_valid          (rd_valid[3]),
    .rd_data           (rd_data[3]),
    .rd_resp           (rd_resp[3]),
    .rd_last           (rd_last[3]),
    .wr_aw_valid       (wr_aw_valid[3]),
    .wr_aw_stream      (wr_aw_stream[3]),
    .wr_aw_slot        (wr_aw_slot[3]),
    .wr_aw_row         (wr_aw_row[3]),
    .wr_aw_len         (wr_aw_len[3]),
    .wr_w_pull         (wr_w_pull[3]),
    .wr_w_valid        (wr_w_valid[3]),
    .wr_w_data         (wr_w_data[3]),
    .wr_w_strb         (wr_w_strb[3]),
    .wr_w_last         (wr_w_last[3]),
    .wr_b_valid        (wr_b_valid[3]),
    .wr_b_resp         (wr_b_resp[3]),
    .ctl_cmd_valid     (ctl_cmd_valid[3]),
    .ctl_cmd_op        (ctl_cmd_op[3]),
    .ctl_cmd_part      (ctl_cmd_part[3]),
    .ctl_cmd_done      (ctl_cmd_done[3]),
    .ctl_cmd_result    (ctl_cmd_result[3]),
    .ctl_region_log2   (ctl_region_log2[3]),
    .ctl_evt_valid     (ctl_evt_valid[3]),
    .ctl_evt_part      (ctl_evt_part[3]),
    .ctl_evt_state     (ctl_evt_state[3]),
    .ctl_evt_epoch     (ctl_evt_epoch[3]),
    .ctl_ovf_valid     (ctl_ovf_valid[3]),
    .ctl_ovf_bucket    (ctl_ovf_bucket[3]),
    .ctl_ovf_parts     (ctl_ovf_parts[3]),
    .ctl_ovf_mask      (ctl_ovf_mask[3]),
    .ctl_streams_empty (ctl_streams_empty[3]),
    .ctl_fatal         (ctl_fatal[3])
  );

  // Column 0, north row
  hje_slice u_slice4 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          (slice_scan_out[4]),
    .tup_valid         (tup_valid[4]),
    .tup_build         (tup_build[4]),
    .tup_data          (tup_data[4]),
    .tup_part          (tup_part[4]),
    .tup_bucket        (tup_bucket[4]),
    .tup_epoch         (tup_epoch[4]),
    .tup_credit        (tup_credit[4]),
    .mat_valid         (mat_valid[4]),
    .mat_data          (mat_data[4]),
    .mat_credit        (mat_credit[4]),
    .rd_ar_valid       (rd_ar_valid[4]),
    .rd_ar_stream      (rd_ar_stream[4]),
    .rd_ar_slot        (rd_ar_slot[4]),
    .rd_valid          (rd_valid[4]),
    .rd_data           (rd_data[0]),
    .rd_resp           (rd_resp[0]),
    .rd_last           (rd_last[0]),
    .wr_aw_valid       (wr_aw_valid[4]),
    .wr_aw_stream      (wr_aw_stream[4]),
    .wr_aw_slot        (wr_aw_slot[4]),
    .wr_aw_row         (wr_aw_row[4]),
    .wr_aw_len         (wr_aw_len[4]),
    .wr_w_pull         (wr_w_pull[4]),
    .wr_w_valid        (wr_w_valid[4]),
    .wr_w_data         (wr_w_data[4]),
    .wr_w_strb         (wr_w_strb[4]),
    .wr_w_last         (wr_w_last[4]),
    .wr_b_valid        (wr_b_valid[4]),
    .wr_b_resp         (wr_b_resp[0]),
    .ctl_cmd_valid     (ctl_cmd_valid[4]),
    .ctl_cmd_op        (ctl_cmd_op[0]),
    .ctl_cmd_part      (ctl_cmd_part[0]),
    .ctl_cmd_done      (ctl_cmd_done[4]),
    .ctl_cmd_result    (ctl_cmd_result[4]),
    .ctl_region_log2   (ctl_region_log2[0]),
    .ctl_evt_valid     (ctl_evt_valid[4]),
    .ctl_evt_part      (ctl_evt_part[4]),
    .ctl_evt_state     (ctl_evt_state[4]),
    .ctl_evt_epoch     (ctl_evt_epoch[4]),
    .ctl_ovf_valid     (ctl_ovf_valid[4]),
    .ctl_ovf_bucket    (ctl_ovf_bucket[4]),
    .ctl_ovf_parts     (ctl_ovf_parts[4]),
    .ctl_ovf_mask      (ctl_ovf_mask[4]),
    .ctl_streams_empty (ctl_streams_empty[4]),
    .ctl_fatal         (ctl_fatal[4])
  );

  // Column 1, north row
  hje_slice u_slice5 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          (slice_scan_out[5]),
    .tup_valid         (tup_valid[5]),
    .tup_build         (tup_build[5]),
    .tup_data          (tup_data[5]),
    .tup_part          (tup_part[5]),
    .tup_bucket        (tup_bucket[5]),
    .tup_epoch         (tup_epoch[5]),
    .tup_credit        (tup_credit[5]),
    .mat_valid         (mat_valid[5]),
    .mat_data          (mat_data[5]),
    .mat_credit        (mat_credit[5]),
    .rd_ar_valid       (rd_ar_valid[5]),
    .rd_ar_stream      (rd_ar_stream[5]),
    .rd_ar_slot        (rd_ar_slot[5]),
    .rd_valid          (rd_valid[5]),
    .rd_data           (rd_data[1]),
    .rd_resp           (rd_resp[1]),
    .rd_last           (rd_last[1]),
    .wr_aw_valid       (wr_aw_valid[5]),
    .wr_aw_stream      (wr_aw_stream[5]),
    .wr_aw_slot        (wr_aw_slot[5]),
    .wr_aw_row         (wr_aw_row[5]),
    .wr_aw_len         (wr_aw_len[5]),
    .wr_w_pull         (wr_w_pull[5]),
    .wr_w_valid        (wr_w_valid[5]),
    .wr_w_data         (wr_w_data[5]),
    .wr_w_strb         (wr_w_strb[5]),
    .wr_w_last         (wr_w_last[5]),
    .wr_b_valid        (wr_b_valid[5]),
    .wr_b_resp         (wr_b_resp[1]),
    .ctl_cmd_valid     (ctl_cmd_valid[5]),
    .ctl_cmd_op        (ctl_cmd_op[1]),
    .ctl_cmd_part      (ctl_cmd_part[1]),
    .ctl_cmd_done      (ctl_cmd_done[5]),
    .ctl_cmd_result    (ctl_cmd_result[5]),
    .ctl_region_log2   (ctl_region_log2[1]),
    .ctl_evt_valid     (ctl_evt_valid[5]),
    .ctl_evt_part      (ctl_evt_part[5]),
    .ctl_evt_state     (ctl_evt_state[5]),
    .ctl_evt_epoch     (ctl_evt_epoch[5]),
    .ctl_ovf_valid     (ctl_ovf_valid[5]),
    .ctl_ovf_bucket    (ctl_ovf_bucket[5]),
    .ctl_ovf_parts     (ctl_ovf_parts[5]),
    .ctl_ovf_mask      (ctl_ovf_mask[5]),
    .ctl_streams_empty (ctl_streams_empty[5]),
    .ctl_fatal         (ctl_fatal[5])
  );

  // Column 2, north row
  hje_slice u_slice6 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          (slice_scan_out[6]),
    .tup_valid         (tup_valid[6]),
    .tup_build         (tup_build[6]),
    .tup_data          (tup_data[6]),
    .tup_part          (tup_part[6]),
    .tup_bucket        (tup_bucket[6]),
    .tup_epoch         (tup_epoch[6]),
    .tup_credit        (tup_credit[6]),
    .mat_valid         (mat_valid[6]),
    .mat_data          (mat_data[6]),
    .mat_credit        (mat_credit[6]),
    .rd_ar_valid       (rd_ar_valid[6]),
    .rd_ar_stream      (rd_ar_stream[6]),
    .rd_ar_slot        (rd_ar_slot[6]),
    .rd_valid          (rd_valid[6]),
    .rd_data           (rd_data[2]),
    .rd_resp           (rd_resp[2]),
    .rd_last           (rd_last[2]),
    .wr_aw_valid       (wr_aw_valid[6]),
    .wr_aw_stream      (wr_aw_stream[6]),
    .wr_aw_slot        (wr_aw_slot[6]),
    .wr_aw_row         (wr_aw_row[6]),
    .wr_aw_len         (wr_aw_len[6]),
    .wr_w_pull         (wr_w_pull[6]),
    .wr_w_valid        (wr_w_valid[6]),
    .wr_w_data         (wr_w_data[6]),
    .wr_w_strb         (wr_w_strb[6]),
    .wr_w_last         (wr_w_last[6]),
    .wr_b_valid        (wr_b_valid[6]),
    .wr_b_resp         (wr_b_resp[2]),
    .ctl_cmd_valid     (ctl_cmd_valid[6]),
    .ctl_cmd_op        (ctl_cmd_op[2]),
    .ctl_cmd_part      (ctl_cmd_part[2]),
    .ctl_cmd_done      (ctl_cmd_done[6]),
    .ctl_cmd_result    (ctl_cmd_result[6]),
    .ctl_region_log2   (ctl_region_log2[2]),
    .ctl_evt_valid     (ctl_evt_valid[6]),
    .ctl_evt_part      (ctl_evt_part[6]),
    .ctl_evt_state     (ctl_evt_state[6]),
    .ctl_evt_epoch     (ctl_evt_epoch[6]),
    .ctl_ovf_valid     (ctl_ovf_valid[6]),
    .ctl_ovf_bucket    (ctl_ovf_bucket[6]),
    .ctl_ovf_parts     (ctl_ovf_parts[6]),
    .ctl_ovf_mask      (ctl_ovf_mask[6]),
    .ctl_streams_empty (ctl_streams_empty[6]),
    .ctl_fatal         (ctl_fatal[6])
  );

  // Column 3, north row
  hje_slice u_slice7 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          (slice_scan_out[7]),
    .tup_valid         (tup_valid[7]),
    .tup_build         (tup_build[7]),
    .tup_data          (tup_data[7]),
    .tup_part          (tup_part[7]),
    .tup_bucket        (tup_bucket[7]),
    .tup_epoch         (tup_epoch[7]),
    .tup_credit        (tup_credit[7]),
    .mat_valid         (mat_valid[7]),
    .mat_data          (mat_data[7]),
    .mat_credit        (mat_credit[7]),
    .rd_ar_valid       (rd_ar_valid[7]),
    .rd_ar_stream      (rd_ar_stream[7]),
    .rd_ar_slot        (rd_ar_slot[7]),
    .rd_valid          (rd_valid[7]),
    .rd_data           (rd_data[3]),
    .rd_resp           (rd_resp[3]),
    .rd_last           (rd_last[3]),
    .wr_aw_valid       (wr_aw_valid[7]),
    .wr_aw_stream      (wr_aw_stream[7]),
    .wr_aw_slot        (wr_aw_slot[7]),
    .wr_aw_row         (wr_aw_row[7]),
    .wr_aw_len         (wr_aw_len[7]),
    .wr_w_pull         (wr_w_pull[7]),
    .wr_w_valid        (wr_w_valid[7]),
    .wr_w_data         (wr_w_data[7]),
    .wr_w_strb         (wr_w_strb[7]),
    .wr_w_last         (wr_w_last[7]),
    .wr_b_valid        (wr_b_valid[7]),
    .wr_b_resp         (wr_b_resp[3]),
    .ctl_cmd_valid     (ctl_cmd_valid[7]),
    .ctl_cmd_op        (ctl_cmd_op[3]),
    .ctl_cmd_part      (ctl_cmd_part[3]),
    .ctl_cmd_done      (ctl_cmd_done[7]),
    .ctl_cmd_result    (ctl_cmd_result[7]),
    .ctl_region_log2   (ctl_region_log2[3]),
    .ctl_evt_valid     (ctl_evt_valid[7]),
    .ctl_evt_part      (ctl_evt_part[7]),
    .ctl_evt_state     (ctl_evt_state[7]),
    .ctl_evt_epoch     (ctl_evt_epoch[7]),
    .ctl_ovf_valid     (ctl_ovf_valid[7]),
    .ctl_ovf_bucket    (ctl_ovf_bucket[7]),
    .ctl_ovf_parts     (ctl_ovf_parts[7]),
    .ctl_ovf_mask      (ctl_ovf_mask[7]),
    .ctl_streams_empty (ctl_streams_empty[7]),
    .ctl_fatal         (ctl_fatal[7])
  );

  assign scan_out = '0;

endmodule
