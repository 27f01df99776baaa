// ============================================================================
// hje_top_crossbar.sv
// Four-to-eight tuple crossbar, slice queues and credits
// ============================================================================

// Each slice has one small FIFO per lane. Order only has to hold within a
// lane, so a lane always writes its own FIFO and no tuple is ever moved
// between lanes, which leaves the crossbar without write multiplexers.
module hje_top_crossbar
  import hje_pkg::*;
  import hje_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [SLICES-1:0][LANES-1:0]  tag_hit,
  input  tagged_tuple_t [LANES-1:0]     tag_tuple,
  output logic                          tag_stall,

  output logic [SLICES-1:0]             send_valid,
  output tagged_tuple_t [SLICES-1:0]    send_tuple,
  input  logic [SLICES-1:0]             credit_return,

  output logic                          queues_empty,
  output logic                          idle
);

  // A head passed over this many times is popped ahead of every other rule
  localparam int OLD_PASSES = 8;

  // Copies of each slice's lane choice that drive the tuple multiplexer
  localparam int CHOOSE_COPIES = 4;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  logic [SLICES-1:0][LANES-1:0] nonempty;
  logic [SLICES-1:0][LANES-1:0] stuck;
  logic [SLICES-1:0]            credits_home;

  // ---------------------------------------------------------------------------
  // Room check of the beat in the hash stage
  // ---------------------------------------------------------------------------
  // The beat is written only when every FIFO that its lanes hit has room
  // after this cycle's pop, and waits otherwise. A FIFO is stuck when it is
  // full and the pop rule does not take it. The stuck flags are registered
  // from next-cycle values, because the stall feeds the dispatch, in_ready
  // and the clock-gate enables of the input buffer and the queues.
  assign tag_stall = |(tag_hit & stuck);

  // ---------------------------------------------------------------------------
  // Per slice: one FIFO per lane (edge 3), credits and the send to the station
  // ---------------------------------------------------------------------------
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    tagged_tuple_t [LANES-1:0] head;
    logic [LANES-1:0]          nonempty_next;
    logic [LANES-1:0]          full_next;
    logic [LANES-1:0]          lower_full_next;
    logic [LANES-1:0]          first_full_next;
    logic [LANES-1:0]          rotated_next;
    logic [LANES-1:0]          fallback_next;
    logic [LANES-1:0]          choose;
    logic [LANES-1:0]          choose_next;
    logic [LANES-1:0][3:0]     waited;
    logic [LANES-1:0][3:0]     waited_next;
    logic [LANES-1:0]          old_next;
    logic [LANES-1:0]          lower_old_next;
    logic [LANES-1:0]          first_old_next;
    logic [LANES-1:0]          old_pick_next;
    logic                      full_pick_next;
    logic [LANES-1:0]          stuck_next;
    logic [1:0]                next_lane;
    logic [1:0]                next_lane_next;
    logic [3:0]                credits;
    logic                      credit_ok;
    logic                      credit_ok_next;
    logic                      pop;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      hje_top_tuple_queue u_queue (
        .clk           (clk),
        .rst_n         (rst_q),
        .scan_en       (scan_en),
        .write         (tag_hit[slice][lane] & ~tag_stall),
        .write_tuple   (tag_tuple[lane]),
        .pop           (choose[lane]),
        .head          (head[lane]),
        .nonempty      (nonempty[slice][lane]),
        .nonempty_next (nonempty_next[lane]),
        .full_next     (full_next[lane])
      );

      if (lane == 0) begin : g_first
        assign lower_full_next[lane] = 1'b0;
        assign lower_old_next[lane]  = 1'b0;
      end else begin : g_next
        assign lower_full_next[lane] = lower_full_next[lane - 1] | full_next[lane - 1];
        assign lower_old_next[lane]  = lower_old_next[lane - 1] | old_next[lane - 1];
      end

      assign first_full_next[lane] = full_next[lane] & ~lower_full_next[lane];
      assign first_old_next[lane]  = old_next[lane] & ~lower_old_next[lane];

      // Pops given to other lanes since this head arrived, held at the limit
      always_comb begin
        waited_next[lane] = waited[lane];
        if (choose[lane] || !nonempty[slice][lane]) begin
          waited_next[lane] = 4'd0;
        end else if (pop && waited[lane] != 4'(OLD_PASSES)) begin
          waited_next[lane] = waited[lane] + 4'd1;
        end
      end

      // The count reaching the limit, written out so that it does not wait
      // for the adder
      assign old_next[lane] = ~choose[lane] & nonempty[slice][lane]
                            & ((waited[lane] == 4'(OLD_PASSES))
                               | (pop & (waited[lane] == 4'(OLD_PASSES - 1))));
    end

    // Pop rule: the lowest old head first, so that a FIFO which is refilled
    // as it is popped cannot hold off the other lanes for ever. Then the
    // lowest full FIFO, and otherwise the next lane in turn. Every choice is
    // made a cycle ahead from the FIFOs' next counts and registered with the
    // credit, and so are the stuck flags that follow from it, so the pop and
    // the room check each start from a few flops.
    always_comb begin
      next_lane_next = next_lane;
      for (int lane = 0; lane < LANES; lane++) begin
        if (choose[lane]) begin
          next_lane_next = 2'(lane + 1);
        end
      end
    end

    always_comb begin
      logic found;
      logic [1:0] lane;
      rotated_next = '0;
      found        = 1'b0;
      for (int step = 0; step < LANES; step++) begin
        lane = next_lane_next + 2'(step);
        if (!found && nonempty_next[lane]) begin
          rotated_next[lane] = 1'b1;
          found              = 1'b1;
        end
      end
    end

    assign pop = credit_ok & (|nonempty[slice]);

    // Out of credits when the last one is spent or none is left, unless one
    // comes back
    assign credit_ok_next = ~(((credits == 4'd1) & pop) | (credits == 4'd0)) | credit_return[slice];
    assign fallback_next  = (|full_next) ? first_full_next : rotated_next;
    assign old_pick_next  = {LANES{credit_ok_next}} & first_old_next;
    assign full_pick_next = credit_ok_next & ~(|old_next);
    assign stuck_next     = full_next & ~old_pick_next & ~({LANES{full_pick_next}} & ~lower_full_next);
    assign choose_next    = old_pick_next | ({LANES{full_pick_next}} & fallback_next);

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        next_lane    <= 2'd0;
        credits      <= 4'(TUP_CREDITS);
        credit_ok    <= 1'b1;
        waited       <= '0;
        choose       <= '0;
        stuck[slice] <= '0;
      end else begin
        next_lane    <= next_lane_next;
        credits      <= credits - 4'(pop) + 4'(credit_return[slice]);
        credit_ok    <= credit_ok_next;
        waited       <= waited_next;
        choose       <= choose_next;
        stuck[slice] <= stuck_next;
      end
    end

    // The tuple multiplexer has copies of the choice of its own, each
    // selecting a share of the bits. From one register through its gates, the
    // choice reached the column station 176 ps late (top_final_9).
    localparam int TUPLE_BITS = $bits(tagged_tuple_t);
    localparam int SHARE      = (TUPLE_BITS + CHOOSE_COPIES - 1) / CHOOSE_COPIES;

    logic [CHOOSE_COPIES-1:0][LANES-1:0] choose_copy;
    logic [LANES-1:0][TUPLE_BITS-1:0]    head_bits;
    logic [TUPLE_BITS-1:0]               picked;

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        choose_copy <= '0;
      end else begin
        choose_copy <= {CHOOSE_COPIES{choose_next}};
      end
    end

    assign head_bits = head;

    always_comb begin
      picked = '0;
      for (int bit_index = 0; bit_index < TUPLE_BITS; bit_index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          picked[bit_index] = picked[bit_index] | (choose_copy[bit_index / SHARE][lane] & head_bits[lane][bit_index]);
        end
      end
    end

    assign send_tuple[slice] = picked;

    assign send_valid[slice]   = pop;
    assign credits_home[slice] = (credits == 4'(TUP_CREDITS));
  end

  // ---------------------------------------------------------------------------
  // Status for the op barrier and CLEAR
  // ---------------------------------------------------------------------------
  assign queues_empty = ~(|nonempty);
  assign idle         = queues_empty & (&credits_home);

endmodule
