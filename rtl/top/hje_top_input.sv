// ============================================================================
// hje_top_input.sv
// Probe port registers, input buffer and op barrier
// ============================================================================

module hje_top_input
  import hje_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic [LANES*TUPLE_W-1:0]  in_data,
  input  logic [LANES-1:0]          in_keep,
  input  logic                      in_build,
  output logic                      in_ready,

  input  logic                      enable,
  input  logic                      hash_hold,
  input  logic                      drained,

  output logic                      dispatch,
  output logic [LANES-1:0]          beat_keep,
  output logic                      beat_build,
  output logic [LANES*TUPLE_W-1:0]  beat_data,

  output logic                      accept_valid,
  output logic                      accept_build,
  output logic [2:0]                accept_count,
  output logic                      empty
);

  localparam int RING = 3;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Port registers (edge 0)
  // ---------------------------------------------------------------------------
  // in_data has 284 ps of its cycle spent outside, so it goes straight into
  // a flop with no logic in front.
  logic                      accept;
  logic                      port_clk;
  logic                      port_valid;
  logic [LANES-1:0]          port_keep;
  logic                      port_build;
  logic [LANES*TUPLE_W-1:0]  port_data;

  assign accept = in_valid & in_ready;

  hje_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data  <= in_data;
    port_keep  <= in_keep;
    port_build <= in_build;
  end

  // A beat with no kept lane is accepted and dropped here.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept & (|in_keep);
    end
  end

  assign accept_valid = port_valid;
  assign accept_build = port_build;
  assign accept_count = 3'(port_keep[0]) + 3'(port_keep[1])
                      + 3'(port_keep[2]) + 3'(port_keep[3]);

  // ---------------------------------------------------------------------------
  // Input buffer: head register (edge 1) and a three-beat ring behind it
  // ---------------------------------------------------------------------------
  logic                      head_valid;
  logic [LANES-1:0]          head_keep;
  logic                      head_build;
  logic [LANES*TUPLE_W-1:0]  head_data;
  logic                      head_clk;

  logic [LANES*TUPLE_W-1:0]  ring_data  [RING];
  logic [LANES-1:0]          ring_keep  [RING];
  logic                      ring_build [RING];
  logic [1:0]                ring_write_ptr;
  logic [1:0]                ring_read_ptr;
  logic [1:0]                ring_count;

  logic head_free;
  logic ring_empty;
  logic head_load;
  logic ring_pop;
  logic ring_push;

  assign head_free  = ~head_valid | dispatch;
  assign ring_empty = (ring_count == 2'd0);
  assign head_load  = head_free & (~ring_empty | port_valid);
  assign ring_pop   = head_free & ~ring_empty;
  assign ring_push  = port_valid & ~(head_free & ring_empty);

  function automatic logic [1:0] next_slot(input logic [1:0] ptr);
    return (ptr == 2'(RING - 1)) ? 2'd0 : ptr + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head_valid     <= 1'b0;
      ring_write_ptr <= 2'd0;
      ring_read_ptr  <= 2'd0;
      ring_count     <= 2'd0;
    end else begin
      head_valid <= head_load | ~head_free;
      if (ring_push) begin
        ring_write_ptr <= next_slot(ring_write_ptr);
      end
      if (ring_pop) begin
        ring_read_ptr <= next_slot(ring_read_ptr);
      end
      ring_count <= ring_count + 2'(ring_push) - 2'(ring_pop);
    end
  end

  hje_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  logic [LANES*TUPLE_W-1:0] ring_head_data;
  logic [LANES-1:0]         ring_head_keep;
  logic                     ring_head_build;

  always_comb begin
    ring_head_data  = '0;
    ring_head_keep  = '0;
    ring_head_build = 1'b0;
    for (int e = 0; e < RING; e++) begin
      ring_head_data  = ring_head_data  | ({(LANES*TUPLE_W){ring_read_ptr == 2'(e)}} & ring_data[e]);
      ring_head_keep  = ring_head_keep  | ({LANES{ring_read_ptr == 2'(e)}} & ring_keep[e]);
      ring_head_build = ring_head_build | ((ring_read_ptr == 2'(e)) & ring_build[e]);
    end
  end

  always_ff @(posedge head_clk) begin
    if (ring_empty) begin
      head_data  <= port_data;
      head_keep  <= port_keep;
      head_build <= port_build;
    end else begin
      head_data  <= ring_head_data;
      head_keep  <= ring_head_keep;
      head_build <= ring_head_build;
    end
  end

  for (genvar e = 0; e < RING; e++) begin : g_ring
    logic entry_clk;

    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (ring_push && ring_write_ptr == 2'(e)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [LANES*TUPLE_W-1:0] stored_data;
    logic [LANES-1:0]         stored_keep;
    logic                     stored_build;

    always_ff @(posedge entry_clk) begin
      stored_data  <= port_data;
      stored_keep  <= port_keep;
      stored_build <= port_build;
    end

    assign ring_data[e]  = stored_data;
    assign ring_keep[e]  = stored_keep;
    assign ring_build[e] = stored_build;
  end

  assign empty = ~head_valid & ring_empty & ~port_valid;

  // ---------------------------------------------------------------------------
  // in_ready
  // ---------------------------------------------------------------------------
  // in_ready set at this edge admits a beat at the next edge, which enters
  // the buffer one edge after that. The beat in the port register and the
  // beat that the present in_ready may still admit are counted against the
  // four entries. Both outcomes of the dispatch are prepared, so that the
  // dispatch only selects between them.
  logic [2:0] occupancy;
  logic [2:0] committed;
  logic       ready_next;

  assign occupancy  = 3'(head_valid) + 3'(ring_count);
  assign committed  = occupancy + 3'(port_valid) + 3'(in_ready);
  assign ready_next = enable & (dispatch ? (committed <= 3'd4) : (committed <= 3'd3));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch and op barrier
  // ---------------------------------------------------------------------------
  // A beat of the other kind leaves only when every earlier tuple has been
  // decided. A beat whose tuples find their slice queues full waits in the
  // hash stage, and the buffer then keeps its head.
  logic last_build;
  logic same_kind;

  assign same_kind = (head_build == last_build);
  assign dispatch  = head_valid & ~hash_hold & (same_kind | drained);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      last_build <= 1'b0;
    end else if (dispatch) begin
      last_build <= head_build;
    end
  end

  assign beat_keep  = head_keep;
  assign beat_build = head_build;
  assign beat_data  = head_data;

endmodule
