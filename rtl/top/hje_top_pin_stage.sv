// ============================================================================
// hje_top_pin_stage.sv
// Pin stage: two head registers, copies of the head select, and ring
// ============================================================================

// The sender holds DEPTH credits and gets one back through taken, so push
// never finds the stage full. The beat at the pins is held by one of two
// head registers, and the other one, the spare, keeps the next beat. A beat
// is written only into a register that is free at the start of the cycle,
// so the clock-gate enables, the ring's pointers and its count depend on
// flops and push alone. Ready reaches only the flags and the copies of the
// head select, which choose between the two registers in front of the pins.
//
// The ring moves a beat forward whenever the spare register is empty. It
// needs only DEPTH - 2 entries: it grows only while the spare register is
// full, when the two head registers hold two of the DEPTH beats.
module hje_top_pin_stage #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  // Bits of the pins behind each copy of the head select
  parameter int SELECT_GROUP = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             taken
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

  localparam int RING    = DEPTH - 2;
  localparam int SELECTS = (WIDTH + SELECT_GROUP - 1) / SELECT_GROUP;

  logic [WIDTH-1:0] ring_head;
  logic [WIDTH-1:0] forward_data;
  logic [WIDTH-1:0] head_a;
  logic [WIDTH-1:0] head_b;
  logic             spare_valid;
  logic             select_b;

  logic take;
  logic head_free;
  logic ring_empty;
  logic forward;
  logic ring_push;
  logic write_b;
  logic turn;
  logic a_clk;
  logic b_clk;

  // ---------------------------------------------------------------------------
  // Ring side, from flops and push
  // ---------------------------------------------------------------------------
  assign forward      = !spare_valid && (push || !ring_empty);
  assign ring_push    = push && (spare_valid || !ring_empty);
  assign forward_data = ring_empty ? push_data : ring_head;

  // A forwarded beat goes into the head register when the stage is empty and
  // into the spare one otherwise.
  assign write_b = select_b ^ valid;

  // The head moves to the other register when the beat at the pins is taken
  // and the spare register holds or gets the next beat.
  assign turn = valid && (spare_valid || forward);

  // ---------------------------------------------------------------------------
  // Pin side, the only logic behind ready
  // ---------------------------------------------------------------------------
  assign take      = valid && ready;
  assign head_free = !valid || take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      spare_valid <= 1'b0;
      select_b    <= 1'b0;
      taken       <= 1'b0;
    end else begin
      valid       <= !head_free || spare_valid || forward;
      spare_valid <= !head_free && (spare_valid || forward);
      select_b    <= (ready && turn) ? !select_b : select_b;
      taken       <= take;
    end
  end

  // Each group of pins has its own copy of the head select, so that ready
  // drives a few flags and copies instead of a load enable on every bit, and
  // each copy drives a few multiplexers in front of the pins.
  logic [SELECTS-1:0] select_copy;

  always_ff @(posedge clk) begin
    for (int g = 0; g < SELECTS; g++) begin
      if (!rst_n) begin
        select_copy[g] <= 1'b0;
      end else begin
        select_copy[g] <= (ready && turn) ? !select_copy[g] : select_copy[g];
      end
    end
  end

  for (genvar bit_i = 0; bit_i < WIDTH; bit_i++) begin : g_pin
    assign data[bit_i] = select_copy[bit_i / SELECT_GROUP] ? head_b[bit_i] : head_a[bit_i];
  end

  // The two head registers load only the forwarded beat, each behind its own
  // clock gate.
  hje_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (forward && !write_b),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  hje_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (forward && write_b),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge a_clk) begin
    head_a <= forward_data;
  end

  always_ff @(posedge b_clk) begin
    head_b <= forward_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (select_copy == {SELECTS{select_b}})
        else $error("copies of the head select differ");
      assert (valid || !spare_valid)
        else $error("spare register full while the head is empty");
    end
  end

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------
  if (RING > 0) begin : g_ring
    localparam int PTR_W = (RING > 1) ? $clog2(RING) : 1;
    localparam int CNT_W = $clog2(RING + 1);

    logic [WIDTH-1:0] entry [RING];
    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_ptr;
    logic [CNT_W-1:0] count;
    logic             ring_pop;

    function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
      if (ptr == PTR_W'(RING - 1)) begin
        return '0;
      end
      return ptr + 1'b1;
    endfunction

    assign ring_pop = !spare_valid && !ring_empty;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        if (ring_push) begin
          write_ptr <= next_ptr(write_ptr);
        end
        if (ring_pop) begin
          read_ptr <= next_ptr(read_ptr);
        end
        count <= count + CNT_W'(ring_push) - CNT_W'(ring_pop);
      end
    end

    assign ring_empty = (count == '0);

    always_comb begin
      ring_head = '0;
      for (int e = 0; e < RING; e++) begin
        ring_head = ring_head | ({WIDTH{read_ptr == PTR_W'(e)}} & entry[e]);
      end
    end

    for (genvar e = 0; e < RING; e++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] stored;

      hje_clock_gate u_gate (
        .clk     (clk),
        .enable  (ring_push && write_ptr == PTR_W'(e)),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= push_data;
      end

      assign entry[e] = stored;
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(ring_push && !ring_pop && count == CNT_W'(RING)))
          else $error("push beyond the credits of the pin stage");
      end
    end
  end else begin : g_no_ring
    assign ring_empty = 1'b1;
    assign ring_head  = '0;

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!ring_push)
          else $error("push beyond the credits of the pin stage");
      end
    end
  end

endmodule
