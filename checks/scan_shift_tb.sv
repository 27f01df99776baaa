// ============================================================================
// scan_shift_tb.sv
// Shift bench for the scan chains of a stitched netlist
// ============================================================================
// SCAN_CHAINS gives the chain count. SCAN_TOP selects hje_top, whose APB
// clock and reset then follow the core's, as in the shift mode.

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int HALF   = 5000;

  // Known bits that every chain must return before the run ends
  localparam int TAIL = 256;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  hje_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (clk),
    .apb_presetn (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  hje_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // Each chain gets runs of equal bits, 1 to 64 long, drawn from its own
  // 31-bit LFSR. Random bits would make every flop and the logic behind it
  // toggle every other cycle, which slows the simulation of the top tenfold
  // and more, while the runs' edges still show each bit's timing.
  logic [30:0] lfsr [CHAINS];
  logic        bit_value [CHAINS];
  int          run_left [CHAINS];

  function automatic logic [30:0] step(logic [30:0] value);
    return {value[29:0], value[30] ^ value[27]};
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each line gives the cycle, the bits driven before its rising edge and
  // the outputs seen before it, after that many edges.
  int max_cycles;
  int first_known [CHAINS];
  int cycle;
  int last_known;
  bit all_known;

  initial begin
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      $error("scan_shift_tb needs +max_cycles=N");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 + 31'(chain * 7919);
      bit_value[chain] = 1'b0;
      run_left[chain] = 0;
      first_known[chain] = -1;
    end

    for (cycle = 0; cycle < max_cycles; cycle++) begin
      all_known = 1'b1;
      last_known = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          first_known[chain] = -1;
        end else if (first_known[chain] < 0) begin
          first_known[chain] = cycle;
        end
        if (first_known[chain] < 0) begin
          all_known = 1'b0;
        end else if (first_known[chain] > last_known) begin
          last_known = first_known[chain];
        end
        if (run_left[chain] == 0) begin
          bit_value[chain] = !bit_value[chain];
          run_left[chain] = 1 + int'(lfsr[chain][5:0]);
          lfsr[chain] = step(lfsr[chain]);
        end
        scan_in[chain] = bit_value[chain];
        run_left[chain]--;
      end
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
      if (all_known && cycle >= last_known + TAIL) begin
        break;
      end
      #(HALF) clk = 1'b1;
      #(HALF) clk = 1'b0;
    end
    $display("SCAN END %0d", cycle);
    $finish;
  end

endmodule
