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

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  logic [SLICES-1:0][LANES-1:0] nonempty;
  logic [SLICES-1:0][LANES-1:0] full;
  logic [SLICES-1:0][LANES-1:0] full_popped;
  logic [SLICES-1:0][LANES-1:0] blocked;
  logic [SLICES-1:0]            credits_home;

  // ---------------------------------------------------------------------------
  // Room check of the beat in the hash stage
  // ---------------------------------------------------------------------------
  // The beat is written only when every FIFO that its lanes hit has room
  // after this cycle's pop, and waits otherwise. The pop goes to the lowest
  // FIFO with an old head if there is one, and else to the lowest full FIFO,
  // so the check needs only the full flags and the registered pop flags.
  assign blocked   = tag_hit & full & ~full_popped;
  assign tag_stall = |blocked;

  // ---------------------------------------------------------------------------
  // Per slice: one FIFO per lane (edge 3), credits and the send to the station
  // ---------------------------------------------------------------------------
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    tagged_tuple_t [LANES-1:0] head;
    logic [LANES-1:0]          lower_full;
    logic [LANES-1:0]          first_full;
    logic [LANES-1:0]          choose;
    logic [LANES-1:0]          rotated;
    logic [LANES-1:0][3:0]     waited;
    logic [LANES-1:0][3:0]     waited_next;
    logic [LANES-1:0]          old_next;
    logic [LANES-1:0]          lower_old_next;
    logic [LANES-1:0]          first_old_next;
    logic [LANES-1:0]          old_pick;
    logic                      full_pick;
    logic [1:0]                next_lane;
    logic [3:0]                credits;
    logic [3:0]                credits_next;
    logic                      credit_ok;
    logic                      pop;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      hje_top_tuple_queue u_queue (
        .clk         (clk),
        .rst_n       (rst_q),
        .scan_en     (scan_en),
        .write       (tag_hit[slice][lane] & ~tag_stall),
        .write_tuple (tag_tuple[lane]),
        .pop         (choose[lane]),
        .head        (head[lane]),
        .nonempty    (nonempty[slice][lane]),
        .full        (full[slice][lane])
      );

      if (lane == 0) begin : g_first
        assign lower_full[lane]     = 1'b0;
        assign lower_old_next[lane] = 1'b0;
      end else begin : g_next
        assign lower_full[lane]     = lower_full[lane - 1] | full[slice][lane - 1];
        assign lower_old_next[lane] = lower_old_next[lane - 1] | old_next[lane - 1];
      end

      assign first_full[lane]     = full[slice][lane] & ~lower_full[lane];
      assign first_old_next[lane] = old_next[lane] & ~lower_old_next[lane];

      // Pops given to other lanes since this head arrived, held at the limit
      always_comb begin
        waited_next[lane] = waited[lane];
        if (choose[lane] || !nonempty[slice][lane]) begin
          waited_next[lane] = 4'd0;
        end else if (pop && waited[lane] != 4'(OLD_PASSES)) begin
          waited_next[lane] = waited[lane] + 4'd1;
        end
      end

      assign old_next[lane] = (waited_next[lane] == 4'(OLD_PASSES));
    end

    // Pop rule: the lowest old head first, so that a FIFO which is refilled
    // as it is popped cannot hold off the other lanes for ever. Then the
    // lowest full FIFO, and otherwise the lanes take turns. The old head to
    // pop and whether the full rule applies are registered together with the
    // credit, which keeps the counters off the room check.
    assign full_popped[slice] = full[slice] & (old_pick | ({LANES{full_pick}} & ~lower_full));

    always_comb begin
      logic found;
      logic [1:0] lane;
      rotated = '0;
      found   = 1'b0;
      for (int step = 0; step < LANES; step++) begin
        lane = next_lane + 2'(step);
        if (!found && nonempty[slice][lane]) begin
          rotated[lane] = 1'b1;
          found         = 1'b1;
        end
      end
    end

    assign pop          = credit_ok & (|nonempty[slice]);
    assign choose       = old_pick | ({LANES{full_pick}} & ((|full[slice]) ? first_full : rotated));
    assign credits_next = credits - 4'(pop) + 4'(credit_return[slice]);

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        next_lane <= 2'd0;
        credits   <= 4'(TUP_CREDITS);
        credit_ok <= 1'b1;
        waited    <= '0;
        old_pick  <= '0;
        full_pick <= 1'b1;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (choose[lane]) begin
            next_lane <= 2'(lane + 1);
          end
        end
        credits   <= credits_next;
        credit_ok <= (credits_next != 4'd0);
        waited    <= waited_next;
        old_pick  <= (credits_next != 4'd0) ? first_old_next : '0;
        full_pick <= (credits_next != 4'd0) & ~(|old_next);
      end
    end

    always_comb begin
      send_tuple[slice] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        send_tuple[slice] = send_tuple[slice] | ({$bits(tagged_tuple_t){choose[lane]}} & head[lane]);
      end
    end

    assign send_valid[slice]   = pop;
    assign credits_home[slice] = (credits == 4'(TUP_CREDITS));
  end

  // ---------------------------------------------------------------------------
  // Status for the op barrier and CLEAR
  // ---------------------------------------------------------------------------
  assign queues_empty = ~(|nonempty);
  assign idle         = queues_empty & (&credits_home);

endmodule
