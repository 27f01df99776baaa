// ============================================================================
// hje_top_map.sv
// Partition residency map written by slice events
// ============================================================================

module hje_top_map
  import hje_pkg::*;
  import hje_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [SLICES-1:0]             event_valid,
  input  residency_event_t [SLICES-1:0] event_data,

  input  logic [LANES-1:0][15:0]        lookup_high,
  input  logic [LANES-1:0][15:0]        lookup_low,
  output logic [LANES-1:0][EPOCH_W-1:0] lookup_epoch,

  input  logic [7:0]                    status_part,
  output logic [2:0]                    status_state,
  output logic [EPOCH_W-1:0]            status_epoch,
  output logic                          any_busy
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  logic [2:0]         state [PARTS];
  logic [EPOCH_W-1:0] epoch [PARTS];
  logic [PARTS-1:0]   busy;

  // ---------------------------------------------------------------------------
  // Entries: partition p is local partition p[7:3] of slice p[2:0]
  // ---------------------------------------------------------------------------
  // Each slice writes only its own 32 entries, so the eight event ports never
  // meet on one entry.
  for (genvar p = 0; p < PARTS; p++) begin : g_entry
    localparam int SLICE = p % SLICES;
    localparam int LOCAL = p / SLICES;

    logic write;
    logic entry_clk;

    assign write = event_valid[SLICE] && event_data[SLICE].part == 5'(LOCAL);

    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (write | ~rst_q),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [2:0]         stored_state;
    logic [EPOCH_W-1:0] stored_epoch;

    always_ff @(posedge entry_clk) begin
      if (!rst_q) begin
        stored_state <= ST_RESIDENT;
        stored_epoch <= '0;
      end else begin
        stored_state <= event_data[SLICE].state;
        stored_epoch <= event_data[SLICE].epoch;
      end
    end

    assign state[p] = stored_state;
    assign epoch[p] = stored_epoch;

    // EVICTING, RELOADING and PURGING are the codes with bit 0 or bit 2 set
    assign busy[p] = stored_state[0] | stored_state[2];
  end

  // ---------------------------------------------------------------------------
  // Lookups for the tag stage
  // ---------------------------------------------------------------------------
  // The partition comes as one-hot halves of bits [7:4] and [3:0]. The low
  // half picks one entry of each group of 16 and the high half picks the
  // group, so a low select bit drives 16 groups and a high one only one.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lookup
    logic [15:0][EPOCH_W-1:0] group;

    always_comb begin
      for (int high = 0; high < 16; high++) begin
        group[high] = '0;
        for (int low = 0; low < 16; low++) begin
          group[high] = group[high] | ({EPOCH_W{lookup_low[lane][low]}} & epoch[16*high + low]);
        end
      end
    end

    always_comb begin
      lookup_epoch[lane] = '0;
      for (int high = 0; high < 16; high++) begin
        lookup_epoch[lane] = lookup_epoch[lane] | ({EPOCH_W{lookup_high[lane][high]}} & group[high]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // PART_STATE and STATUS.BUSY
  // ---------------------------------------------------------------------------
  assign status_state = state[status_part];
  assign status_epoch = epoch[status_part];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      any_busy <= 1'b0;
    end else begin
      any_busy <= |busy;
    end
  end

endmodule
