// ============================================================================
// hje_top_apb.sv
// APB slave, APB-domain registers and the handshake's APB side
// ============================================================================

module hje_top_apb (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,

  // Core reset seen from the APB side: a level held by the core from its
  // reset until an acknowledge pulse of this side
  input  logic        reset_flag,
  output logic        reset_ack,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Handshake toward the core: fields held while request is high
  output logic        request,
  output logic [11:2] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  input  logic [2:0]  irq_status
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  localparam logic [31:0] ID_VALUE = 32'h484A_0001;

  localparam logic [9:0] ID         = 10'h000;
  localparam logic [9:0] IRQ_ENABLE = 10'h008;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core
  // ---------------------------------------------------------------------------
  logic       busy_sync;
  logic       done_sync;
  logic       flag_sync;
  logic [2:0] irq_sync;

  hje_sync #(
    .RESET_VALUE (1'b0)
  ) u_busy_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_busy),
    .q     (busy_sync)
  );

  hje_sync #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_done),
    .q     (done_sync)
  );

  hje_sync #(
    .RESET_VALUE (1'b0)
  ) u_flag_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (reset_flag),
    .q     (flag_sync)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_irq_sync
    hje_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (apb_pclk),
      .rst_n (apb_rst_n),
      .d     (irq_status[bit_index]),
      .q     (irq_sync[bit_index])
    );
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic [9:0] word;
  logic       local_reg;
  logic       core_reg;

  assign word      = apb_paddr[11:2];
  assign local_reg = (word == ID) | (word == IRQ_ENABLE);

  always_comb begin
    case (word)
      10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h006, 10'h007,
      10'h009, 10'h00A, 10'h00B, 10'h00C,
      10'h010, 10'h011, 10'h012: core_reg = 1'b1;
      default:                   core_reg = (word[9:8] == 2'b01);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  // The core raises its reset flag in every core reset and holds it until it
  // sees a rising edge of reset_ack after that reset, so this side sees every
  // reset, however short. On the flag this side drops its request, ends the
  // access with an error, and one cycle later sends a pulse of one apb_pclk
  // cycle on reset_ack. It then waits three cycles, by which time the flag
  // that the pulse cleared has reached flag_sync, and looks again. The core
  // is down from the flag to the end of that wait: no request is raised and
  // every access to a core register ends with an error.
  logic       core_down;
  logic [1:0] ack_wait;

  assign core_down = flag_sync | reset_ack | (ack_wait != 2'd0);

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      reset_ack <= 1'b0;
      ack_wait  <= 2'd0;
    end else if (reset_ack) begin
      reset_ack <= 1'b0;
      ack_wait  <= 2'd3;
    end else if (ack_wait != 2'd0) begin
      ack_wait <= ack_wait - 2'd1;
    end else if (flag_sync && !request) begin
      reset_ack <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequencer
  // ---------------------------------------------------------------------------
  // Each access takes at least one wait state because the outputs are
  // registered. A request is raised only while the core is up and shows
  // neither busy nor done.
  state_t     state;
  logic [2:0] irq_enable;
  logic [1:0] resend_wait;
  logic       send;

  // A request dropped without done (APB reset, or the core reset seen here)
  // holds off the next one for three apb_pclk cycles. The core's request
  // synchronizer has then seen the drop, and busy_sync and done_sync show the
  // core again, so held fields never change under a request the core still
  // sees high.
  assign send = (state == IDLE) & apb_psel & apb_penable & ~local_reg & core_reg & ~core_down
              & ~busy_sync & ~done_sync & (resend_wait == 2'd0);

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      state       <= IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      request     <= 1'b0;
      irq_enable  <= 3'd0;
      resend_wait <= 2'd3;
    end else begin
      if (resend_wait != 2'd0) begin
        resend_wait <= resend_wait - 2'd1;
      end
      case (state)
        IDLE: begin
          if (apb_psel && apb_penable) begin
            if (local_reg) begin
              apb_prdata  <= (word == ID) ? ID_VALUE : {29'd0, irq_enable};
              apb_pslverr <= 1'b0;
              apb_pready  <= 1'b1;
              state       <= RESPOND;
              if (apb_pwrite && word == IRQ_ENABLE) begin
                irq_enable <= apb_pwdata[2:0];
              end
            end else if (!core_reg || core_down) begin
              apb_prdata  <= 32'd0;
              apb_pslverr <= 1'b1;
              apb_pready  <= 1'b1;
              state       <= RESPOND;
            end else if (send) begin
              request <= 1'b1;
              state   <= WAIT;
            end
          end
        end

        WAIT: begin
          if (core_down) begin
            request     <= 1'b0;
            resend_wait <= 2'd3;
            apb_prdata  <= 32'd0;
            apb_pslverr <= 1'b1;
            apb_pready  <= 1'b1;
            state       <= RESPOND;
          end else if (done_sync) begin
            request     <= 1'b0;
            apb_prdata  <= response_rdata;
            apb_pslverr <= response_error;
            apb_pready  <= 1'b1;
            state       <= RESPOND;
          end
        end

        RESPOND: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          state       <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields are written only as a request is raised. No reset, because
  // the core may be copying them while apb_presetn is low.
  always_ff @(posedge apb_pclk) begin
    if (send) begin
      request_addr  <= word;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(irq_sync & irq_enable);
    end
  end

endmodule
