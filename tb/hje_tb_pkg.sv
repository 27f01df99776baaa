// ============================================================================
// hje_tb_pkg.sv
// Testbench formats, register map, hash and key book
// ============================================================================

`timescale 1ns / 1ps

package hje_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_SPILL_BASE_LO = 12'h00C;
  localparam logic [11:0] REG_SPILL_BASE_HI = 12'h010;
  localparam logic [11:0] REG_REGION_LOG2   = 12'h014;
  localparam logic [11:0] REG_CMD           = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h020;
  localparam logic [11:0] REG_OVF_INFO      = 12'h024;
  localparam logic [11:0] REG_OVF_PARTS_LO  = 12'h028;
  localparam logic [11:0] REG_OVF_PARTS_HI  = 12'h02C;
  localparam logic [11:0] REG_OVF_MASK      = 12'h030;
  localparam logic [11:0] REG_CNT_PROBES    = 12'h040;
  localparam logic [11:0] REG_CNT_BUILDS    = 12'h044;
  localparam logic [11:0] REG_CNT_RESULTS   = 12'h048;
  localparam logic [11:0] REG_PART_STATE    = 12'h400;

  localparam logic [31:0] ID_VALUE          = 32'h484A_0001;
  localparam int          REGION_LOG2_RESET = 20;

  localparam int STATUS_ENABLE        = 0;
  localparam int STATUS_STREAMS_EMPTY = 1;
  localparam int STATUS_BUSY          = 2;

  localparam int IRQ_AXI_ERR    = 0;
  localparam int IRQ_RELOAD_OVF = 1;
  localparam int IRQ_FATAL      = 2;

  localparam int OVF_OVERRUN = 30;
  localparam int OVF_VALID   = 31;

  localparam int OP_NONE   = 0;
  localparam int OP_EVICT  = 1;
  localparam int OP_RELOAD = 2;
  localparam int OP_CLEAR  = 3;

  localparam int ST_RESIDENT  = 0;
  localparam int ST_EVICTING  = 1;
  localparam int ST_SPILLED   = 2;
  localparam int ST_RELOADING = 3;
  localparam int ST_PURGING   = 4;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES      = 4;
  localparam int SLICES     = 8;
  localparam int PARTITIONS = 256;
  localparam int BUCKETS    = 256;
  localparam int SLOTS      = 8;

  // ---------------------------------------------------------------------------
  // Tuple and result formats
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] flags;
    logic [47:0] rowid;
    logic [63:0] key;
  } tuple_t;

  typedef struct packed {
    logic [15:0] build_flags;
    logic [15:0] probe_flags;
    logic [47:0] build_rowid;
    logic [47:0] probe_rowid;
  } result_t;

  // Row IDs that the memory model invents for never-written words start
  // with this byte. The bench never issues them.
  localparam logic [7:0] STALE_ROWID_TAG = 8'hEE;

  // ---------------------------------------------------------------------------
  // Key hash
  // ---------------------------------------------------------------------------
  localparam logic [63:0] HASH_ROW [16] = '{
    64'h037E4E0B22081579,
    64'h22BF6BDB8BBB6384,
    64'h0C39864A065E186B,
    64'h240A72CDEBB82F76,
    64'h6A36FD30FB306369,
    64'hE982C299B4C4DE15,
    64'h51BECDEA148B3E14,
    64'hE16799F0AD51A932,
    64'h8E74294032A9937F,
    64'hBB2DA0F0910ECDCE,
    64'h2021ADB1A4152FA9,
    64'h2E0153B19CEED82C,
    64'hFD6945A4C4C2F89C,
    64'h7B35E896F4A81AC3,
    64'h2F7F232633B0711F,
    64'hFACFC8516390EF2F
  };

  function automatic logic [15:0] key_hash(input logic [63:0] key);
    logic [15:0] hash;
    for (int i = 0; i < 16; i++) begin
      hash[i] = ^(key & HASH_ROW[i]);
    end
    return hash;
  endfunction

  function automatic int key_partition(input logic [63:0] key);
    logic [15:0] hash;
    hash = key_hash(key);
    return int'(hash[7:0]);
  endfunction

  function automatic int key_bucket(input logic [63:0] key);
    logic [15:0] hash;
    hash = key_hash(key);
    return int'(hash[15:8]);
  endfunction

  function automatic int partition_slice(input int partition);
    return partition % SLICES;
  endfunction

  // Hash inversion. The rows are independent, so a basis of 16 keys with
  // one-hot hashes exists. basis_key[i] has its highest hash bit at i.
  logic [15:0] basis_hash [16];
  logic [63:0] basis_key [16];
  bit          basis_valid [16];
  bit          basis_done = 1'b0;

  function automatic void build_basis();
    logic [15:0] hash;
    logic [63:0] key;
    for (int i = 0; i < 16; i++) begin
      basis_valid[i] = 1'b0;
      basis_hash[i] = '0;
      basis_key[i] = '0;
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      key = 64'd1 << bit_index;
      hash = key_hash(key);
      for (int i = 15; i >= 0; i--) begin
        if (hash[i]) begin
          if (!basis_valid[i]) begin
            basis_valid[i] = 1'b1;
            basis_hash[i] = hash;
            basis_key[i] = key;
            break;
          end
          hash ^= basis_hash[i];
          key ^= basis_key[i];
        end
      end
    end
    basis_done = 1'b1;
  endfunction

  // A key whose hash is target, derived from any seed key. build_basis()
  // must have run.
  function automatic logic [63:0] key_with_hash(input logic [15:0] target, input logic [63:0] seed);
    logic [15:0] residue;
    logic [63:0] key;
    residue = key_hash(seed) ^ target;
    key = seed;
    for (int i = 15; i >= 0; i--) begin
      if (residue[i] && basis_valid[i]) begin
        residue ^= basis_hash[i];
        key ^= basis_key[i];
      end
    end
    return key;
  endfunction

  // ---------------------------------------------------------------------------
  // Keys, tuples and bucket occupancy
  // ---------------------------------------------------------------------------
  // A class, so that Verilator keeps one copy of each method instead of
  // expanding it at every call.
  class key_book;
    bit          used [logic [63:0]];
    longint      rowid_count;
    logic [63:0] keys_of [PARTITIONS][$];
    int          fill [SLICES * BUCKETS];

    function new();
      rowid_count = 0;
      build_basis();
      forget();
    endfunction

    // The table is empty after a core reset or CLEAR
    function void forget();
      for (int p = 0; p < PARTITIONS; p++) begin
        keys_of[p].delete();
      end
      for (int i = 0; i < SLICES * BUCKETS; i++) begin
        fill[i] = 0;
      end
    endfunction

    function int fill_of(input int partition, input int bucket);
      return fill[partition_slice(partition) * BUCKETS + bucket];
    endfunction

    function void add_fill(input logic [63:0] key, input int count);
      fill[partition_slice(key_partition(key)) * BUCKETS + key_bucket(key)] += count;
    endfunction

    function logic [63:0] fresh_key(input int partition, input int bucket);
      logic [63:0] key;
      key = key_with_hash({8'(bucket), 8'(partition)}, {$urandom(), $urandom()});
      while (used.exists(key)) begin
        key = key_with_hash({8'(bucket), 8'(partition)}, {$urandom(), $urandom()});
      end
      used[key] = 1'b1;
      return key;
    endfunction

    // A key that no build uses
    function logic [63:0] lone_key();
      return fresh_key($urandom_range(PARTITIONS - 1), $urandom_range(BUCKETS - 1));
    endfunction

    function tuple_t tuple_of(input logic [63:0] key);
      tuple_t tuple;
      rowid_count++;
      tuple.key = key;
      tuple.rowid = {1'b0, 7'($urandom()), 16'($urandom()), 24'(rowid_count)};
      tuple.flags = 16'($urandom());
      return tuple;
    endfunction

    // A build of a new key, counted in the bucket occupancy
    function tuple_t new_build(input int partition, input int bucket);
      logic [63:0] key;
      key = fresh_key(partition, bucket);
      keys_of[partition].push_back(key);
      fill[partition_slice(partition) * BUCKETS + bucket]++;
      return tuple_of(key);
    endfunction

    // A random bucket of the partition's slice that holds fewer than limit.
    // Written without do-while, which Verilator 5.046 compiles wrongly in a
    // class method.
    function int roomy_bucket(input int partition, input int limit);
      int bucket;
      bucket = $urandom_range(BUCKETS - 1);
      while (fill_of(partition, bucket) >= limit) begin
        bucket = $urandom_range(BUCKETS - 1);
      end
      return bucket;
    endfunction

    // An empty bucket of the slice, searched upward from start
    function int empty_bucket(input int slice, input int start);
      for (int i = 0; i < BUCKETS; i++) begin
        if (fill[slice * BUCKETS + (start + i) % BUCKETS] == 0) begin
          return (start + i) % BUCKETS;
        end
      end
      return start;
    endfunction

    function logic [63:0] built_key(input int partition);
      return keys_of[partition][$urandom_range(keys_of[partition].size() - 1)];
    endfunction

    // A partition's tuples leave the table or come back to it
    function void move(input int partition, input int count);
      for (int i = 0; i < keys_of[partition].size(); i++) begin
        add_fill(keys_of[partition][i], count);
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------
  int error_count = 0;
  int error_print_limit = 40;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

endpackage
