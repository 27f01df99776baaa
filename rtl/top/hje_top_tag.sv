// ============================================================================
// hje_top_tag.sv
// Key hashes, map lookup and tagging of four lanes
// ============================================================================

module hje_top_tag
  import hje_pkg::*;
  import hje_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          dispatch,
  input  logic [LANES-1:0]              beat_keep,
  input  logic                          beat_build,
  input  logic [LANES*TUPLE_W-1:0]      beat_data,
  output logic                          hash_valid,
  output logic                          hash_hold,

  output logic [LANES-1:0][15:0]        lookup_high,
  output logic [LANES-1:0][15:0]        lookup_low,
  input  logic [LANES-1:0][EPOCH_W-1:0] lookup_epoch,

  input  logic                          tag_stall,
  output logic [SLICES-1:0][LANES-1:0]  tag_hit,
  output tagged_tuple_t [LANES-1:0]     tag_tuple
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Hash stage (edge 2)
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][15:0]        beat_hash;
  logic                          hash_build;
  logic [LANES-1:0][TUPLE_W-1:0] hash_data;
  logic [LANES-1:0][15:3]        hash_value;
  logic                          hash_clk;

  function automatic logic [15:0] one_hot(input logic [3:0] value);
    return 16'd1 << value;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hash
    assign beat_hash[lane] = key_hash(beat_data[TUPLE_W*lane +: KEY_W]);
  end

  assign hash_hold = hash_valid & tag_stall;

  // The slice of each kept lane is decoded here, so that the queue check of
  // the next cycle starts from flops.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hash_valid <= 1'b0;
      tag_hit    <= '0;
    end else if (!hash_hold) begin
      hash_valid <= dispatch;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          tag_hit[slice][lane] <= dispatch & beat_keep[lane] & (beat_hash[lane][2:0] == 3'(slice));
        end
      end
    end
  end

  hje_clock_gate u_hash_gate (
    .clk     (clk),
    .enable  (dispatch),
    .test_en (scan_en),
    .gclk    (hash_clk)
  );

  // The partition p = h[7:0] that reads the map is registered as two one-hot
  // halves, so that the 256-way read starts from flops and not from a decode
  // of eight bits with a fan-out of 256.
  always_ff @(posedge hash_clk) begin
    hash_build <= beat_build;
    hash_data  <= beat_data;
    for (int lane = 0; lane < LANES; lane++) begin
      hash_value[lane]  <= beat_hash[lane][15:3];
      lookup_high[lane] <= one_hot(beat_hash[lane][7:4]);
      lookup_low[lane]  <= one_hot(beat_hash[lane][3:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Tagged tuples
  // ---------------------------------------------------------------------------
  // The map is read in this cycle, so the epoch reaches the slice queue
  // together with its tuple at edge 3.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_tag
    assign tag_tuple[lane].build  = hash_build;
    assign tag_tuple[lane].part   = hash_value[lane][7:3];
    assign tag_tuple[lane].bucket = hash_value[lane][15:8];
    assign tag_tuple[lane].epoch  = lookup_epoch[lane];
    assign tag_tuple[lane].data   = hash_data[lane];
  end

endmodule
