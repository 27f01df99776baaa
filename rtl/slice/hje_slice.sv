// ============================================================================
// hje_slice.sv
// Hash-table slice: table, residency, spill and replay
// ============================================================================

module hje_slice
  import hje_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,

  // Tagged tuple in
  input  logic                      tup_valid,
  input  logic                      tup_build,
  input  logic [TUPLE_W-1:0]        tup_data,
  input  logic [4:0]                tup_part,
  input  logic [7:0]                tup_bucket,
  input  logic [EPOCH_W-1:0]        tup_epoch,
  output logic                      tup_credit,

  // Match out
  output logic                      mat_valid,
  output logic [RESULT_W-1:0]       mat_data,
  input  logic                      mat_credit,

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
  input  logic [1:0]                wr_b_resp,

  // Commands, configuration, events and status
  input  logic                      ctl_cmd_valid,
  input  logic [1:0]                ctl_cmd_op,
  input  logic [4:0]                ctl_cmd_part,
  output logic                      ctl_cmd_done,
  output logic [1:0]                ctl_cmd_result,
  input  logic [4:0]                ctl_region_log2,
  output logic                      ctl_evt_valid,
  output logic [4:0]                ctl_evt_part,
  output logic [2:0]                ctl_evt_state,
  output logic [EPOCH_W-1:0]        ctl_evt_epoch,
  output logic                      ctl_ovf_valid,
  output logic [7:0]                ctl_ovf_bucket,
  output logic [8*5-1:0]            ctl_ovf_parts,
  output logic [7:0]                ctl_ovf_mask,
  output logic                      ctl_streams_empty,
  output logic                      ctl_fatal
);

  // ==========================================================================
  // Internal signals
  // ==========================================================================
  // Reset
  logic                                reset_n_q;
  // Input queue
  logic                                head_valid;
  logic                                head_build;
  logic [TUPLE_W-1:0]                  head_data;
  logic [4:0]                          head_part;
  logic [7:0]                          head_bucket;
  logic [EPOCH_W-1:0]                  head_epoch;
  logic                                head_take;
  logic                                input_empty;

  // Partition table and residency control
  logic [LOCAL_PARTS-1:0][2:0]         part_state;
  logic [LOCAL_PARTS-1:0][EPOCH_W-1:0] part_epoch;
  logic [LOCAL_PARTS-1:0]              resident;
  logic                                hold;
  logic                                replay_stop;
  logic                                pipe_empty;
  logic                                overflow_pending;
  logic                                overflow_valid;
  logic                                overflow_reload;
  logic                                overflow_first;
  logic [4:0]                          overflow_part;
  logic [7:0]                          overflow_bucket;
  logic                                reload_busy;

  // Table scan
  logic                                scan_valid;
  logic [4:0]                          scan_part;
  logic [7:0]                          scan_bucket;
  logic                                scan_purge;
  logic                                scan_last;
  logic                                scan_look;
  logic                                scan_take;
  logic                                scan_done;
  logic                                scan_row_valid;
  logic [4:0]                          scan_row_part;
  logic [7:0]                          scan_row_bucket;
  logic [SLOTS-1:0]                    scan_row_slots;
  logic [SLOTS-1:0][4:0]               scan_row_parts;
  logic                                table_clear;

  // Table
  logic                                read_enable;
  logic [7:0]                          read_bucket;
  logic [SLOTS-1:0]                    read_valid;
  logic                                write_pending;
  logic                                write_enable;
  logic [7:0]                          write_bucket;
  logic [SLOTS-1:0]                    write_slot;
  logic [TUPLE_W-1:0]                  write_data;
  logic                                clear_enable;
  logic [7:0]                          clear_bucket;
  logic [SLOTS-1:0]                    clear_slots;
  logic [KEY_W-1:0]                    compare_key;
  logic [4:0]                          compare_part;
  logic [SLOTS-1:0][TUPLE_W-1:0]       slot_data;
  logic [SLOTS-1:0]                    slot_key_equal;
  logic [SLOTS-1:0]                    slot_part_equal;
  logic [SLOTS-1:0][4:0]               slot_part;

  // Results
  logic                                result_push;
  logic [RESULT_W-1:0]                 result_data;
  logic                                result_room;

  // Spill unit
  logic                                app_valid;
  logic [5:0]                          app_stream;
  logic [TUPLE_W-1:0]                  app_data;
  logic                                app_ready;
  logic                                trunc_valid;
  logic [4:0]                          trunc_part;
  logic                                reload_valid;
  logic [4:0]                          reload_part;
  logic                                reload_abort;
  logic                                reload_abort_keep;
  logic                                pass_replay;
  logic                                pass_final;
  logic                                pass_start;
  logic                                pass_over;
  logic                                pass_replay_end;
  logic                                reload_end;
  logic                                reload_error;
  logic [4:0]                          reload_end_part;
  logic                                inj_valid;
  logic                                inj_build;
  logic                                inj_pass;
  logic                                inj_first;
  logic [4:0]                          inj_part;
  logic [TUPLE_W-1:0]                  inj_data;
  logic                                inj_take;
  logic                                clear_valid;
  logic                                clear_done;
  logic                                fatal;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================
  // The reset pin has the budget of any other input, so it is registered at
  // the pin and spread from this flop. The slice leaves reset one cycle after
  // the top, long before a tuple can reach it.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ==========================================================================
  // Input queue
  // ==========================================================================
  hje_slice_input u_input (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .tup_valid   (tup_valid),
    .tup_build   (tup_build),
    .tup_data    (tup_data),
    .tup_part    (tup_part),
    .tup_bucket  (tup_bucket),
    .tup_epoch   (tup_epoch),
    .head_valid  (head_valid),
    .head_build  (head_build),
    .head_data   (head_data),
    .head_part   (head_part),
    .head_bucket (head_bucket),
    .head_epoch  (head_epoch),
    .head_take   (head_take),
    .empty       (input_empty)
  );

  // ==========================================================================
  // Decision and access pipeline
  // ==========================================================================
  hje_slice_pipe u_pipe (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_build       (head_build),
    .head_data        (head_data),
    .head_part        (head_part),
    .head_bucket      (head_bucket),
    .head_epoch       (head_epoch),
    .head_take        (head_take),
    .tup_credit       (tup_credit),
    .inj_valid        (inj_valid),
    .inj_build        (inj_build),
    .inj_pass         (inj_pass),
    .inj_first        (inj_first),
    .inj_part         (inj_part),
    .inj_data         (inj_data),
    .inj_take         (inj_take),
    .part_state       (part_state),
    .part_epoch       (part_epoch),
    .hold             (hold),
    .replay_stop      (replay_stop),
    .fatal            (fatal),
    .pipe_empty       (pipe_empty),
    .overflow_pending (overflow_pending),
    .overflow_valid   (overflow_valid),
    .overflow_reload  (overflow_reload),
    .overflow_first   (overflow_first),
    .overflow_part    (overflow_part),
    .overflow_bucket  (overflow_bucket),
    .reload_busy      (reload_busy),
    .scan_valid       (scan_valid),
    .scan_part        (scan_part),
    .scan_bucket      (scan_bucket),
    .scan_purge       (scan_purge),
    .scan_last        (scan_last),
    .scan_look        (scan_look),
    .scan_take        (scan_take),
    .scan_done        (scan_done),
    .scan_row_valid   (scan_row_valid),
    .scan_row_part    (scan_row_part),
    .scan_row_bucket  (scan_row_bucket),
    .scan_row_slots   (scan_row_slots),
    .scan_row_parts   (scan_row_parts),
    .read_enable      (read_enable),
    .read_bucket      (read_bucket),
    .read_valid       (read_valid),
    .write_pending    (write_pending),
    .write_enable     (write_enable),
    .write_bucket     (write_bucket),
    .write_slot       (write_slot),
    .write_data       (write_data),
    .clear_enable     (clear_enable),
    .clear_bucket     (clear_bucket),
    .clear_slots      (clear_slots),
    .compare_key      (compare_key),
    .compare_part     (compare_part),
    .slot_data        (slot_data),
    .slot_key_equal   (slot_key_equal),
    .slot_part_equal  (slot_part_equal),
    .slot_part        (slot_part),
    .result_push      (result_push),
    .result_data      (result_data),
    .result_room      (result_room),
    .app_valid        (app_valid),
    .app_stream       (app_stream),
    .app_data         (app_data),
    .app_ready        (app_ready)
  );

  // ==========================================================================
  // Table
  // ==========================================================================
  hje_slice_table u_table (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_bucket     (read_bucket),
    .read_valid      (read_valid),
    .write_pending   (write_pending),
    .write_enable    (write_enable),
    .write_bucket    (write_bucket),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .clear_enable    (clear_enable),
    .clear_bucket    (clear_bucket),
    .clear_slots     (clear_slots),
    .clear_all       (table_clear),
    .compare_key     (compare_key),
    .compare_part    (compare_part),
    .slot_data       (slot_data),
    .slot_key_equal  (slot_key_equal),
    .slot_part_equal (slot_part_equal),
    .slot_part       (slot_part)
  );

  // ==========================================================================
  // Result queue
  // ==========================================================================
  hje_slice_result u_result (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .push       (result_push),
    .push_data  (result_data),
    .room       (result_room),
    .mat_valid  (mat_valid),
    .mat_data   (mat_data),
    .mat_credit (mat_credit)
  );

  // ==========================================================================
  // Residency
  // ==========================================================================
  hje_slice_resid u_resid (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .ctl_cmd_valid    (ctl_cmd_valid),
    .ctl_cmd_op       (ctl_cmd_op),
    .ctl_cmd_part     (ctl_cmd_part),
    .ctl_cmd_done     (ctl_cmd_done),
    .ctl_cmd_result   (ctl_cmd_result),
    .ctl_evt_valid    (ctl_evt_valid),
    .ctl_evt_part     (ctl_evt_part),
    .ctl_evt_state    (ctl_evt_state),
    .ctl_evt_epoch    (ctl_evt_epoch),
    .ctl_ovf_valid    (ctl_ovf_valid),
    .ctl_ovf_bucket   (ctl_ovf_bucket),
    .ctl_ovf_parts    (ctl_ovf_parts),
    .ctl_ovf_mask     (ctl_ovf_mask),
    .part_state       (part_state),
    .part_epoch       (part_epoch),
    .resident         (resident),
    .hold             (hold),
    .replay_stop      (replay_stop),
    .pipe_empty       (pipe_empty),
    .input_empty      (input_empty),
    .overflow_pending (overflow_pending),
    .overflow_valid   (overflow_valid),
    .overflow_reload  (overflow_reload),
    .overflow_first   (overflow_first),
    .overflow_part    (overflow_part),
    .overflow_bucket  (overflow_bucket),
    .reload_busy      (reload_busy),
    .scan_valid       (scan_valid),
    .scan_part        (scan_part),
    .scan_bucket      (scan_bucket),
    .scan_purge       (scan_purge),
    .scan_last        (scan_last),
    .scan_look        (scan_look),
    .scan_take        (scan_take),
    .scan_done        (scan_done),
    .scan_row_valid   (scan_row_valid),
    .scan_row_part    (scan_row_part),
    .scan_row_bucket  (scan_row_bucket),
    .scan_row_slots   (scan_row_slots),
    .scan_row_parts   (scan_row_parts),
    .table_clear      (table_clear),
    .trunc_valid      (trunc_valid),
    .trunc_part       (trunc_part),
    .reload_valid     (reload_valid),
    .reload_part      (reload_part),
    .reload_abort      (reload_abort),
    .reload_abort_keep (reload_abort_keep),
    .reload_end       (reload_end),
    .reload_error     (reload_error),
    .reload_end_part  (reload_end_part),
    .pass_replay      (pass_replay),
    .pass_final       (pass_final),
    .pass_start       (pass_start),
    .pass_over        (pass_over),
    .pass_replay_end  (pass_replay_end),
    .clear_valid      (clear_valid),
    .clear_done       (clear_done)
  );

  // ==========================================================================
  // Spill streams, pages and AXI share
  // ==========================================================================
  hje_slice_spill u_spill (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .region_log2     (ctl_region_log2),
    .app_valid       (app_valid),
    .app_stream      (app_stream),
    .app_data        (app_data),
    .app_ready       (app_ready),
    .trunc_valid     (trunc_valid),
    .trunc_part      (trunc_part),
    .reload_valid    (reload_valid),
    .reload_part     (reload_part),
    .reload_abort      (reload_abort),
    .reload_abort_keep (reload_abort_keep),
    .reload_end      (reload_end),
    .reload_error    (reload_error),
    .reload_end_part (reload_end_part),
    .pass_replay     (pass_replay),
    .pass_final      (pass_final),
    .pass_start      (pass_start),
    .pass_over       (pass_over),
    .pass_replay_end (pass_replay_end),
    .inj_valid       (inj_valid),
    .inj_build       (inj_build),
    .inj_pass        (inj_pass),
    .inj_first       (inj_first),
    .inj_part        (inj_part),
    .inj_data        (inj_data),
    .inj_take        (inj_take),
    .resident        (resident),
    .clear_valid     (clear_valid),
    .clear_done      (clear_done),
    .streams_empty   (ctl_streams_empty),
    .fatal           (fatal),
    .rd_ar_valid     (rd_ar_valid),
    .rd_ar_stream    (rd_ar_stream),
    .rd_ar_slot      (rd_ar_slot),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_resp         (rd_resp),
    .rd_last         (rd_last),
    .wr_aw_valid     (wr_aw_valid),
    .wr_aw_stream    (wr_aw_stream),
    .wr_aw_slot      (wr_aw_slot),
    .wr_aw_row       (wr_aw_row),
    .wr_aw_len       (wr_aw_len),
    .wr_w_pull       (wr_w_pull),
    .wr_w_valid      (wr_w_valid),
    .wr_w_data       (wr_w_data),
    .wr_w_strb       (wr_w_strb),
    .wr_w_last       (wr_w_last),
    .wr_b_valid      (wr_b_valid),
    .wr_b_resp       (wr_b_resp)
  );

  assign ctl_fatal = fatal;

endmodule
