// ============================================================================
// hje_top_column.sv
// Strip under one column: two stations and the chains
// ============================================================================

// Index 0 of each pair is the south slice (COLUMN), index 1 the north slice
// (COLUMN + 4). The AR, AW and W chains run from east to west, one register
// per column, toward the AXI merge under the westmost column.
module hje_top_column
  import hje_pkg::*;
  import hje_top_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          checks_on,
  input  logic                          scan_en,
  output logic                          slice_rst_n,

  // ---------------------------------------------------------------------------
  // Strip side
  // ---------------------------------------------------------------------------
  input  logic [1:0]                    send_valid,
  input  tagged_tuple_t [1:0]           send_tuple,
  output logic [1:0]                    credit_return,

  output logic [1:0]                    result_valid,
  output logic [1:0][RESULT_W-1:0]      result_data,
  input  logic [1:0]                    result_credit,

  output logic [1:0]                    read_new,
  input  logic [1:0]                    read_pop,
  output logic [1:0]                    write_new,
  input  logic [1:0]                    write_pop,
  input  logic [1:0]                    pull,

  input  logic                          read_chain_valid_in,
  input  spill_request_t                read_chain_in,
  output logic                          read_chain_valid,
  output spill_request_t                read_chain,
  input  logic                          write_chain_valid_in,
  input  spill_request_t                write_chain_in,
  output logic                          write_chain_valid,
  output spill_request_t                write_chain,
  input  logic                          beat_chain_valid_in,
  input  write_beat_t                   beat_chain_in,
  output logic                          beat_chain_valid,
  output write_beat_t                   beat_chain,

  input  logic                          read_valid,
  input  logic [3:0]                    read_id,
  input  read_beat_t                    read_beat,
  input  logic                          response_valid,
  input  logic [3:0]                    response_id,
  input  logic [1:0]                    response,

  input  logic [1:0]                    command_valid,
  input  logic [1:0]                    command_op,
  input  logic [4:0]                    command_part,
  output logic [1:0]                    command_done,
  output logic [1:0][1:0]               command_result,
  input  logic [4:0]                    region_log2,
  output logic [1:0]                    event_valid,
  output residency_event_t [1:0]        event_data,
  output logic [1:0]                    overflow_valid,
  output overflow_report_t [1:0]        overflow,
  output logic [1:0]                    streams_empty,
  output logic [1:0]                    fatal,

  // ---------------------------------------------------------------------------
  // Slice side
  // ---------------------------------------------------------------------------
  output logic [1:0]                    tup_valid,
  output logic [1:0]                    tup_build,
  output logic [1:0][TUPLE_W-1:0]       tup_data,
  output logic [1:0][4:0]               tup_part,
  output logic [1:0][7:0]               tup_bucket,
  output logic [1:0][EPOCH_W-1:0]       tup_epoch,
  input  logic [1:0]                    tup_credit,

  input  logic [1:0]                    mat_valid,
  input  logic [1:0][RESULT_W-1:0]      mat_data,
  output logic [1:0]                    mat_credit,

  input  logic [1:0]                    rd_ar_valid,
  input  logic [1:0][5:0]               rd_ar_stream,
  input  logic [1:0][SLOT_IDX_W-1:0]    rd_ar_slot,
  output logic [1:0]                    rd_valid,
  output logic [AXI_DATA_W-1:0]         rd_data,
  output logic [1:0]                    rd_resp,
  output logic                          rd_last,

  input  logic [1:0]                    wr_aw_valid,
  input  logic [1:0][5:0]               wr_aw_stream,
  input  logic [1:0][SLOT_IDX_W-1:0]    wr_aw_slot,
  input  logic [1:0][4:0]               wr_aw_row,
  input  logic [1:0][4:0]               wr_aw_len,
  output logic [1:0]                    wr_w_pull,
  input  logic [1:0]                    wr_w_valid,
  input  logic [1:0][AXI_DATA_W-1:0]    wr_w_data,
  input  logic [1:0][AXI_DATA_W/8-1:0]  wr_w_strb,
  input  logic [1:0]                    wr_w_last,
  output logic [1:0]                    wr_b_valid,
  output logic [1:0]                    wr_b_resp,

  output logic [1:0]                    ctl_cmd_valid,
  output logic [1:0]                    ctl_cmd_op,
  output logic [4:0]                    ctl_cmd_part,
  input  logic [1:0]                    ctl_cmd_done,
  input  logic [1:0][1:0]               ctl_cmd_result,
  output logic [4:0]                    ctl_region_log2,
  input  logic [1:0]                    ctl_evt_valid,
  input  logic [1:0][4:0]               ctl_evt_part,
  input  logic [1:0][2:0]               ctl_evt_state,
  input  logic [1:0][EPOCH_W-1:0]       ctl_evt_epoch,
  input  logic [1:0]                    ctl_ovf_valid,
  input  logic [1:0][7:0]               ctl_ovf_bucket,
  input  logic [1:0][8*5-1:0]           ctl_ovf_parts,
  input  logic [1:0][7:0]               ctl_ovf_mask,
  input  logic [1:0]                    ctl_streams_empty,
  input  logic [1:0]                    ctl_fatal
);

  // ---------------------------------------------------------------------------
  // Reset toward both slices and this column's registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Stations
  // ---------------------------------------------------------------------------
  spill_request_t [1:0] read_head;
  spill_request_t [1:0] write_head;

  for (genvar row = 0; row < 2; row++) begin : g_station
    hje_top_station u_station (
      .clk               (clk),
      .rst_n             (slice_rst_n),
      .scan_en           (scan_en),
      .send_valid        (send_valid[row]),
      .send_tuple        (send_tuple[row]),
      .credit_return     (credit_return[row]),
      .tup_valid         (tup_valid[row]),
      .tup_build         (tup_build[row]),
      .tup_data          (tup_data[row]),
      .tup_part          (tup_part[row]),
      .tup_bucket        (tup_bucket[row]),
      .tup_epoch         (tup_epoch[row]),
      .tup_credit        (tup_credit[row]),
      .mat_valid         (mat_valid[row]),
      .mat_data          (mat_data[row]),
      .mat_credit        (mat_credit[row]),
      .result_valid      (result_valid[row]),
      .result_data       (result_data[row]),
      .result_credit     (result_credit[row]),
      .rd_ar_valid       (rd_ar_valid[row]),
      .rd_ar_stream      (rd_ar_stream[row]),
      .rd_ar_slot        (rd_ar_slot[row]),
      .read_new          (read_new[row]),
      .read_pop          (read_pop[row]),
      .read_head         (read_head[row]),
      .wr_aw_valid       (wr_aw_valid[row]),
      .wr_aw_stream      (wr_aw_stream[row]),
      .wr_aw_slot        (wr_aw_slot[row]),
      .wr_aw_row         (wr_aw_row[row]),
      .wr_aw_len         (wr_aw_len[row]),
      .write_new         (write_new[row]),
      .write_pop         (write_pop[row]),
      .write_head        (write_head[row]),
      .pull              (pull[row]),
      .wr_w_pull         (wr_w_pull[row]),
      .command_valid     (command_valid[row]),
      .ctl_cmd_valid     (ctl_cmd_valid[row]),
      .ctl_cmd_done      (ctl_cmd_done[row]),
      .ctl_cmd_result    (ctl_cmd_result[row]),
      .command_done      (command_done[row]),
      .command_result    (command_result[row]),
      .ctl_evt_valid     (ctl_evt_valid[row]),
      .ctl_evt_part      (ctl_evt_part[row]),
      .ctl_evt_state     (ctl_evt_state[row]),
      .ctl_evt_epoch     (ctl_evt_epoch[row]),
      .event_valid       (event_valid[row]),
      .event_data        (event_data[row]),
      .ctl_ovf_valid     (ctl_ovf_valid[row]),
      .ctl_ovf_bucket    (ctl_ovf_bucket[row]),
      .ctl_ovf_parts     (ctl_ovf_parts[row]),
      .ctl_ovf_mask      (ctl_ovf_mask[row]),
      .overflow_valid    (overflow_valid[row]),
      .overflow          (overflow[row]),
      .ctl_streams_empty (ctl_streams_empty[row]),
      .ctl_fatal         (ctl_fatal[row]),
      .streams_empty     (streams_empty[row]),
      .fatal             (fatal[row])
    );
  end

  // ---------------------------------------------------------------------------
  // Command fields and REGION_LOG2, shared by both slices
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    ctl_cmd_op      <= command_op;
    ctl_cmd_part    <= command_part;
    ctl_region_log2 <= region_log2;
  end

  // ---------------------------------------------------------------------------
  // R and B broadcasts, taken by ID
  // ---------------------------------------------------------------------------
  logic read_match;
  logic read_clk;
  logic response_match;

  assign read_match     = read_valid & ~read_id[3] & (read_id[1:0] == 2'(COLUMN));
  assign response_match = response_valid & ~response_id[3] & (response_id[1:0] == 2'(COLUMN));

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      rd_valid   <= 2'b00;
      wr_b_valid <= 2'b00;
    end else begin
      rd_valid   <= {read_match & read_id[2], read_match & ~read_id[2]};
      wr_b_valid <= {response_match & response_id[2], response_match & ~response_id[2]};
    end
  end

  hje_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_match),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= read_beat.data;
    rd_resp <= read_beat.resp;
    rd_last <= read_beat.last;
  end

  always_ff @(posedge clk) begin
    if (response_match) begin
      wr_b_resp <= response;
    end
  end

  // ---------------------------------------------------------------------------
  // AR and AW chains
  // ---------------------------------------------------------------------------
  // The merge delays each grant so that every granted request reaches the
  // register of column 0 exactly GRANT_DELAY edges after its grant. A column
  // therefore never inserts a request into a slot that is already taken.
  logic read_chain_clk;
  logic write_chain_clk;
  logic read_chain_load;
  logic write_chain_load;

  assign read_chain_load  = read_pop[0] | read_pop[1] | read_chain_valid_in;
  assign write_chain_load = write_pop[0] | write_pop[1] | write_chain_valid_in;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      read_chain_valid  <= 1'b0;
      write_chain_valid <= 1'b0;
    end else begin
      read_chain_valid  <= read_chain_load;
      write_chain_valid <= write_chain_load;
    end
  end

  hje_clock_gate u_read_chain_gate (
    .clk     (clk),
    .enable  (read_chain_load),
    .test_en (scan_en),
    .gclk    (read_chain_clk)
  );

  hje_clock_gate u_write_chain_gate (
    .clk     (clk),
    .enable  (write_chain_load),
    .test_en (scan_en),
    .gclk    (write_chain_clk)
  );

  always_ff @(posedge read_chain_clk) begin
    if (read_pop[0]) begin
      read_chain <= read_head[0];
    end else if (read_pop[1]) begin
      read_chain <= read_head[1];
    end else begin
      read_chain <= read_chain_in;
    end
  end

  always_ff @(posedge write_chain_clk) begin
    if (write_pop[0]) begin
      write_chain <= write_head[0];
    end else if (write_pop[1]) begin
      write_chain <= write_head[1];
    end else begin
      write_chain <= write_chain_in;
    end
  end

  // ---------------------------------------------------------------------------
  // W chain
  // ---------------------------------------------------------------------------
  // The slice answers a pull exactly W_PULL_LAT edges after its input register
  // takes it, so a copy of the pulls delayed here says when each beat
  // arrives. That copy, not the late wr_w_valid, selects and gates the chain
  // register. Stage 0 is the twin of the slice's pull input register. The pull
  // schedule of the merge keeps beats of different columns apart, so at most
  // one of the three inputs is valid in a cycle.
  logic [1:0][W_PULL_LAT:0] pull_delay;
  logic [1:0]               beat_due;
  logic                     beat_chain_clk;
  logic                     beat_chain_load;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      pull_delay <= '0;
    end else begin
      for (int row = 0; row < 2; row++) begin
        pull_delay[row] <= {pull_delay[row][W_PULL_LAT-1:0], wr_w_pull[row]};
      end
    end
  end

  assign beat_due[0]     = pull_delay[0][W_PULL_LAT];
  assign beat_due[1]     = pull_delay[1][W_PULL_LAT];
  assign beat_chain_load = beat_due[0] | beat_due[1] | beat_chain_valid_in;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      beat_chain_valid <= 1'b0;
    end else begin
      beat_chain_valid <= beat_chain_load;
    end
  end

  hje_clock_gate u_beat_chain_gate (
    .clk     (clk),
    .enable  (beat_chain_load),
    .test_en (scan_en),
    .gclk    (beat_chain_clk)
  );

  always_ff @(posedge beat_chain_clk) begin
    if (beat_due[0]) begin
      beat_chain.data   <= wr_w_data[0];
      beat_chain.halves <= {&wr_w_strb[0][31:16], &wr_w_strb[0][15:0]};
      beat_chain.last   <= wr_w_last[0];
    end else if (beat_due[1]) begin
      beat_chain.data   <= wr_w_data[1];
      beat_chain.halves <= {&wr_w_strb[1][31:16], &wr_w_strb[1][15:0]};
      beat_chain.last   <= wr_w_last[1];
    end else begin
      beat_chain <= beat_chain_in;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && slice_rst_n) begin
      assert (wr_w_valid == beat_due)
        else $error("W beat outside the pull latency");
    end
  end

endmodule
