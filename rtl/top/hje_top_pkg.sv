// ============================================================================
// hje_top_pkg.sv
// Bundles and queue sizes of the top strip
// ============================================================================

package hje_top_pkg;

  import hje_pkg::*;

  // ---------------------------------------------------------------------------
  // Bundles
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                     build;
    logic [4:0]               part;
    logic [7:0]               bucket;
    logic [EPOCH_W-1:0]       epoch;
    logic [TUPLE_W-1:0]       data;
  } tagged_tuple_t;

  typedef struct packed {
    logic [5:0]               stream;
    logic [SLOT_IDX_W-1:0]    slot;
    logic [4:0]               row;
    logic [4:0]               len;
  } spill_request_t;

  // The slice writes whole 16-byte halves of a row, so W carries one strobe
  // bit per half along the strip and widens it at the pins.
  typedef struct packed {
    logic [AXI_DATA_W-1:0]    data;
    logic [1:0]               halves;
    logic                     last;
  } write_beat_t;

  typedef struct packed {
    logic [AXI_DATA_W-1:0]    data;
    logic [1:0]               resp;
    logic                     last;
  } read_beat_t;

  typedef struct packed {
    logic [4:0]               part;
    logic [2:0]               state;
    logic [EPOCH_W-1:0]       epoch;
  } residency_event_t;

  typedef struct packed {
    logic [7:0]               bucket;
    logic [8*5-1:0]           parts;
    logic [7:0]               mask;
  } overflow_report_t;

  // ---------------------------------------------------------------------------
  // Queue sizes
  // ---------------------------------------------------------------------------
  localparam int COLUMNS          = 4;

  // Output stage at the result pins: output register and two skid entries
  localparam int OUT_CREDITS      = 3;

  // Spill requests waiting in a station, one slice
  localparam int READ_QUEUE       = 2;
  localparam int WRITE_QUEUE      = 4;

  // Request stages at the AXI pins
  localparam int READ_OUT_DEPTH   = 2;
  localparam int WRITE_OUT_DEPTH  = 4;

  // A grant reaches the chain register of column 0 this many edges later
  localparam int GRANT_DELAY      = COLUMNS;

  // A write pull at edge e puts its beat into the W FIFO at edge
  // e + 8 + column, and the FIFO returns its credit two edges after the
  // beat leaves, so the easternmost column needs 13 entries.
  localparam int PULL_TO_FIFO     = W_PULL_LAT + 4;
  localparam int W_FIFO_DEPTH     = PULL_TO_FIFO + COLUMNS + 1;

  // Every burst that has an AW but still owes W beats
  localparam int GRANT_FIFO_DEPTH = SLICES * WRITE_QUEUE;

endpackage
