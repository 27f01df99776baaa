// ============================================================================
// hje_pkg.sv
// Shared widths, formats and the key hash
// ============================================================================

package hje_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int SLOTS        = 8;
  localparam int LANES        = 4;
  localparam int SLICES       = 8;
  localparam int PARTS        = 256;
  localparam int LOCAL_PARTS  = 32;
  localparam int BUCKETS      = 256;
  localparam int STREAMS      = 64;

  localparam int TUPLE_W      = 128;
  localparam int RESULT_W     = 128;
  localparam int KEY_W        = 64;
  localparam int ROWID_W      = 48;
  localparam int FLAGS_W      = 16;
  localparam int EPOCH_W      = 2;
  localparam int SLOT_IDX_W   = 16;
  localparam int AXI_ADDR_W   = 40;
  localparam int AXI_DATA_W   = 256;

  // Link credits: the receiving queue depth behind each credit loop
  localparam int TUP_CREDITS  = 8;
  localparam int MAT_CREDITS  = 8;

  // Beats of a write pull: wr_w_valid follows wr_w_pull by this many edges
  localparam int W_PULL_LAT   = 4;

  // ---------------------------------------------------------------------------
  // Partition states and commands
  // ---------------------------------------------------------------------------
  localparam logic [2:0] ST_RESIDENT  = 3'd0;
  localparam logic [2:0] ST_EVICTING  = 3'd1;
  localparam logic [2:0] ST_SPILLED   = 3'd2;
  localparam logic [2:0] ST_RELOADING = 3'd3;
  localparam logic [2:0] ST_PURGING   = 3'd4;

  localparam logic [1:0] CMD_EVICT    = 2'd1;
  localparam logic [1:0] CMD_RELOAD   = 2'd2;
  localparam logic [1:0] CMD_CLEAR    = 2'd3;

  localparam logic [1:0] CMD_ACCEPTED = 2'd0;
  localparam logic [1:0] CMD_REFUSED  = 2'd1;

  // ---------------------------------------------------------------------------
  // Key hash: h[i] is the parity of key AND HASH_ROW[i]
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
    logic [15:0] h;
    for (int i = 0; i < 16; i++) begin
      h[i] = ^(key & HASH_ROW[i]);
    end
    return h;
  endfunction

endpackage
