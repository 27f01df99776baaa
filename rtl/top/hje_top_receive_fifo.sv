// ============================================================================
// hje_top_receive_fifo.sv
// Results of one slice waiting for the selection
// ============================================================================

// Depth equals the slice's MAT_CREDITS, so a write never finds it full.
module hje_top_receive_fifo
  import hje_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                write,
  input  logic [RESULT_W-1:0] write_data,

  input  logic                pop,
  output logic [RESULT_W-1:0] head
);

  localparam int PTR_W = $clog2(MAT_CREDITS);

  logic [RESULT_W-1:0] entry [MAT_CREDITS];
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(write);
      read_ptr  <= read_ptr + PTR_W'(pop);
    end
  end

  for (genvar e = 0; e < MAT_CREDITS; e++) begin : g_entry
    logic entry_clk;

    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && write_ptr == PTR_W'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [RESULT_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  assign head = entry[read_ptr];

endmodule
