// ============================================================================
// hje_top_station.sv
// Strip registers of one slice link
// ============================================================================

// Every register here is the top end of a slice link. The slice registers
// the other end, so each direction takes two edges. A slice output reaches
// only the D pins of these registers and never a clock-gate enable, because
// it arrives late in the cycle after crossing the slice row.
module hje_top_station
  import hje_pkg::*;
  import hje_top_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Tuples
  input  logic                     send_valid,
  input  tagged_tuple_t            send_tuple,
  output logic                     credit_return,
  output logic                     tup_valid,
  output logic                     tup_build,
  output logic [TUPLE_W-1:0]       tup_data,
  output logic [4:0]               tup_part,
  output logic [7:0]               tup_bucket,
  output logic [EPOCH_W-1:0]       tup_epoch,
  input  logic                     tup_credit,

  // Results
  input  logic                     mat_valid,
  input  logic [RESULT_W-1:0]      mat_data,
  output logic                     mat_credit,
  output logic                     result_valid,
  output logic [RESULT_W-1:0]      result_data,
  input  logic                     result_credit,

  // Spill requests and write pulls
  input  logic                     rd_ar_valid,
  input  logic [5:0]               rd_ar_stream,
  input  logic [SLOT_IDX_W-1:0]    rd_ar_slot,
  output logic                     read_new,
  input  logic                     read_pop,
  output spill_request_t           read_head,
  input  logic                     wr_aw_valid,
  input  logic [5:0]               wr_aw_stream,
  input  logic [SLOT_IDX_W-1:0]    wr_aw_slot,
  input  logic [4:0]               wr_aw_row,
  input  logic [4:0]               wr_aw_len,
  output logic                     write_new,
  input  logic                     write_pop,
  output spill_request_t           write_head,
  input  logic                     pull,
  output logic                     wr_w_pull,

  // Commands, events and status
  input  logic                     command_valid,
  output logic                     ctl_cmd_valid,
  input  logic                     ctl_cmd_done,
  input  logic [1:0]               ctl_cmd_result,
  output logic                     command_done,
  output logic [1:0]               command_result,
  input  logic                     ctl_evt_valid,
  input  logic [4:0]               ctl_evt_part,
  input  logic [2:0]               ctl_evt_state,
  input  logic [EPOCH_W-1:0]       ctl_evt_epoch,
  output logic                     event_valid,
  output residency_event_t         event_data,
  input  logic                     ctl_ovf_valid,
  input  logic [7:0]               ctl_ovf_bucket,
  input  logic [8*5-1:0]           ctl_ovf_parts,
  input  logic [7:0]               ctl_ovf_mask,
  output logic                     overflow_valid,
  output overflow_report_t         overflow,
  input  logic                     ctl_streams_empty,
  input  logic                     ctl_fatal,
  output logic                     streams_empty,
  output logic                     fatal
);

  logic tuple_clk;

  // ---------------------------------------------------------------------------
  // Handshake and status registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tup_valid      <= 1'b0;
      credit_return  <= 1'b0;
      result_valid   <= 1'b0;
      mat_credit     <= 1'b0;
      read_new       <= 1'b0;
      write_new      <= 1'b0;
      wr_w_pull      <= 1'b0;
      ctl_cmd_valid  <= 1'b0;
      command_done   <= 1'b0;
      command_result <= CMD_ACCEPTED;
      event_valid    <= 1'b0;
      overflow_valid <= 1'b0;
      streams_empty  <= 1'b1;
      fatal          <= 1'b0;
    end else begin
      tup_valid      <= send_valid;
      credit_return  <= tup_credit;
      result_valid   <= mat_valid;
      mat_credit     <= result_credit;
      read_new       <= rd_ar_valid;
      write_new      <= wr_aw_valid;
      wr_w_pull      <= pull;
      ctl_cmd_valid  <= command_valid;
      command_done   <= ctl_cmd_done;
      command_result <= ctl_cmd_result;
      event_valid    <= ctl_evt_valid;
      overflow_valid <= ctl_ovf_valid;
      streams_empty  <= ctl_streams_empty;
      fatal          <= ctl_fatal;
    end
  end

  always_ff @(posedge clk) begin
    event_data.part  <= ctl_evt_part;
    event_data.state <= ctl_evt_state;
    event_data.epoch <= ctl_evt_epoch;
  end

  // ---------------------------------------------------------------------------
  // Tuple toward the slice (edge 4)
  // ---------------------------------------------------------------------------
  hje_clock_gate u_tuple_gate (
    .clk     (clk),
    .enable  (send_valid),
    .test_en (scan_en),
    .gclk    (tuple_clk)
  );

  always_ff @(posedge tuple_clk) begin
    tup_build  <= send_tuple.build;
    tup_data   <= send_tuple.data;
    tup_part   <= send_tuple.part;
    tup_bucket <= send_tuple.bucket;
    tup_epoch  <= send_tuple.epoch;
  end

  // ---------------------------------------------------------------------------
  // Result from the slice (edge 10)
  // ---------------------------------------------------------------------------
  // Loaded in every cycle. A gate on a registered mat_valid would open a
  // cycle after the result, and the result is read only with result_valid.
  always_ff @(posedge clk) begin
    result_data <= mat_data;
  end

  // ---------------------------------------------------------------------------
  // Spill requests
  // ---------------------------------------------------------------------------
  spill_request_t read_request;
  spill_request_t write_request;

  assign read_request.stream  = rd_ar_stream;
  assign read_request.slot    = rd_ar_slot;
  assign read_request.row     = 5'd0;
  assign read_request.len     = 5'd31;
  assign write_request.stream = wr_aw_stream;
  assign write_request.slot   = wr_aw_slot;
  assign write_request.row    = wr_aw_row;
  assign write_request.len    = wr_aw_len;

  hje_top_request_queue #(
    .DEPTH (READ_QUEUE)
  ) u_read_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (rd_ar_valid),
    .write_request (read_request),
    .pop           (read_pop),
    .head          (read_head)
  );

  hje_top_request_queue #(
    .DEPTH (WRITE_QUEUE)
  ) u_write_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (wr_aw_valid),
    .write_request (write_request),
    .pop           (write_pop),
    .head          (write_head)
  );

  // ---------------------------------------------------------------------------
  // Reload overflow report, read only with overflow_valid
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    overflow.bucket <= ctl_ovf_bucket;
    overflow.parts  <= ctl_ovf_parts;
    overflow.mask   <= ctl_ovf_mask;
  end

endmodule
