// ============================================================================
// hje_top_axi_request.sv
// Round-robin AR or AW arbiter and address formation
// ============================================================================

module hje_top_axi_request
  import hje_pkg::*;
  import hje_top_pkg::*;
#(
  parameter int QUEUE     = 2,
  parameter int OUT_DEPTH = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Requests waiting in the stations
  input  logic [SLICES-1:0]       request_new,
  output logic [SLICES-1:0]       pop,

  // Granted request at the west end of the chain
  input  logic                    chain_valid,
  input  spill_request_t          chain_request,

  input  logic [39:10]            spill_base,
  input  logic [4:0]              region_log2,

  output logic                    axi_valid,
  output logic [3:0]              axi_id,
  output logic [AXI_ADDR_W-1:0]   axi_addr,
  output logic [7:0]              axi_len,
  input  logic                    axi_ready,

  output logic                    issued,
  output logic [2:0]              issued_slice,
  output logic [4:0]              issued_len
);

  localparam int PEND_W   = $clog2(QUEUE + 1);
  localparam int CREDIT_W = $clog2(OUT_DEPTH + 1);
  localparam int OUT_W    = 4 + AXI_ADDR_W + 8;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Requests per slice not yet granted
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0][PEND_W-1:0] pending;
  logic [SLICES-1:0]             eligible;
  logic [SLICES-1:0]             grant_next;
  logic [CREDIT_W-1:0]           credits;
  logic                          credit_ok;
  logic                          grant_any;
  logic                          out_taken;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pending
    assign eligible[slice] = (pending[slice] != '0);

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        pending[slice] <= '0;
      end else begin
        pending[slice] <= pending[slice] + PEND_W'(request_new[slice]) - PEND_W'(grant_next[slice]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin arbiter, one burst per grant
  // ---------------------------------------------------------------------------
  // The slices after the last grant are held as a mask. The lowest eligible
  // slice inside the mask wins, or the lowest eligible slice when none is
  // inside it. Grants stop while the pin stage could not take every request
  // in flight. The credit count needs only whether any slice is eligible, so
  // it does not wait for the search.
  logic [SLICES-1:0] after_last;
  logic [SLICES-1:0] masked;
  logic [SLICES-1:0] masked_first;
  logic [SLICES-1:0] eligible_first;
  logic [SLICES-1:0] choice;
  logic [SLICES-1:0] after_choice;

  assign masked = eligible & after_last;

  assign masked_first[0]   = masked[0];
  assign eligible_first[0] = eligible[0];
  assign after_choice[0]   = 1'b0;

  for (genvar slice = 1; slice < SLICES; slice++) begin : g_first
    assign masked_first[slice]   = masked[slice] && !(|masked[slice-1:0]);
    assign eligible_first[slice] = eligible[slice] && !(|eligible[slice-1:0]);
    assign after_choice[slice]   = |choice[slice-1:0];
  end

  assign choice     = (|masked) ? masked_first : eligible_first;
  assign credit_ok  = (credits != '0) | out_taken;
  assign grant_next = credit_ok ? choice : '0;
  assign grant_any  = credit_ok & (|eligible);

  // ---------------------------------------------------------------------------
  // Grant delay line
  // ---------------------------------------------------------------------------
  // A column c pops at the edge after delay stage 3 - c, and its request then
  // passes c more column registers, so every grant arrives at column 0
  // GRANT_DELAY edges after stage 0.
  logic [GRANT_DELAY:0][SLICES-1:0] granted;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      granted    <= '0;
      credits    <= CREDIT_W'(OUT_DEPTH);
      after_last <= '0;
    end else begin
      granted[0] <= grant_next;
      for (int stage = 1; stage <= GRANT_DELAY; stage++) begin
        granted[stage] <= granted[stage - 1];
      end
      credits <= credits + CREDIT_W'(out_taken) - CREDIT_W'(grant_any);
      if (grant_any) begin
        after_last <= after_choice;
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pop
    assign pop[slice] = granted[GRANT_DELAY - 1 - (slice % COLUMNS)][slice];
  end

  // ---------------------------------------------------------------------------
  // Address, stage 1: region index shifted, base and slot added
  // ---------------------------------------------------------------------------
  // The stream index 2p + kind is {local partition, slice, kind}. SPILL_BASE
  // is 1 KiB aligned and REGION_LOG2 is at least 10, so the sum is formed in
  // 1 KiB units and the row fills address bits [9:5]. SPILL_BASE is added in
  // this stage, together with the slot, so that stage 2 adds only two terms.
  // Like REGION_LOG2 it can change only while every stream is empty, when no
  // request is in these stages.
  logic        stage_valid;
  logic [2:0]  stage_slice;
  logic [4:0]  stage_row;
  logic [4:0]  stage_len;
  logic [29:0] stage_region;
  logic [29:0] stage_base_slot;
  logic        stage_clk;
  logic [2:0]  arrived_slice;
  logic [8:0]  stream_index;

  always_comb begin
    arrived_slice = 3'd0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (granted[GRANT_DELAY][slice]) begin
        arrived_slice = 3'(slice);
      end
    end
  end

  assign stream_index = {chain_request.stream[5:1], arrived_slice, chain_request.stream[0]};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= chain_valid;
    end
  end

  hje_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (chain_valid),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_slice     <= arrived_slice;
    stage_row       <= chain_request.row;
    stage_len       <= chain_request.len;
    stage_region    <= 30'(stream_index) << (region_log2 - 5'd10);
    stage_base_slot <= spill_base + 30'(chain_request.slot);
  end

  // ---------------------------------------------------------------------------
  // Address, stage 2: region added, into the pin stage
  // ---------------------------------------------------------------------------
  logic [29:0]      address_kib;
  logic [OUT_W-1:0] out_word;
  logic [OUT_W-1:0] out_head;

  assign address_kib = stage_base_slot + stage_region;
  assign out_word    = {1'b0, stage_slice, address_kib, stage_row, 5'd0, 3'd0, stage_len};

  hje_top_pin_stage #(
    .WIDTH (OUT_W),
    .DEPTH (OUT_DEPTH)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .push      (stage_valid),
    .push_data (out_word),
    .ready     (axi_ready),
    .valid     (axi_valid),
    .data      (out_head),
    .taken     (out_taken)
  );

  assign axi_id   = out_head[OUT_W-1 -: 4];
  assign axi_addr = out_head[8 +: AXI_ADDR_W];
  assign axi_len  = out_head[7:0];

  assign issued       = stage_valid;
  assign issued_slice = stage_slice;
  assign issued_len   = stage_len;

endmodule
