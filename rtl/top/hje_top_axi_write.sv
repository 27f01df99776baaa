// ============================================================================
// hje_top_axi_write.sv
// W pulls in AW order and the W FIFO
// ============================================================================

module hje_top_axi_write
  import hje_pkg::*;
  import hje_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // AW requests as they enter the pin stage, in AW order
  input  logic                        issued,
  input  logic [2:0]                  issued_slice,
  input  logic [4:0]                  issued_len,

  output logic [SLICES-1:0]           pull,

  // Beats at the west end of the W chain
  input  logic                        beat_valid,
  input  write_beat_t                 beat,

  output logic                        axi_wvalid,
  output logic [AXI_DATA_W-1:0]       axi_wdata,
  output logic [AXI_DATA_W/8-1:0]     axi_wstrb,
  output logic                        axi_wlast,
  input  logic                        axi_wready
);

  localparam int GRANT_PTR_W = $clog2(GRANT_FIFO_DEPTH);
  localparam int CREDIT_W    = $clog2(W_FIFO_DEPTH + 1);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Grant FIFO: slice and length of every burst that still owes beats
  // ---------------------------------------------------------------------------
  // The head is a register of its own, so the pull decision starts from flops
  // and not from a 32-way read behind the read pointer. The ring behind it
  // holds the other 31 bursts.
  localparam int RING = GRANT_FIFO_DEPTH - 1;

  logic                   head_valid;
  logic [2:0]             head_slice;
  logic [4:0]             head_len;
  logic                   grant_pop;
  logic                   head_free;
  logic                   head_load;
  logic                   ring_empty;
  logic                   ring_push;
  logic                   ring_pop;
  logic [GRANT_PTR_W-1:0] ring_write_ptr;
  logic [GRANT_PTR_W-1:0] ring_read_ptr;
  logic [GRANT_PTR_W-1:0] ring_count;
  logic [2:0]             ring_slice [RING];
  logic [4:0]             ring_len   [RING];
  logic [2:0]             ring_head_slice;
  logic [4:0]             ring_head_len;

  function automatic logic [GRANT_PTR_W-1:0] next_ptr(input logic [GRANT_PTR_W-1:0] ptr);
    if (ptr == GRANT_PTR_W'(RING - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign head_free  = !head_valid || grant_pop;
  assign ring_empty = (ring_count == '0);
  assign ring_pop   = head_free && !ring_empty;
  assign ring_push  = issued && !(head_free && ring_empty);
  assign head_load  = head_free && (issued || !ring_empty);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head_valid     <= 1'b0;
      ring_write_ptr <= '0;
      ring_read_ptr  <= '0;
      ring_count     <= '0;
    end else begin
      head_valid <= !head_free || issued || !ring_empty;
      if (ring_push) begin
        ring_write_ptr <= next_ptr(ring_write_ptr);
      end
      if (ring_pop) begin
        ring_read_ptr <= next_ptr(ring_read_ptr);
      end
      // A step, not a sum, so that the late pop only selects
      if (ring_push && !ring_pop) begin
        ring_count <= ring_count + 1'b1;
      end else if (ring_pop && !ring_push) begin
        ring_count <= ring_count - 1'b1;
      end
    end
  end

  always_comb begin
    ring_head_slice = '0;
    ring_head_len   = '0;
    for (int e = 0; e < RING; e++) begin
      ring_head_slice = ring_head_slice | ({3{ring_read_ptr == GRANT_PTR_W'(e)}} & ring_slice[e]);
      ring_head_len   = ring_head_len | ({5{ring_read_ptr == GRANT_PTR_W'(e)}} & ring_len[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_slice <= ring_empty ? issued_slice : ring_head_slice;
      head_len   <= ring_empty ? issued_len : ring_head_len;
    end
  end

  for (genvar e = 0; e < RING; e++) begin : g_grant
    logic entry_clk;

    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (ring_push && ring_write_ptr == GRANT_PTR_W'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [2:0] stored_slice;
    logic [4:0] stored_len;

    always_ff @(posedge entry_clk) begin
      stored_slice <= issued_slice;
      stored_len   <= issued_len;
    end

    assign ring_slice[e] = stored_slice;
    assign ring_len[e]   = stored_len;
  end

  // ---------------------------------------------------------------------------
  // Pull schedule
  // ---------------------------------------------------------------------------
  // The offsets are computed rather than waiting for a burst to drain. A pull
  // at edge e to column c puts its beat on the chain of column c at e + 7
  // and into the W FIFO at e + 8 + c. A pull to a column further west than
  // the previous pull must therefore leave at least the difference of the
  // two columns in idle cycles after it, or its beat would overtake the
  // earlier one on the chain.
  logic [1:0]          head_column;
  logic [4:0]          pulled;
  logic [1:0]          last_column;
  logic [1:0]          idle;
  logic                gap_ok;
  logic [CREDIT_W-1:0] credits;
  logic                credit_ok;
  logic                do_pull;
  logic                fifo_taken;

  assign head_column = head_slice[1:0];

  assign gap_ok    = (head_column >= last_column) | (idle >= last_column - head_column);
  assign credit_ok = (credits != '0) | fifo_taken;
  assign do_pull   = head_valid & gap_ok & credit_ok;
  assign grant_pop = do_pull & (pulled == head_len);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pulled      <= 5'd0;
      last_column <= 2'd0;
      idle        <= 2'd3;
      credits     <= CREDIT_W'(W_FIFO_DEPTH);
      pull        <= '0;
    end else begin
      if (do_pull) begin
        pulled      <= grant_pop ? 5'd0 : pulled + 5'd1;
        last_column <= head_column;
        idle        <= 2'd0;
      end else if (idle != 2'd3) begin
        idle <= idle + 2'd1;
      end
      credits <= credits + CREDIT_W'(fifo_taken) - CREDIT_W'(do_pull);
      for (int slice = 0; slice < SLICES; slice++) begin
        pull[slice] <= do_pull && head_slice == 3'(slice);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // W FIFO, its head driving the pins
  // ---------------------------------------------------------------------------
  write_beat_t head_beat;

  hje_top_pin_stage #(
    .WIDTH ($bits(write_beat_t)),
    .DEPTH (W_FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .push      (beat_valid),
    .push_data (beat),
    .ready     (axi_wready),
    .valid     (axi_wvalid),
    .data      (head_beat),
    .taken     (fifo_taken)
  );

  assign axi_wdata = head_beat.data;
  assign axi_wstrb = {{16{head_beat.halves[1]}}, {16{head_beat.halves[0]}}};
  assign axi_wlast = head_beat.last;

endmodule
