// ============================================================================
// hje_slice_spill_axi.sv
// AR and AW requests, W pulls, R landing, B counting
// ============================================================================

module hje_slice_spill_axi
  import hje_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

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

  // Pages
  input  logic [3:0]                page_ready,
  input  logic [5:0]                page_stream [4],
  input  logic [15:0]               page_slot [4],
  input  logic [5:0]                page_first [4],
  input  logic [5:0]                page_last [4],
  output logic                      aw_send,
  output logic [1:0]                aw_page,
  output logic                      w_read,
  output logic [1:0]                w_read_page,
  output logic [4:0]                w_read_row,
  output logic                      w_read_last,
  input  logic [AXI_DATA_W-1:0]     bank_rdata [2],
  output logic                      r_write,
  output logic                      r_write_buffer,
  output logic [4:0]                r_write_row,
  output logic [AXI_DATA_W-1:0]     r_write_data,

  // Fetch
  input  logic                      ar_request,
  input  logic [5:0]                ar_stream,
  input  logic [SLOT_IDX_W-1:0]     ar_slot,
  input  logic                      ar_buffer,
  output logic                      r_done,
  output logic                      r_done_buffer,
  output logic                      r_done_error,
  input  logic [5:0]                fetch_stream,
  input  logic [16:0]               fetch_slot,
  output logic                      fetch_responses_due,
  output logic                      writes_idle
);

  // Assertions wait until this unit's reset has been held for eight cycles,
  // since every flop, those of the reset chain included, starts at a random
  // value in simulation. These flops have no load and synthesis drops them.
  logic [3:0] reset_cycles = 4'd0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Port input registers
  // ---------------------------------------------------------------------------
  logic                  pull_q;
  logic                  b_valid_q;
  logic                  r_valid_q;
  logic                  r_last_q;
  logic                  r_error_q;
  logic [AXI_DATA_W-1:0] r_data_q;
  logic                  r_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_q    <= 1'b0;
      b_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      pull_q    <= wr_w_pull;
      b_valid_q <= wr_b_valid;
      r_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_last_q <= rd_last;
    r_error_q <= rd_resp[1];
  end

  hje_clock_gate u_r_data_gate (
    .clk     (clk),
    .enable  (rd_valid),
    .test_en (scan_en),
    .gclk    (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    r_data_q <= rd_data;
  end

  // Response errors are reported by the top, which sees R and B itself.
  logic unused_resp;

  assign unused_resp = ^{wr_b_resp, rd_resp[0]};

  // ---------------------------------------------------------------------------
  // Write bursts: at most four without a response
  // ---------------------------------------------------------------------------
  logic [3:0]  b_valid;
  logic [5:0]  b_stream [4];
  logic [15:0] b_slot [4];
  logic [3:0]  b_match;
  logic [1:0]  b_head;
  logic [1:0]  b_tail;
  logic [1:0]  w_page [4];
  logic [1:0]  w_head;
  logic [1:0]  w_tail;
  logic        bank1_reading;
  logic [1:0]  pick;
  logic        pick_valid;

  logic [4:0] page_length [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      page_length[k] = page_last[k][5:1] - page_first[k][5:1];
    end
  end

  always_comb begin
    pick       = 2'd0;
    pick_valid = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (page_ready[k] && ((k < 2) || !bank1_reading)) begin
        pick       = 2'(k);
        pick_valid = 1'b1;
      end
    end
    aw_send      = pick_valid && !b_valid[b_tail];
    aw_page       = pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_aw_valid <= 1'b0;
    end else begin
      wr_aw_valid <= aw_send;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_send) begin
      wr_aw_stream <= page_stream[pick];
      wr_aw_slot   <= page_slot[pick];
      wr_aw_row    <= page_first[pick][5:1];
      wr_aw_len    <= page_length[pick];
    end
  end

  // Response queue in request order, one entry per burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 4'b0000;
      b_head  <= 2'd0;
      b_tail  <= 2'd0;
    end else begin
      if (aw_send) begin
        b_valid[b_tail] <= 1'b1;
        b_tail          <= b_tail + 2'd1;
      end
      if (b_valid_q) begin
        b_valid[b_head] <= 1'b0;
        b_head          <= b_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_send) begin
      b_stream[b_tail] <= page_stream[pick];
      b_slot[b_tail]   <= page_slot[pick];
      w_page[w_tail]   <= pick;
    end
  end

  // A read waits for the responses of the writes to its own slot of the
  // stream. The match is registered. A new request is covered by its page,
  // which stays FLUSHING for longer than the match takes.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      b_match[i] <= (b_stream[i] == fetch_stream) && ({1'b0, b_slot[i]} == fetch_slot);
    end
  end

  assign fetch_responses_due = |(b_valid & b_match);

  assign writes_idle = (b_valid == 4'b0000);

  // ---------------------------------------------------------------------------
  // W pulls: a pull registered at edge E reads its row at E + 3 and leaves
  // the slice at E + 4
  // ---------------------------------------------------------------------------
  logic       w_started;
  logic [4:0] w_row;
  logic [1:0] beat_page;
  logic [4:0] beat_row;
  logic       beat_last;
  logic [1:0] beat_strobe;
  logic       s1_valid;
  logic [1:0] s1_page;
  logic [4:0] s1_row;
  logic       s1_last;
  logic [1:0] s1_strobe;
  logic       s2_valid;
  logic       s2_last;
  logic [1:0] s2_strobe;
  logic       s3_valid;
  logic       s3_bank;
  logic       s3_last;
  logic [1:0] s3_strobe;
  logic       w_data_clk;

  always_comb begin
    beat_page      = w_page[w_head];
    beat_row       = w_started ? w_row : page_first[beat_page][5:1];
    beat_last      = beat_row == page_last[beat_page][5:1];
    beat_strobe[0] = !((beat_row == page_first[beat_page][5:1]) && page_first[beat_page][0]);
    beat_strobe[1] = !(beat_last && !page_last[beat_page][0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_head    <= 2'd0;
      w_tail    <= 2'd0;
      w_started <= 1'b0;
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      wr_w_valid <= 1'b0;
    end else begin
      if (aw_send) begin
        w_tail <= w_tail + 2'd1;
      end
      if (pull_q) begin
        w_started <= !beat_last;
        if (beat_last) begin
          w_head <= w_head + 2'd1;
        end
      end
      s1_valid   <= pull_q;
      s2_valid   <= s1_valid;
      s3_valid   <= s2_valid;
      wr_w_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pull_q) begin
      w_row <= beat_row + 5'd1;
    end
    s1_page   <= beat_page;
    s1_row    <= beat_row;
    s1_last   <= beat_last;
    s1_strobe <= beat_strobe;
    w_read_page <= s1_page;
    w_read_row  <= s1_row;
    s2_last     <= s1_last;
    s2_strobe   <= s1_strobe;
    s3_bank     <= w_read_page[1];
    s3_last     <= s2_last;
    s3_strobe   <= s2_strobe;
    wr_w_last   <= s3_last;
    wr_w_strb   <= {{16{s3_strobe[1]}}, {16{s3_strobe[0]}}};
  end

  assign w_read      = s2_valid;
  assign w_read_last = s2_last;

  hje_clock_gate u_w_data_gate (
    .clk     (clk),
    .enable  (s3_valid),
    .test_en (scan_en),
    .gclk    (w_data_clk)
  );

  always_ff @(posedge w_data_clk) begin
    wr_w_data <= bank_rdata[s3_bank];
  end

  // ---------------------------------------------------------------------------
  // Reads: at most two outstanding, data landed in bank 1 row by row
  // ---------------------------------------------------------------------------
  logic [1:0] q_valid;
  logic [1:0] q_buffer;
  logic       q_head;
  logic       q_tail;
  logic [4:0] r_beat;
  logic       r_error;

  // A read is sent only while bank 1 holds no write page, so only reads
  // already outstanding hold off a flush from bank 1.
  assign bank1_reading = q_valid != 2'b00;

  bank1_read_or_flush : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(aw_send && aw_page[1] && ar_request));

  // No read of a slot whose write waits for its response
  logic [3:0] read_hits_write;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_hits_write[i] = b_valid[i] && (b_stream[i] == ar_stream) && (b_slot[i] == ar_slot);
    end
  end

  read_after_slot_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(ar_request && (|read_hits_write)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ar_valid <= 1'b0;
      q_valid     <= 2'b00;
      q_head      <= 1'b0;
      q_tail      <= 1'b0;
      r_beat      <= 5'd0;
      r_error     <= 1'b0;
    end else begin
      rd_ar_valid <= ar_request;
      if (ar_request) begin
        q_valid[q_tail] <= 1'b1;
        q_tail          <= !q_tail;
      end
      if (r_valid_q) begin
        r_beat  <= r_last_q ? 5'd0 : r_beat + 5'd1;
        r_error <= !r_last_q && (r_error || r_error_q);
        if (r_last_q) begin
          q_valid[q_head] <= 1'b0;
          q_head          <= !q_head;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_request) begin
      rd_ar_stream       <= ar_stream;
      rd_ar_slot         <= ar_slot;
      q_buffer[q_tail]   <= ar_buffer;
    end
  end

  assign r_write        = r_valid_q;
  assign r_write_buffer = q_buffer[q_head];
  assign r_write_row    = r_beat;
  assign r_write_data   = r_data_q;
  assign r_done         = r_valid_q && r_last_q;
  assign r_done_buffer  = q_buffer[q_head];
  assign r_done_error   = r_error || r_error_q;

endmodule
