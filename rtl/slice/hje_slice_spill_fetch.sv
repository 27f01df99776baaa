// ============================================================================
// hje_slice_spill_fetch.sv
// Reload and replay readers and tuple injection
// ============================================================================

module hje_slice_spill_fetch
  import hje_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      clearing,

  // Reload commands
  input  logic                      reload_valid,
  input  logic [4:0]                reload_part,
  input  logic                      reload_abort,
  input  logic                      reload_abort_keep,
  input  logic                      trunc_valid,
  input  logic [4:0]                trunc_part,
  output logic                      reload_end,
  output logic                      reload_error,
  output logic [4:0]                reload_end_part,

  // Reload passes
  input  logic                      pass_replay,
  input  logic                      pass_final,
  input  logic                      pass_start,
  input  logic                      pass_over,
  output logic                      pass_replay_end,
  output logic [4:0]                limit_read_part,
  input  logic [22:0]               limit_read_value,
  input  logic                      limit_busy,

  // Injection
  output logic                      inj_valid,
  output logic                      inj_build,
  output logic                      inj_pass,
  output logic                      inj_first,
  output logic [4:0]                inj_part,
  output logic [TUPLE_W-1:0]        inj_data,
  input  logic                      inj_take,
  input  logic [LOCAL_PARTS-1:0]    resident,

  // Stream table
  input  logic [STREAMS-1:0]        stream_nonempty,
  input  logic [LOCAL_PARTS-1:0]    probe_paged,
  input  logic                      tail_port_fetch,
  input  logic                      tail_pending,
  input  logic [22:0]               tail_read_value,
  output logic [4:0]                head_read_part,
  input  logic [22:0]               head_read_value,
  output logic                      head_write,
  output logic [4:0]                head_write_part,
  output logic [22:0]               head_write_value,
  output logic                      finish_valid,
  output logic [4:0]                finish_part,

  // Pages
  output logic                      fetch_active,
  output logic                      fetch_flush,
  output logic [5:0]                fetch_stream,
  output logic [16:0]               fetch_slot,
  input  logic                      fetch_open_in_slot,
  input  logic                      fetch_owned,
  input  logic                      fetch_writing,
  input  logic                      fetch_queued,
  input  logic                      bank1_clear,
  output logic                      inject_read,
  output logic [5:0]                inject_address,
  input  logic                      inject_grant,
  input  logic                      bank1_taken,
  input  logic [AXI_DATA_W-1:0]     bank1_rdata,

  // AXI share
  output logic                      ar_request,
  output logic [SLOT_IDX_W-1:0]     ar_slot,
  output logic                      ar_buffer,
  input  logic                      r_done,
  input  logic                      r_done_buffer,
  input  logic                      r_done_error,
  input  logic                      fetch_responses_due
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

  localparam logic [2:0] F_IDLE    = 3'd0;
  localparam logic [2:0] F_HEAD    = 3'd1;
  localparam logic [2:0] F_PREP    = 3'd2;
  localparam logic [2:0] F_RUN     = 3'd3;
  localparam logic [2:0] F_DRAIN   = 3'd4;
  localparam logic [2:0] F_RELEASE = 3'd5;

  localparam logic [1:0] I_CHECK  = 2'd0;
  localparam logic [1:0] I_READ   = 2'd1;
  localparam logic [1:0] I_DECIDE = 2'd2;

  localparam logic [1:0] B_FREE  = 2'd0;
  localparam logic [1:0] B_WAIT  = 2'd1;
  localparam logic [1:0] B_FULL  = 2'd2;
  localparam logic [1:0] B_RETRY = 2'd3;

  logic [2:0]             fstate;
  logic [4:0]             part;
  logic                   reloading;
  logic                   passing;
  logic                   replaying;
  logic [LOCAL_PARTS-1:0] pending;
  logic                   settle;
  logic [4:0]             settle_part;

  // Reload in passes: the reload's partition, the start of the current pass
  // and the position of the last build taken, all in tuples
  logic                   pass_active;
  logic [4:0]             pass_part;
  logic [22:0]            pass_from;
  logic [22:0]            last_taken;
  logic                   first_offer;
  logic                   want_replay;
  logic                   want_build;
  logic                   final_replay;
  logic                   pass_job;

  // ---------------------------------------------------------------------------
  // Work selection
  // ---------------------------------------------------------------------------
  logic                   reload_startable;
  logic [4:0]             reload_pick;
  logic [LOCAL_PARTS-1:0] candidate;
  logic [4:0]             replay_pick;

  always_comb begin
    reload_startable = (|pending) && !settle && !pass_active;
    reload_pick      = 5'd0;
    for (int p = LOCAL_PARTS - 1; p >= 0; p--) begin
      if (pending[p]) begin
        reload_pick = 5'(p);
      end
    end

    replay_pick = 5'd0;
    for (int p = LOCAL_PARTS - 1; p >= 0; p--) begin
      if (candidate[p]) begin
        replay_pick = 5'(p);
      end
    end
  end

  // Replay candidates are registered. A stale candidate starts a replay that
  // finds its stream empty or its partition not RESIDENT, and ends at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      for (int p = 0; p < LOCAL_PARTS; p++) begin
        candidate[p] <= resident[p] && (stream_nonempty[2 * p + 1] || probe_paged[p]);
      end
    end
  end

  assign pass_job        = want_replay || want_build;
  assign replaying       = !reloading && !passing;
  assign fetch_active    = fstate != F_IDLE;
  assign fetch_stream    = {part, !reloading};
  assign head_read_part  = part;
  assign limit_read_part = pass_part;
  assign inj_build       = reloading;
  assign inj_pass        = passing;
  assign inj_first       = first_offer;
  assign inj_part        = part;

  // ---------------------------------------------------------------------------
  // Read positions
  // ---------------------------------------------------------------------------
  logic [16:0] read_slot;
  logic [5:0]  read_index;
  logic [16:0] take_slot;
  logic [6:0]  take_index;
  logic [1:0]  read_step;
  logic [22:0] tail_q;

  logic [1:0]  buffer_state [2];
  logic [15:0] buffer_slot [2];
  logic [6:0]  buffer_end [2];
  logic        fill_buffer;
  logic        inject_buffer;

  // ---------------------------------------------------------------------------
  // Stop conditions
  // ---------------------------------------------------------------------------
  logic read_failed;
  logic stop;
  logic pause;

  // Residency of the replayed partition is registered, so a replay stops one
  // cycle after its partition leaves RESIDENT. The pipeline takes no replay
  // probe of a partition that is not RESIDENT, so the late offer is harmless.
  logic part_resident;

  always_ff @(posedge clk) begin
    part_resident <= (fstate == F_IDLE) || resident[part];
  end

  // A queued reload or pass preempts a replay only once the offered probe has
  // been taken, because a probe is withdrawn only when its partition leaves
  // RESIDENT. A failed read of a reload or a pass replay ends the job, and
  // the residency unit ends the reload. Only a replay repeats a failed read.
  logic preempt;

  always_comb begin
    read_failed = !replaying && r_done && r_done_error;
    preempt     = replaying && (reload_startable || pass_job);
    pause       = replaying && (!part_resident || (preempt && !inj_valid));
    stop        = clearing || pause || (reloading && reload_abort) || (!replaying && (read_failed || pass_over));
  end

  // ---------------------------------------------------------------------------
  // Slot read requests
  // ---------------------------------------------------------------------------
  logic        running;
  logic        retry;
  logic        retry_buffer;
  logic        retry_q;
  logic        retry_buffer_q;
  logic        retry_settled;
  logic        read_clear;
  logic        tail_moved;
  logic [6:0]  read_end;
  logic        buffers_free;
  logic        finish;
  logic        send_read;

  always_comb begin
    running      = (fstate == F_RUN) && !stop;
    retry        = 1'b0;
    retry_buffer = 1'b0;
    for (int b = 1; b >= 0; b--) begin
      if (buffer_state[b] == B_RETRY) begin
        retry        = 1'b1;
        retry_buffer = 1'(b);
      end
    end

    // The write checks match the slot in fetch_slot, which names the slot of
    // a repeated read while one waits. Their matches are registered, so a
    // read waits one cycle after fetch_slot changes.
    fetch_slot    = retry ? {1'b0, buffer_slot[retry_buffer]} : read_slot;
    retry_settled = retry && retry_q && (retry_buffer == retry_buffer_q);

    read_clear   = !fetch_open_in_slot && !fetch_writing && !fetch_responses_due
                && !(reloading && fetch_queued);
    tail_moved   = tail_q != {read_slot, read_index};
    read_end    = (tail_q[22:6] == read_slot) ? {1'b0, tail_q[5:0]} : 7'd64;
    buffers_free = (buffer_state[0] == B_FREE) && (buffer_state[1] == B_FREE) && !inj_valid;

    fetch_flush  = running && !retry && (read_step == I_CHECK) && (buffer_state[fill_buffer] == B_FREE);

    // Writes of the stream can start between the check and the read, so the
    // check is repeated at the decision.
    send_read    = running && !retry && !retry_q && (read_step == I_DECIDE) && tail_moved && read_clear;
    finish       = running && (read_step == I_DECIDE) && !tail_moved && buffers_free
                && (!replaying || (!fetch_owned && !fetch_queued && !tail_pending));

    ar_request = (running && retry_settled && !fetch_writing && !fetch_responses_due) || send_read;
    ar_slot    = retry ? buffer_slot[retry_buffer] : read_slot[15:0];
    ar_buffer  = retry ? retry_buffer : fill_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_q <= 1'b0;
    end else begin
      retry_q <= retry;
    end
  end

  always_ff @(posedge clk) begin
    retry_buffer_q <= retry_buffer;
  end

  // The replay of the last pass moves the probe-stream head to the limit,
  // and empties the stream when nothing was appended after the limit.
  logic release_step;
  logic release_empty;

  assign release_step  = (fstate == F_RELEASE) && (read_step != I_CHECK) && tail_port_fetch && !tail_pending;
  assign release_empty = (tail_read_value == limit_read_value) && !fetch_owned && !fetch_queued;

  assign finish_valid = (finish && replaying) || (release_step && release_empty);
  assign finish_part  = part;

  // ---------------------------------------------------------------------------
  // Injection from the read buffers
  // ---------------------------------------------------------------------------
  logic [6:0]  load_index;
  logic        loadable;
  logic        row_held;
  logic        offer_load;
  logic        taken;
  logic        buffer_done;
  logic [6:0]  take_index_next;
  logic [16:0] take_slot_next;
  logic        rdout_valid;
  logic        rdout_buffer;
  logic [4:0]  rdout_row;
  logic        offer_clk;

  always_comb begin
    taken      = inj_valid && inj_take;
    load_index = inj_valid ? take_index + 7'd1 : take_index;
    loadable   = running && (buffer_state[inject_buffer] == B_FULL)
              && (load_index < buffer_end[inject_buffer]);
    row_held   = rdout_valid && (rdout_buffer == inject_buffer) && (rdout_row == load_index[5:1]);
    offer_load = loadable && row_held && (!inj_valid || inj_take) && !preempt;

    inject_read    = loadable && !row_held;
    inject_address = {inject_buffer, load_index[5:1]};

    buffer_done     = taken && ((take_index + 7'd1) == buffer_end[inject_buffer]);
    take_index_next = take_index;
    take_slot_next  = take_slot;
    if (taken) begin
      take_index_next = take_index + 7'd1;
    end
    if (buffer_done && buffer_end[inject_buffer][6]) begin
      take_index_next = 7'd0;
      take_slot_next  = take_slot + 17'd1;
    end
  end

  // Replay head written back when a replay pauses. A pass replay leaves the
  // head where it is.
  assign head_write       = ((fstate == F_PREP || fstate == F_RUN) && replaying && stop)
                         || (release_step && !release_empty);
  assign head_write_part  = part;
  assign head_write_value = release_step ? limit_read_value : {take_slot_next, take_index_next[5:0]};

  hje_clock_gate u_offer_gate (
    .clk     (clk),
    .enable  (offer_load),
    .test_en (scan_en),
    .gclk    (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    inj_data <= load_index[0] ? bank1_rdata[255:128] : bank1_rdata[127:0];
  end

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fstate          <= F_IDLE;
      reloading       <= 1'b0;
      passing         <= 1'b0;
      pending         <= '0;
      settle          <= 1'b0;
      pass_active     <= 1'b0;
      want_replay     <= 1'b0;
      want_build      <= 1'b0;
      first_offer     <= 1'b0;
      pass_replay_end <= 1'b0;
      read_step      <= I_CHECK;
      fill_buffer     <= 1'b0;
      inject_buffer   <= 1'b0;
      buffer_state[0] <= B_FREE;
      buffer_state[1] <= B_FREE;
      inj_valid       <= 1'b0;
      rdout_valid     <= 1'b0;
      reload_end      <= 1'b0;
      reload_error    <= 1'b0;
    end else begin
      reload_end      <= 1'b0;
      reload_error    <= 1'b0;
      pass_replay_end <= 1'b0;

      // Reload requests and the settling reload
      if (clearing) begin
        pending      <= '0;
        settle       <= 1'b0;
        pass_active  <= 1'b0;
        want_replay  <= 1'b0;
        want_build   <= 1'b0;
      end else begin
        if (reload_valid) begin
          pending[reload_part] <= 1'b1;
        end
        // Cleared in the first cycle of the reload. A new request for the
        // partition can come after an abort, while the reload drains.
        if ((fstate == F_PREP) && reloading) begin
          pending[part] <= 1'b0;
        end
        // A truncation shows that the partition was RESIDENT in between.
        if (settle && (resident[settle_part] || reload_abort || pass_replay
                       || (trunc_valid && (trunc_part == settle_part)))) begin
          settle <= 1'b0;
        end
        if (finish && reloading) begin
          settle <= 1'b1;
        end

        // Pass requests, each served once the fetch is idle
        if (reload_abort && reload_abort_keep) begin
          pass_active <= 1'b1;
        end
        if (pass_replay) begin
          want_replay <= 1'b1;
        end
        if (pass_start) begin
          want_build <= 1'b1;
        end
        // The residency unit ends the passes, after the last purge or at
        // a read error, and pass work still queued is dropped
        if (pass_over) begin
          pass_active <= 1'b0;
          want_replay <= 1'b0;
          want_build  <= 1'b0;
        end
      end

      if (finish && reloading) begin
        reload_end <= 1'b1;
      end
      if ((finish && passing && !final_replay) || release_step) begin
        pass_replay_end <= 1'b1;
      end
      if (taken && reloading) begin
        first_offer <= 1'b0;
      end
      // An overflow in the same cycle ends a first pass without the error,
      // but not a reload that is in passes
      if ((fstate == F_RUN) && read_failed && (!reload_abort || pass_active) && !clearing) begin
        reload_error <= 1'b1;
      end

      // Read buffer fill
      for (int b = 0; b < 2; b++) begin
        if (r_done && (r_done_buffer == 1'(b))) begin
          if (fstate == F_DRAIN) begin
            buffer_state[b] <= B_FREE;
          end else if (r_done_error) begin
            buffer_state[b] <= B_RETRY;
          end else begin
            buffer_state[b] <= B_FULL;
          end
        end
      end
      if (ar_request) begin
        buffer_state[ar_buffer] <= B_WAIT;
      end
      if (buffer_done) begin
        buffer_state[inject_buffer] <= B_FREE;
        inject_buffer               <= !inject_buffer;
      end
      if (send_read) begin
        fill_buffer <= !fill_buffer;
      end

      // Offer register
      if (offer_load) begin
        inj_valid <= 1'b1;
      end else if (taken || stop || (fstate != F_RUN)) begin
        inj_valid <= 1'b0;
      end

      if (inject_grant) begin
        rdout_valid <= 1'b1;
      end else if (bank1_taken) begin
        rdout_valid <= 1'b0;
      end

      // Read steps
      if (running) begin
        case (read_step)
          I_CHECK: begin
            if ((buffer_state[fill_buffer] == B_FREE) && read_clear) begin
              read_step <= I_READ;
            end
          end
          I_READ: begin
            if (tail_port_fetch && !tail_pending) begin
              read_step <= I_DECIDE;
            end
          end
          default: begin
            if (!(retry && tail_moved && read_clear)) begin
              read_step <= I_CHECK;
            end
          end
        endcase
      end

      // Sequence. The pass replay waits until the limit of its reload has
      // been recorded.
      case (fstate)
        F_IDLE: begin
          read_step <= I_CHECK;
          if (!clearing && !pass_over) begin
            if (want_replay && !limit_busy) begin
              fstate      <= F_HEAD;
              reloading   <= 1'b0;
              passing     <= 1'b1;
              want_replay <= 1'b0;
            end else if (want_build) begin
              fstate      <= F_PREP;
              reloading   <= 1'b1;
              passing     <= 1'b0;
              want_build  <= 1'b0;
              first_offer <= 1'b1;
            end else if (reload_startable) begin
              fstate      <= F_PREP;
              reloading   <= 1'b1;
              passing     <= 1'b0;
              first_offer <= 1'b1;
            end else if ((|candidate) && !want_replay) begin
              fstate    <= F_HEAD;
              reloading <= 1'b0;
              passing   <= 1'b0;
            end
          end
        end
        F_RELEASE: begin
          read_step <= I_READ;
          if (release_step) begin
            fstate <= F_IDLE;
          end
        end
        F_HEAD: begin
          fstate <= stop ? F_DRAIN : F_PREP;
        end
        F_PREP: begin
          if (stop) begin
            fstate <= F_DRAIN;
          end else if (bank1_clear) begin
            fstate <= F_RUN;
          end
        end
        F_RUN: begin
          if (stop) begin
            fstate <= F_DRAIN;
          end else if (finish && passing && final_replay) begin
            fstate <= F_RELEASE;
          end else if (finish) begin
            fstate <= F_IDLE;
          end
        end
        default: begin
          if ((buffer_state[0] != B_WAIT) && (buffer_state[1] != B_WAIT)) begin
            fstate          <= F_IDLE;
            buffer_state[0] <= B_FREE;
            buffer_state[1] <= B_FREE;
            fill_buffer     <= 1'b0;
            inject_buffer   <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Positions and buffer records
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if ((fstate == F_IDLE) && !clearing && !pass_over) begin
      if (pass_job) begin
        part <= pass_part;
      end else begin
        part <= reload_startable ? reload_pick : replay_pick;
      end
    end
    if (settle == 1'b0) begin
      settle_part <= part;
    end

    // A reload starts at the start of its pass, which is tuple 0 outside
    // passes
    if (fstate == F_IDLE) begin
      read_slot  <= pass_from[22:6];
      read_index <= pass_from[5:0];
      take_slot  <= pass_from[22:6];
      take_index <= {1'b0, pass_from[5:0]};
    end else if (fstate == F_HEAD) begin
      read_slot  <= head_read_value[22:6];
      read_index <= head_read_value[5:0];
      take_slot  <= head_read_value[22:6];
      take_index <= {1'b0, head_read_value[5:0]};
    end else begin
      take_slot  <= take_slot_next;
      take_index <= take_index_next;
      if (send_read) begin
        if (read_end[6]) begin
          read_slot  <= read_slot + 17'd1;
          read_index <= 6'd0;
        end else begin
          read_index <= read_end[5:0];
        end
      end
    end

    // A pass replay ends at the limit
    if ((read_step == I_READ) && tail_port_fetch && !tail_pending) begin
      tail_q <= passing ? limit_read_value : tail_read_value;
    end

    if (send_read) begin
      buffer_slot[fill_buffer] <= read_slot[15:0];
      buffer_end[fill_buffer]  <= read_end;
    end

    if (inject_grant) begin
      rdout_buffer <= inject_buffer;
      rdout_row    <= load_index[5:1];
    end

    reload_end_part <= part;
  end

  // ---------------------------------------------------------------------------
  // Pass positions
  // ---------------------------------------------------------------------------
  // The next pass starts at the build that overflowed, which was the last one
  // taken, because the pipeline takes no build after an overflow.
  always_ff @(posedge clk) begin
    if (!rst_n || clearing || pass_over) begin
      pass_from <= '0;
    end else if (reload_abort && reload_abort_keep) begin
      pass_from <= last_taken;
    end
  end

  logic taken_clk;

  hje_clock_gate u_taken_gate (
    .clk     (clk),
    .enable  (taken && reloading),
    .test_en (scan_en),
    .gclk    (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    last_taken <= {take_slot, take_index[5:0]};
  end

  always_ff @(posedge clk) begin
    if ((fstate == F_IDLE) && !clearing && !pass_over && !pass_job && reload_startable) begin
      pass_part <= reload_pick;
    end
    if (pass_replay) begin
      final_replay <= pass_final;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(head_write && passing && fstate != F_RELEASE))
        else $error("probe-stream head moved during a pass replay");
      assert (!(finish_valid && passing && fstate != F_RELEASE))
        else $error("probe stream emptied during a pass replay");
      assert (!(reload_abort && reload_abort_keep && last_taken < pass_from))
        else $error("pass start moved backwards");
      assert (!(taken && passing && ({take_slot, take_index[5:0]} >= limit_read_value)))
        else $error("pass probe at or beyond the limit");
      assert (!(passing && fetch_active && part != pass_part))
        else $error("pass replay of another partition");
      assert (!(fetch_active && reloading && pass_active && part != pass_part))
        else $error("reload of another partition during passes");
      assert (!(ar_request && retry && !replaying))
        else $error("failed read of a reload or pass replay repeated");
      assert (!(fstate == F_RUN && !replaying && read_failed && !stop))
        else $error("reload or pass replay runs on after a failed read");
    end
  end

endmodule
