// ============================================================================
// hje_top_reset.sv
// Reset synchronizers for the core and APB domains
// ============================================================================

// Both resets are synchronous inside the engine because the ASAP7 scan flops
// have no asynchronous reset. Each unit registers core_rst_n once more, so
// the top and the slices leave reset four clk edges after rst_n rises.
module hje_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,

  output logic core_rst_n,
  output logic apb_rst_n
);

  logic core_sync_n;

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------
  hje_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  // ---------------------------------------------------------------------------
  // APB domain
  // ---------------------------------------------------------------------------
  hje_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (apb_presetn),
    .q     (apb_rst_n)
  );

endmodule
