// ============================================================================
// hje_slice_result.sv
// Result queue and match port credits
// ============================================================================

module hje_slice_result
  import hje_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Results from the pipeline, at most one a cycle
  input  logic                      push,
  input  logic [RESULT_W-1:0]       push_data,
  output logic                      room,

  // Match out
  output logic                      mat_valid,
  output logic [RESULT_W-1:0]       mat_data,
  input  logic                      mat_credit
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

  localparam int DEPTH = 16;

  logic [RESULT_W-1:0] store_q [DEPTH];
  logic [3:0]          head_q;
  logic [3:0]          tail_q;
  logic [4:0]          count_q;
  logic [3:0]          credits_q;
  logic                credit_q;
  logic                mat_valid_q;
  logic [RESULT_W-1:0] mat_data_q;

  // ==========================================================================
  // Send and store
  // ==========================================================================
  // An empty queue passes a new result straight to the output register, which
  // keeps the idle latency at one cycle from the match vector to mat_.
  logic stored;
  logic send;
  logic bypass;
  logic store_write;
  logic store_read;

  assign stored      = count_q != 5'd0;
  assign send        = credits_q != 4'd0 && (stored || push);
  assign bypass      = send && !stored;
  assign store_write = push && !bypass;
  assign store_read  = send && stored;
  assign room        = count_q != 5'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q      <= 4'd0;
      tail_q      <= 4'd0;
      count_q     <= 5'd0;
      credits_q   <= 4'(MAT_CREDITS);
      credit_q    <= 1'b0;
      mat_valid_q <= 1'b0;
    end else begin
      if (store_write) begin
        tail_q <= tail_q + 4'd1;
      end
      if (store_read) begin
        head_q <= head_q + 4'd1;
      end
      count_q     <= count_q + 5'(store_write) - 5'(store_read);
      credit_q    <= mat_credit;
      credits_q   <= credits_q + 4'(credit_q) - 4'(send);
      mat_valid_q <= send;
    end
  end

  logic mat_clk;

  hje_clock_gate u_mat_gate (
    .clk     (clk),
    .enable  (send),
    .test_en (scan_en),
    .gclk    (mat_clk)
  );

  always_ff @(posedge mat_clk) begin
    mat_data_q <= stored ? store_q[head_q] : push_data;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic                entry_write;
    logic                entry_clk;
    logic [RESULT_W-1:0] entry_q;

    assign entry_write = store_write && tail_q == 4'(i);

    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign store_q[i] = entry_q;
  end

  assign mat_valid = mat_valid_q;
  assign mat_data  = mat_data_q;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(store_write && !room))
        else $error("result queue overrun");
      assert (!(credit_q && credits_q == 4'(MAT_CREDITS)))
        else $error("match credit returned beyond the limit");
    end
  end

endmodule
