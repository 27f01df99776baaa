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

endmodule
