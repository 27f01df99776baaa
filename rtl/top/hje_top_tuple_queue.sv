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
  output logic          nonempty_next,
  output logic          full_next
);

  tagged_tuple_t entry [2];
  logic          write_ptr;
  logic          read_ptr;
  logic [1:0]    count;
  logic [1:0]    count_next;

  assign count_next = count + 2'(write) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
    end else begin
      write_ptr <= write_ptr ^ write;
      read_ptr  <= read_ptr ^ pop;
      count     <= count_next;
    end
  end

  // The flags of the next cycle let the crossbar register its pop choice
  // and room check.
  assign nonempty      = (count != 2'd0);
  assign nonempty_next = (count_next != 2'd0);
  assign full_next     = count_next[1];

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
