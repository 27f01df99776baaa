// ============================================================================
// hje_slice_spill_streams.sv
// Stream tails, replay heads, reload limits and empty flags
// ============================================================================

module hje_slice_spill_streams
  import hje_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Tail write-back from a closing page
  input  logic                   tail_write,
  input  logic [5:0]             tail_write_stream,
  input  logic [22:0]            tail_write_value,

  // Emptying
  input  logic                   trunc_valid,
  input  logic [4:0]             trunc_part,
  input  logic                   finish_valid,
  input  logic [4:0]             finish_part,
  input  logic                   clear_all,

  // Replay head write-back
  input  logic                   head_write,
  input  logic [4:0]             head_write_part,
  input  logic [22:0]            head_write_value,

  // Probe-stream tail recorded at a RELOAD
  input  logic                   limit_write,
  input  logic [4:0]             limit_write_part,
  input  logic [22:0]            limit_write_value,

  // Read ports
  input  logic [5:0]             tail_read_stream,
  output logic [22:0]            tail_read_value,
  input  logic [4:0]             head_read_part,
  output logic [22:0]            head_read_value,
  input  logic [4:0]             limit_read_part,
  output logic [22:0]            limit_read_value,

  output logic [STREAMS-1:0]     stream_nonempty
);

  // A stream is empty while its flag is set, and its tail value is then
  // ignored. Emptying a stream therefore touches one flop instead of 23.
  logic [STREAMS-1:0]     stream_empty;
  logic [LOCAL_PARTS-1:0] head_zero;
  logic [22:0]            tail_q [STREAMS];
  logic [22:0]            head_q [LOCAL_PARTS];
  logic [22:0]            limit_q [LOCAL_PARTS];
  logic [STREAMS-1:0]     tail_clk;
  logic [LOCAL_PARTS-1:0] head_clk;
  logic [LOCAL_PARTS-1:0] limit_clk;
  logic [STREAMS-1:0]     tail_enable;
  logic [LOCAL_PARTS-1:0] head_enable;
  logic [LOCAL_PARTS-1:0] limit_enable;
  logic [STREAMS-1:0]     zero_stream;
  logic [LOCAL_PARTS-1:0] zero_head;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      tail_enable[i] = tail_write && (tail_write_stream == 6'(i));
      zero_stream[i] = (trunc_valid && (i[0] == 1'b0) && (trunc_part == i[5:1]))
                    || (finish_valid && (i[0] == 1'b1) && (finish_part == i[5:1]));
    end
    for (int p = 0; p < LOCAL_PARTS; p++) begin
      head_enable[p]  = head_write && (head_write_part == 5'(p));
      limit_enable[p] = limit_write && (limit_write_part == 5'(p));
      zero_head[p]   = finish_valid && (finish_part == 5'(p));
    end
  end

  // ---------------------------------------------------------------------------
  // Flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      stream_empty <= '1;
      head_zero    <= '1;
    end else begin
      stream_empty <= zero_stream | (stream_empty & ~tail_enable);
      head_zero    <= zero_head | (head_zero & ~head_enable);
    end
  end

  assign stream_nonempty = ~stream_empty;

  // ---------------------------------------------------------------------------
  // Tail, head and limit values, one clock gate per entry
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < STREAMS; i++) begin : g_tail
    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (tail_enable[i]),
      .test_en (scan_en),
      .gclk    (tail_clk[i])
    );

    logic [22:0] value;

    always_ff @(posedge tail_clk[i]) begin
      value <= tail_write_value;
    end

    assign tail_q[i] = value;
  end

  for (genvar p = 0; p < LOCAL_PARTS; p++) begin : g_head
    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (head_enable[p]),
      .test_en (scan_en),
      .gclk    (head_clk[p])
    );

    logic [22:0] value;

    always_ff @(posedge head_clk[p]) begin
      value <= head_write_value;
    end

    assign head_q[p] = value;
  end

  for (genvar p = 0; p < LOCAL_PARTS; p++) begin : g_limit
    hje_clock_gate u_gate (
      .clk     (clk),
      .enable  (limit_enable[p]),
      .test_en (scan_en),
      .gclk    (limit_clk[p])
    );

    logic [22:0] value;

    always_ff @(posedge limit_clk[p]) begin
      value <= limit_write_value;
    end

    assign limit_q[p] = value;
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  assign tail_read_value = stream_empty[tail_read_stream] ? '0 : tail_q[tail_read_stream];
  assign head_read_value = head_zero[head_read_part] ? '0 : head_q[head_read_part];
  assign limit_read_value = limit_q[limit_read_part];

endmodule
