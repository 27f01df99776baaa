// ============================================================================
// hje_slice_spill_pages.sv
// Append queue, staging rows and four spill pages
// ============================================================================

module hje_slice_spill_pages
  import hje_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [15:0]           slot_mask,
  input  logic                  clearing,

  // Appends and truncation from the pipeline
  input  logic                  app_valid,
  input  logic [5:0]            app_stream,
  input  logic [TUPLE_W-1:0]    app_data,
  output logic                  app_ready,
  input  logic                  trunc_valid,
  input  logic [4:0]            trunc_part,

  // Probe-stream tail recorded at a RELOAD
  input  logic                  limit_start,
  input  logic [4:0]            limit_part,
  output logic                  limit_write,
  output logic [4:0]            limit_write_part,
  output logic [22:0]           limit_write_value,
  output logic                  limit_busy,

  // Stream table
  output logic [5:0]            port_stream,
  output logic                  port_fetch,
  input  logic [22:0]           tail_read_value,
  output logic                  tail_write,
  output logic [5:0]            tail_write_stream,
  output logic [22:0]           tail_write_value,
  output logic                  tail_pending,
  output logic                  trunc_apply,
  output logic [4:0]            trunc_apply_part,

  // Fetch side
  input  logic                  fetch_active,
  input  logic                  fetch_flush,
  input  logic [5:0]            fetch_stream,
  input  logic [16:0]           fetch_slot,
  output logic                  fetch_open_in_slot,
  output logic                  fetch_owned,
  output logic                  fetch_writing,
  output logic                  fetch_queued,
  output logic                  bank1_clear,
  output logic [LOCAL_PARTS-1:0] probe_paged,
  input  logic                  inject_read,
  input  logic [5:0]            inject_address,
  output logic                  inject_grant,
  output logic                  bank1_taken,

  // Write side of the AXI share
  output logic [3:0]            page_ready,
  output logic [5:0]            page_stream [4],
  output logic [15:0]           page_slot [4],
  output logic [5:0]            page_first [4],
  output logic [5:0]            page_last [4],
  input  logic                  aw_send,
  input  logic [1:0]            aw_page,
  input  logic                  w_read,
  input  logic [1:0]            w_read_page,
  input  logic [4:0]            w_read_row,
  input  logic                  w_read_last,

  // Read data landing in bank 1
  input  logic                  r_write,
  input  logic                  r_write_buffer,
  input  logic [4:0]            r_write_row,
  input  logic [AXI_DATA_W-1:0] r_write_data,

  output logic [AXI_DATA_W-1:0] bank_rdata [2],
  output logic                  pages_idle,
  output logic                  fatal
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

  localparam logic [2:0] PG_FREE     = 3'd0;
  localparam logic [2:0] PG_OPEN     = 3'd1;
  localparam logic [2:0] PG_CLOSING  = 3'd2;
  localparam logic [2:0] PG_READY    = 3'd3;
  localparam logic [2:0] PG_FLUSHING = 3'd4;

  // ---------------------------------------------------------------------------
  // Append queue: two entries, so that app_ready can be a register. The head
  // is always entry 0, which keeps a read multiplexer off the append step.
  // ---------------------------------------------------------------------------
  logic [1:0]         queue_valid;
  logic [5:0]         queue_stream [2];
  logic [1:0]         queue_clk;
  logic [1:0]         queue_load;
  logic               shift;
  logic               push;
  logic               pop;
  logic [1:0]         queue_count_next;
  logic               head_valid;
  logic [5:0]         head_stream;
  logic [TUPLE_W-1:0] head_data;

  assign push        = app_valid && app_ready;
  assign shift       = pop && queue_valid[1];
  assign head_valid  = queue_valid[0];

  always_comb begin
    queue_load[0]    = shift || (push && (!queue_valid[0] || pop));
    queue_load[1]    = push && queue_valid[0] && !pop;
    queue_count_next = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(push) - 2'(pop);
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_load[i]),
      .test_en (scan_en),
      .gclk    (queue_clk[i])
    );
  end

  // A shift and a push never meet: a push needs a free entry after the step.
  logic [5:0]         second_stream;
  logic [TUPLE_W-1:0] second_data;

  always_ff @(posedge queue_clk[0]) begin
    head_stream <= shift ? second_stream : app_stream;
    head_data   <= shift ? second_data : app_data;
  end

  always_ff @(posedge queue_clk[1]) begin
    second_stream <= app_stream;
    second_data   <= app_data;
  end

  assign queue_stream[0] = head_stream;
  assign queue_stream[1] = second_stream;

  // ---------------------------------------------------------------------------
  // Page records
  // ---------------------------------------------------------------------------
  logic [2:0]         state [4];
  logic [16:0]        slot [4];
  logic [3:0]         last_slot;
  logic [TUPLE_W-1:0] staging [4];
  logic [3:0]         staging_clk;
  logic [3:0]         staging_load;
  logic [3:0]         record_clk;
  logic [3:0]         older [4];
  logic [6:0]         page_next [4];

  for (genvar k = 0; k < 4; k++) begin : g_page_out
    assign page_slot[k] = slot[k][15:0];
    assign page_last[k] = 6'(page_next[k] - 7'd1);
  end

  // ---------------------------------------------------------------------------
  // Page lookup for the queue head
  // ---------------------------------------------------------------------------
  logic [3:0] hit;
  logic       hit_any;
  logic [1:0] hit_page;
  logic [6:0] hit_next;
  logic [3:0] open;
  logic [3:0] usable;
  logic       usable_any;
  logic [1:0] take_page;
  logic [3:0] in_flight;
  logic [3:0] oldest;
  logic [1:0] bank_flushing;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      open[k]      = state[k] == PG_OPEN;
      hit[k]       = head_valid && open[k] && (page_stream[k] == head_stream);
      usable[k]    = (state[k] == PG_FREE) && ((k < 2) || !fetch_active);
      in_flight[k] = (state[k] != PG_FREE) && (state[k] != PG_OPEN) && ((k < 2) || !fetch_active);
    end
    hit_any    = |hit;
    usable_any = |usable;

    hit_page = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (hit[k]) begin
        hit_page = 2'(k);
      end
    end
    hit_next = page_next[hit_page];

    // Prefer a bank that no flush is reading, so that row writes of the new
    // page do not wait for W reads.
    for (int b = 0; b < 2; b++) begin
      bank_flushing[b] = in_flight[2 * b] || in_flight[2 * b + 1];
    end
    take_page = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (usable[k]) begin
        take_page = 2'(k);
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (usable[k] && !bank_flushing[k / 2]) begin
        take_page = 2'(k);
      end
    end

    for (int k = 0; k < 4; k++) begin
      oldest[k] = open[k];
      for (int j = 0; j < 4; j++) begin
        if ((j != k) && open[j] && !older[k][j]) begin
          oldest[k] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Truncation, applied one cycle after its input
  // ---------------------------------------------------------------------------
  logic       trunc_q;
  logic [4:0] trunc_part_q;
  logic [3:0] dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunc_q <= 1'b0;
    end else begin
      trunc_q <= trunc_valid;
    end
  end

  always_ff @(posedge clk) begin
    trunc_part_q <= trunc_part;
  end

  assign trunc_apply      = trunc_q;
  assign trunc_apply_part = trunc_part_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      dropped[k] = (open[k] || (state[k] == PG_CLOSING) || (state[k] == PG_READY))
                && (clearing || (trunc_q && (page_stream[k] == {trunc_part_q, 1'b0})));
    end
  end

  // ---------------------------------------------------------------------------
  // Early closes: page allocation, fetch flush, bank 1 handed to reads
  // ---------------------------------------------------------------------------
  logic       need_page;
  logic [3:0] close_request;
  logic       early_close;
  logic [1:0] early_page;
  logic [3:0] slot_match;

  // A page is taken one cycle before its first tuple is written, so a page
  // that is still empty is never closed.
  logic [3:0] filled;

  // The match against the fetch slot is registered. A page that opens in the
  // same cycle is seen one cycle late, and the fetch then reads only what
  // memory holds already. A page keeps its stream and slot until it is free,
  // so the match is also good for its flush, and the fetch issues a read only
  // one cycle or more after it has changed the slot.
  logic [3:0] slot_match_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      slot_match_q[k] <= (page_stream[k] == fetch_stream) && (slot[k] == fetch_slot);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      filled[k]     = page_next[k] != {1'b0, page_first[k]};
      slot_match[k] = open[k] && slot_match_q[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      close_request[k] = filled[k]
                      && ((fetch_flush && slot_match[k])
                       || (open[k] && (k >= 2) && fetch_active)
                       || (need_page && !usable_any && !(|in_flight) && oldest[k]));
    end

    early_close = (|close_request) && !trunc_q && !clearing;
    early_page  = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (close_request[k]) begin
        early_page = 2'(k);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank use fixed by the AXI share (W reads, R writes)
  // ---------------------------------------------------------------------------
  logic [1:0] bank_fixed;

  always_comb begin
    bank_fixed[0] = w_read && !w_read_page[1];
    bank_fixed[1] = (w_read && w_read_page[1]) || r_write;
  end

  // ---------------------------------------------------------------------------
  // Staging row write of a page closed on an odd tail
  // ---------------------------------------------------------------------------
  logic       stage_write;
  logic [1:0] stage_page;
  logic [1:0] stage_bank_write;

  always_comb begin
    stage_write = 1'b0;
    stage_page  = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if ((state[k] == PG_CLOSING) && !dropped[k] && !bank_fixed[k / 2]) begin
        stage_write = 1'b1;
        stage_page  = 2'(k);
      end
    end
    stage_bank_write[0] = stage_write && !stage_page[1];
    stage_bank_write[1] = stage_write && stage_page[1];
  end

  // ---------------------------------------------------------------------------
  // Append step
  // ---------------------------------------------------------------------------
  logic stall;
  logic take_mode;
  logic bank_busy;
  logic proceed;
  logic append_write;
  logic full_close;
  logic miss;
  logic start_take;
  logic take_ready;
  logic do_take;
  logic discard;
  logic take_checked;
  logic take_exhausted;

  logic limit_hold;

  assign stall     = trunc_q || clearing || early_close;
  assign bank_busy = bank_fixed[hit_page[1]] || stage_bank_write[hit_page[1]];

  always_comb begin
    proceed      = head_valid && !take_mode && hit_any && !stall && !limit_hold && !(hit_next[0] && bank_busy);
    append_write = proceed && hit_next[0];
    full_close   = proceed && (hit_next == 7'd63);
    miss         = head_valid && !take_mode && !hit_any && !stall && !limit_hold;
    start_take   = miss && usable_any;
    take_ready   = take_mode && !stall && !tail_pending && (!fatal || take_checked);
    do_take      = take_ready && usable_any && !(fatal && take_exhausted);
    discard      = take_ready && fatal && take_exhausted;
    pop          = proceed || discard;
    for (int k = 0; k < 4; k++) begin
      staging_load[k] = proceed && hit[k] && !hit_next[0];
    end
  end

  // The table read port is addressed from a register. It holds the stream
  // of a take while one is pending, the probe stream of a RELOAD while its
  // tail is recorded, and the fetch stream otherwise.
  logic       limit_wait;
  logic [1:0] limit_ahead;
  logic [4:0] limit_part_q;
  logic [5:0] limit_stream;
  logic       limit_read;
  logic       port_limit;

  assign limit_stream = {limit_part_q, 1'b1};
  assign limit_read   = limit_wait && (limit_ahead == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_fetch <= 1'b0;
      port_limit <= 1'b0;
    end else begin
      port_fetch <= !take_mode && !start_take && !limit_read;
      port_limit <= !take_mode && !start_take && limit_read;
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      port_stream <= head_stream;
    end else if (!take_mode) begin
      port_stream <= limit_read ? limit_stream : fetch_stream;
    end
  end

  // ---------------------------------------------------------------------------
  // Streams at the end of their region
  // ---------------------------------------------------------------------------
  // Once fatal is set, a take first reads the stream's tail for one cycle. A
  // stream whose tail lies past the last slot of its region gets no page,
  // and the append at the queue head is discarded, so that the appends of
  // every other stream go on. Before fatal no stream has reached the end.
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      take_checked <= 1'b0;
    end else begin
      take_checked <= take_mode && !tail_pending;
    end
  end

  always_ff @(posedge clk) begin
    take_exhausted <= |(tail_read_value[22:6] & ~{1'b0, slot_mask});
  end

  // ---------------------------------------------------------------------------
  // Queue and step control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      app_ready   <= 1'b0;
      take_mode   <= 1'b0;
      need_page   <= 1'b0;
      fatal       <= 1'b0;
    end else if (clearing) begin
      queue_valid <= 2'b00;
      app_ready   <= 1'b0;
      take_mode   <= 1'b0;
      need_page   <= 1'b0;
    end else begin
      queue_valid[0] <= (queue_valid[0] && !pop) || queue_valid[1] || push;
      queue_valid[1] <= (queue_valid[1] && !pop) || (push && queue_valid[0] && !pop);
      app_ready <= queue_count_next != 2'd2;

      if (take_mode) begin
        take_mode <= !do_take && !discard && usable_any;
      end else begin
        take_mode <= start_take;
      end
      need_page <= miss && !usable_any;

      if (full_close && last_slot[hit_page]) begin
        fatal <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Page state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        state[k] <= PG_FREE;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (dropped[k]) begin
          state[k] <= PG_FREE;
        end else if (do_take && (take_page == 2'(k))) begin
          state[k] <= PG_OPEN;
        end else if (full_close && (hit_page == 2'(k))) begin
          state[k] <= PG_READY;
        end else if (early_close && (early_page == 2'(k))) begin
          state[k] <= page_next[k][0] ? PG_CLOSING : PG_READY;
        end else if (stage_write && (stage_page == 2'(k))) begin
          state[k] <= PG_READY;
        end else if (aw_send && (aw_page == 2'(k))) begin
          state[k] <= PG_FLUSHING;
        end else if (w_read && w_read_last && (w_read_page == 2'(k))) begin
          state[k] <= PG_FREE;
        end
      end
    end
  end

  // Age order, set when a page is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        older[k] <= 4'b0000;
      end
    end else if (do_take) begin
      for (int k = 0; k < 4; k++) begin
        if (take_page == 2'(k)) begin
          older[k] <= 4'b0000;
        end else begin
          older[k][take_page] <= 1'b1;
        end
      end
    end
  end

  // Tuple counts within the slot
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (do_take && (take_page == 2'(k))) begin
        page_next[k] <= {1'b0, tail_read_value[5:0]};
      end else if (proceed && hit[k]) begin
        page_next[k] <= hit_next + 7'd1;
      end
    end
  end

  // Records loaded at take, one clock gate per page
  for (genvar k = 0; k < 4; k++) begin : g_record
    hje_clock_gate u_record_gate (
      .clk     (clk),
      .enable  (do_take && (take_page == 2'(k))),
      .test_en (scan_en),
      .gclk    (record_clk[k])
    );

    logic [5:0]  stream;
    logic [16:0] start_slot;
    logic [5:0]  first;

    always_ff @(posedge record_clk[k]) begin
      stream     <= port_stream;
      start_slot <= tail_read_value[22:6];
      first      <= tail_read_value[5:0];
    end

    assign page_stream[k] = stream;
    assign slot[k]        = start_slot;
    assign page_first[k]  = first;
    assign last_slot[k]   = !start_slot[16] && (&(start_slot[15:0] | ~slot_mask));

    hje_clock_gate u_staging_gate (
      .clk     (clk),
      .enable  (staging_load[k]),
      .test_en (scan_en),
      .gclk    (staging_clk[k])
    );

    logic [TUPLE_W-1:0] row_half;

    always_ff @(posedge staging_clk[k]) begin
      row_half <= head_data;
    end

    assign staging[k] = row_half;
  end

  // No request is made in a cycle that may drop a page.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      page_ready[k] = (state[k] == PG_READY) && !trunc_q && !clearing;
    end
  end

  // ---------------------------------------------------------------------------
  // Tail write-back: the tail is formed one cycle after the close and written
  // in the next, so that its 64-way fan-out starts at a register
  // ---------------------------------------------------------------------------
  logic        wb_valid;
  logic [1:0]  wb_page;
  logic [5:0]  wb_stream;
  logic        write_valid;
  logic [5:0]  write_stream;
  logic [22:0] write_value;

  assign wb_stream = page_stream[wb_page];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid    <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      wb_valid    <= full_close || early_close;
      write_valid <= wb_valid && !(trunc_q && (wb_stream == {trunc_part_q, 1'b0}));
    end
  end

  always_ff @(posedge clk) begin
    wb_page      <= early_close ? early_page : hit_page;
    write_stream <= wb_stream;
    write_value  <= {slot[wb_page], 6'd0} + 23'(page_next[wb_page]);
  end

  // A write-back of a stream truncated in the same cycle is dropped.
  assign tail_write        = write_valid && !(trunc_q && (write_stream == {trunc_part_q, 1'b0}));
  assign tail_write_stream = write_stream;
  assign tail_write_value  = write_value;
  assign tail_pending      = wb_valid || write_valid;

  // ---------------------------------------------------------------------------
  // Probe-stream tail at a RELOAD
  // ---------------------------------------------------------------------------
  // The RELOAD is sent with the pipeline and the append register empty, so
  // the probes of the partition still in the append queue came before it.
  // Those are let through, later ones wait at the queue head, and the tail is
  // then read from the open page of the stream or from the table once no
  // write-back of the stream is on its way.
  logic [1:0]  limit_queued;
  logic        limit_pop;
  logic [3:0]  limit_page;
  logic [22:0] limit_page_value;
  logic        limit_settled;
  logic        limit_capture;

  always_comb begin
    limit_queued = 2'd0;
    for (int i = 0; i < 2; i++) begin
      if (queue_valid[i] && (queue_stream[i] == {limit_part, 1'b1})) begin
        limit_queued = limit_queued + 2'd1;
      end
    end

    limit_page_value = '0;
    for (int k = 0; k < 4; k++) begin
      limit_page[k] = open[k] && (page_stream[k] == limit_stream);
      if (limit_page[k]) begin
        limit_page_value = {slot[k], page_next[k][5:0]};
      end
    end
  end

  assign limit_hold    = limit_read && (head_stream == limit_stream);
  assign limit_pop     = pop && (head_stream == limit_stream);
  assign limit_settled = !(wb_valid && (wb_stream == limit_stream)) && !(write_valid && (write_stream == limit_stream));
  assign limit_capture = limit_read && port_limit && limit_settled;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      limit_wait <= 1'b0;
    end else if (limit_start) begin
      limit_wait <= 1'b1;
    end else if (limit_capture) begin
      limit_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (limit_start) begin
      limit_part_q <= limit_part;
      limit_ahead  <= limit_queued - 2'(pop && (head_stream == {limit_part, 1'b1}));
    end else if (limit_pop && (limit_ahead != 2'd0)) begin
      limit_ahead <= limit_ahead - 2'd1;
    end
  end

  // The limit is written from a register, as the tail write-back is, because
  // the 64-way tail read and the 32-way fan-out do not fit in one cycle.
  logic        limit_write_q;
  logic [22:0] limit_value_q;
  logic        limit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_write_q <= 1'b0;
    end else begin
      limit_write_q <= limit_capture;
    end
  end

  hje_clock_gate u_limit_gate (
    .clk     (clk),
    .enable  (limit_capture),
    .test_en (scan_en),
    .gclk    (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit_value_q <= (|limit_page) ? limit_page_value : tail_read_value;
  end

  assign limit_write       = limit_write_q;
  assign limit_write_part  = limit_part_q;
  assign limit_write_value = limit_value_q;
  assign limit_busy        = limit_wait || limit_write_q;

  // ---------------------------------------------------------------------------
  // Page SRAM banks
  // ---------------------------------------------------------------------------
  logic [1:0]            bank_ce;
  logic [1:0]            bank_we;
  logic [5:0]            bank_address [2];
  logic [AXI_DATA_W-1:0] bank_wdata [2];
  logic [1:0]            append_bank_write;
  logic [1:0]            row_page [2];

  always_comb begin
    append_bank_write[0] = append_write && !hit_page[1];
    append_bank_write[1] = append_write && hit_page[1];

    for (int b = 0; b < 2; b++) begin
      row_page[b] = stage_bank_write[b] ? stage_page : hit_page;
    end

    inject_grant = 1'b0;
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]      = 1'b0;
      bank_we[b]      = 1'b0;
      bank_address[b] = {row_page[b][0], page_next[row_page[b]][5:1]};
      bank_wdata[b]   = {head_data, staging[row_page[b]]};
      if (w_read && (w_read_page[1] == 1'(b))) begin
        bank_ce[b]      = 1'b1;
        bank_address[b] = {w_read_page[0], w_read_row};
      end else if ((b == 1) && r_write) begin
        bank_ce[b]      = 1'b1;
        bank_we[b]      = 1'b1;
        bank_address[b] = {r_write_buffer, r_write_row};
        bank_wdata[b]   = r_write_data;
      end else if (stage_bank_write[b] || append_bank_write[b]) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
      end else if ((b == 1) && inject_read) begin
        bank_ce[b]      = 1'b1;
        bank_address[b] = inject_address;
        inject_grant    = 1'b1;
      end
    end
  end

  assign bank1_taken = bank_ce[1] && !inject_grant;

  bank1_single_use : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(w_read && w_read_page[1] && r_write));

  // One RELOAD at a time records its limit. An open page never holds 64
  // tuples, so its record gives the tail in slot and index.
  limit_one_at_a_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(limit_start && limit_busy));

  for (genvar k = 0; k < 4; k++) begin : g_open_check
    open_below_64 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(open[k] && page_next[k][6]));
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    hje_ram_page u_ram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_address[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Status toward the fetch side and the slice
  // ---------------------------------------------------------------------------
  always_comb begin
    fetch_open_in_slot = |slot_match;
    fetch_owned        = 1'b0;
    fetch_writing      = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if ((state[k] != PG_FREE) && (page_stream[k] == fetch_stream)) begin
        fetch_owned = 1'b1;
      end
      // A write of the slot from the close on, until the page is free
      if ((state[k] != PG_FREE) && !open[k] && slot_match_q[k]) begin
        fetch_writing = 1'b1;
      end
    end

    fetch_queued = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (queue_valid[i] && (queue_stream[i] == fetch_stream)) begin
        fetch_queued = 1'b1;
      end
    end

    bank1_clear = (state[2] == PG_FREE) && (state[3] == PG_FREE);

    probe_paged = '0;
    for (int k = 0; k < 4; k++) begin
      if ((state[k] != PG_FREE) && page_stream[k][0]) begin
        probe_paged[page_stream[k][5:1]] = 1'b1;
      end
    end

    pages_idle = (queue_valid == 2'b00) && !tail_pending;
    for (int k = 0; k < 4; k++) begin
      if (state[k] != PG_FREE) begin
        pages_idle = 1'b0;
      end
    end
  end

endmodule
