// ============================================================================
// hje_top_control.sv
// Core-domain registers, commands and the handshake's core side
// ============================================================================

module hje_top_control
  import hje_pkg::*;
  import hje_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Handshake from the APB domain: fields stable while request is high
  input  logic                          request,
  input  logic [11:2]                   request_addr,
  input  logic                          request_write,
  input  logic [31:0]                   request_wdata,
  output logic                          core_busy,
  output logic                          core_done,
  output logic                          reset_flag,
  input  logic                          reset_ack,
  output logic [31:0]                   response_rdata,
  output logic                          response_error,

  // Configuration
  output logic                          enable,
  output logic [39:10]                  spill_base,
  output logic [4:0]                    region_log2,

  // Map
  output logic [7:0]                    status_part,
  input  logic [2:0]                    status_state,
  input  logic [EPOCH_W-1:0]            status_epoch,
  input  logic                          any_busy,

  // Commands to the slices
  input  logic                          tuple_path_empty,
  output logic [SLICES-1:0]             command_valid,
  output logic [1:0]                    command_op,
  output logic [4:0]                    command_part,
  input  logic [SLICES-1:0]             command_done,
  input  logic [SLICES-1:0][1:0]        command_result,

  // Slice status
  input  logic [SLICES-1:0]             streams_empty,
  input  logic [SLICES-1:0]             fatal,
  input  logic [SLICES-1:0]             overflow_valid,
  input  overflow_report_t [SLICES-1:0] overflow,
  input  logic                          axi_error,

  // Port counters
  input  logic                          accept_valid,
  input  logic                          accept_build,
  input  logic [2:0]                    accept_count,
  input  logic                          result_taken,
  input  logic [LANES-1:0]              result_keep,

  output logic [2:0]                    irq_status
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    COMMAND,
    CLEAR_DRAIN,
    CLEAR_WAIT,
    DONE
  } state_t;

  // Register offsets, in words
  localparam logic [9:0] CTRL          = 10'h001;
  localparam logic [9:0] STATUS        = 10'h002;
  localparam logic [9:0] SPILL_BASE_LO = 10'h003;
  localparam logic [9:0] SPILL_BASE_HI = 10'h004;
  localparam logic [9:0] REGION_LOG2   = 10'h005;
  localparam logic [9:0] CMD           = 10'h006;
  localparam logic [9:0] IRQ_STATUS    = 10'h007;
  localparam logic [9:0] OVF_INFO      = 10'h009;
  localparam logic [9:0] OVF_PARTS_LO  = 10'h00A;
  localparam logic [9:0] OVF_PARTS_HI  = 10'h00B;
  localparam logic [9:0] OVF_MASK      = 10'h00C;
  localparam logic [9:0] CNT_PROBES    = 10'h010;
  localparam logic [9:0] CNT_BUILDS    = 10'h011;
  localparam logic [9:0] CNT_RESULTS   = 10'h012;

  // Port counters
  localparam int COUNTERS      = 3;
  localparam int COUNT_PROBES  = 0;
  localparam int COUNT_BUILDS  = 1;
  localparam int COUNT_RESULTS = 2;

  // One bit per core register
  typedef struct packed {
    logic ctrl;
    logic status;
    logic spill_base_lo;
    logic spill_base_hi;
    logic region_log2;
    logic cmd;
    logic irq_status;
    logic ovf_info;
    logic ovf_parts_lo;
    logic ovf_parts_hi;
    logic ovf_mask;
    logic cnt_probes;
    logic cnt_builds;
    logic cnt_results;
    logic part_state;
  } select_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Assertions wait until this unit's reset has been held for eight cycles,
  // since every flop, those of the reset chain included, starts at a random
  // value in simulation. These flops have no load and synthesis drops them.
  logic [3:0] reset_cycles = 4'd0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request synchronizer and captured fields
  // ---------------------------------------------------------------------------
  logic        request_sync;
  state_t      state;
  logic [9:0]  addr;
  logic        write;
  logic [31:0] wdata;

  // Resets high. A low reset value would arm the sequencer by itself and let
  // a request left high from before the reset run after it.
  hje_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_q),
    .d     (request),
    .q     (request_sync)
  );

  assign status_part = addr[7:0];

  // The reset flag is set in every reset of this unit and held until the APB
  // side answers it with a pulse on reset_ack, so that side sees every core
  // reset whatever its length. The acknowledge synchronizer and its edge
  // register reset high, so only a pulse that starts after the reset counts.
  logic ack_sync;
  logic ack_seen;

  hje_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_q),
    .d     (reset_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      reset_flag <= 1'b1;
      ack_seen   <= 1'b1;
    end else begin
      ack_seen <= ack_sync;
      if (ack_sync && !ack_seen) begin
        reset_flag <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  logic [COUNTERS-1:0][31:0] count;
  logic                      axi_err;
  logic                      reload_ovf;
  logic                      ovf_valid;
  logic                      ovf_overrun;
  logic                      fatal_irq;
  logic [SLICES-1:0]         fatal_seen;
  logic [2:0]                ovf_slice;
  logic [7:0]                ovf_bucket;
  logic [63:0]               ovf_parts;
  logic [7:0]                ovf_mask;
  logic                      all_streams_empty;
  logic                      config_writable;

  assign all_streams_empty = &streams_empty;
  assign config_writable   = ~enable & all_streams_empty;
  assign irq_status        = {fatal_irq, reload_ovf, axi_err};

  // ---------------------------------------------------------------------------
  // Address decode and read multiplexer
  // ---------------------------------------------------------------------------
  // The decode is registered in DECODE and the map's entry on every cycle,
  // so that EXECUTE reads through an AND-OR of flops.
  select_t     decode;
  select_t     select;
  logic [4:0]  part_status;
  logic        read_known;
  logic [31:0] read_value;

  always_comb begin
    decode               = '0;
    decode.ctrl          = (addr == CTRL);
    decode.status        = (addr == STATUS);
    decode.spill_base_lo = (addr == SPILL_BASE_LO);
    decode.spill_base_hi = (addr == SPILL_BASE_HI);
    decode.region_log2   = (addr == REGION_LOG2);
    decode.cmd           = (addr == CMD);
    decode.irq_status    = (addr == IRQ_STATUS);
    decode.ovf_info      = (addr == OVF_INFO);
    decode.ovf_parts_lo  = (addr == OVF_PARTS_LO);
    decode.ovf_parts_hi  = (addr == OVF_PARTS_HI);
    decode.ovf_mask      = (addr == OVF_MASK);
    decode.cnt_probes    = (addr == CNT_PROBES);
    decode.cnt_builds    = (addr == CNT_BUILDS);
    decode.cnt_results   = (addr == CNT_RESULTS);
    decode.part_state    = (addr[9:8] == 2'b01);
  end

  always_ff @(posedge clk) begin
    part_status <= {status_epoch, status_state};
  end

  assign read_known = |select;

  assign read_value = ({32{select.ctrl}}          & {31'd0, enable})
                    | ({32{select.status}}        & {16'd0, fatal, 5'd0, any_busy, all_streams_empty, enable})
                    | ({32{select.spill_base_lo}} & {spill_base[31:10], 10'd0})
                    | ({32{select.spill_base_hi}} & {24'd0, spill_base[39:32]})
                    | ({32{select.region_log2}}   & {27'd0, region_log2})
                    | ({32{select.irq_status}}    & {29'd0, irq_status})
                    | ({32{select.ovf_info}}      & {ovf_valid, ovf_overrun, 19'd0, ovf_slice, ovf_bucket})
                    | ({32{select.ovf_parts_lo}}  & ovf_parts[31:0])
                    | ({32{select.ovf_parts_hi}}  & ovf_parts[63:32])
                    | ({32{select.ovf_mask}}      & {24'd0, ovf_mask})
                    | ({32{select.cnt_probes}}    & count[COUNT_PROBES])
                    | ({32{select.cnt_builds}}    & count[COUNT_BUILDS])
                    | ({32{select.cnt_results}}   & count[COUNT_RESULTS])
                    | ({32{select.part_state}}    & {26'd0, part_status[4:3], 1'b0, part_status[2:0]});

  // ---------------------------------------------------------------------------
  // Access sequencer
  // ---------------------------------------------------------------------------
  // After a reset the core takes no request until the APB side has answered
  // the reset flag and the core has then seen the request line low, so a
  // request raised before that side saw the reset never runs. The APB side
  // ends such an access itself, and done is raised only in answer to a
  // request that the core took. core_busy is cleared only in IDLE and DONE,
  // so it is high in every other state and from reset until then. core_busy
  // and core_done are flops of their own because each feeds a synchronizer
  // in the APB domain. The response registers have no reset, so that an
  // answer given just before a reset stays for the APB side to take.
  logic [2:0]        command_slice;
  logic [SLICES-1:0] clear_done;
  logic              clear_refused;
  logic [1:0]        op;
  logic              region_ok;
  logic              any_fatal;
  logic              command_start;
  logic              clear_start;
  logic              refused_now;
  logic [2:0]        clear_mask;
  logic              overrun_clear;

  assign op            = wdata[9:8];
  assign region_ok     = (wdata[4:0] >= 5'd10) & (wdata[4:0] <= 5'd26);
  assign any_fatal     = |fatal;
  assign command_start = write & select.cmd & ((op == CMD_EVICT) | (op == CMD_RELOAD));

  // CLEAR is refused while a slice is stopped by FATAL, because the tuples
  // queued for that slice would never drain.
  assign clear_start   = write & select.cmd & (op == CMD_CLEAR) & ~enable & ~any_busy & ~any_fatal;

  always_comb begin
    refused_now = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (command_done[slice] && command_result[slice] != CMD_ACCEPTED) begin
        refused_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      state          <= IDLE;
      core_busy      <= 1'b1;
      core_done      <= 1'b0;
      addr           <= 10'd0;
      write          <= 1'b0;
      wdata          <= 32'd0;
      select         <= '0;
      enable         <= 1'b0;
      spill_base     <= '0;
      region_log2    <= 5'd20;
      command_valid  <= '0;
      command_op     <= 2'd0;
      command_part   <= 5'd0;
      command_slice  <= 3'd0;
      clear_done     <= '0;
      clear_refused  <= 1'b0;
      clear_mask     <= 3'd0;
      overrun_clear  <= 1'b0;
    end else begin
      command_valid <= '0;
      clear_mask    <= 3'd0;
      overrun_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (!request_sync) begin
            if (!reset_flag) begin
              core_busy <= 1'b0;
            end
          end else if (!core_busy) begin
            core_busy <= 1'b1;
            addr      <= request_addr;
            write     <= request_write;
            wdata     <= request_wdata;
            state     <= DECODE;
          end
        end

        // Write-1 masks of IRQ_STATUS and OVF_INFO.OVERRUN, applied in
        // EXECUTE
        DECODE: begin
          select <= decode;
          state  <= EXECUTE;
          if (write && decode.irq_status) begin
            clear_mask <= wdata[2:0];
          end
          if (write && decode.ovf_info) begin
            overrun_clear <= wdata[30];
          end
        end

        EXECUTE: begin
          response_rdata <= 32'd0;
          response_error <= ~read_known;
          if (!write) begin
            response_rdata <= read_value;
          end

          // Writes
          if (write && select.ctrl) begin
            enable <= wdata[0];
          end
          if (write && select.spill_base_lo) begin
            if (config_writable) begin
              spill_base[31:10] <= wdata[31:10];
            end else begin
              response_error <= 1'b1;
            end
          end
          if (write && select.spill_base_hi) begin
            if (config_writable) begin
              spill_base[39:32] <= wdata[7:0];
            end else begin
              response_error <= 1'b1;
            end
          end
          if (write && select.region_log2) begin
            if (config_writable && region_ok) begin
              region_log2 <= wdata[4:0];
            end else begin
              response_error <= 1'b1;
            end
          end
          if (write && select.cmd) begin
            command_op    <= op;
            command_part  <= wdata[7:3];
            command_slice <= wdata[2:0];
            if (command_start) begin
              command_valid[wdata[2:0]] <= 1'b1;
            end
            if (!command_start && !clear_start) begin
              response_error <= 1'b1;
            end
          end

          if (command_start) begin
            state <= COMMAND;
          end else if (clear_start) begin
            clear_done    <= '0;
            clear_refused <= 1'b0;
            state         <= CLEAR_DRAIN;
          end else begin
            core_done <= 1'b1;
            state     <= DONE;
          end
        end

        COMMAND: begin
          if (command_done[command_slice]) begin
            response_error <= (command_result[command_slice] != CMD_ACCEPTED);
            core_done      <= 1'b1;
            state          <= DONE;
          end
        end

        // CLEAR goes to every slice once no tuple is left in the top's stages
        // and queues, so that none reaches a slice after its CLEAR. A FATAL
        // bit set while it waits ends the access with an error instead,
        // because a stopped slice never drains. Before CLEAR_WAIT nothing has
        // been cleared yet.
        CLEAR_DRAIN: begin
          if (any_fatal) begin
            response_error <= 1'b1;
            core_done      <= 1'b1;
            state          <= DONE;
          end else if (tuple_path_empty) begin
            command_valid <= '1;
            state         <= CLEAR_WAIT;
          end
        end

        CLEAR_WAIT: begin
          clear_done    <= clear_done | command_done;
          clear_refused <= clear_refused | refused_now;
          if (&(clear_done | command_done)) begin
            response_error <= clear_refused | refused_now;
            core_done      <= 1'b1;
            state          <= DONE;
          end else if (any_fatal) begin
            response_error <= 1'b1;
            core_done      <= 1'b1;
            state          <= DONE;
          end
        end

        DONE: begin
          if (!request_sync) begin
            core_busy <= 1'b0;
            core_done <= 1'b0;
            state     <= IDLE;
          end
        end

        default: begin
          core_done <= 1'b0;
          state     <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt status and the overflow report
  // ---------------------------------------------------------------------------
  // A new event wins over a write of 1 in the same cycle, so none is lost.
  // The OVF registers keep the first report until a write of 1 to
  // RELOAD_OVF clears VALID. A report that finds them held, or that loses to
  // a lower slice in the same cycle, sets OVERRUN instead, which only a
  // write of 1 to OVERRUN itself clears. RELOAD_OVF is 1 while VALID or
  // OVERRUN is 1.
  logic [2:0]        ovf_source;
  logic              any_overflow;
  logic              several_overflows;
  logic              ovf_open;
  logic              ovf_lost;
  logic              valid_next;
  logic              overrun_next;
  logic [SLICES-1:0] fatal_rise;

  assign any_overflow      = |overflow_valid;
  assign several_overflows = |(overflow_valid & (overflow_valid - SLICES'(1)));
  assign ovf_open          = ~ovf_valid | clear_mask[1];
  assign ovf_lost          = any_overflow & (several_overflows | ~ovf_open);
  assign valid_next        = any_overflow | (ovf_valid & ~clear_mask[1]);
  assign overrun_next      = ovf_lost | (ovf_overrun & ~overrun_clear);
  assign fatal_rise        = fatal & ~fatal_seen;

  always_comb begin
    ovf_source = 3'd0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (overflow_valid[slice]) begin
        ovf_source = 3'(slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      axi_err     <= 1'b0;
      reload_ovf  <= 1'b0;
      ovf_valid   <= 1'b0;
      ovf_overrun <= 1'b0;
      fatal_irq   <= 1'b0;
      fatal_seen  <= '0;
      ovf_slice   <= 3'd0;
      ovf_bucket  <= 8'd0;
      ovf_parts   <= 64'd0;
      ovf_mask    <= 8'd0;
    end else begin
      axi_err     <= axi_error | (axi_err & ~clear_mask[0]);
      reload_ovf  <= valid_next | overrun_next;
      ovf_valid   <= valid_next;
      ovf_overrun <= overrun_next;
      fatal_irq   <= (|fatal_rise) | (fatal_irq & ~clear_mask[2]);
      fatal_seen  <= fatal;
      if (any_overflow && ovf_open) begin
        ovf_slice  <= ovf_source;
        ovf_bucket <= overflow[ovf_source].bucket;
        ovf_mask   <= overflow[ovf_source].mask;
        for (int slot = 0; slot < 8; slot++) begin
          ovf_parts[8*slot +: 8] <= {overflow[ovf_source].parts[5*slot +: 5], ovf_source};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters of tuples and results at the ports
  // ---------------------------------------------------------------------------
  // Each counter adds a registered increment of at most 4. Only the lowest
  // nibble takes a sum, and a nibble above it steps by one when the lowest
  // nibble carries out and every nibble between them is 0xF. Those nibble
  // flags are registered and lag the count by up to two cycles. This is
  // safe because the lowest nibble carries out at most every fourth cycle,
  // and it keeps the carry out of a chain through the count. Every nibble
  // changes in the same cycle, so a read always sees a whole count.
  localparam int NIBBLES = 8;

  logic [COUNTERS-1:0][2:0]         increment;
  logic [COUNTERS-1:0][4:0]         low_sum;
  logic [COUNTERS-1:0][NIBBLES-2:1] nibble_full;
  logic [COUNTERS-1:0][NIBBLES-1:2] below_full;
  logic [COUNTERS-1:0][NIBBLES-1:1] step;
  logic [2:0]                       kept;

  assign kept = 3'(result_keep[0]) + 3'(result_keep[1]) + 3'(result_keep[2]) + 3'(result_keep[3]);

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      low_sum[counter] = {1'b0, count[counter][3:0]} + 5'(increment[counter]);
      step[counter][1] = low_sum[counter][4];
      for (int nibble = 2; nibble < NIBBLES; nibble++) begin
        step[counter][nibble] = low_sum[counter][4] & below_full[counter][nibble];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      increment   <= '0;
      count       <= '0;
      nibble_full <= '0;
      below_full  <= '0;
    end else begin
      increment[COUNT_PROBES]  <= (accept_valid && !accept_build) ? accept_count : 3'd0;
      increment[COUNT_BUILDS]  <= (accept_valid && accept_build) ? accept_count : 3'd0;
      increment[COUNT_RESULTS] <= result_taken ? kept : 3'd0;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        count[counter][3:0] <= low_sum[counter][3:0];
        for (int nibble = 1; nibble < NIBBLES; nibble++) begin
          if (step[counter][nibble]) begin
            count[counter][4*nibble +: 4] <= count[counter][4*nibble +: 4] + 4'd1;
          end
        end
        for (int nibble = 1; nibble < NIBBLES - 1; nibble++) begin
          nibble_full[counter][nibble] <= (count[counter][4*nibble +: 4] == 4'hF);
        end
        for (int nibble = 2; nibble < NIBBLES; nibble++) begin
          below_full[counter][nibble] <= &(nibble_full[counter] | ~(NIBBLES-2)'((1 << (nibble - 1)) - 1));
        end
      end
    end
  end

  // The nibble flags rely on this bound
  always_ff @(posedge clk) begin
    if (rst_q && reset_seen) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        assert (increment[counter] <= 3'd4)
          else $error("counter increment above 4");
      end
    end
  end

endmodule
