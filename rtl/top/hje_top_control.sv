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

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Request synchronizer and captured fields
  // ---------------------------------------------------------------------------
  logic        request_sync;
  state_t      state;
  logic        armed;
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

  assign core_busy   = ~armed;
  assign core_done   = (state == DONE);
  assign status_part = addr[7:0];

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  logic [31:0]       cnt_probes;
  logic [31:0]       cnt_builds;
  logic [31:0]       cnt_results;
  logic [2:0]        delivered;
  logic              axi_err;
  logic              reload_ovf;
  logic              fatal_irq;
  logic [SLICES-1:0] fatal_seen;
  logic [2:0]        ovf_slice;
  logic [7:0]        ovf_bucket;
  logic [63:0]       ovf_parts;
  logic [7:0]        ovf_mask;
  logic              all_streams_empty;
  logic              config_writable;
  logic [31:0]       read_value;
  logic              read_known;

  assign all_streams_empty = &streams_empty;
  assign config_writable   = ~enable & all_streams_empty;
  assign irq_status        = {fatal_irq, reload_ovf, axi_err};

  always_comb begin
    read_known = 1'b1;
    read_value = 32'd0;
    if (addr[9:8] == 2'b01) begin
      read_value = {26'd0, status_epoch, 1'b0, status_state};
    end else begin
      case (addr)
        CTRL:          read_value = {31'd0, enable};
        STATUS:        read_value = {16'd0, fatal, 5'd0, any_busy, all_streams_empty, enable};
        SPILL_BASE_LO: read_value = {spill_base[31:10], 10'd0};
        SPILL_BASE_HI: read_value = {24'd0, spill_base[39:32]};
        REGION_LOG2:   read_value = {27'd0, region_log2};
        CMD:           read_value = 32'd0;
        IRQ_STATUS:    read_value = {29'd0, irq_status};
        OVF_INFO:      read_value = {reload_ovf, 20'd0, ovf_slice, ovf_bucket};
        OVF_PARTS_LO:  read_value = ovf_parts[31:0];
        OVF_PARTS_HI:  read_value = ovf_parts[63:32];
        OVF_MASK:      read_value = {24'd0, ovf_mask};
        CNT_PROBES:    read_value = cnt_probes;
        CNT_BUILDS:    read_value = cnt_builds;
        CNT_RESULTS:   read_value = cnt_results;
        default:       read_known = 1'b0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequencer
  // ---------------------------------------------------------------------------
  // A request that is already high when the core leaves reset was cut by
  // that reset. It is answered with an error and not executed, and the core
  // takes requests again only after it has seen the line low. busy is the
  // inverse of armed, which is set only in IDLE, so it is high in every other
  // state and from reset until the line is seen low, and crosses from one flop.
  logic [2:0]        command_slice;
  logic [SLICES-1:0] clear_done;
  logic              clear_refused;
  logic [1:0]        op;
  logic              region_ok;

  logic              refused_now;

  assign op        = wdata[9:8];
  assign region_ok = (wdata[4:0] >= 5'd10) & (wdata[4:0] <= 5'd26);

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
      armed          <= 1'b0;
      addr           <= 10'd0;
      write          <= 1'b0;
      wdata          <= 32'd0;
      response_rdata <= 32'd0;
      response_error <= 1'b0;
      enable         <= 1'b0;
      spill_base     <= '0;
      region_log2    <= 5'd20;
      command_valid  <= '0;
      command_op     <= 2'd0;
      command_part   <= 5'd0;
      command_slice  <= 3'd0;
      clear_done     <= '0;
      clear_refused  <= 1'b0;
    end else begin
      command_valid <= '0;
      case (state)
        IDLE: begin
          if (!request_sync) begin
            armed <= 1'b1;
          end else if (armed) begin
            armed <= 1'b0;
            addr  <= request_addr;
            write <= request_write;
            wdata <= request_wdata;
            state <= EXECUTE;
          end else begin
            response_rdata <= 32'd0;
            response_error <= 1'b1;
            state          <= DONE;
          end
        end

        EXECUTE: begin
          response_rdata <= 32'd0;
          response_error <= 1'b0;
          state          <= DONE;
          if (!write) begin
            response_rdata <= read_value;
            response_error <= ~read_known;
          end else begin
            case (addr)
              CTRL: begin
                enable <= wdata[0];
              end
              SPILL_BASE_LO: begin
                if (config_writable) begin
                  spill_base[31:10] <= wdata[31:10];
                end else begin
                  response_error <= 1'b1;
                end
              end
              SPILL_BASE_HI: begin
                if (config_writable) begin
                  spill_base[39:32] <= wdata[7:0];
                end else begin
                  response_error <= 1'b1;
                end
              end
              REGION_LOG2: begin
                if (config_writable & region_ok) begin
                  region_log2 <= wdata[4:0];
                end else begin
                  response_error <= 1'b1;
                end
              end
              CMD: begin
                command_op    <= op;
                command_part  <= wdata[7:3];
                command_slice <= wdata[2:0];
                if (op == CMD_EVICT || op == CMD_RELOAD) begin
                  command_valid[wdata[2:0]] <= 1'b1;
                  state <= COMMAND;
                end else if (op == CMD_CLEAR && !enable && !any_busy) begin
                  clear_done    <= '0;
                  clear_refused <= 1'b0;
                  state         <= CLEAR_DRAIN;
                end else begin
                  response_error <= 1'b1;
                end
              end
              IRQ_STATUS, STATUS, OVF_INFO, OVF_PARTS_LO, OVF_PARTS_HI, OVF_MASK,
              CNT_PROBES, CNT_BUILDS, CNT_RESULTS: begin
              end
              default: begin
                response_error <= ~read_known;
              end
            endcase
          end
        end

        COMMAND: begin
          if (command_done[command_slice]) begin
            response_error <= (command_result[command_slice] != CMD_ACCEPTED);
            state          <= DONE;
          end
        end

        // CLEAR goes to every slice once no tuple is left in the top's stages
        // and queues, so that none reaches a slice after its CLEAR.
        CLEAR_DRAIN: begin
          if (tuple_path_empty) begin
            command_valid <= '1;
            state         <= CLEAR_WAIT;
          end
        end

        CLEAR_WAIT: begin
          clear_done    <= clear_done | command_done;
          clear_refused <= clear_refused | refused_now;
          if (&(clear_done | command_done)) begin
            response_error <= clear_refused | refused_now;
            state          <= DONE;
          end
        end

        DONE: begin
          if (!request_sync) begin
            armed <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt status and the overflow report
  // ---------------------------------------------------------------------------
  // A new event wins over a write of 1 in the same cycle, so none is lost.
  logic       status_write;
  logic [2:0] clear_mask;
  logic [2:0] ovf_source;
  logic       any_overflow;
  logic [SLICES-1:0] fatal_rise;

  assign status_write = (state == EXECUTE) & write & (addr == IRQ_STATUS);
  assign clear_mask   = status_write ? wdata[2:0] : 3'd0;
  assign any_overflow = |overflow_valid;
  assign fatal_rise   = fatal & ~fatal_seen;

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
      axi_err    <= 1'b0;
      reload_ovf <= 1'b0;
      fatal_irq  <= 1'b0;
      fatal_seen <= '0;
      ovf_slice  <= 3'd0;
      ovf_bucket <= 8'd0;
      ovf_parts  <= 64'd0;
      ovf_mask   <= 8'd0;
    end else begin
      axi_err    <= axi_error | (axi_err & ~clear_mask[0]);
      reload_ovf <= any_overflow | (reload_ovf & ~clear_mask[1]);
      fatal_irq  <= (|fatal_rise) | (fatal_irq & ~clear_mask[2]);
      fatal_seen <= fatal;
      if (any_overflow) begin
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
  logic [2:0] kept;

  assign kept = 3'(result_keep[0]) + 3'(result_keep[1]) + 3'(result_keep[2]) + 3'(result_keep[3]);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cnt_probes  <= 32'd0;
      cnt_builds  <= 32'd0;
      cnt_results <= 32'd0;
      delivered   <= 3'd0;
    end else begin
      if (accept_valid && !accept_build) begin
        cnt_probes <= cnt_probes + 32'(accept_count);
      end
      if (accept_valid && accept_build) begin
        cnt_builds <= cnt_builds + 32'(accept_count);
      end
      delivered   <= result_taken ? kept : 3'd0;
      cnt_results <= cnt_results + 32'(delivered);
    end
  end

endmodule
