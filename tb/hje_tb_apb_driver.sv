// ============================================================================
// hje_tb_apb_driver.sv
// APB3 master for register accesses
// ============================================================================

`timescale 1ns / 1ps

module hje_tb_apb_driver
  import hje_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // An access that waits longer than this is a failure, not a slow design
  int  timeout_cycles = 6000;

  // Signals change this long after a rising edge. Verilator runs a
  // nonblocking assignment in a task as a blocking one, which would race
  // with the slave's flops at the edge.
  real drive_delay_ns = 1.0;

  // One process drives the bus and serves the requests in order, so the
  // protocol exists once in the compiled bench. An idle request holds the
  // bus for its count of cycles.
  typedef struct {
    bit          idle;
    int          cycles;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;

  request_t    requests [$];
  int          issued = 0;
  int          completed = 0;
  logic [31:0] answer_data = '0;
  bit          answer_error = 1'b0;
  bit          answer_aborted = 1'b0;
  int          accesses = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // ---------------------------------------------------------------------------
  // Bus process
  // ---------------------------------------------------------------------------
  // A request that is queued when the previous one ends starts its setup
  // phase in the same cycle, so back-to-back accesses have no idle cycle
  // between them and idle(n) leaves exactly n. An access that presetn
  // interrupts ends with answer_aborted set.
  initial begin
    request_t request;
    int       waited;
    forever begin
      @(posedge pclk);
      #(drive_delay_ns);
      while (requests.size() != 0) begin
        request = requests.pop_front();
        answer_data = '0;
        answer_error = 1'b0;
        answer_aborted = 1'b0;

        if (request.idle) begin
          repeat (request.cycles) begin
            @(posedge pclk);
            #(drive_delay_ns);
          end
        end else begin
          while (!presetn) begin
            @(posedge pclk);
            #(drive_delay_ns);
          end
          psel = 1'b1;
          penable = 1'b0;
          pwrite = request.write;
          paddr = request.address;
          pwdata = request.write ? request.data : $urandom();
          @(posedge pclk);
          if (!presetn) begin
            answer_aborted = 1'b1;
          end else begin
            #(drive_delay_ns);
            penable = 1'b1;
            waited = 0;
            forever begin
              @(posedge pclk);
              if (!presetn) begin
                answer_aborted = 1'b1;
                break;
              end
              if (pready) begin
                answer_data = prdata;
                answer_error = pslverr;
                break;
              end
              waited++;
              if (waited > timeout_cycles) begin
                fail($sformatf("APB access to 0x%03h got no pready in %0d cycles", request.address,
                               timeout_cycles));
                answer_aborted = 1'b1;
                break;
              end
            end
          end
          accesses++;
          completed++;
          #(drive_delay_ns);
          psel = 1'b0;
          penable = 1'b0;
          continue;
        end
        completed++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // One access
  // ---------------------------------------------------------------------------
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, output bit aborted);
    request_t request;
    int       ticket;
    request.idle = 1'b0;
    request.cycles = 0;
    request.write = write;
    request.address = address;
    request.data = write_data;
    requests.push_back(request);
    issued++;
    ticket = issued;
    wait (completed >= ticket);
    read_data = answer_data;
    error = answer_error;
    aborted = answer_aborted;
  endtask

  // ---------------------------------------------------------------------------
  // Checked accesses
  // ---------------------------------------------------------------------------
  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    access(1'b0, address, '0, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB read of 0x%03h ended with %s", address, aborted ? "an abort" : "PSLVERR"));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    access(1'b1, address, data, unused, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h ended with %s", data, address,
                     aborted ? "an abort" : "PSLVERR"));
    end
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    access(1'b1, address, data, unused, error, aborted);
    if (!error) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h ended without PSLVERR", data, address));
    end
  endtask

  task automatic read_refused(input logic [11:0] address);
    logic [31:0] unused;
    bit error;
    bit aborted;
    access(1'b0, address, '0, unused, error, aborted);
    if (!error) begin
      fail($sformatf("APB read of 0x%03h ended without PSLVERR", address));
    end
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, data, expected, mask));
    end
  endtask

  task automatic idle(input int cycles);
    request_t request;
    int       ticket;
    request.idle = 1'b1;
    request.cycles = cycles;
    request.write = 1'b0;
    request.address = '0;
    request.data = '0;
    requests.push_back(request);
    issued++;
    ticket = issued;
    wait (completed >= ticket);
  endtask

endmodule
