// ============================================================================
// hje_tb_axi_memory.sv
// AXI4 slave memory with latency, interleaving and faults
// ============================================================================

`timescale 1ns / 1ps

// Memory is kept as 16-byte words (one tuple each) and survives a core
// reset. A word that was never written reads as a stale tuple whose key is
// taken from the keys that the bench registered for the partition of the
// address, so a stale word that the engine uses shows as a wrong result.
module hje_tb_axi_memory
  import hje_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  // Latencies in cycles: AR accepted to first beat offered, last W beat
  // to B offered
  int read_latency_min = 6;
  int read_latency_max = 30;
  int write_latency_min = 3;
  int write_latency_max = 20;

  int arready_percent = 100;
  int awready_percent = 100;
  int wready_percent = 100;
  int rvalid_percent = 100;

  // Interleave R beats of different IDs beat by beat
  bit interleave = 1'b1;

  bit hold_write_responses = 1'b0;

  // wready stays low on this beat of a write burst (counted from 0), and
  // w_stalls counts the edges at which the beat waited. r_marks counts the
  // offers of this beat of a read burst.
  int     stall_w_beat = -1;
  int     mark_r_beat = -1;
  longint w_stalls = 0;
  longint r_marks = 0;

  // Edges at which a request waited for its ready
  longint ar_waits = 0;
  longint aw_waits = 0;

  // The spill regions, as the bench programmed them
  logic [39:0] spill_base = '0;
  int          region_log2 = REGION_LOG2_RESET;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          beat;
    longint      ready_cycle;
    logic [1:0]  resp;
  } read_burst_t;

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          length;
    int          beat;
    int          stream;
    int          slot;
    logic [1:0]  resp;
  } write_burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } write_beat_t;

  typedef struct {
    longint     ready_cycle;
    logic [1:0] resp;
    int         stream;
    int         slot;
  } response_t;

  typedef struct {
    int         stream;
    int         count;
    logic [1:0] resp;
  } fault_t;

  logic [127:0] words [logic [35:0]];
  logic [63:0]  stale_keys [PARTITIONS][$];

  read_burst_t  read_queue [16][$];
  write_burst_t write_queue [$];
  write_beat_t  write_beats [$];
  response_t    response_queue [16][$];
  int           reads_outstanding [16];
  int           writes_outstanding [16];
  int           stream_writes_pending [int];
  int           slot_writes_pending [int];
  int           reads_beside_writes [int];
  int           stream_reads [int];
  int           stream_writes [int];
  fault_t       read_faults [$];
  fault_t       write_faults [$];

  longint cycle = 0;
  int     read_owner = -1;
  int     w_beat_index = 0;

  // Statistics
  longint ar_count = 0;
  longint aw_count = 0;
  longint r_beats = 0;
  longint w_beats = 0;
  longint w_idle_cycles = 0;
  longint words_written = 0;
  longint read_errors_sent = 0;
  longint write_errors_sent = 0;
  int     read_ids_seen [16];
  int     interleaved_beats = 0;

  // Previous-edge values for the stability checks
  logic         ar_waiting = 1'b0;
  logic [68:0]  ar_payload = '0;
  logic         aw_waiting = 1'b0;
  logic [68:0]  aw_payload = '0;
  logic         w_waiting = 1'b0;
  logic [288:0] w_payload = '0;
  int           last_r_id = -1;
  bit           last_r_open = 1'b0;

  initial begin
    arready = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    for (int i = 0; i < 16; i++) begin
      reads_outstanding[i] = 0;
      writes_outstanding[i] = 0;
      read_ids_seen[i] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------
  // Stream (p, kind) has index 2p + kind; -1 for an address outside every
  // region
  function automatic int stream_of(input logic [39:0] address);
    logic [39:0] offset;
    if (address < spill_base) begin
      return -1;
    end
    offset = address - spill_base;
    if ((offset >> region_log2) >= 40'(2 * PARTITIONS)) begin
      return -1;
    end
    return int'(offset >> region_log2);
  endfunction

  // Slot k of stream s as one number, s * 65536 + k
  function automatic int slot_of(input int stream, input logic [39:0] address);
    logic [39:0] offset;
    offset = address - spill_base - (40'(stream) << region_log2);
    return stream * 65536 + int'(offset >> 10);
  endfunction

  // ---------------------------------------------------------------------------
  // Contents
  // ---------------------------------------------------------------------------
  function automatic void add_stale_key(input int partition, input logic [63:0] key);
    stale_keys[partition].push_back(key);
  endfunction

  function automatic logic [127:0] stale_word(input logic [39:0] address);
    tuple_t tuple;
    int     stream;
    int     partition;
    int     count;
    int     pick;
    stream = stream_of(address);
    tuple.key = {address[39:4], 28'h5A5_A5A5};
    if (stream >= 0) begin
      partition = stream / 2;
      count = stale_keys[partition].size();
      if (count != 0) begin
        pick = int'(address[35:4]) % count;
        tuple.key = stale_keys[partition][pick];
      end
    end
    tuple.rowid = {STALE_ROWID_TAG, address};
    tuple.flags = address[19:4];
    return tuple;
  endfunction

  function automatic logic [127:0] read_word(input logic [39:0] address);
    if (words.exists(address[39:4])) begin
      return words[address[39:4]];
    end
    return stale_word(address);
  endfunction

  function automatic void write_word(input logic [39:0] address, input logic [127:0] data);
    words[address[39:4]] = data;
  endfunction

  function automatic bit word_written(input logic [39:0] address);
    return words.exists(address[39:4]);
  endfunction

  // Byte address of tuple n of stream (p, kind), counted from the region start
  function automatic logic [39:0] tuple_address(input int stream, input int n);
    return spill_base + (40'(stream) << region_log2) + 40'(16 * n);
  endfunction

  function automatic logic [255:0] read_row(input logic [39:0] address);
    return {read_word(address + 40'd16), read_word(address)};
  endfunction

  // ---------------------------------------------------------------------------
  // Faults
  // ---------------------------------------------------------------------------
  // The nth read (or write burst) of the stream from now on gets resp
  function automatic void arm_read_fault(input int stream, input int nth, input logic [1:0] resp);
    fault_t fault;
    fault.stream = stream;
    fault.count = (stream_reads.exists(stream) ? stream_reads[stream] : 0) + nth;
    fault.resp = resp;
    read_faults.push_back(fault);
  endfunction

  function automatic void arm_write_fault(input int stream, input int nth, input logic [1:0] resp);
    fault_t fault;
    fault.stream = stream;
    fault.count = (stream_writes.exists(stream) ? stream_writes[stream] : 0) + nth;
    fault.resp = resp;
    write_faults.push_back(fault);
  endfunction

  function automatic int writes_of_stream(input int stream);
    return stream_writes.exists(stream) ? stream_writes[stream] : 0;
  endfunction

  function automatic int reads_of_stream(input int stream);
    return stream_reads.exists(stream) ? stream_reads[stream] : 0;
  endfunction

  // Reads of the stream issued while a write to another of its slots had no
  // response
  function automatic int reads_of_stream_beside_writes(input int stream);
    return reads_beside_writes.exists(stream) ? reads_beside_writes[stream] : 0;
  endfunction

  function automatic int faults_pending();
    return read_faults.size() + write_faults.size();
  endfunction

  function automatic logic [1:0] take_fault(inout fault_t faults [$], input int stream, input int count);
    logic [1:0] resp;
    resp = RESP_OKAY;
    for (int i = 0; i < faults.size(); i++) begin
      if (faults[i].stream == stream && faults[i].count == count) begin
        resp = faults[i].resp;
        faults.delete(i);
        break;
      end
    end
    return resp;
  endfunction

  function automatic int distinct_read_ids();
    int total;
    total = 0;
    for (int i = 0; i < 16; i++) begin
      total += (read_ids_seen[i] != 0) ? 1 : 0;
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Request checks
  // ---------------------------------------------------------------------------
  function automatic void accept_read();
    read_burst_t burst;
    int          stream;
    int          slot;
    int          pending;
    stream = stream_of(araddr);
    if (araddr[9:0] != 10'd0) fail($sformatf("ARADDR 0x%010h is not 1 KiB aligned", araddr));
    if (arlen != 8'd31) fail($sformatf("ARLEN %0d, expected 31", arlen));
    if (arsize != 3'd5) fail($sformatf("ARSIZE %0d, expected 5", arsize));
    if (arburst != 2'd1) fail($sformatf("ARBURST %0d, expected INCR", arburst));
    if (arlock != 1'b0 || arcache != 4'b0011 || arprot != 3'd0 || arqos != 4'd0) begin
      fail($sformatf("AR attributes lock %0d cache %04b prot %0d qos %0d", arlock, arcache, arprot, arqos));
    end
    if (stream < 0) begin
      fail($sformatf("ARADDR 0x%010h lies outside the spill regions", araddr));
    end else begin
      if (arid != {1'b0, 3'(partition_slice(stream / 2))}) begin
        fail($sformatf("ARID %0d for partition %0d", arid, stream / 2));
      end
      slot = slot_of(stream, araddr);
      pending = slot_writes_pending.exists(slot) ? slot_writes_pending[slot] : 0;
      if (pending != 0) begin
        fail($sformatf("read of slot %0d of stream %0d (partition %0d kind %0d) issued with %0d of its writes unanswered",
                       slot % 65536, stream, stream / 2, stream % 2, pending));
      end
      if (stream_writes_pending.exists(stream) && stream_writes_pending[stream] > pending) begin
        reads_beside_writes[stream] = reads_of_stream_beside_writes(stream) + 1;
      end
      stream_reads[stream] = (stream_reads.exists(stream) ? stream_reads[stream] : 0) + 1;
    end
    if (reads_outstanding[arid] >= 2) begin
      fail($sformatf("third read outstanding on ID %0d", arid));
    end
    reads_outstanding[arid]++;
    read_ids_seen[arid]++;
    ar_count++;
    burst.id = arid;
    burst.address = araddr;
    burst.beat = 0;
    burst.ready_cycle = cycle + longint'($urandom_range(read_latency_max, read_latency_min));
    burst.resp = (stream < 0) ? RESP_DECERR : take_fault(read_faults, stream, stream_reads[stream]);
    read_queue[arid].push_back(burst);
  endfunction

  function automatic void accept_write_address();
    write_burst_t burst;
    int           stream;
    stream = stream_of(awaddr);
    if (awaddr[4:0] != 5'd0) fail($sformatf("AWADDR 0x%010h is not 32-byte aligned", awaddr));
    if (awlen > 8'd31) fail($sformatf("AWLEN %0d above 31", awlen));
    if (int'(awaddr[9:5]) + int'(awlen) > 31) begin
      fail($sformatf("write burst at 0x%010h of %0d beats crosses a 1 KiB boundary", awaddr, awlen + 1));
    end
    if (awsize != 3'd5) fail($sformatf("AWSIZE %0d, expected 5", awsize));
    if (awburst != 2'd1) fail($sformatf("AWBURST %0d, expected INCR", awburst));
    if (awlock != 1'b0 || awcache != 4'b0011 || awprot != 3'd0 || awqos != 4'd0) begin
      fail($sformatf("AW attributes lock %0d cache %04b prot %0d qos %0d", awlock, awcache, awprot, awqos));
    end
    if (stream < 0) begin
      fail($sformatf("AWADDR 0x%010h lies outside the spill regions", awaddr));
    end else begin
      if (awid != {1'b0, 3'(partition_slice(stream / 2))}) begin
        fail($sformatf("AWID %0d for partition %0d", awid, stream / 2));
      end
      stream_writes[stream] = (stream_writes.exists(stream) ? stream_writes[stream] : 0) + 1;
      stream_writes_pending[stream] = (stream_writes_pending.exists(stream) ? stream_writes_pending[stream] : 0) + 1;
      burst.slot = slot_of(stream, awaddr);
      slot_writes_pending[burst.slot] = (slot_writes_pending.exists(burst.slot) ? slot_writes_pending[burst.slot] : 0) + 1;
    end
    if (writes_outstanding[awid] >= 4) begin
      fail($sformatf("fifth write outstanding on ID %0d", awid));
    end
    writes_outstanding[awid]++;
    aw_count++;
    burst.id = awid;
    burst.address = awaddr;
    burst.length = int'(awlen) + 1;
    burst.beat = 0;
    burst.stream = stream;
    burst.resp = (stream < 0) ? RESP_DECERR : take_fault(write_faults, stream, stream_writes[stream]);
    write_queue.push_back(burst);
  endfunction

  // W beats are matched to bursts in AW order. A failed burst stores
  // nothing: its data is lost, as on a real fabric error.
  function automatic void retire_write_beats();
    write_beat_t  beat;
    response_t    response;
    logic [39:0]  address;
    while (write_queue.size() != 0 && write_beats.size() != 0) begin
      beat = write_beats.pop_front();
      address = write_queue[0].address + 40'(32 * write_queue[0].beat);
      if (beat.strb != 32'hFFFF_FFFF && beat.strb != 32'h0000_FFFF && beat.strb != 32'hFFFF_0000) begin
        fail($sformatf("WSTRB 0x%08h is not all ones or one 16-byte half", beat.strb));
      end
      if (beat.last != (write_queue[0].beat == write_queue[0].length - 1)) begin
        fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", beat.last, write_queue[0].beat,
                       write_queue[0].length));
      end
      if (write_queue[0].resp == RESP_OKAY) begin
        if (beat.strb[15:0] == 16'hFFFF) begin
          write_word(address, beat.data[127:0]);
          words_written++;
        end
        if (beat.strb[31:16] == 16'hFFFF) begin
          write_word(address + 40'd16, beat.data[255:128]);
          words_written++;
        end
      end
      write_queue[0].beat++;
      if (beat.last || write_queue[0].beat == write_queue[0].length) begin
        response.ready_cycle = cycle + longint'($urandom_range(write_latency_max, write_latency_min));
        response.resp = write_queue[0].resp;
        response.stream = write_queue[0].stream;
        response.slot = write_queue[0].slot;
        response_queue[write_queue[0].id].push_back(response);
        void'(write_queue.pop_front());
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  function automatic void abandon_all();
    for (int i = 0; i < 16; i++) begin
      read_queue[i].delete();
      response_queue[i].delete();
      reads_outstanding[i] = 0;
      writes_outstanding[i] = 0;
    end
    write_queue.delete();
    write_beats.delete();
    stream_writes_pending.delete();
    slot_writes_pending.delete();
    read_owner = -1;
    w_beat_index = 0;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    last_r_open = 1'b0;
  endfunction

  function automatic int pick_read_id();
    int candidates [$];
    if (!interleave && read_owner >= 0) begin
      return read_owner;
    end
    for (int i = 0; i < 16; i++) begin
      if (read_queue[i].size() != 0 && read_queue[i][0].ready_cycle <= cycle) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic int pick_response_id();
    int candidates [$];
    if (hold_write_responses) begin
      return -1;
    end
    for (int i = 0; i < 16; i++) begin
      if (response_queue[i].size() != 0 && response_queue[i][0].ready_cycle <= cycle) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    int id;
    if (!rst_n) begin
      abandon_all();
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      cycle++;

      // Stability of requests that waited at the previous edge
      if (ar_waiting && (!arvalid || ar_payload != {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos})) begin
        fail("AR request changed or was withdrawn before arready");
      end
      if (aw_waiting && (!awvalid || aw_payload != {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos})) begin
        fail("AW request changed or was withdrawn before awready");
      end
      if (w_waiting && (!wvalid || w_payload != {wdata, wstrb, wlast})) begin
        fail("W beat changed or was withdrawn before wready");
      end
      ar_waiting = arvalid && !arready;
      ar_payload = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
      aw_waiting = awvalid && !awready;
      aw_payload = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
      w_waiting = wvalid && !wready;
      w_payload = {wdata, wstrb, wlast};

      // Requests
      if (arvalid && arready) begin
        accept_read();
      end
      if (awvalid && awready) begin
        accept_write_address();
      end
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        write_beats.push_back(beat);
        w_beats++;
        w_beat_index = wlast ? 0 : w_beat_index + 1;
      end
      if (!wvalid) begin
        w_idle_cycles++;
      end
      if (wvalid && !wready && stall_w_beat >= 0 && w_beat_index == stall_w_beat) begin
        w_stalls++;
      end
      if (arvalid && !arready) begin
        ar_waits++;
      end
      if (awvalid && !awready) begin
        aw_waits++;
      end
      retire_write_beats();

      // Read data
      if (rvalid && !rready) begin
        fail("rready low while read data is offered");
      end
      if (rvalid && rready) begin
        id = int'(rid);
        r_beats++;
        if (last_r_open && last_r_id != id) begin
          interleaved_beats++;
        end
        read_queue[id][0].beat++;
        if (rresp != RESP_OKAY) begin
          read_errors_sent++;
        end
        if (read_queue[id][0].beat == 32) begin
          void'(read_queue[id].pop_front());
          reads_outstanding[id]--;
          read_owner = -1;
          last_r_open = 1'b0;
        end else begin
          read_owner = id;
          last_r_open = 1'b1;
        end
        last_r_id = id;
      end
      if (!(rvalid && !rready)) begin
        id = ($urandom_range(99) < rvalid_percent) ? pick_read_id() : -1;
        if (id >= 0) begin
          rvalid <= 1'b1;
          rid <= 4'(id);
          rdata <= read_row(read_queue[id][0].address + 40'(32 * read_queue[id][0].beat));
          rresp <= read_queue[id][0].resp;
          rlast <= (read_queue[id][0].beat == 31);
          if (read_queue[id][0].beat == mark_r_beat) begin
            r_marks++;
          end
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      // Write responses
      if (bvalid && !bready) begin
        fail("bready low while a write response is offered");
      end
      if (bvalid && bready) begin
        id = int'(bid);
        if (response_queue[id][0].stream >= 0) begin
          stream_writes_pending[response_queue[id][0].stream]--;
          slot_writes_pending[response_queue[id][0].slot]--;
        end
        if (response_queue[id][0].resp != RESP_OKAY) begin
          write_errors_sent++;
        end
        void'(response_queue[id].pop_front());
        writes_outstanding[id]--;
      end
      if (!(bvalid && !bready)) begin
        id = pick_response_id();
        if (id >= 0) begin
          bvalid <= 1'b1;
          bid <= 4'(id);
          bresp <= response_queue[id][0].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      arready <= ($urandom_range(99) < arready_percent);
      awready <= ($urandom_range(99) < awready_percent);
      wready <= ($urandom_range(99) < wready_percent) && !(stall_w_beat >= 0 && w_beat_index == stall_w_beat);
    end
  end

endmodule
