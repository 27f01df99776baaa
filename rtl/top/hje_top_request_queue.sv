// ============================================================================
// hje_top_request_queue.sv
// Spill requests of one slice waiting for a grant
// ============================================================================

// The slice keeps no more requests outstanding than DEPTH, so a write never
// finds the queue full and the link needs no flow control.
//
// The write comes straight from a slice output and arrives late, so it
// reaches only the pointers and the count. The free entry at the write
// pointer is clocked in every cycle and copies the request fields until a
// write moves the pointer on. Its gate enable therefore comes from flops,
// and a full queue holds every entry.
module hje_top_request_queue
  import hje_top_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           write,
  input  spill_request_t write_request,

  input  logic           pop,
  output spill_request_t head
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

  localparam int PTR_W = $clog2(DEPTH);
  localparam int CNT_W = $clog2(DEPTH + 1);

  spill_request_t   entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] count;
  logic             full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(write);
      read_ptr  <= read_ptr + PTR_W'(pop);
      count     <= count + CNT_W'(write) - CNT_W'(pop);
    end
  end

  assign full = (count == CNT_W'(DEPTH));

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (!full && write_ptr == PTR_W'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    spill_request_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_request;
    end

    assign entry[e] = stored;
  end

  assign head = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write && full))
        else $error("spill request beyond the queue depth");
    end
  end

endmodule
