// ============================================================================
// hje_top_pin_fifo.sv
// Output register with a skid ring behind it
// ============================================================================

// The sender holds DEPTH credits and gets one back through taken, so push
// never finds the stage full. Only this stage sees ready, which keeps the
// pin's input path short.
module hje_top_pin_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             taken
);

  localparam int RING  = DEPTH - 1;
  localparam int PTR_W = (RING > 1) ? $clog2(RING) : 1;
  localparam int CNT_W = $clog2(RING + 1);

  logic [WIDTH-1:0] ring [RING];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] ring_count;

  logic take;
  logic head_free;
  logic ring_empty;
  logic ring_pop;
  logic ring_push;
  logic head_load;
  logic head_clk;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(RING - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign take       = valid & ready;
  assign head_free  = ~valid | take;
  assign ring_empty = (ring_count == '0);
  assign ring_pop   = head_free & ~ring_empty;
  assign ring_push  = push & ~(head_free & ring_empty);
  assign head_load  = head_free & (push | ~ring_empty);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= 1'b0;
      taken      <= 1'b0;
      write_ptr  <= '0;
      read_ptr   <= '0;
      ring_count <= '0;
    end else begin
      valid      <= ~head_free | push | ~ring_empty;
      taken      <= take;
      if (ring_push) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (ring_pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      ring_count <= ring_count + CNT_W'(ring_push) - CNT_W'(ring_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Head register at the pins
  // ---------------------------------------------------------------------------
  hje_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  logic [WIDTH-1:0] ring_head;

  always_comb begin
    ring_head = '0;
    for (int e = 0; e < RING; e++) begin
      ring_head = ring_head | ({WIDTH{read_ptr == PTR_W'(e)}} & ring[e]);
    end
  end

  always_ff @(posedge head_clk) begin
    data <= ring_empty ? push_data : ring_head;
  end

  // ---------------------------------------------------------------------------
  // Skid ring
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < RING; e++) begin : g_entry
    logic entry_clk;

    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (ring_push && write_ptr == PTR_W'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign ring[e] = stored;
  end

endmodule
