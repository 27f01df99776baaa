// ============================================================================
// hje_tb_scoreboard.sv
// Result monitor and reference join
// ============================================================================

`timescale 1ns / 1ps

// Every accepted tuple is recorded from the probe port itself, so the
// reference does not depend on what the driver meant to send. A result is
// valid when its two row IDs name a probe and a build with equal keys, from
// one generation (a reset or CLEAR starts a new one), and the pair has not
// been reported before. A probe owes one result to each equal-keyed build
// accepted before it. Results with builds accepted after it are allowed.
module hje_tb_scoreboard
  import hje_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [3:0]   in_keep,
  input  logic         in_build,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [511:0] res_data,
  input  logic [3:0]   res_keep
);

  typedef struct {
    logic [63:0] key;
    logic [47:0] rowid;
    logic [15:0] flags;
    longint      beat;
    longint      cycle;
    int          generation;
    int          partition;
    int          owed;
    int          paid;
    int          got;
  } record_t;

  record_t builds [$];
  record_t probes [$];

  int build_index_of_rowid [logic [47:0]][$];
  int probe_index_of_rowid [logic [47:0]][$];
  int builds_of_key [logic [63:0]];
  bit pair_seen [longint];

  // Chance of res_ready high in a cycle, in percent, and a count of cycles
  // in which it is held low whatever the chance
  int ready_percent = 100;
  int ready_low_cycles = 0;

  longint cycle = 0;
  longint beat_count = 0;
  int     generation = 0;
  int     reset_generation = 0;

  // Counts since the last core reset, as the CNT registers keep them
  longint probes_since_reset = 0;
  longint builds_since_reset = 0;
  longint results_since_reset = 0;

  longint results_total = 0;
  longint late_results = 0;
  longint duplicated_results = 0;

  longint owed_total = 0;
  longint paid_total = 0;
  longint owed_in_partition [PARTITIONS];
  longint paid_in_partition [PARTITIONS];
  bit     expect_partition [PARTITIONS];

  // Latency of the results owed, in cycles from beat to result
  int     latency_max = 0;
  int     latency_min = 0;
  longint latency_count = 0;

  // Rate window
  bit     window_open = 1'b0;
  longint window_first_cycle = 0;
  longint window_last_cycle = 0;
  longint window_beats = 0;
  longint window_tuples = 0;
  longint window_first_tuples = 0;
  longint window_ready_low = 0;
  longint window_backlog_max = 0;

  logic         held_valid = 1'b0;
  logic [511:0] held_data = '0;
  logic [3:0]   held_keep = '0;

  // A pulse of rst_n over a single edge reaches the result registers about
  // five edges after rst_n rises, so a result offered in the eight edges
  // after the rise may be withdrawn
  int reset_edges_left = 0;

  initial begin
    res_ready = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      owed_in_partition[p] = 0;
      paid_in_partition[p] = 0;
      expect_partition[p] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Controls for the tests
  // ---------------------------------------------------------------------------
  // A partition that is not expected to be resident at the end of a drain
  // still has its results checked, but owes none.
  function automatic void expect_results(input int partition, input bit expected);
    expect_partition[partition] = expected;
  endfunction

  function automatic longint missing();
    longint total;
    total = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (expect_partition[p]) begin
        total += owed_in_partition[p] - paid_in_partition[p];
      end
    end
    return total;
  endfunction

  function automatic longint missing_in(input int partition);
    return owed_in_partition[partition] - paid_in_partition[partition];
  endfunction

  function automatic longint outstanding();
    return owed_total - paid_total;
  endfunction

  // Results taken so far for one probe, with builds accepted before it or
  // after it
  function automatic int results_of(input logic [47:0] rowid);
    int total;
    total = 0;
    if (probe_index_of_rowid.exists(rowid)) begin
      foreach (probe_index_of_rowid[rowid][i]) begin
        total += probes[probe_index_of_rowid[rowid][i]].got;
      end
    end
    return total;
  endfunction

  // Builds of the key accepted since the last reset or CLEAR
  function automatic int builds_of(input logic [63:0] key);
    return builds_of_key.exists(key) ? builds_of_key[key] : 0;
  endfunction

  function automatic void report_missing(input int limit);
    int shown;
    shown = 0;
    for (int i = probes.size() - 1; i >= 0 && shown < limit; i--) begin
      if (probes[i].generation >= reset_generation && probes[i].paid < probes[i].owed
          && expect_partition[probes[i].partition]) begin
        fail($sformatf("probe row 0x%012h key 0x%016h partition %0d beat %0d has %0d of %0d results",
                       probes[i].rowid, probes[i].key, probes[i].partition, probes[i].beat,
                       probes[i].paid, probes[i].owed));
        shown++;
      end
    end
  endfunction

  // CLEAR discards every build and every stored probe. Probes of
  // partitions that were not resident are lost with their streams.
  function automatic void clear_event();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!expect_partition[p]) begin
        owed_total -= owed_in_partition[p] - paid_in_partition[p];
        owed_in_partition[p] = paid_in_partition[p];
        expect_partition[p] = 1'b1;
      end
    end
    generation++;
    builds_of_key.delete();
  endfunction

  function automatic void latency_restart();
    latency_max = 0;
    latency_min = 0;
    latency_count = 0;
  endfunction

  function automatic void window_start();
    window_open = 1'b1;
    window_beats = 0;
    window_tuples = 0;
    window_first_tuples = 0;
    window_ready_low = 0;
    window_backlog_max = 0;
  endfunction

  function automatic void window_stop();
    window_open = 1'b0;
  endfunction

  // Tuples per cycle from the first accepted beat of the window to the
  // last; the first beat's tuples are not counted.
  function automatic real window_rate();
    if (window_beats < 2) begin
      return 0.0;
    end
    return real'(window_tuples - window_first_tuples) / real'(window_last_cycle - window_first_cycle);
  endfunction

  function automatic longint window_cycles();
    return window_last_cycle - window_first_cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Accepted beats
  // ---------------------------------------------------------------------------
  function automatic void record_beat();
    tuple_t  tuple;
    record_t record;
    int      tuples;
    tuples = 0;
    beat_count++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_keep[lane]) begin
        tuple = in_data[128*lane +: 128];
        record.key = tuple.key;
        record.rowid = tuple.rowid;
        record.flags = tuple.flags;
        record.beat = beat_count;
        record.cycle = cycle;
        record.generation = generation;
        record.partition = key_partition(tuple.key);
        record.paid = 0;
        record.got = 0;
        tuples++;
        if (in_build) begin
          record.owed = 0;
          build_index_of_rowid[tuple.rowid].push_back(builds.size());
          builds.push_back(record);
          if (builds_of_key.exists(tuple.key)) begin
            builds_of_key[tuple.key]++;
          end else begin
            builds_of_key[tuple.key] = 1;
          end
          builds_since_reset++;
        end else begin
          record.owed = builds_of_key.exists(tuple.key) ? builds_of_key[tuple.key] : 0;
          owed_in_partition[record.partition] += record.owed;
          owed_total += record.owed;
          probe_index_of_rowid[tuple.rowid].push_back(probes.size());
          probes.push_back(record);
          probes_since_reset++;
        end
      end
    end
    if (window_open) begin
      if (window_beats == 0) begin
        window_first_cycle = cycle;
        window_first_tuples = tuples;
      end
      window_last_cycle = cycle;
      window_beats++;
      window_tuples += tuples;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  function automatic longint pair_key(input int probe_index, input int build_index);
    return (longint'(probe_index) << 32) | longint'(build_index);
  endfunction

  function automatic void check_result(input result_t result);
    int     probe_index;
    int     build_index;
    string  reason;
    int     latency;
    int     probe_candidates [$];
    int     build_candidates [$];
    probe_index = -1;
    build_index = -1;
    reason = "";
    results_total++;
    results_since_reset++;

    if (!probe_index_of_rowid.exists(result.probe_rowid)) begin
      fail($sformatf("result names probe row 0x%012h, which was never accepted%s", result.probe_rowid,
                     (result.probe_rowid[47:40] == STALE_ROWID_TAG) ? " (stale memory contents)" : ""));
      return;
    end
    if (!build_index_of_rowid.exists(result.build_rowid)) begin
      fail($sformatf("result names build row 0x%012h, which was never accepted%s", result.build_rowid,
                     (result.build_rowid[47:40] == STALE_ROWID_TAG) ? " (stale memory contents)" : ""));
      return;
    end

    // Several candidates exist only for tuples sent twice on purpose
    probe_candidates = probe_index_of_rowid[result.probe_rowid];
    build_candidates = build_index_of_rowid[result.build_rowid];
    for (int i = 0; i < probe_candidates.size() && build_index < 0; i++) begin
      if (probes[probe_candidates[i]].flags != result.probe_flags) begin
        reason = "probe flags differ";
        continue;
      end
      for (int j = 0; j < build_candidates.size() && build_index < 0; j++) begin
        if (builds[build_candidates[j]].flags != result.build_flags) begin
          reason = "build flags differ";
        end else if (builds[build_candidates[j]].key != probes[probe_candidates[i]].key) begin
          reason = "keys differ";
        end else if (builds[build_candidates[j]].generation != probes[probe_candidates[i]].generation) begin
          reason = "probe and build are separated by a reset or CLEAR";
        end else if (pair_seen.exists(pair_key(probe_candidates[i], build_candidates[j]))) begin
          reason = "pair already reported";
        end else begin
          probe_index = probe_candidates[i];
          build_index = build_candidates[j];
        end
      end
    end

    if (build_index < 0) begin
      if (reason == "pair already reported") begin
        duplicated_results++;
      end
      fail($sformatf("bad result: probe row 0x%012h, build row 0x%012h: %s",
                     result.probe_rowid, result.build_rowid, reason));
      return;
    end
    if (probes[probe_index].generation < reset_generation) begin
      fail($sformatf("result for probe row 0x%012h accepted before the last core reset",
                     result.probe_rowid));
    end

    pair_seen[pair_key(probe_index, build_index)] = 1'b1;
    probes[probe_index].got++;
    if (builds[build_index].beat < probes[probe_index].beat) begin
      probes[probe_index].paid++;
      if (probes[probe_index].generation >= reset_generation) begin
        paid_in_partition[probes[probe_index].partition]++;
        paid_total++;
      end
      latency = int'(cycle - probes[probe_index].cycle);
      if (latency_count == 0 || latency > latency_max) begin
        latency_max = latency;
      end
      if (latency_count == 0 || latency < latency_min) begin
        latency_min = latency;
      end
      latency_count++;
    end else begin
      late_results++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sampling at each rising edge
  // ---------------------------------------------------------------------------
  always @(negedge rst_n) begin
    generation++;
    reset_generation = generation;
    builds_of_key.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      owed_in_partition[p] = 0;
      paid_in_partition[p] = 0;
      expect_partition[p] = 1'b1;
    end
    owed_total = 0;
    paid_total = 0;
    probes_since_reset = 0;
    builds_since_reset = 0;
    results_since_reset = 0;
  end

  always @(posedge clk) begin
    longint backlog;
    cycle++;

    if (in_valid && in_ready) begin
      if (!rst_n) begin
        fail("in_ready high during core reset");
      end
      record_beat();
    end

    if (!rst_n) begin
      reset_edges_left = 8;
    end else if (reset_edges_left > 0) begin
      reset_edges_left--;
    end
    if (held_valid && rst_n && reset_edges_left == 0) begin
      if (!res_valid) begin
        fail("res_valid fell before the result beat was taken");
      end else if (res_data != held_data || res_keep != held_keep) begin
        fail("res_data or res_keep changed while res_ready was low");
      end
    end
    if (res_valid) begin
      if (!rst_n) begin
        fail("res_valid high during core reset");
      end
      if (res_keep == 4'b0000) begin
        fail("res_valid high with res_keep zero");
      end
    end
    if (res_valid && res_ready && rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (res_keep[lane]) begin
          check_result(res_data[128*lane +: 128]);
        end
      end
    end
    held_valid = res_valid && !res_ready && rst_n;
    held_data = res_data;
    held_keep = res_keep;

    if (window_open) begin
      if (!in_ready) begin
        window_ready_low++;
      end
      backlog = outstanding();
      if (backlog > window_backlog_max) begin
        window_backlog_max = backlog;
      end
    end

    if (ready_low_cycles > 0) begin
      res_ready <= 1'b0;
      ready_low_cycles--;
    end else begin
      res_ready <= ($urandom_range(99) < ready_percent);
    end
  end

endmodule
