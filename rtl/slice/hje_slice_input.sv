// ============================================================================
// hje_slice_input.sv
// Tuple input register and credit queue
// ============================================================================

module hje_slice_input
  import hje_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Tagged tuple in
  input  logic                      tup_valid,
  input  logic                      tup_build,
  input  logic [TUPLE_W-1:0]        tup_data,
  input  logic [4:0]                tup_part,
  input  logic [7:0]                tup_bucket,
  input  logic [EPOCH_W-1:0]        tup_epoch,

  // Oldest tuple, offered to the decision
  output logic                      head_valid,
  output logic                      head_build,
  output logic [TUPLE_W-1:0]        head_data,
  output logic [4:0]                head_part,
  output logic [7:0]                head_bucket,
  output logic [EPOCH_W-1:0]        head_epoch,
  input  logic                      head_take,

  output logic                      empty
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

  typedef struct packed {
    logic                build;
    logic [EPOCH_W-1:0]  epoch;
    logic [7:0]          bucket;
    logic [4:0]          part;
    logic [TUPLE_W-1:0]  data;
  } entry_t;

  // The front register and the store hold every tuple that the top's
  // credits allow, so the port register itself never has to wait.
  localparam int DEPTH = TUP_CREDITS - 1;

  // ==========================================================================
  // Port register
  // ==========================================================================
  logic   port_valid_q;
  entry_t port_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= tup_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_q <= '{build: tup_build, epoch: tup_epoch, bucket: tup_bucket, part: tup_part, data: tup_data};
  end

  // ==========================================================================
  // Front register and store
  // ==========================================================================
  // The front register holds the oldest queued tuple. An empty queue offers
  // the port register directly, so a tuple is decided in the cycle after it
  // arrives.
  logic       front_valid_q;
  entry_t     front_q;
  entry_t     store_q [DEPTH];
  logic [2:0] read_ptr_q;
  logic [2:0] write_ptr_q;
  logic [2:0] count_q;
  entry_t     store_head;
  entry_t     head;

  assign head       = front_valid_q ? front_q : port_q;
  assign head_valid = front_valid_q | port_valid_q;
  assign empty      = !head_valid;

  assign head_build  = head.build;
  assign head_data   = head.data;
  assign head_part   = head.part;
  assign head_bucket = head.bucket;
  assign head_epoch  = head.epoch;

  // Queue moves
  logic       port_left;
  logic       front_refill;
  logic       store_push;
  logic       store_pop;
  logic [2:0] count_up;
  logic [2:0] count_down;

  assign port_left    = port_valid_q && !(head_take && !front_valid_q);
  assign front_refill = !front_valid_q || head_take;
  assign store_pop    = front_valid_q && head_take && count_q != 3'd0;
  assign store_push   = port_left && front_valid_q && !(head_take && count_q == 3'd0);

  // The take arrives late in the cycle, so both counts are formed ahead of it
  assign count_up   = count_q + 3'd1;
  assign count_down = count_q - 3'd1;

  function automatic logic [2:0] next_ptr(input logic [2:0] ptr);
    return (ptr == 3'(DEPTH - 1)) ? 3'd0 : ptr + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid_q <= 1'b0;
      read_ptr_q    <= 3'd0;
      write_ptr_q   <= 3'd0;
      count_q       <= 3'd0;
    end else begin
      if (front_refill) begin
        front_valid_q <= (count_q != 3'd0) || port_left;
      end
      if (store_pop) begin
        read_ptr_q <= next_ptr(read_ptr_q);
      end
      if (store_push) begin
        write_ptr_q <= next_ptr(write_ptr_q);
      end
      if (store_push && !store_pop) begin
        count_q <= count_up;
      end else if (store_pop && !store_push) begin
        count_q <= count_down;
      end
    end
  end

  always_comb begin
    store_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr_q == 3'(i)) begin
        store_head = store_q[i];
      end
    end
  end

  // The front loads whenever it is free or taken. A load that finds nothing
  // valid is harmless because front_valid_q stays low.
  logic front_clk;

  hje_clock_gate u_front_gate (
    .clk     (clk),
    .enable  (front_refill),
    .test_en (scan_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_q <= (count_q != 3'd0) ? store_head : port_q;
  end

  // A store entry is written whenever the port register holds a tuple behind
  // a valid front, and counted only when it really stays.
  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic   store_write;
    logic   store_clk;
    entry_t entry_q;

    assign store_write = port_valid_q && front_valid_q && write_ptr_q == 3'(i);

    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (store_write),
      .test_en (scan_en),
      .gclk    (store_clk)
    );

    always_ff @(posedge store_clk) begin
      entry_q <= port_q;
    end

    assign store_q[i] = entry_q;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(store_push && !store_pop && count_q == 3'(DEPTH)))
        else $error("input queue overrun: more tuples than credits");
      assert (!(head_take && !head_valid))
        else $error("take of an empty input queue");
    end
  end

endmodule
