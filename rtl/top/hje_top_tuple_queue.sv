// ============================================================================
// hje_top_tuple_queue.sv
// Two-entry tuple FIFO of one lane and one slice
// ============================================================================

module hje_top_tuple_queue
  import hje_top_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          write,
  input  tagged_tuple_t write_tuple,

  input  logic          pop,
  output tagged_tuple_t head,
  output logic          nonempty,
  output logic          full
);

  tagged_tuple_t entry [2];
  logic          write_ptr;
  logic          read_ptr;
  logic [1:0]    count;
  logic [1:0]    count_popped;

  // The write comes from the room check late in the cycle, so it only
  // selects between two counts that are ready before it.
  assign count_popped = count - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
    end else begin
      write_ptr <= write_ptr ^ write;
      read_ptr  <= read_ptr ^ pop;
      count     <= write ? count_popped + 2'd1 : count_popped;
    end
  end

  assign nonempty = (count != 2'd0);
  assign full     = count[1];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic          entry_clk;
    tagged_tuple_t stored;

    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && write_ptr == 1'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_tuple;
    end

    assign entry[e] = stored;
  end

  assign head = entry[read_ptr];

endmodule
