// ============================================================================
// hje_top_result.sv
// Receive FIFOs and selection of four results of eight
// ============================================================================

module hje_top_result
  import hje_pkg::*;
  import hje_top_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [SLICES-1:0]                 result_valid,
  input  logic [SLICES-1:0][RESULT_W-1:0]   result_data,
  output logic [SLICES-1:0]                 result_credit,

  input  logic                              out_credit_return,
  output logic                              beat_valid,
  output logic [LANES-1:0]                  beat_keep,
  output logic [LANES*RESULT_W-1:0]         beat_data
);

  // A ready slice passed over this many times ranks first
  localparam int OLD_PASSES = 8;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  logic [SLICES-1:0][3:0]           count;
  logic [SLICES-1:0][3:0]           count_next;
  logic [SLICES-1:0][3:0]           unclaimed;
  logic [SLICES-1:0]                ready;
  logic [SLICES-1:0]                ready_next;
  logic [SLICES-1:0][LANES-1:0]     claim;
  logic [SLICES-1:0][LANES-1:0]     claim_next;
  logic [SLICES-1:0]                popped;
  logic [SLICES-1:0][SLICES-1:0]    wins;
  logic [SLICES-1:0][SLICES-1:0]    wins_next;
  logic [SLICES-1:0][2:0]           ahead;
  logic [SLICES-1:0]                grant;
  logic [SLICES-1:0][3:0]           waited;
  logic [SLICES-1:0][3:0]           waited_next;
  logic [SLICES-1:0]                old;
  logic [SLICES-1:0][RESULT_W-1:0]  head;
  logic [1:0]                       out_credits;
  logic                             credit_ok;
  logic                             any_grant;

  // ---------------------------------------------------------------------------
  // Receive FIFOs (edge 11)
  // ---------------------------------------------------------------------------
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fifo
    hje_top_receive_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_q),
      .scan_en    (scan_en),
      .write      (result_valid[slice]),
      .write_data (result_data[slice]),
      .pop        (popped[slice]),
      .head       (head[slice])
    );
  end

  // A result leaves its FIFO one edge after it is claimed, and its credit
  // goes back toward the slice in the same cycle. The pop is a flop of its
  // own, set with the claim, which keeps an OR of the claims off the count
  // comparisons of the ranking.
  assign result_credit = popped;

  // ---------------------------------------------------------------------------
  // Selection (claims registered at edge 12)
  // ---------------------------------------------------------------------------
  // A slice is ready when its FIFO holds a result that no claim has taken.
  // The ready slices are ranked by an order of the slices with the most
  // unclaimed results, which is one cycle old so that the comparisons stay
  // off this path. A slice of rank 0 to 3 takes the lane of its rank, so
  // lanes never collide and no compaction is needed.
  assign credit_ok = (out_credits != 2'd0) | out_credit_return;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_rank
    logic [SLICES-1:0] beaten;

    for (genvar other = 0; other < SLICES; other++) begin : g_other
      assign beaten[other] = (other != slice) & ready[other] & wins[other][slice];
    end

    always_comb begin
      ahead[slice] = 3'd0;
      for (int other = 0; other < SLICES; other++) begin
        ahead[slice] = ahead[slice] + 3'(beaten[other]);
      end
    end
    assign grant[slice] = ready[slice] & credit_ok & ~ahead[slice][2];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign claim_next[slice][lane] = grant[slice] & (ahead[slice][1:0] == 2'(lane));
    end

    assign count_next[slice] = count[slice] + 4'(result_valid[slice]) - 4'(popped[slice]);
    assign ready_next[slice] = grant[slice] ? (count_next[slice] >= 4'd2)
                                            : (count_next[slice] != 4'd0);
    assign unclaimed[slice]  = count[slice] - 4'(popped[slice]);

    // Claims that went to other slices while this one was ready, held at
    // the limit
    always_comb begin
      waited_next[slice] = waited[slice];
      if (grant[slice] || !ready[slice]) begin
        waited_next[slice] = 4'd0;
      end else if (credit_ok && !old[slice]) begin
        waited_next[slice] = waited[slice] + 4'd1;
      end
    end

    assign old[slice] = (waited[slice] == 4'(OLD_PASSES));
  end

  // Strict order: a slice passed over OLD_PASSES times first, then more
  // unclaimed results, then the lower index. Without the first rule, slices
  // that gain and lose a result in every cycle keep one more than a slice
  // with a single result and outrank it for as long as the stream lasts.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_order
    for (genvar other = 0; other < SLICES; other++) begin : g_other
      if (slice == other) begin : g_self
        assign wins_next[slice][other] = 1'b0;
      end else begin : g_pair
        logic more;

        if (slice < other) begin : g_upper
          assign more = (unclaimed[slice] >= unclaimed[other]);
        end else begin : g_lower
          assign more = (unclaimed[slice] > unclaimed[other]);
        end

        assign wins_next[slice][other] = (old[slice] & ~old[other])
                                       | (~(old[slice] ^ old[other]) & more);
      end
    end
  end

  assign any_grant = |grant;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count       <= '0;
      ready       <= '0;
      waited      <= '0;
      claim       <= '0;
      popped      <= '0;
      wins        <= '0;
      out_credits <= 2'(OUT_CREDITS);
    end else begin
      count       <= count_next;
      ready       <= ready_next;
      waited      <= waited_next;
      claim       <= claim_next;
      popped      <= grant;
      wins        <= wins_next;
      out_credits <= out_credits + 2'(out_credit_return) - 2'(any_grant);
    end
  end

  // ---------------------------------------------------------------------------
  // Claimed results to the four lanes
  // ---------------------------------------------------------------------------
  always_comb begin
    beat_keep = '0;
    beat_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        beat_keep[lane] = beat_keep[lane] | claim[slice][lane];
        beat_data[RESULT_W*lane +: RESULT_W] = beat_data[RESULT_W*lane +: RESULT_W]
                                             | ({RESULT_W{claim[slice][lane]}} & head[slice]);
      end
    end
  end

  assign beat_valid = |beat_keep;

endmodule
