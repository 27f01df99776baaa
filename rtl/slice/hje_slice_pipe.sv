// ============================================================================
// hje_slice_pipe.sv
// Table arbitration, decision and access pipeline
// ============================================================================

module hje_slice_pipe
  import hje_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Input queue head
  input  logic                                head_valid,
  input  logic                                head_build,
  input  logic [TUPLE_W-1:0]                  head_data,
  input  logic [4:0]                          head_part,
  input  logic [7:0]                          head_bucket,
  input  logic [EPOCH_W-1:0]                  head_epoch,
  output logic                                head_take,
  output logic                                tup_credit,

  // Reload builds and replay probes
  input  logic                                inj_valid,
  input  logic                                inj_build,
  input  logic                                inj_pass,
  input  logic                                inj_first,
  input  logic [4:0]                          inj_part,
  input  logic [TUPLE_W-1:0]                  inj_data,
  output logic                                inj_take,

  // Partition table and residency control
  input  logic [LOCAL_PARTS-1:0][2:0]         part_state,
  input  logic [LOCAL_PARTS-1:0][EPOCH_W-1:0] part_epoch,
  input  logic                                hold,
  input  logic                                replay_stop,
  input  logic                                fatal,
  output logic                                pipe_empty,
  output logic                                overflow_pending,
  output logic                                overflow_valid,
  output logic                                overflow_reload,
  output logic                                overflow_first,
  output logic [4:0]                          overflow_part,
  output logic [7:0]                          overflow_bucket,
  output logic                                reload_busy,

  // Table scan
  input  logic                                scan_valid,
  input  logic [4:0]                          scan_part,
  input  logic [7:0]                          scan_bucket,
  input  logic                                scan_purge,
  input  logic                                scan_last,
  input  logic                                scan_look,
  output logic                                scan_take,
  output logic                                scan_done,
  output logic                                scan_row_valid,
  output logic [4:0]                          scan_row_part,
  output logic [7:0]                          scan_row_bucket,
  output logic [SLOTS-1:0]                    scan_row_slots,
  output logic [SLOTS-1:0][4:0]               scan_row_parts,

  // Table
  output logic                                read_enable,
  output logic [7:0]                          read_bucket,
  input  logic [SLOTS-1:0]                    read_valid,
  output logic                                write_pending,
  output logic                                write_enable,
  output logic [7:0]                          write_bucket,
  output logic [SLOTS-1:0]                    write_slot,
  output logic [TUPLE_W-1:0]                  write_data,
  output logic                                clear_enable,
  output logic [7:0]                          clear_bucket,
  output logic [SLOTS-1:0]                    clear_slots,
  output logic [KEY_W-1:0]                    compare_key,
  output logic [4:0]                          compare_part,
  input  logic [SLOTS-1:0][TUPLE_W-1:0]       slot_data,
  input  logic [SLOTS-1:0]                    slot_key_equal,
  input  logic [SLOTS-1:0]                    slot_part_equal,
  input  logic [SLOTS-1:0][4:0]               slot_part,

  // Results
  output logic                                result_push,
  output logic [RESULT_W-1:0]                 result_data,
  input  logic                                result_room,

  // Appends to the spill streams
  output logic                                app_valid,
  output logic [5:0]                          app_stream,
  output logic [TUPLE_W-1:0]                  app_data,
  input  logic                                app_ready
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

  typedef enum logic [1:0] {
    OP_PROBE,
    OP_INSERT,
    OP_APPEND,
    OP_SCAN
  } op_t;

  localparam int PAYLOAD_W = TUPLE_W - KEY_W;

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================
  // Decision (edge 7)
  logic                   d_valid_q;
  op_t                    d_op_q;
  logic                   d_from_tup_q;
  logic                   d_from_inj_q;
  logic                   d_first_q;
  logic                   d_probe_kind_q;
  logic                   d_purge_q;
  logic                   d_look_q;
  logic                   d_last_q;
  logic [4:0]             d_part_q;
  logic [7:0]             d_bucket_q;
  logic [TUPLE_W-1:0]     d_data_q;

  // SRAM read and valid bits (edge 8), and the slot choice made from them
  logic                   s2_valid_q;
  op_t                    s2_op_q;
  logic                   s2_from_tup_q;
  logic                   s2_from_inj_q;
  logic                   s2_first_q;
  logic                   s2_probe_kind_q;
  logic                   s2_purge_q;
  logic                   s2_look_q;
  logic                   s2_last_q;
  logic [4:0]             s2_part_q;
  logic [7:0]             s2_bucket_q;
  logic [TUPLE_W-1:0]     s2_data_q;
  logic [SLOTS-1:0]       s2_row_q;
  logic [SLOTS-1:0]       s2_slot;
  logic                   s2_full;

  // Match or scan vector (edge 9)
  logic                   s3_valid_q;
  op_t                    s3_op_q;
  logic                   s3_probe_kind_q;
  logic                   s3_purge_q;
  logic                   s3_look_q;
  logic                   s3_last_q;
  logic [4:0]             s3_part_q;
  logic [7:0]             s3_bucket_q;
  logic [TUPLE_W-1:0]     s3_data_q;
  logic [SLOTS-1:0]       s3_vector_q;
  logic [SLOTS-1:0]       s3_clear_q;
  logic [SLOTS-1:0][PAYLOAD_W-1:0] s3_payload_q;

  // Append register toward the spill unit
  logic                   app_valid_q;
  logic [5:0]             app_stream_q;
  logic [TUPLE_W-1:0]     app_data_q;

  // ==========================================================================
  // Stall
  // ==========================================================================
  // Only the last stage can hold the pipeline: a probe with several matches
  // sends one result a cycle, and an eviction step one tuple a cycle. While it
  // holds, every stage holds and no SRAM is read, so the slot words that the
  // later stages use stay on the SRAM outputs.
  logic             stall;
  logic             advance;
  logic [SLOTS-1:0] s3_pick;
  logic [SLOTS-1:0] s3_rest;
  logic             s3_none;
  logic             s3_single;
  logic             app_free;
  logic             s3_append;
  logic             s3_done;

  assign s3_pick   = s3_vector_q & (~s3_vector_q + 1'b1);
  assign s3_rest   = s3_vector_q & ~s3_pick;
  assign s3_none   = s3_vector_q == '0;
  assign s3_single = s3_rest == '0;
  assign app_free  = !app_valid_q || app_ready;

  always_comb begin
    case (s3_op_q)
      OP_PROBE: s3_done = s3_none || (s3_single && result_room);
      OP_APPEND: s3_done = app_free;
      OP_SCAN: s3_done = s3_purge_q || s3_none || (s3_single && app_free);
      default: s3_done = 1'b1;
    endcase
  end

  assign stall   = s3_valid_q && !s3_done;
  assign advance = !stall;

  // ==========================================================================
  // Decision
  // ==========================================================================
  // An insert or a scan step uses the table for two cycles: the cycle after
  // its decision stays empty. The next decision therefore reads valid bits
  // that already hold the insert, with no bypass, and the SRAM port is free
  // for the insert's write. A full bucket also blocks the cycle in which its
  // state change is written.
  logic slot_blocked;
  logic s2_overflow;
  logic insert_hazard;
  logic decide;

  assign s2_overflow   = s2_valid_q && s2_op_q == OP_INSERT && s2_full;
  assign slot_blocked  = (d_valid_q && (d_op_q == OP_INSERT || d_op_q == OP_SCAN)) || s2_overflow;
  assign decide        = advance && !slot_blocked && !hold;

  // A scan step clears its valid bits at the end of its first cycle in stage
  // 3. An insert decided while the step is in stage 2 would read the bits in
  // that cycle, before the clear, so it waits one cycle.
  assign insert_hazard = s2_valid_q && s2_op_q == OP_SCAN;

  // Input queue head
  logic [2:0]         head_state;
  logic [EPOCH_W-1:0] head_state_epoch;
  logic               head_resident;
  logic               head_held;
  logic               head_insert;
  logic               head_match;
  logic               head_ready;

  assign head_state       = part_state[head_part];
  assign head_state_epoch = part_epoch[head_part];
  assign head_resident    = head_state == ST_RESIDENT;
  assign head_held        = head_build && (head_state == ST_RELOADING || head_state == ST_PURGING);
  assign head_insert      = head_build && head_resident;
  assign head_match       = !head_build && head_resident && head_epoch == head_state_epoch;
  assign head_ready       = head_valid && !head_held && !(head_insert && insert_hazard) && !fatal;

  // Injected tuple. An offer is not looked at in the cycle after a take, so
  // the spill unit may register inj_take before it moves to the next tuple.
  // A pass probe is looked up whatever the state of its partition.
  logic       inj_taken_q;
  logic       abort_block_q;
  logic [2:0] inj_state;
  logic       inj_build_ready;
  logic       inj_probe_ready;
  logic       inj_ready;

  assign inj_state       = part_state[inj_part];
  assign inj_build_ready = inj_state == ST_RELOADING && !insert_hazard && !abort_block_q;
  assign inj_probe_ready = inj_pass || (inj_state == ST_RESIDENT && !replay_stop);
  assign inj_ready       = inj_valid && !inj_taken_q && (inj_build ? inj_build_ready : inj_probe_ready);

  // Background share: idle cycles, and the next free slot once background
  // work has waited seven cycles
  logic [2:0] wait_count_q;
  logic       scan_turn_q;
  logic       back_ready;
  logic       back_first;
  logic       pick_back;
  logic       pick_scan;

  assign back_ready = inj_ready || scan_valid;
  assign back_first = wait_count_q == 3'd7;
  assign pick_back  = back_ready && (back_first || !head_ready);
  assign pick_scan  = scan_valid && (!inj_ready || scan_turn_q);

  assign head_take = decide && head_ready && !pick_back;
  assign inj_take  = decide && pick_back && !pick_scan;
  assign scan_take = decide && pick_back && pick_scan;

  // A reload overflow that leaves the partition RELOADING blocks the next
  // reload build for one cycle, until the spill unit has withdrawn it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_taken_q   <= 1'b0;
      abort_block_q <= 1'b0;
      wait_count_q  <= 3'd0;
      scan_turn_q   <= 1'b0;
    end else begin
      inj_taken_q   <= inj_take;
      abort_block_q <= overflow_valid && overflow_reload;
      if (inj_take || scan_take) begin
        wait_count_q <= 3'd0;
      end else if (back_ready && !back_first) begin
        wait_count_q <= wait_count_q + 3'd1;
      end
      if (scan_take) begin
        scan_turn_q <= 1'b0;
      end else if (inj_take) begin
        scan_turn_q <= 1'b1;
      end
    end
  end

  // Operation of the decided tuple
  op_t        head_op;
  logic [7:0] inj_bucket;

  always_comb begin
    if (head_build) begin
      head_op = head_insert ? OP_INSERT : OP_APPEND;
    end else begin
      head_op = head_match ? OP_PROBE : OP_APPEND;
    end
  end

  // Bucket of an injected tuple, hash bits 15 to 8
  for (genvar i = 0; i < 8; i++) begin : g_inj_bucket
    assign inj_bucket[i] = ^(inj_data[KEY_W-1:0] & HASH_ROW[i+8]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
    end else if (advance) begin
      d_valid_q <= head_take || inj_take || scan_take;
    end
  end

  // Decision register. The sources are told apart by the early picks, and the
  // late take only opens the clock gate.
  logic decision_load;
  logic decision_clk;

  assign decision_load = head_take || inj_take || scan_take;

  hje_clock_gate u_decision_gate (
    .clk     (clk),
    .enable  (decision_load),
    .test_en (scan_en),
    .gclk    (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (!pick_back) begin
      d_op_q         <= head_op;
      d_from_tup_q   <= 1'b1;
      d_from_inj_q   <= 1'b0;
      d_first_q      <= 1'b0;
      d_probe_kind_q <= !head_build;
      d_part_q       <= head_part;
      d_bucket_q     <= head_bucket;
    end else if (!pick_scan) begin
      d_op_q         <= inj_build ? OP_INSERT : OP_PROBE;
      d_from_tup_q   <= 1'b0;
      d_from_inj_q   <= 1'b1;
      d_first_q      <= inj_first;
      d_probe_kind_q <= !inj_build;
      d_part_q       <= inj_part;
      d_bucket_q     <= inj_bucket;
    end else begin
      d_op_q         <= OP_SCAN;
      d_from_tup_q   <= 1'b0;
      d_from_inj_q   <= 1'b0;
      d_first_q      <= 1'b0;
      d_probe_kind_q <= 1'b0;
      d_part_q       <= scan_part;
      d_bucket_q     <= scan_bucket;
    end
    d_data_q  <= pick_back ? inj_data : head_data;
    d_purge_q <= scan_purge;
    d_look_q  <= scan_look;
    d_last_q  <= scan_last;
  end

  // ==========================================================================
  // Stage 2: SRAM read and slot choice
  // ==========================================================================
  // Probes and scan steps read every slot of the bucket. The valid bits of
  // the bucket are registered for every operation.
  assign read_enable = d_valid_q && (d_op_q == OP_PROBE || d_op_q == OP_SCAN) && advance;
  assign read_bucket = d_bucket_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else if (advance) begin
      s2_valid_q <= d_valid_q;
    end
  end

  logic stage2_load;
  logic stage2_clk;

  assign stage2_load = advance && d_valid_q;

  hje_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage2_load),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_op_q         <= d_op_q;
    s2_from_tup_q   <= d_from_tup_q;
    s2_from_inj_q   <= d_from_inj_q;
    s2_first_q      <= d_first_q;
    s2_probe_kind_q <= d_probe_kind_q;
    s2_purge_q      <= d_purge_q;
    s2_look_q       <= d_look_q;
    s2_last_q       <= d_last_q;
    s2_part_q       <= d_part_q;
    s2_bucket_q     <= d_bucket_q;
    s2_data_q       <= d_data_q;
    s2_row_q        <= read_valid;
  end

  // Slot choice of an insert. It is made from the registered valid bits,
  // because after the 256-way read of the bits no time is left for it.
  assign s2_slot[0] = !s2_row_q[0];

  for (genvar s = 1; s < SLOTS; s++) begin : g_slot
    assign s2_slot[s] = !s2_row_q[s] && (&s2_row_q[s-1:0]);
  end

  assign s2_full = &s2_row_q;

  // Insert: SRAM write and valid bit. write_pending leaves out the full
  // bucket, which comes late. With a full bucket no slot is chosen, so the
  // valid bits stay as they are, and no read uses the SRAM port in that
  // cycle.
  assign write_pending = s2_valid_q && s2_op_q == OP_INSERT;
  assign write_enable  = write_pending && !s2_full && advance;
  assign write_bucket = s2_bucket_q;
  assign write_slot   = s2_slot;
  assign write_data   = s2_data_q;

  // Full bucket: the state change is written as the insert leaves stage 2
  assign overflow_pending = s2_overflow;
  assign overflow_valid   = s2_overflow && advance;
  assign overflow_reload  = s2_from_inj_q;
  assign overflow_first   = s2_first_q;
  assign overflow_part    = s2_part_q;
  assign overflow_bucket  = s2_bucket_q;

  // Compare against the slot words
  assign compare_key  = s2_data_q[KEY_W-1:0];
  assign compare_part = s2_part_q;

  // Scan row, for the overflow report
  assign scan_row_valid  = s2_valid_q && s2_op_q == OP_SCAN && advance;
  assign scan_row_part   = s2_part_q;
  assign scan_row_bucket = s2_bucket_q;
  assign scan_row_slots  = s2_row_q;
  assign scan_row_parts  = slot_part;

  // A tuple from the port returns its credit once its table access is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tup_credit <= 1'b0;
    end else begin
      tup_credit <= s2_valid_q && s2_from_tup_q && advance;
    end
  end

  // ==========================================================================
  // Stage 3: results, appends and valid bit clears
  // ==========================================================================
  logic s2_to_s3;

  assign s2_to_s3 = s2_valid_q && (s2_op_q != OP_INSERT || (s2_full && s2_from_tup_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else if (advance) begin
      s3_valid_q <= s2_to_s3;
    end
  end

  logic stage3_load;
  logic payload_load;
  logic stage3_clk;
  logic payload_clk;

  assign stage3_load  = advance && s2_to_s3;
  assign payload_load = advance && s2_valid_q && s2_op_q == OP_PROBE;

  hje_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (stage3_load),
    .test_en (scan_en),
    .gclk    (stage3_clk)
  );

  hje_clock_gate u_payload_gate (
    .clk     (clk),
    .enable  (payload_load),
    .test_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge stage3_clk) begin
    s3_op_q         <= (s2_op_q == OP_INSERT) ? OP_APPEND : s2_op_q;
    s3_probe_kind_q <= s2_probe_kind_q;
    s3_purge_q      <= s2_purge_q;
    s3_look_q       <= s2_look_q;
    s3_last_q       <= s2_last_q;
    s3_part_q       <= s2_part_q;
    s3_bucket_q     <= s2_bucket_q;
    s3_data_q       <= s2_data_q;
    s3_clear_q      <= s2_row_q & slot_part_equal & {SLOTS{!s2_look_q}};
  end

  always_ff @(posedge clk) begin
    if (stage3_load) begin
      s3_vector_q <= s2_row_q & ((s2_op_q == OP_PROBE) ? slot_key_equal : slot_part_equal);
    end else if (stall && (result_push || s3_append)) begin
      s3_vector_q <= s3_rest;
    end
  end

  always_ff @(posedge payload_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      s3_payload_q[s] <= slot_data[s][TUPLE_W-1:KEY_W];
    end
  end

  // Result of the lowest matching slot
  logic [PAYLOAD_W-1:0] build_payload;
  logic [TUPLE_W-1:0]   evicted_tuple;

  always_comb begin
    build_payload = '0;
    evicted_tuple = '0;
    for (int s = 0; s < SLOTS; s++) begin
      build_payload = build_payload | (s3_pick[s] ? s3_payload_q[s] : '0);
      evicted_tuple = evicted_tuple | (s3_pick[s] ? slot_data[s] : '0);
    end
  end

  assign result_push = s3_valid_q && s3_op_q == OP_PROBE && !s3_none && result_room;
  assign result_data = {build_payload[PAYLOAD_W-1:ROWID_W], s3_data_q[TUPLE_W-1:KEY_W+ROWID_W], build_payload[ROWID_W-1:0], s3_data_q[KEY_W+ROWID_W-1:KEY_W]};

  // Appends. An eviction step takes its tuples from the SRAM outputs, which
  // hold the bucket because the cycle after a scan step makes no read.
  assign s3_append = s3_valid_q && app_free && (s3_op_q == OP_APPEND || (s3_op_q == OP_SCAN && !s3_purge_q && !s3_none));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_valid_q <= 1'b0;
    end else if (s3_append) begin
      app_valid_q <= 1'b1;
    end else if (app_ready) begin
      app_valid_q <= 1'b0;
    end
  end

  logic append_clk;

  hje_clock_gate u_append_gate (
    .clk     (clk),
    .enable  (s3_append),
    .test_en (scan_en),
    .gclk    (append_clk)
  );

  always_ff @(posedge append_clk) begin
    app_stream_q <= {s3_part_q, s3_op_q == OP_APPEND && s3_probe_kind_q};
    app_data_q   <= (s3_op_q == OP_SCAN) ? evicted_tuple : s3_data_q;
  end

  assign app_valid  = app_valid_q;
  assign app_stream = app_stream_q;
  assign app_data   = app_data_q;

  // Scan step: clear the partition's slots of this bucket
  assign clear_enable = s3_valid_q && s3_op_q == OP_SCAN;
  assign clear_bucket = s3_bucket_q;
  assign clear_slots  = s3_clear_q;
  assign scan_done    = clear_enable && s3_last_q && advance;

  // ==========================================================================
  // Status
  // ==========================================================================
  assign pipe_empty = !d_valid_q && !s2_valid_q && !s3_valid_q && !app_valid_q;

  // A reload insert whose bucket may still turn out full
  assign reload_busy = (d_valid_q && d_from_inj_q && d_op_q == OP_INSERT) || (s2_valid_q && s2_from_inj_q && s2_op_q == OP_INSERT);

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ($onehot0({head_take, inj_take, scan_take}))
        else $error("two sources decided in one cycle");
      assert (!(write_enable && read_enable))
        else $error("SRAM read during an insert write");
      assert (!(s3_valid_q && s3_op_q == OP_SCAN && !s3_purge_q && s2_valid_q))
        else $error("stage 2 busy behind an eviction step");
      assert (!(inj_take && inj_pass && inj_build))
        else $error("pass probe offered as a build");
      assert (!(s2_valid_q && s2_from_inj_q && s2_probe_kind_q && s2_op_q != OP_PROBE))
        else $error("injected probe not looked up");
      assert (!(abort_block_q && inj_take && inj_build))
        else $error("reload build taken behind a reload overflow");
      assert (!(clear_enable && s3_purge_q && |clear_slots && s3_look_q))
        else $error("look at a full bucket cleared slots");
    end
  end

endmodule
