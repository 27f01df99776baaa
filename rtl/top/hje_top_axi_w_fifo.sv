// ============================================================================
// hje_top_axi_w_fifo.sv
// W FIFO: pin register, skid register and ring
// ============================================================================

// The sender holds DEPTH credits and gets one back through taken, as at
// hje_top_pin_fifo. WREADY reaches only the head register, the skid register
// flag and taken. The ring moves a beat forward whenever the skid register is
// empty, so its pointers and count depend on flops alone. The skid register
// holds the beat that the ring released while the head was not taken, which
// costs one entry more than DEPTH.
module hje_top_axi_w_fifo #(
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
  logic [WIDTH-1:0] ring_head;
  logic [WIDTH-1:0] forward_data;
  logic [WIDTH-1:0] skid;
  logic             skid_valid;

  logic take;
  logic head_free;
  logic ring_empty;
  logic forward;
  logic ring_pop;
  logic ring_push;
  logic head_load;
  logic head_clk;
  logic skid_clk;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(RING - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring side, from flops and push
  // ---------------------------------------------------------------------------
  assign ring_empty   = (ring_count == '0);
  assign forward      = !skid_valid && (push || !ring_empty);
  assign ring_pop     = !skid_valid && !ring_empty;
  assign ring_push    = push && (skid_valid || !ring_empty);
  assign forward_data = ring_empty ? push_data : ring_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      ring_count <= '0;
    end else begin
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
  // Pin side, the only logic behind ready
  // ---------------------------------------------------------------------------
  assign take      = valid && ready;
  assign head_free = !valid || take;
  assign head_load = head_free && (skid_valid || forward);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= 1'b0;
      skid_valid <= 1'b0;
      taken      <= 1'b0;
    end else begin
      valid      <= !head_free || skid_valid || forward;
      skid_valid <= !head_free && (skid_valid || forward);
      taken      <= take;
    end
  end

  hje_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    data <= skid_valid ? skid : forward_data;
  end

  hje_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (forward && !head_free),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= forward_data;
  end

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------
  always_comb begin
    ring_head = '0;
    for (int e = 0; e < RING; e++) begin
      ring_head = ring_head | ({WIDTH{read_ptr == PTR_W'(e)}} & ring[e]);
    end
  end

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
