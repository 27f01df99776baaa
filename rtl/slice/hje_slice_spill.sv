// ============================================================================
// hje_slice_spill.sv
// Spill pages, stream table, AXI share, reload and replay
// ============================================================================

module hje_slice_spill
  import hje_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [4:0]                region_log2,

  // Appends from the pipeline
  input  logic                      app_valid,
  input  logic [5:0]                app_stream,
  input  logic [TUPLE_W-1:0]        app_data,
  output logic                      app_ready,

  // Build stream truncation
  input  logic                      trunc_valid,
  input  logic [4:0]                trunc_part,

  // Reload
  input  logic                      reload_valid,
  input  logic [4:0]                reload_part,
  input  logic                      reload_abort,
  input  logic                      reload_abort_keep,
  output logic                      reload_end,
  output logic                      reload_error,
  output logic [4:0]                reload_end_part,

  // Reload passes
  input  logic                      pass_replay,
  input  logic                      pass_final,
  input  logic                      pass_start,
  input  logic                      pass_over,
  output logic                      pass_replay_end,

  // Injection into the pipeline
  output logic                      inj_valid,
  output logic                      inj_build,
  output logic                      inj_pass,
  output logic                      inj_first,
  output logic [4:0]                inj_part,
  output logic [TUPLE_W-1:0]        inj_data,
  input  logic                      inj_take,
  input  logic [LOCAL_PARTS-1:0]    resident,

  // Clear and status
  input  logic                      clear_valid,
  output logic                      clear_done,
  output logic                      streams_empty,
  output logic                      fatal,

  // AXI read share
  output logic                      rd_ar_valid,
  output logic [5:0]                rd_ar_stream,
  output logic [SLOT_IDX_W-1:0]     rd_ar_slot,
  input  logic                      rd_valid,
  input  logic [AXI_DATA_W-1:0]     rd_data,
  input  logic [1:0]                rd_resp,
  input  logic                      rd_last,

  // AXI write share
  output logic                      wr_aw_valid,
  output logic [5:0]                wr_aw_stream,
  output logic [SLOT_IDX_W-1:0]     wr_aw_slot,
  output logic [4:0]                wr_aw_row,
  output logic [4:0]                wr_aw_len,
  input  logic                      wr_w_pull,
  output logic                      wr_w_valid,
  output logic [AXI_DATA_W-1:0]     wr_w_data,
  output logic [AXI_DATA_W/8-1:0]   wr_w_strb,
  output logic                      wr_w_last,
  input  logic                      wr_b_valid,
  input  logic [1:0]                wr_b_resp
);

  // ---------------------------------------------------------------------------
  // Configuration and clear
  // ---------------------------------------------------------------------------
  logic [4:0]  region_q;
  logic [15:0] slot_mask;
  logic        clearing;
  logic        clear_finish;

  always_ff @(posedge clk) begin
    region_q <= region_log2;
  end

  // Slot index bits that REGION_LOG2 leaves inside a region
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_mask[i] = region_q > 5'(i + 10);
    end
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  logic [5:0]             port_stream;
  logic                   port_fetch;
  logic [22:0]            tail_read_value;
  logic                   tail_write;
  logic [5:0]             tail_write_stream;
  logic [22:0]            tail_write_value;
  logic                   trunc_apply;
  logic [4:0]             trunc_apply_part;
  logic                   tail_pending;
  logic [4:0]             head_read_part;
  logic [22:0]            head_read_value;
  logic                   head_write;
  logic [4:0]             head_write_part;
  logic [22:0]            head_write_value;
  logic                   finish_valid;
  logic [4:0]             finish_part;
  logic [STREAMS-1:0]     stream_nonempty;
  logic                   limit_write;
  logic [4:0]             limit_write_part;
  logic [22:0]            limit_write_value;
  logic                   limit_busy;
  logic [4:0]             limit_read_part;
  logic [22:0]            limit_read_value;

  logic                   fetch_active;
  logic                   fetch_flush;
  logic [5:0]             fetch_stream;
  logic [16:0]            fetch_slot;
  logic                   fetch_open_in_slot;
  logic                   fetch_owned;
  logic                   fetch_writing;
  logic                   fetch_queued;
  logic                   bank1_clear;
  logic [LOCAL_PARTS-1:0] probe_paged;
  logic                   inject_read;
  logic [5:0]             inject_address;
  logic                   inject_grant;
  logic                   bank1_taken;

  logic [3:0]             page_ready;
  logic [5:0]             page_stream [4];
  logic [15:0]            page_slot [4];
  logic [5:0]             page_first [4];
  logic [5:0]             page_last [4];
  logic                   aw_send;
  logic [1:0]             aw_page;
  logic                   w_read;
  logic [1:0]             w_read_page;
  logic [4:0]             w_read_row;
  logic                   w_read_last;
  logic                   r_write;
  logic                   r_write_buffer;
  logic [4:0]             r_write_row;
  logic [AXI_DATA_W-1:0]  r_write_data;
  logic [AXI_DATA_W-1:0]  bank_rdata [2];
  logic                   pages_idle;

  logic                   ar_request;
  logic [SLOT_IDX_W-1:0]  ar_slot;
  logic                   ar_buffer;
  logic                   r_done;
  logic                   r_done_buffer;
  logic                   r_done_error;
  logic                   fetch_responses_due;
  logic                   writes_idle;

  hje_slice_spill_streams u_streams (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tail_write        (tail_write),
    .tail_write_stream (tail_write_stream),
    .tail_write_value  (tail_write_value),
    .trunc_valid       (trunc_apply),
    .trunc_part        (trunc_apply_part),
    .finish_valid      (finish_valid),
    .finish_part       (finish_part),
    .clear_all         (clear_finish),
    .head_write        (head_write),
    .head_write_part   (head_write_part),
    .head_write_value  (head_write_value),
    .limit_write       (limit_write),
    .limit_write_part  (limit_write_part),
    .limit_write_value (limit_write_value),
    .tail_read_stream  (port_stream),
    .tail_read_value   (tail_read_value),
    .head_read_part    (head_read_part),
    .head_read_value   (head_read_value),
    .limit_read_part   (limit_read_part),
    .limit_read_value  (limit_read_value),
    .stream_nonempty   (stream_nonempty)
  );

  hje_slice_spill_pages u_pages (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_mask          (slot_mask),
    .clearing           (clearing),
    .app_valid          (app_valid),
    .app_stream         (app_stream),
    .app_data           (app_data),
    .app_ready          (app_ready),
    .trunc_valid        (trunc_valid),
    .trunc_part         (trunc_part),
    .limit_start        (reload_valid),
    .limit_part         (reload_part),
    .limit_write        (limit_write),
    .limit_write_part   (limit_write_part),
    .limit_write_value  (limit_write_value),
    .limit_busy         (limit_busy),
    .port_stream        (port_stream),
    .port_fetch         (port_fetch),
    .tail_read_value    (tail_read_value),
    .tail_write         (tail_write),
    .tail_write_stream  (tail_write_stream),
    .tail_write_value   (tail_write_value),
    .tail_pending       (tail_pending),
    .trunc_apply        (trunc_apply),
    .trunc_apply_part   (trunc_apply_part),
    .fetch_active       (fetch_active),
    .fetch_flush        (fetch_flush),
    .fetch_stream       (fetch_stream),
    .fetch_slot         (fetch_slot),
    .fetch_open_in_slot (fetch_open_in_slot),
    .fetch_owned        (fetch_owned),
    .fetch_writing      (fetch_writing),
    .fetch_queued       (fetch_queued),
    .bank1_clear        (bank1_clear),
    .probe_paged        (probe_paged),
    .inject_read        (inject_read),
    .inject_address     (inject_address),
    .inject_grant       (inject_grant),
    .bank1_taken        (bank1_taken),
    .page_ready         (page_ready),
    .page_stream        (page_stream),
    .page_slot          (page_slot),
    .page_first         (page_first),
    .page_last          (page_last),
    .aw_send           (aw_send),
    .aw_page            (aw_page),
    .w_read             (w_read),
    .w_read_page        (w_read_page),
    .w_read_row         (w_read_row),
    .w_read_last        (w_read_last),
    .r_write            (r_write),
    .r_write_buffer     (r_write_buffer),
    .r_write_row        (r_write_row),
    .r_write_data       (r_write_data),
    .bank_rdata         (bank_rdata),
    .pages_idle         (pages_idle),
    .fatal              (fatal)
  );

  hje_slice_spill_axi u_axi (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rd_ar_valid         (rd_ar_valid),
    .rd_ar_stream        (rd_ar_stream),
    .rd_ar_slot          (rd_ar_slot),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .rd_resp             (rd_resp),
    .rd_last             (rd_last),
    .wr_aw_valid         (wr_aw_valid),
    .wr_aw_stream        (wr_aw_stream),
    .wr_aw_slot          (wr_aw_slot),
    .wr_aw_row           (wr_aw_row),
    .wr_aw_len           (wr_aw_len),
    .wr_w_pull           (wr_w_pull),
    .wr_w_valid          (wr_w_valid),
    .wr_w_data           (wr_w_data),
    .wr_w_strb           (wr_w_strb),
    .wr_w_last           (wr_w_last),
    .wr_b_valid          (wr_b_valid),
    .wr_b_resp           (wr_b_resp),
    .page_ready          (page_ready),
    .page_stream         (page_stream),
    .page_slot           (page_slot),
    .page_first          (page_first),
    .page_last           (page_last),
    .aw_send            (aw_send),
    .aw_page             (aw_page),
    .w_read              (w_read),
    .w_read_page         (w_read_page),
    .w_read_row          (w_read_row),
    .w_read_last         (w_read_last),
    .bank_rdata          (bank_rdata),
    .r_write             (r_write),
    .r_write_buffer      (r_write_buffer),
    .r_write_row         (r_write_row),
    .r_write_data        (r_write_data),
    .ar_request          (ar_request),
    .ar_stream           (fetch_stream),
    .ar_slot             (ar_slot),
    .ar_buffer           (ar_buffer),
    .r_done              (r_done),
    .r_done_buffer       (r_done_buffer),
    .r_done_error        (r_done_error),
    .fetch_stream        (fetch_stream),
    .fetch_slot          (fetch_slot),
    .fetch_responses_due (fetch_responses_due),
    .writes_idle         (writes_idle)
  );

  hje_slice_spill_fetch u_fetch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .clearing            (clearing),
    .reload_valid        (reload_valid),
    .reload_part         (reload_part),
    .reload_abort        (reload_abort),
    .reload_abort_keep   (reload_abort_keep),
    .trunc_valid         (trunc_valid),
    .trunc_part          (trunc_part),
    .reload_end          (reload_end),
    .reload_error        (reload_error),
    .reload_end_part     (reload_end_part),
    .pass_replay         (pass_replay),
    .pass_final          (pass_final),
    .pass_start          (pass_start),
    .pass_over           (pass_over),
    .pass_replay_end     (pass_replay_end),
    .limit_read_part     (limit_read_part),
    .limit_read_value    (limit_read_value),
    .limit_busy          (limit_busy),
    .inj_valid           (inj_valid),
    .inj_build           (inj_build),
    .inj_pass            (inj_pass),
    .inj_first           (inj_first),
    .inj_part            (inj_part),
    .inj_data            (inj_data),
    .inj_take            (inj_take),
    .resident            (resident),
    .stream_nonempty     (stream_nonempty),
    .probe_paged         (probe_paged),
    .tail_port_fetch     (port_fetch),
    .tail_pending        (tail_pending),
    .tail_read_value     (tail_read_value),
    .head_read_part      (head_read_part),
    .head_read_value     (head_read_value),
    .head_write          (head_write),
    .head_write_part     (head_write_part),
    .head_write_value    (head_write_value),
    .finish_valid        (finish_valid),
    .finish_part         (finish_part),
    .fetch_active        (fetch_active),
    .fetch_flush         (fetch_flush),
    .fetch_stream        (fetch_stream),
    .fetch_slot          (fetch_slot),
    .fetch_open_in_slot  (fetch_open_in_slot),
    .fetch_owned         (fetch_owned),
    .fetch_writing       (fetch_writing),
    .fetch_queued        (fetch_queued),
    .bank1_clear         (bank1_clear),
    .inject_read         (inject_read),
    .inject_address      (inject_address),
    .inject_grant        (inject_grant),
    .bank1_taken         (bank1_taken),
    .bank1_rdata         (bank_rdata[1]),
    .ar_request          (ar_request),
    .ar_slot             (ar_slot),
    .ar_buffer           (ar_buffer),
    .r_done              (r_done),
    .r_done_buffer       (r_done_buffer),
    .r_done_error        (r_done_error),
    .fetch_responses_due (fetch_responses_due)
  );

  // ---------------------------------------------------------------------------
  // Clear: wait for every AXI transaction, then empty every stream
  // ---------------------------------------------------------------------------
  assign clear_finish = clearing && !fetch_active && pages_idle && writes_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clearing   <= (clearing || clear_valid) && !clear_finish;
      clear_done <= clear_finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  // The build stream of a resident partition is held in the table, so it
  // counts as empty until the next eviction truncates it.
  logic [LOCAL_PARTS-1:0] part_has_data;

  always_comb begin
    for (int p = 0; p < LOCAL_PARTS; p++) begin
      part_has_data[p] = stream_nonempty[2 * p + 1] || (stream_nonempty[2 * p] && !resident[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streams_empty <= 1'b1;
    end else begin
      streams_empty <= !(|part_has_data) && pages_idle && writes_idle;
    end
  end

endmodule
