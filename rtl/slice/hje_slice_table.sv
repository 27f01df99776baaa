// ============================================================================
// hje_slice_table.sv
// Slot SRAMs, bucket valid bits and key compare
// ============================================================================

module hje_slice_table
  import hje_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Bucket read
  input  logic                              read_enable,
  input  logic [7:0]                        read_bucket,
  output logic [SLOTS-1:0]                  read_valid,

  // Insert
  input  logic                              write_pending,
  input  logic                              write_enable,
  input  logic [7:0]                        write_bucket,
  input  logic [SLOTS-1:0]                  write_slot,
  input  logic [TUPLE_W-1:0]                write_data,

  // Valid bit removal
  input  logic                              clear_enable,
  input  logic [7:0]                        clear_bucket,
  input  logic [SLOTS-1:0]                  clear_slots,
  input  logic                              clear_all,

  // Slot words and compare
  input  logic [KEY_W-1:0]                  compare_key,
  input  logic [4:0]                        compare_part,
  output logic [SLOTS-1:0][TUPLE_W-1:0]     slot_data,
  output logic [SLOTS-1:0]                  slot_key_equal,
  output logic [SLOTS-1:0]                  slot_part_equal,
  output logic [SLOTS-1:0][4:0]             slot_part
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
  // Valid bits
  // ==========================================================================
  // Sets and clears follow the pending insert or scan step, not its final
  // cycle. Both are idempotent, and while the pipeline stalls no later access
  // reads the bits, so the stall stays off the 256 gate enables.
  logic [BUCKETS-1:0][SLOTS-1:0] valid_bits;

  for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
    logic             set_hit;
    logic             clear_hit;
    logic             gate_enable;
    logic             gated_clk;
    logic [SLOTS-1:0] set_bits;
    logic [SLOTS-1:0] clear_bits;
    logic [SLOTS-1:0] bits_q;

    assign set_hit     = write_pending & (write_bucket == 8'(b));
    assign clear_hit   = clear_enable & (clear_bucket == 8'(b));
    assign gate_enable = set_hit | clear_hit | clear_all | !rst_n;
    assign set_bits    = set_hit ? write_slot : '0;
    assign clear_bits  = clear_hit ? clear_slots : '0;

    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (gate_enable),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n || clear_all) begin
        bits_q <= '0;
      end else begin
        bits_q <= (bits_q | set_bits) & ~clear_bits;
      end
    end

    assign valid_bits[b] = bits_q;
  end

  assign read_valid = valid_bits[read_bucket];

  // ==========================================================================
  // Slot SRAMs
  // ==========================================================================
  // The pipeline never reads and writes in one cycle: a write comes from the
  // second cycle of an insert, in which no decision was made. The address
  // therefore follows the pending insert, ahead of the stall.
  logic [7:0] ram_addr;

  assign ram_addr = write_pending ? write_bucket : read_bucket;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic ram_write;

    assign ram_write = write_enable & write_slot[s];

    hje_ram_slot u_ram (
      .clk   (clk),
      .ce    (read_enable | ram_write),
      .we    (ram_write),
      .addr  (ram_addr),
      .wdata (write_data),
      .rdata (slot_data[s])
    );

    // Key compare
    assign slot_key_equal[s] = slot_data[s][KEY_W-1:0] == compare_key;

    // Local partition of the stored key, hash bits 7 to 3
    for (genvar i = 0; i < 5; i++) begin : g_part
      assign slot_part[s][i] = ^(slot_data[s][KEY_W-1:0] & HASH_ROW[i+3]);
    end

    assign slot_part_equal[s] = slot_part[s] == compare_part;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(read_enable && write_enable))
        else $error("table read and write in one cycle");
      assert (!write_enable || $onehot(write_slot))
        else $error("insert without exactly one slot");
    end
  end

endmodule
