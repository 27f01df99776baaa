// ============================================================================
// hje_tb_tuple_driver.sv
// Build and probe beats onto the probe port
// ============================================================================

`timescale 1ns / 1ps

module hje_tb_tuple_driver
  import hje_tb_pkg::*;
(
  input  logic         clk,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [511:0] in_data,
  output logic [3:0]   in_keep,
  output logic         in_build
);

  typedef struct {
    bit         build;
    logic [3:0] keep;
    tuple_t     lanes [4];
  } beat_t;

  beat_t beats [$];

  // Chance of offering the next beat in a cycle, in percent
  int valid_percent = 100;

  // Set by flush() until the next rising edge
  bit flushed = 1'b0;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_build = 1'b0;
  end

  function automatic logic [511:0] noise();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Beat queue
  // ---------------------------------------------------------------------------
  // Lanes that keep leaves out carry noise on the port
  function automatic void push_tuples(input bit build, input logic [3:0] keep, input tuple_t lanes [4]);
    beat_t beat;
    beat.build = build;
    beat.keep = keep;
    beat.lanes = lanes;
    beats.push_back(beat);
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  // Drops every beat, the one on the port too from the next edge on
  function automatic void flush();
    beats.delete();
    flushed = 1'b1;
  endfunction

  task automatic wait_sent();
    while (beats.size() != 0 || in_valid) begin
      @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------
  // While no beat is offered, data, keep and build carry noise that changes
  // on both clock edges, so a dependence of in_ready on them shows.
  always @(posedge clk or negedge clk) begin
    logic [511:0] data;
    bit           holding;
    if (clk) begin
      if (in_valid && in_ready) begin
        if (beats.size() != 0 && !flushed) begin
          void'(beats.pop_front());
        end
      end
      holding = in_valid && !in_ready && !flushed;
      flushed = 1'b0;
      if (beats.size() != 0 && (holding || ($urandom_range(99) < valid_percent))) begin
        if (!holding) begin
          data = noise();
          for (int lane = 0; lane < LANES; lane++) begin
            if (beats[0].keep[lane]) begin
              data[128*lane +: 128] = beats[0].lanes[lane];
            end
          end
          in_data <= data;
        end
        in_valid <= 1'b1;
        in_build <= beats[0].build;
        in_keep <= beats[0].keep;
      end else begin
        in_valid <= 1'b0;
        in_data <= noise();
        in_keep <= 4'($urandom());
        in_build <= 1'($urandom());
      end
    end else if (!in_valid) begin
      in_data <= noise();
      in_keep <= 4'($urandom());
      in_build <= 1'($urandom());
    end
  end

endmodule
