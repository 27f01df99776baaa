// ============================================================================
// hje_top_pin_stage.sv
// Pin stage: output register, skid register and ring
// ============================================================================

// The sender holds DEPTH credits and gets one back through taken, so push
// never finds the stage full. The ring moves a beat forward whenever the skid register
// is empty, so its pointers, its count and every clock-gate enable depend on
// flops and push alone. The skid register keeps the beat that the ring
// released while the output register was not taken.
//
// The ring needs only DEPTH - 2 entries. It grows only while the skid register
// is full, when the output and skid registers hold two of the DEPTH beats,
// and it never grows while the skid register is empty.
module hje_top_pin_stage #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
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

  localparam int RING = DEPTH - 2;

  logic [WIDTH-1:0] ring_head;
  logic [WIDTH-1:0] forward_data;
  logic [WIDTH-1:0] skid;
  logic             skid_valid;

  logic take;
  logic head_free;
  logic ring_empty;
  logic forward;
  logic ring_push;
  logic head_clk;
  logic skid_clk;

  // ---------------------------------------------------------------------------
  // Ring side, from flops and push
  // ---------------------------------------------------------------------------
  assign forward      = !skid_valid && (push || !ring_empty);
  assign ring_push    = push && (skid_valid || !ring_empty);
  assign forward_data = ring_empty ? push_data : ring_head;

  // ---------------------------------------------------------------------------
  // Pin side, the only logic behind ready
  // ---------------------------------------------------------------------------
  assign take      = valid && ready;
  assign head_free = !valid || take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= 1'b0;
      skid_valid <= 1'b0;
      taken      <= 1'b0;
    end else begin
      valid      <= !head_free || skid_valid || forward;
      skid_valid <= !head_free && (skid_valid || forward);
      taken      <= take;
    end
  end

  // Ready arrives too late in the cycle for a clock-gate enable. The gate
  // opens whenever a beat is offered, and ready is the last select in front
  // of the register, since the rest of the load depends on flops alone.
  hje_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (skid_valid || forward),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  logic [WIDTH-1:0] load_data;
  logic [WIDTH-1:0] held_data;

  assign load_data = skid_valid ? skid : forward_data;
  assign held_data = valid ? data : load_data;

  always_ff @(posedge head_clk) begin
    data <= ready ? load_data : held_data;
  end

  // A beat that goes straight into the output register is copied here too,
  // and dropped because skid_valid stays low.
  hje_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (forward),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= forward_data;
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

    assign ring_pop = !skid_valid && !ring_empty;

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
