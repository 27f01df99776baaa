// ============================================================================
// hje_slice_resid.sv
// Partition states, commands, events, scans and overflow report
// ============================================================================

module hje_slice_resid
  import hje_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Commands, events and overflow report
  input  logic                              ctl_cmd_valid,
  input  logic [1:0]                        ctl_cmd_op,
  input  logic [4:0]                        ctl_cmd_part,
  output logic                              ctl_cmd_done,
  output logic [1:0]                        ctl_cmd_result,
  output logic                              ctl_evt_valid,
  output logic [4:0]                        ctl_evt_part,
  output logic [2:0]                        ctl_evt_state,
  output logic [EPOCH_W-1:0]                ctl_evt_epoch,
  output logic                              ctl_ovf_valid,
  output logic [7:0]                        ctl_ovf_bucket,
  output logic [8*5-1:0]                    ctl_ovf_parts,
  output logic [7:0]                        ctl_ovf_mask,

  // Partition table
  output logic [LOCAL_PARTS-1:0][2:0]       part_state,
  output logic [LOCAL_PARTS-1:0][EPOCH_W-1:0] part_epoch,
  output logic [LOCAL_PARTS-1:0]            resident,

  // Pipeline
  output logic                              hold,
  output logic                              replay_stop,
  input  logic                              pipe_empty,
  input  logic                              input_empty,
  input  logic                              overflow_pending,
  input  logic                              overflow_valid,
  input  logic                              overflow_reload,
  input  logic                              overflow_first,
  input  logic [4:0]                        overflow_part,
  input  logic [7:0]                        overflow_bucket,
  input  logic                              reload_busy,

  // Table scan
  output logic                              scan_valid,
  output logic [4:0]                        scan_part,
  output logic [7:0]                        scan_bucket,
  output logic                              scan_purge,
  output logic                              scan_last,
  output logic                              scan_look,
  input  logic                              scan_take,
  input  logic                              scan_done,
  input  logic                              scan_row_valid,
  input  logic [4:0]                        scan_row_part,
  input  logic [7:0]                        scan_row_bucket,
  input  logic [SLOTS-1:0]                  scan_row_slots,
  input  logic [SLOTS-1:0][4:0]             scan_row_parts,
  output logic                              table_clear,

  // Spill unit
  output logic                              trunc_valid,
  output logic [4:0]                        trunc_part,
  output logic                              reload_valid,
  output logic [4:0]                        reload_part,
  output logic                              reload_abort,
  output logic                              reload_abort_keep,
  input  logic                              reload_end,
  input  logic                              reload_error,
  input  logic [4:0]                        reload_end_part,
  output logic                              pass_replay,
  output logic                              pass_final,
  output logic                              pass_start,
  output logic                              pass_over,
  input  logic                              pass_replay_end,
  output logic                              clear_valid,
  input  logic                              clear_done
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

  // ==========================================================================
  // Partition table
  // ==========================================================================
  logic [2:0]         state_q [LOCAL_PARTS];
  logic [EPOCH_W-1:0] epoch_q [LOCAL_PARTS];
  logic [LOCAL_PARTS-1:0] scan_wanted;
  logic [LOCAL_PARTS-1:0] busy_parts;

  for (genvar p = 0; p < LOCAL_PARTS; p++) begin : g_part
    assign part_state[p]  = state_q[p];
    assign part_epoch[p]  = epoch_q[p];
    assign resident[p]    = state_q[p] == ST_RESIDENT;
    assign scan_wanted[p] = state_q[p] == ST_EVICTING || state_q[p] == ST_PURGING;
    assign busy_parts[p]  = state_q[p] != ST_RESIDENT && state_q[p] != ST_SPILLED;
  end

  // ==========================================================================
  // Pending requests
  // ==========================================================================
  typedef enum logic [2:0] {
    CLR_IDLE,
    CLR_DRAIN,
    CLR_SPILL,
    CLR_TABLE,
    CLR_EVENT
  } clear_phase_t;

  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_RUN,
    SCAN_DRAIN,
    SCAN_END
  } scan_phase_t;

  typedef enum logic [2:0] {
    PASS_NONE,
    PASS_LOOK,
    PASS_REPLAY,
    PASS_TO_PURGE,
    PASS_PURGE,
    PASS_WAIT,
    PASS_RUN
  } pass_phase_t;

  clear_phase_t clear_phase_q;
  scan_phase_t  scan_phase_q;
  logic [4:0]   scan_part_q;
  logic         scan_purge_q;
  logic         scan_look_q;
  pass_phase_t  pass_phase_q;
  logic [4:0]   pass_part_q;
  logic         pass_final_q;
  logic         pass_describe_q;
  logic         evict_seen_q;
  logic         look_own_q;
  logic         look_done;
  logic         pass_quit;

  logic       report_pending_q;
  logic [4:0] report_part_q;
  logic [7:0] report_bucket_q;

  logic       cmd_wait_q;
  logic [1:0] cmd_op_q;
  logic [4:0] cmd_part_q;
  logic       error_pending_q;
  logic [4:0] error_part_q;
  logic       end_pending_q;
  logic [4:0] end_part_q;

  // ==========================================================================
  // State write, one partition a cycle
  // ==========================================================================
  // An overflow is written in the cycle it leaves the pipeline, because the
  // pipeline makes no decision in that cycle. Every other change is chosen a
  // cycle ahead into a request register. A request is not used in the cycle
  // after any write, because it was formed before that write and may repeat
  // or contradict it. It is formed again from the pending flags instead.
  typedef enum logic [2:0] {
    SRC_ERROR,
    SRC_SCAN,
    SRC_END,
    SRC_PASS,
    SRC_CMD
  } source_t;

  logic               error_ready;
  logic               error_drop;
  logic               end_settled;
  logic               end_ready;
  logic               end_pass;
  logic               end_drop;
  logic [2:0]         cmd_state;
  logic               cmd_accept;
  logic               scan_ends_pass;

  // A reload in passes ends each later pass without a state change, so its
  // end is not a request. An end left behind by an overflow of the last
  // insert is dropped.
  assign cmd_state   = state_q[cmd_part_q];
  assign cmd_accept  = (cmd_op_q == CMD_EVICT && cmd_state == ST_RESIDENT) || (cmd_op_q == CMD_RELOAD && cmd_state == ST_SPILLED);
  assign error_ready = error_pending_q && state_q[error_part_q] == ST_RELOADING;
  assign error_drop  = error_pending_q && state_q[error_part_q] != ST_RELOADING;
  assign end_settled = end_pending_q && state_q[end_part_q] == ST_RELOADING && !reload_busy;
  assign end_ready   = end_settled && pass_phase_q == PASS_NONE;
  assign end_pass    = end_settled && pass_phase_q == PASS_RUN;
  assign end_drop    = end_pending_q && (state_q[end_part_q] != ST_RELOADING || (pass_phase_q != PASS_NONE && pass_phase_q != PASS_RUN));

  // The purge between passes returns to RELOADING, and the last one to
  // SPILLED
  assign scan_ends_pass = scan_purge_q && scan_part_q == pass_part_q && pass_phase_q == PASS_PURGE;

  // Request stage. A request names the partition, its new state and whether
  // the epoch advances. The epoch itself is looked up in the write stage.
  logic               request_valid;
  source_t            request_source;
  logic [4:0]         request_part;
  logic [2:0]         request_state;
  logic               request_step;
  logic               request_valid_q;
  source_t            request_source_q;
  logic [4:0]         request_part_q;
  logic [2:0]         request_state_q;
  logic               request_step_q;
  logic               request_accept_q;

  always_comb begin
    request_valid  = 1'b1;
    request_source = SRC_CMD;
    request_part   = cmd_part_q;
    request_state  = (cmd_op_q == CMD_EVICT) ? ST_EVICTING : ST_RELOADING;
    request_step   = cmd_op_q == CMD_EVICT;

    if (error_ready) begin
      request_source = SRC_ERROR;
      request_part   = error_part_q;
      request_state  = ST_PURGING;
      request_step   = 1'b0;
    end else if (scan_phase_q == SCAN_END) begin
      request_source = SRC_SCAN;
      request_part   = scan_part;
      request_state  = (scan_ends_pass && !pass_final_q) ? ST_RELOADING : ST_SPILLED;
      request_step   = 1'b0;
    end else if (end_ready) begin
      request_source = SRC_END;
      request_part   = end_part_q;
      request_state  = ST_RESIDENT;
      request_step   = 1'b1;
    end else if (pass_phase_q == PASS_TO_PURGE) begin
      request_source = SRC_PASS;
      request_part   = pass_part_q;
      request_state  = ST_PURGING;
      request_step   = 1'b0;
    end else if (!(cmd_wait_q && pipe_empty && clear_phase_q != CLR_EVENT)) begin
      request_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_source_q <= request_source;
    request_part_q   <= request_part;
    request_state_q  <= request_state;
    request_step_q   <= request_step;
    request_accept_q <= cmd_accept;
  end

  // Write stage. The partition is chosen by the overflow still waiting in
  // stage 2, ahead of the stall, and a request waits behind it.
  logic               request_take;
  logic               wrote_q;
  logic               write_valid;
  logic [4:0]         write_part;
  logic [2:0]         write_state;
  logic [EPOCH_W-1:0] write_epoch;
  logic [EPOCH_W-1:0] overflow_epoch;
  logic [EPOCH_W-1:0] request_epoch;
  logic               error_take;
  logic               end_take;
  logic               scan_end_take;
  logic               pass_take;
  logic               cmd_exec;
  logic               overflow_look;
  logic               overflow_pass;
  logic               overflow_retry;
  logic               overflow_write;
  logic               failing;

  assign request_take  = request_valid_q && !wrote_q && !overflow_pending;
  assign error_take    = request_take && request_source_q == SRC_ERROR;
  assign scan_end_take = request_take && request_source_q == SRC_SCAN;
  assign end_take      = request_take && request_source_q == SRC_END;
  assign pass_take     = request_take && request_source_q == SRC_PASS;
  assign cmd_exec      = request_take && request_source_q == SRC_CMD;

  // A reload overflow after the first insert of the first pass leaves the
  // partition RELOADING until a look at the full bucket decides whether the
  // reload goes on in passes. One after the first insert of a later pass
  // leaves it RELOADING for the pass replay. One at the first insert of a
  // later pass purges as in the first pass, but returns to RELOADING. Once a
  // read of the reload has failed, every reload overflow purges and ends it,
  // because the error ends the reload whatever the overflow would have done.
  assign failing        = reload_error || error_pending_q;
  assign overflow_look  = overflow_valid && overflow_reload && !overflow_first && !failing && pass_phase_q == PASS_NONE;
  assign overflow_pass  = overflow_valid && overflow_reload && !overflow_first && !failing && pass_phase_q == PASS_RUN;
  assign overflow_retry = overflow_valid && overflow_reload && overflow_first && !failing && pass_phase_q == PASS_RUN;
  assign overflow_write = overflow_valid && !overflow_look && !overflow_pass;

  assign write_valid = overflow_write || (request_take && (request_source_q != SRC_CMD || request_accept_q));
  assign write_part  = overflow_pending ? overflow_part : request_part_q;
  assign write_state = overflow_pending ? (overflow_reload ? ST_PURGING : ST_EVICTING) : request_state_q;

  // Both epochs are looked up ahead of overflow_pending, which comes late
  // from the valid bits of stage 2.
  assign overflow_epoch = epoch_q[overflow_part] + EPOCH_W'(!overflow_reload);
  assign request_epoch  = epoch_q[request_part_q] + EPOCH_W'(request_step_q);
  assign write_epoch    = overflow_pending ? overflow_epoch : request_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrote_q <= 1'b0;
    end else begin
      wrote_q <= overflow_valid || request_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_phase_q == CLR_TABLE) begin
      for (int p = 0; p < LOCAL_PARTS; p++) begin
        state_q[p] <= ST_RESIDENT;
        epoch_q[p] <= '0;
      end
    end else if (write_valid) begin
      state_q[write_part] <= write_state;
      epoch_q[write_part] <= write_epoch;
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================
  // EVICT and RELOAD wait for an empty pipeline. The RELOAD therefore reaches
  // the spill unit after every append that was decided before it.
  logic       clear_finish;
  logic       cmd_valid_q;
  logic [1:0] cmd_in_op_q;
  logic [4:0] cmd_in_part_q;
  logic       cmd_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= ctl_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_in_op_q   <= ctl_cmd_op;
    cmd_in_part_q <= ctl_cmd_part;
  end

  assign cmd_clear = cmd_valid_q && cmd_in_op_q == CMD_CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_wait_q <= 1'b0;
    end else if (cmd_valid_q && !cmd_clear) begin
      cmd_wait_q <= 1'b1;
    end else if (cmd_exec) begin
      cmd_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid_q) begin
      cmd_op_q   <= cmd_in_op_q;
      cmd_part_q <= cmd_in_part_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_cmd_done <= 1'b0;
    end else begin
      ctl_cmd_done <= cmd_exec || clear_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_exec || clear_finish) begin
      ctl_cmd_result <= (clear_finish || request_accept_q) ? CMD_ACCEPTED : CMD_REFUSED;
    end
  end

  // ==========================================================================
  // Reload outcome from the spill unit
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending_q <= 1'b0;
      end_pending_q   <= 1'b0;
    end else begin
      if (reload_error) begin
        error_pending_q <= 1'b1;
      end else if (error_take || error_drop) begin
        error_pending_q <= 1'b0;
      end
      if (reload_end) begin
        end_pending_q <= 1'b1;
      end else if (end_take || end_pass || end_drop) begin
        end_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reload_error) begin
      error_part_q <= reload_end_part;
    end
    if (reload_end) begin
      end_part_q <= reload_end_part;
    end
  end

  // ==========================================================================
  // Spill unit requests
  // ==========================================================================
  logic evict_start;
  logic reload_start;

  assign evict_start  = cmd_exec && request_accept_q && cmd_op_q == CMD_EVICT;
  assign reload_start = cmd_exec && request_accept_q && cmd_op_q == CMD_RELOAD;

  // The build stream is cut in the cycle that sets EVICTING. Appends decided
  // under the new state are at least two stages behind, so they follow it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunc_valid  <= 1'b0;
      reload_valid <= 1'b0;
      reload_abort <= 1'b0;
    end else begin
      trunc_valid  <= evict_start || (overflow_valid && !overflow_reload);
      reload_valid <= reload_start;
      reload_abort <= overflow_valid && overflow_reload;
    end
  end

  // The spill unit keeps the reload when the partition stays in passes
  always_ff @(posedge clk) begin
    if (overflow_valid && overflow_reload) begin
      reload_abort_keep <= overflow_look || overflow_pass || overflow_retry;
    end
  end

  always_ff @(posedge clk) begin
    if (overflow_valid) begin
      trunc_part <= overflow_part;
    end else if (evict_start) begin
      trunc_part <= cmd_part_q;
    end
    if (reload_start) begin
      reload_part <= cmd_part_q;
    end
  end

  // ==========================================================================
  // Eviction and purge scan
  // ==========================================================================
  // One partition is scanned at a time, the lowest pending one first. A scan
  // step reads one bucket. The state changes only after the last step has
  // handed its tuples to the spill unit.
  logic [3:0]      group_wanted;
  logic [3:0]      group_first;
  logic [3:0][2:0] group_pick;
  logic [3:0]      group_purge;
  logic [4:0]      scan_pick;
  logic            scan_pick_purge;
  logic [7:0]      scan_bucket_q;

  // The lowest wanted partition is found in two levels, inside each group of
  // eight and then among the four groups. Synthesis built a flat search over
  // 32 partitions as one long priority chain.
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [7:0] wanted;
    logic [7:0] first;
    logic [7:0] purging;

    assign wanted   = scan_wanted[g*8 +: 8];
    assign first[0] = wanted[0];

    for (genvar i = 1; i < 8; i++) begin : g_first
      assign first[i] = wanted[i] && !(|wanted[i-1:0]);
    end

    for (genvar i = 0; i < 8; i++) begin : g_purging
      assign purging[i] = state_q[g*8 + i] == ST_PURGING;
    end

    assign group_wanted[g]  = |wanted;
    assign group_pick[g][0] = first[1] | first[3] | first[5] | first[7];
    assign group_pick[g][1] = first[2] | first[3] | first[6] | first[7];
    assign group_pick[g][2] = first[4] | first[5] | first[6] | first[7];
    assign group_purge[g]   = |(first & purging);
  end

  assign group_first[0] = group_wanted[0];
  assign group_first[1] = group_wanted[1] && !group_wanted[0];
  assign group_first[2] = group_wanted[2] && !(|group_wanted[1:0]);
  assign group_first[3] = group_wanted[3] && !(|group_wanted[2:0]);

  assign scan_pick[4]    = group_first[2] | group_first[3];
  assign scan_pick[3]    = group_first[1] | group_first[3];
  assign scan_pick[2:0]  = ({3{group_first[0]}} & group_pick[0]) | ({3{group_first[1]}} & group_pick[1]) |
                           ({3{group_first[2]}} & group_pick[2]) | ({3{group_first[3]}} & group_pick[3]);
  assign scan_pick_purge = |(group_first & group_purge);

  // A reload that overflows after its first insert of the first pass has
  // the full bucket looked at before anything else happens: one scan step of
  // that bucket that clears nothing. It goes ahead of any waiting scan.
  logic look_wanted;

  assign look_wanted = pass_phase_q == PASS_LOOK;
  assign look_done   = scan_phase_q == SCAN_DRAIN && scan_done && scan_look_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_phase_q <= SCAN_IDLE;
    end else begin
      case (scan_phase_q)
        SCAN_IDLE: begin
          if (look_wanted || (|scan_wanted)) begin
            scan_phase_q <= SCAN_RUN;
          end
        end
        SCAN_RUN: begin
          if (scan_take && scan_last) begin
            scan_phase_q <= SCAN_DRAIN;
          end
        end
        SCAN_DRAIN: begin
          if (scan_done) begin
            scan_phase_q <= scan_look_q ? SCAN_IDLE : SCAN_END;
          end
        end
        default: begin
          if (scan_end_take) begin
            scan_phase_q <= SCAN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scan_phase_q == SCAN_IDLE) begin
      scan_part_q   <= look_wanted ? pass_part_q : scan_pick;
      scan_purge_q  <= look_wanted || scan_pick_purge;
      scan_look_q   <= look_wanted;
      scan_bucket_q <= look_wanted ? report_bucket_q : 8'd0;
    end else if (scan_take) begin
      scan_bucket_q <= scan_bucket_q + 8'd1;
    end
  end

  assign scan_valid  = scan_phase_q == SCAN_RUN;
  assign scan_part   = scan_part_q;
  assign scan_bucket = scan_bucket_q;
  assign scan_purge  = scan_purge_q;
  assign scan_look   = scan_look_q;
  assign scan_last   = scan_look_q || scan_bucket_q == 8'(BUCKETS - 1);

  // The look decides: passes only when every slot of the bucket holds a
  // tuple of the reloading partition
  logic [SLOTS-1:0] row_own;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      row_own[s] = scan_row_slots[s] && scan_row_parts[s] == pass_part_q;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_row_valid && scan_look_q) begin
      look_own_q <= &row_own;
    end
  end

  // ==========================================================================
  // Reload passes
  // ==========================================================================
  // One reload of the slice is in passes at a time. Between passes the spill
  // unit replays the probe stream up to its limit, the partition is purged,
  // and the next pass starts at the tuple that overflowed. A pass whose first
  // insert overflows waits for an eviction in the slice to end. After the
  // replay of a pass that reaches the end of the build stream, the spill unit
  // moves the probe-stream head to the limit, and the purge ends in SPILLED.
  // The head moves ahead of the purge rather than after it, because nothing
  // reads the probe stream meanwhile and the non-empty build stream keeps
  // ctl_streams_empty low either way.
  logic       scan_end_pass;
  logic       pass_resume;
  logic [4:0] failing_part;
  logic       look_passes;
  logic       look_ends;
  logic       pass_leave;

  assign scan_end_pass = scan_end_take && scan_ends_pass;
  assign pass_resume   = (scan_end_pass && !pass_final_q && !(pass_describe_q && !evict_seen_q))
                      || (pass_phase_q == PASS_WAIT && evict_seen_q);

  // A read error of the reload, in a later pass or a pass replay, ends the
  // passes at once. The error request then purges the partition to SPILLED,
  // or the purge already running ends there.
  assign failing_part = reload_error ? reload_end_part : error_part_q;
  assign pass_quit    = pass_phase_q != PASS_NONE && failing && failing_part == pass_part_q;

  // Look at the full bucket of a first-pass overflow: passes, or a purge to
  // SPILLED with the overflow reported
  assign look_passes = look_done && pass_phase_q == PASS_LOOK && look_own_q && !pass_quit;
  assign look_ends   = look_done && pass_phase_q == PASS_LOOK && !look_own_q && !pass_quit;
  assign pass_leave  = pass_quit || (pass_phase_q == PASS_PURGE && scan_end_pass && pass_final_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_phase_q <= PASS_NONE;
    end else if (pass_quit) begin
      pass_phase_q <= PASS_NONE;
    end else begin
      case (pass_phase_q)
        PASS_NONE: begin
          if (overflow_look) begin
            pass_phase_q <= PASS_LOOK;
          end
        end
        PASS_LOOK: begin
          if (look_passes) begin
            pass_phase_q <= PASS_REPLAY;
          end else if (look_ends) begin
            pass_phase_q <= PASS_TO_PURGE;
          end
        end
        PASS_REPLAY: begin
          if (pass_replay_end) begin
            pass_phase_q <= PASS_TO_PURGE;
          end
        end
        PASS_TO_PURGE: begin
          if (pass_take) begin
            pass_phase_q <= PASS_PURGE;
          end
        end
        PASS_PURGE: begin
          if (scan_end_pass) begin
            if (pass_final_q) begin
              pass_phase_q <= PASS_NONE;
            end else if (pass_describe_q && !evict_seen_q) begin
              pass_phase_q <= PASS_WAIT;
            end else begin
              pass_phase_q <= PASS_RUN;
            end
          end
        end
        PASS_WAIT: begin
          if (evict_seen_q) begin
            pass_phase_q <= PASS_RUN;
          end
        end
        default: begin
          if (overflow_pass || end_pass) begin
            pass_phase_q <= PASS_REPLAY;
          end else if (overflow_retry) begin
            pass_phase_q <= PASS_PURGE;
          end
        end
      endcase
    end
  end

  // A look that finds another partition's tuple makes the purge the last
  // one, which ends in SPILLED
  always_ff @(posedge clk) begin
    if (overflow_look) begin
      pass_part_q <= overflow_part;
    end
    if (overflow_pass || look_passes) begin
      pass_final_q <= 1'b0;
    end else if (end_pass || look_ends) begin
      pass_final_q <= 1'b1;
    end
  end

  // The purge of a pass that inserted nothing describes the full bucket
  always_ff @(posedge clk) begin
    if (!rst_n || scan_end_pass || pass_quit) begin
      pass_describe_q <= 1'b0;
    end else if (overflow_retry) begin
      pass_describe_q <= 1'b1;
    end
  end

  // An eviction that ends after the overflow was found
  always_ff @(posedge clk) begin
    if (!rst_n || overflow_retry) begin
      evict_seen_q <= 1'b0;
    end else if (scan_end_take && !scan_purge_q) begin
      evict_seen_q <= 1'b1;
    end
  end

  // pass_over frees the spill unit for the next reload once the partition
  // leaves its passes, and drops any pass work still queued there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_replay <= 1'b0;
      pass_start  <= 1'b0;
      pass_over   <= 1'b0;
    end else begin
      pass_replay <= overflow_pass || end_pass || look_passes;
      pass_start  <= pass_resume;
      pass_over   <= pass_leave;
    end
  end

  assign pass_final = pass_final_q;

  // ==========================================================================
  // Reload overflow report
  // ==========================================================================
  // The full bucket is described when the purge scan reads it, before the
  // purge removes the reload's own tuples from it, and first by the look of
  // a first-pass overflow. The report goes out with the return to SPILLED,
  // when a new RELOAD can be accepted, or to RELOADING for a pass that
  // inserted nothing. It is dropped when the look starts passes, and when a
  // read error ends the reload before the look has decided.
  logic       report_capture;
  logic       report_send;

  assign report_capture = scan_row_valid && report_pending_q && scan_row_part == report_part_q && scan_row_bucket == report_bucket_q;
  assign report_send    = scan_end_take && scan_purge_q && report_pending_q && scan_part_q == report_part_q;

  logic report_arm;
  logic report_drop;

  assign report_arm  = (overflow_valid && overflow_reload && overflow_first) || overflow_look;
  assign report_drop = report_send || look_passes || (pass_quit && pass_phase_q == PASS_LOOK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_pending_q <= 1'b0;
    end else if (report_arm) begin
      report_pending_q <= 1'b1;
    end else if (report_drop) begin
      report_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (report_arm) begin
      report_part_q   <= overflow_part;
      report_bucket_q <= overflow_bucket;
    end
  end

  always_ff @(posedge clk) begin
    if (report_capture) begin
      ctl_ovf_bucket <= scan_row_bucket;
      ctl_ovf_mask   <= 8'(scan_row_slots);
      ctl_ovf_parts  <= 40'(scan_row_parts);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_ovf_valid <= 1'b0;
    end else begin
      ctl_ovf_valid <= report_send;
    end
  end

  // ==========================================================================
  // CLEAR
  // ==========================================================================
  // The slice drains its own work first: queued tuples, scans and reloads run
  // to their end, and replay stops. The spill unit then empties its streams,
  // the table and states are reset and the command is answered. The 32 events
  // follow, and a command that arrives meanwhile waits for them.
  logic       clear_ready;
  logic [4:0] clear_count_q;

  assign clear_ready  = input_empty && pipe_empty && !(|busy_parts) && scan_phase_q == SCAN_IDLE && !cmd_wait_q && !error_pending_q && !end_pending_q;
  assign clear_finish = clear_phase_q == CLR_TABLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_phase_q <= CLR_IDLE;
    end else begin
      case (clear_phase_q)
        CLR_IDLE: begin
          if (cmd_clear) begin
            clear_phase_q <= CLR_DRAIN;
          end
        end
        CLR_DRAIN: begin
          if (clear_ready) begin
            clear_phase_q <= CLR_SPILL;
          end
        end
        CLR_SPILL: begin
          if (clear_done) begin
            clear_phase_q <= CLR_TABLE;
          end
        end
        CLR_TABLE: begin
          clear_phase_q <= CLR_EVENT;
        end
        default: begin
          if (clear_count_q == 5'(LOCAL_PARTS - 1)) begin
            clear_phase_q <= CLR_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clear_phase_q != CLR_EVENT) begin
      clear_count_q <= 5'd0;
    end else begin
      clear_count_q <= clear_count_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= clear_phase_q == CLR_DRAIN && clear_ready;
    end
  end

  assign table_clear = clear_phase_q == CLR_TABLE;
  assign replay_stop = clear_phase_q != CLR_IDLE;
  assign hold        = cmd_wait_q || clear_phase_q == CLR_SPILL || clear_phase_q == CLR_TABLE || clear_phase_q == CLR_EVENT;

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_evt_valid <= 1'b0;
    end else begin
      ctl_evt_valid <= write_valid || clear_phase_q == CLR_EVENT;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_phase_q == CLR_EVENT) begin
      ctl_evt_part  <= clear_count_q;
      ctl_evt_state <= ST_RESIDENT;
      ctl_evt_epoch <= '0;
    end else if (write_valid) begin
      ctl_evt_part  <= write_part;
      ctl_evt_state <= write_state;
      ctl_evt_epoch <= write_epoch;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The look's decision is checked against the report it captured
  logic [SLOTS-1:0] report_own;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      report_own[s] = ctl_ovf_mask[s] && ctl_ovf_parts[5*s +: 5] == pass_part_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(cmd_valid_q && (cmd_wait_q || (clear_phase_q != CLR_IDLE && clear_phase_q != CLR_EVENT))))
        else $error("command while another is pending");
      assert (!(overflow_valid && !overflow_reload && state_q[overflow_part] != ST_RESIDENT))
        else $error("build overflow outside RESIDENT");
      assert (!(overflow_valid && overflow_reload && state_q[overflow_part] != ST_RELOADING))
        else $error("reload overflow outside RELOADING");
      assert (!(reload_end && end_pending_q))
        else $error("second reload end before the first was taken");
      assert (!(write_valid && clear_phase_q == CLR_EVENT))
        else $error("state change during the CLEAR events");
      assert (!(pass_phase_q != PASS_NONE && state_q[pass_part_q] != ST_RELOADING && state_q[pass_part_q] != ST_PURGING))
        else $error("partition in passes neither RELOADING nor PURGING");
      assert (!(overflow_valid && overflow_reload && pass_phase_q != PASS_NONE && (pass_phase_q != PASS_RUN || overflow_part != pass_part_q)))
        else $error("reload overflow outside a pass");
      assert (!(pass_replay_end && pass_phase_q != PASS_REPLAY))
        else $error("pass replay end outside a pass replay");
      assert (!(pass_take && state_q[pass_part_q] != ST_RELOADING))
        else $error("purge between passes from a state other than RELOADING");
      assert (!(end_pass && end_part_q != pass_part_q))
        else $error("pass end of another partition");
      assert (!(error_take && pass_phase_q != PASS_NONE && error_part_q == pass_part_q))
        else $error("read error of a reload left it in passes");
      assert (!(scan_row_valid && scan_look_q && scan_row_part != pass_part_q))
        else $error("look at the bucket of another partition");
      assert (!(look_wanted && state_q[pass_part_q] != ST_RELOADING))
        else $error("look at a full bucket outside RELOADING");
      assert (!(look_passes && !(&report_own)))
        else $error("passes started with another partition in the full bucket");
    end
  end

  for (genvar p = 0; p < LOCAL_PARTS; p++) begin : g_parity
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert ((state_q[p] == ST_RESIDENT) == !epoch_q[p][0])
          else $error("epoch parity does not match the state");
      end
    end
  end

endmodule
