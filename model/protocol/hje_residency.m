-- ============================================================================
-- hje_residency.m
-- Residency protocol messages between top, slice and APB
-- ============================================================================

-- One slice, two partitions sharing one bucket. A tuple's key is its
-- partition, so equal keys mean equal partitions.

const
  SLOTS         : 2;
  PARTITIONS    : 2;
  TUPLES        : 3;
  KEY_BUILDS    : 2;
  PROBES        : 3;
  QUEUE_DEPTH   : 1;
  EVENT_DEPTH   : 2;
  STREAM_DEPTH  : 3;
  SLOT_TUPLES   : 2;
  BURSTS        : 2;
  CORE_RESETS   : 0;
  APB_RESETS    : 0;
  READ_ERRORS   : 1;

  -- rule switches, as specified unless a counterexample run changes them
  TRUNCATE_LATE : 0;
  CANCEL_WAIT   : 1;
  WRITE_WAIT    : 1;
  PROBE_LIMIT   : 1;
  RELEASE_EARLY : 0;
  PASS_PROBE_R1 : 0;
  LATER_WAIT    : 1;
  PASS1_OWN     : 1;
  SLOT_WAIT     : 1;
  ERROR_CLEAR   : 1;
  ERROR_RELEASE : 0;

  -- commands through the APB handshake, or straight to the slice
  HANDSHAKE     : 0;

  -- core reset seen through the reset flag and its acknowledge, or through
  -- the sampled reset level with the error answer after reset
  RESET_FLAG    : 1;

type
  partition_t : scalarset(PARTITIONS);
  epoch_t     : 0..3;
  tuple_t     : 0..TUPLES;
  id_t        : 1..TUPLES;
  slot_t      : 0..SLOTS-1;
  index_t     : 0..STREAM_DEPTH;
  burst_t     : 0..BURSTS;
  state_t     : enum { RESIDENT, EVICTING, SPILLED, RELOADING, PURGING };
  kind_t      : enum { BUILD, PROBE };
  op_t        : enum { EVICT, RELOAD };
  access_t    : enum { NO_ACCESS, ACCESS_WAITING, ACCESS_REQUESTED };
  step_t      : enum { INSERT, PASS_REPLAY, PURGE_FAILED, PURGE_ERROR, PURGE_PASS, PURGE_REPORT };

  -- Memory holds 0 where a write of discarded data landed
  burst_r : record
    first : index_t;
    last  : index_t;
    stale : boolean;
  end;

  stream_r : record
    data        : array [0..STREAM_DEPTH-1] of tuple_t;
    memory      : array [0..STREAM_DEPTH-1] of tuple_t;
    tail        : index_t;
    flushed     : index_t;
    bursts      : array [0..BURSTS-1] of burst_r;
    outstanding : burst_t;
    head        : index_t;
    read_end    : index_t;
  end;

  partition_r : record
    state       : state_t;
    epoch       : epoch_t;
    builds      : stream_r;
    probes      : stream_r;
    scan        : 0..SLOTS;
    reload_next : index_t;
    overflowed  : tuple_t;
    truncated   : boolean;

    -- reload in passes
    served      : boolean;
    step        : step_t;
    pass_start  : index_t;
    limit       : index_t;
    pass_next   : index_t;
    waiting     : boolean;
  end;

  slot_r : record
    valid    : boolean;
    tuple    : tuple_t;
    reloaded : boolean;
  end;

  entry_r : record
    tuple : id_t;
    tag   : epoch_t;
  end;

  event_r : record
    part  : partition_t;
    state : state_t;
    epoch : epoch_t;
  end;

  map_r : record
    state : state_t;
    epoch : epoch_t;
  end;

  command_r : record
    op   : op_t;
    part : partition_t;
  end;

  -- Two-flop synchronizer, output in stage 2
  sync_t : array [1..2] of boolean;

var
  -- tuples as issued, probes done with, and pairs of probe and build matched
  kinds        : array [id_t] of kind_t;
  parts        : array [id_t] of partition_t;
  issued       : 0..TUPLES;
  last_kind    : kind_t;
  discarded    : 0..TUPLES;
  matched      : array [id_t] of boolean;
  pairs        : array [id_t] of array [id_t] of boolean;

  -- top
  map          : array [partition_t] of map_r;
  queue        : array [0..QUEUE_DEPTH-1] of entry_r;
  queue_count  : 0..QUEUE_DEPTH;
  events       : array [0..EVENT_DEPTH-1] of event_r;
  event_count  : 0..EVENT_DEPTH;

  -- slice
  partition    : array [partition_t] of partition_r;
  bucket       : array [slot_t] of slot_r;
  read_errors  : 0..READ_ERRORS;

  -- software: engine disabled until CLEAR after a read error that ended a
  -- reload once probes had been matched
  clear_due    : boolean;

  -- APB side of the command handshake
  apb_access      : access_t;
  apb_command     : command_r;
  apb_busy_sync   : sync_t;
  apb_done_sync   : sync_t;
  apb_flag_sync   : sync_t;
  apb_resend_wait : boolean;
  apb_ack         : boolean;
  apb_ack_wait    : boolean;
  apb_resets      : 0..APB_RESETS;

  -- core side of the command handshake
  core_held       : boolean;
  core_sync1      : boolean;
  core_sync2      : boolean;
  core_busy       : boolean;
  core_done       : boolean;
  core_error      : boolean;
  core_flag       : boolean;
  core_ack_sync   : boolean;
  core_resets     : 0..CORE_RESETS;

  -- checks only
  executions      : 0..2;
  ran_since_reset : boolean;
  access_stale    : boolean;
  request_stale   : boolean;
  unseen_reset    : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function next_epoch(e : epoch_t) : epoch_t;
begin
  if e = 3 then
    return 0;
  else
    return e + 1;
  end;
end;

function key_of(t : tuple_t) : partition_t;
begin
  return parts[t];
end;

-- Builds of one key and probes are limited to bound the search.
function probe_count() : 0..TUPLES;
var
  count : 0..TUPLES;
begin
  count := 0;
  for q : id_t do
    if q <= issued & kinds[q] = PROBE then
      count := count + 1;
    end;
  end;
  return count;
end;

function build_count(p : partition_t) : 0..TUPLES;
var
  count : 0..TUPLES;
begin
  count := 0;
  for b : id_t do
    if b <= issued & b > discarded then
      if kinds[b] = BUILD & parts[b] = p then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function event_room() : boolean;
begin
  return event_count < EVENT_DEPTH;
end;

procedure send_event(p : partition_t);
begin
  assert event_count < EVENT_DEPTH "event queue overflow";
  events[event_count].part := p;
  events[event_count].state := partition[p].state;
  events[event_count].epoch := partition[p].epoch;
  event_count := event_count + 1;
end;

procedure clear_stream(var s : stream_r);
begin
  undefine s.data;
  undefine s.memory;
  s.tail := 0;
  s.flushed := 0;
  s.head := 0;
  undefine s.read_end;
end;

procedure append(var s : stream_r; t : id_t);
begin
  assert s.tail < STREAM_DEPTH "stream reached the end of its region";
  s.data[s.tail] := t;
  s.tail := s.tail + 1;
end;

-- Slot k of a stream holds tuples k * SLOT_TUPLES on, and a write burst stays
-- within one slot.
function slot_end(i : index_t) : index_t;
begin
  if (i / SLOT_TUPLES + 1) * SLOT_TUPLES > STREAM_DEPTH then
    return STREAM_DEPTH;
  end;
  return (i / SLOT_TUPLES + 1) * SLOT_TUPLES;
end;

-- Whether an outstanding burst that starts at tuple first holds a read of the
-- slot of tuple i
function holds(first : index_t; i : index_t) : boolean;
begin
  return SLOT_WAIT = 0 | first / SLOT_TUPLES = i / SLOT_TUPLES;
end;

-- A read of the slot of tuple i needs that slot flushed up to the tail, and
-- no write to the slot outstanding. Stale bursts of a truncation still hold
-- the slots they write.
function slot_ready(s : stream_r; i : index_t) : boolean;
begin
  if s.flushed < s.tail & s.flushed < slot_end(i) then
    return false;
  end;
  return WRITE_WAIT = 0
       | !exists j : 0..BURSTS-1 do j < s.outstanding & holds(s.bursts[j].first, i) end;
end;

-- Writes already issued still land after a truncation, so they are marked
-- stale instead of being dropped.
procedure truncate(var s : stream_r);
begin
  for i : 0..BURSTS-1 do
    if i < s.outstanding then
      s.bursts[i].stale := true;
    end;
  end;
  clear_stream(s);
end;

procedure record_pairs(q : id_t);
var
  b : id_t;
begin
  for i : slot_t do
    if bucket[i].valid & key_of(bucket[i].tuple) = parts[q] then
      b := bucket[i].tuple;
      assert !pairs[q][b] "pair matched twice";
      pairs[q][b] := true;
    end;
  end;
end;

procedure check_earlier(q : id_t);
begin
  for b : id_t do
    if b < q & b > discarded then
      if kinds[b] = BUILD & parts[b] = parts[q] then
        assert pairs[q][b] "probe missed a build accepted before it";
      end;
    end;
  end;
end;

-- A probe decided in RESIDENT is matched once against the whole bucket, and
-- every build accepted before it must be in the table at that moment.
procedure match(q : id_t);
begin
  assert !matched[q] "probe matched twice";
  matched[q] := true;
  record_pairs(q);
  check_earlier(q);
end;

function free_slot() : slot_t;
begin
  for i : slot_t do
    if !bucket[i].valid then
      return i;
    end;
  end;
  error "no free slot";
end;

function bucket_full() : boolean;
begin
  return forall i : slot_t do bucket[i].valid end;
end;

procedure insert(t : id_t; reload : boolean);
var
  i : slot_t;
begin
  assert !exists j : slot_t do bucket[j].valid & bucket[j].tuple = t end
    "build stored twice";
  i := free_slot();
  bucket[i].valid := true;
  bucket[i].tuple := t;
  bucket[i].reloaded := reload;
end;

procedure start_eviction(p : partition_t; t : tuple_t);
begin
  partition[p].state := EVICTING;
  partition[p].epoch := next_epoch(partition[p].epoch);
  partition[p].scan := 0;
  undefine partition[p].probes.read_end;
  if TRUNCATE_LATE = 1 then
    partition[p].truncated := false;
    if t != 0 then
      partition[p].overflowed := t;
    end;
  else
    truncate(partition[p].builds);
    if t != 0 then
      append(partition[p].builds, t);
    end;
  end;
  send_event(p);
end;

procedure end_reload(p : partition_t);
begin
  partition[p].served := false;
  undefine partition[p].reload_next;
  undefine partition[p].step;
  undefine partition[p].pass_start;
  undefine partition[p].limit;
  undefine partition[p].pass_next;
  partition[p].waiting := false;
end;

-- The head moves to the limit. Every probe before it leaves the stream and
-- must have had one result for each build of the reload.
procedure release(p : partition_t);
var
  q : id_t;
begin
  alias s : partition[p].probes; l : partition[p].limit do
    for i : 0..STREAM_DEPTH-1 do
      if i >= s.head & i < l then
        q := s.data[i];
        assert !matched[q] "probe matched twice";
        matched[q] := true;
        for j : 0..STREAM_DEPTH-1 do
          if j < partition[p].builds.tail then
            assert pairs[q][partition[p].builds.data[j]]
              "released probe missed a build of its reload";
          end;
        end;
        check_earlier(q);
      end;
    end;
    s.head := l;
    if s.head = s.tail then
      assert s.outstanding = 0 "probe stream emptied with a write outstanding";
      clear_stream(s);
      l := 0;
    end;
  end;
end;

-- CLEAR, and the engine's part of a core reset
procedure clear_engine();
begin
  for p : partition_t do
    partition[p].state := RESIDENT;
    partition[p].epoch := 0;
    clear_stream(partition[p].builds);
    clear_stream(partition[p].probes);
    undefine partition[p].builds.bursts;
    undefine partition[p].probes.bursts;
    partition[p].builds.outstanding := 0;
    partition[p].probes.outstanding := 0;
    undefine partition[p].scan;
    undefine partition[p].reload_next;
    undefine partition[p].overflowed;
    undefine partition[p].truncated;
    end_reload(p);
    map[p].state := RESIDENT;
    map[p].epoch := 0;
  end;
  for i : slot_t do
    bucket[i].valid := false;
    undefine bucket[i].tuple;
    undefine bucket[i].reloaded;
  end;
  undefine queue;
  queue_count := 0;
  undefine events;
  event_count := 0;
  undefine last_kind;
  discarded := issued;
end;

procedure reset_core();
begin
  clear_engine();
  clear_due := false;

  -- Synchronizer flops reset to the busy value, so the core takes no request
  -- until it has seen the request line low. The acknowledge synchronizer
  -- resets high, so a pulse already high at the reset is no edge.
  core_sync1 := true;
  core_sync2 := true;
  core_busy := true;
  core_done := false;
  core_ack_sync := true;
  core_flag := RESET_FLAG = 1;

  -- response kept over the reset, except under the old rule
  if RESET_FLAG = 0 then
    core_error := false;
  end;
end;

procedure execute(c : command_r);
begin
  if c.op = EVICT & partition[c.part].state = RESIDENT then
    start_eviction(c.part, 0);
  elsif c.op = RELOAD & partition[c.part].state = SPILLED then
    partition[c.part].state := RELOADING;
    partition[c.part].limit := partition[c.part].probes.tail;
    send_event(c.part);
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine kinds;
  undefine parts;
  issued := 0;
  discarded := 0;
  for q : id_t do
    matched[q] := false;
    for b : id_t do
      pairs[q][b] := false;
    end;
  end;
  read_errors := 0;
  core_resets := 0;
  apb_resets := 0;
  reset_core();

  -- first reset over and acknowledged
  core_held := false;
  core_sync1 := false;
  core_sync2 := false;
  core_busy := false;
  core_flag := false;
  core_ack_sync := false;
  core_error := false;
  apb_access := NO_ACCESS;
  undefine apb_command;
  for i : 1..2 do
    apb_busy_sync[i] := false;
    apb_done_sync[i] := false;
    apb_flag_sync[i] := false;
  end;
  apb_resend_wait := false;
  apb_ack := false;
  apb_ack_wait := false;
  executions := 0;
  ran_since_reset := false;
  access_stale := false;
  request_stale := false;
  unseen_reset := false;
end;

-- ============================================================================
-- Top: tuple entry with tag, and map update
-- ============================================================================

ruleset p : partition_t; k : kind_t do
  rule "top accepts tuple"
    issued < TUPLES
    & !clear_due
    & !core_held
    & queue_count < QUEUE_DEPTH
    & (isundefined(last_kind) | last_kind = k | queue_count = 0)
    & (k = PROBE | build_count(p) < KEY_BUILDS)
    & (k = BUILD | probe_count() < PROBES)
  ==>
  var
    t : id_t;
  begin
    issued := issued + 1;
    t := issued;
    kinds[t] := k;
    parts[t] := p;
    last_kind := k;
    queue[queue_count].tuple := t;
    queue[queue_count].tag := map[p].epoch;
    queue_count := queue_count + 1;
  end;
end;

rule "top applies event"
  event_count > 0
==>
var
  e : event_r;
  m : map_r;
begin
  e := events[0];
  m := map[e.part];
  if m.state = RESIDENT then
    assert e.state = EVICTING & e.epoch = next_epoch(m.epoch) "unexpected event after RESIDENT";
  elsif m.state = EVICTING then
    assert e.state = SPILLED & e.epoch = m.epoch "unexpected event after EVICTING";
  elsif m.state = SPILLED then
    assert e.state = RELOADING & e.epoch = m.epoch "unexpected event after SPILLED";
  elsif m.state = RELOADING then
    assert (e.state = RESIDENT & e.epoch = next_epoch(m.epoch))
         | (e.state = PURGING & e.epoch = m.epoch) "unexpected event after RELOADING";
  else
    assert (e.state = SPILLED | e.state = RELOADING) & e.epoch = m.epoch
      "unexpected event after PURGING";
  end;
  map[e.part].state := e.state;
  map[e.part].epoch := e.epoch;
  for i : 0..EVENT_DEPTH-1 do
    if i < EVENT_DEPTH - 1 then
      events[i] := events[i + 1];
    end;
  end;
  undefine events[EVENT_DEPTH - 1];
  event_count := event_count - 1;
end;

-- ============================================================================
-- Slice: decision of the tuple at its input
-- ============================================================================

rule "slice decides tuple"
  queue_count > 0
  & event_room()
  & !(kinds[queue[0].tuple] = BUILD
      & (partition[parts[queue[0].tuple]].state = RELOADING
         | partition[parts[queue[0].tuple]].state = PURGING))
==>
var
  t : id_t;
  p : partition_t;
begin
  t := queue[0].tuple;
  p := parts[t];
  if kinds[t] = BUILD then
    if partition[p].state = RESIDENT then
      if bucket_full() then
        start_eviction(p, t);
      else
        insert(t, false);
      end;
    else
      append(partition[p].builds, t);
    end;
  else
    if partition[p].state = RESIDENT & queue[0].tag = partition[p].epoch then
      match(t);
    else
      append(partition[p].probes, t);
    end;
  end;
  for i : 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- ============================================================================
-- Slice: streams, write bursts and responses
-- ============================================================================

procedure flush(var s : stream_r);
begin
  s.bursts[s.outstanding].first := s.flushed;
  if s.tail < slot_end(s.flushed) then
    s.bursts[s.outstanding].last := s.tail;
  else
    s.bursts[s.outstanding].last := slot_end(s.flushed);
  end;
  s.bursts[s.outstanding].stale := false;
  s.flushed := s.bursts[s.outstanding].last;
  s.outstanding := s.outstanding + 1;
end;

procedure respond(var s : stream_r);
var
  b : burst_r;
begin
  b := s.bursts[0];
  for i : 0..STREAM_DEPTH-1 do
    if i >= b.first & i < b.last & i < s.tail then
      if b.stale then
        s.memory[i] := 0;
      else
        s.memory[i] := s.data[i];
      end;
    end;
  end;
  for i : 0..BURSTS-1 do
    if i < BURSTS - 1 then
      s.bursts[i] := s.bursts[i + 1];
    end;
  end;
  undefine s.bursts[BURSTS - 1];
  s.outstanding := s.outstanding - 1;
end;

-- Position of the next probe that a replay or pass replay must read, or
-- STREAM_DEPTH while no read of the probe stream is wanted
function probe_read_position(p : partition_t) : index_t;
begin
  alias r : partition[p]; s : partition[p].probes do
    if isundefined(s.read_end) then
      if r.state = RESIDENT & s.head < s.tail then
        return s.head;
      elsif r.state = RELOADING & r.served & r.step = PASS_REPLAY & r.pass_next < r.limit then
        return r.pass_next;
      end;
    end;
  end;
  return STREAM_DEPTH;
end;

-- A flush stands for both a full page and an early flush of a partial page.
ruleset p : partition_t do
  rule "flush build page"
    partition[p].builds.flushed < partition[p].builds.tail
    & partition[p].builds.outstanding < BURSTS
  ==>
  begin
    flush(partition[p].builds);
  end;

  -- Probes can be appended at any rate, so a read that a write to another
  -- slot can hold may wait for ever.
  rule "flush probe page"
    partition[p].probes.flushed < partition[p].probes.tail
    & partition[p].probes.outstanding < BURSTS
  ==>
  var
    i : index_t;
  begin
    i := probe_read_position(p);
    if i < STREAM_DEPTH then
      assert !holds(partition[p].probes.flushed, i)
           | partition[p].probes.flushed / SLOT_TUPLES = i / SLOT_TUPLES
        "read held by a write to another slot";
    end;
    flush(partition[p].probes);
  end;

  rule "build write response"
    partition[p].builds.outstanding > 0
  ==>
  begin
    respond(partition[p].builds);
  end;

  rule "probe write response"
    partition[p].probes.outstanding > 0
  ==>
  begin
    respond(partition[p].probes);
  end;
end;

-- ============================================================================
-- Slice: eviction scan
-- ============================================================================

ruleset p : partition_t do
  rule "eviction scan step"
    partition[p].state = EVICTING & partition[p].scan < SLOTS
  ==>
  var
    i : slot_t;
  begin
    if TRUNCATE_LATE = 1 & !partition[p].truncated then
      truncate(partition[p].builds);
      if !isundefined(partition[p].overflowed) then
        append(partition[p].builds, partition[p].overflowed);
      end;
      partition[p].truncated := true;
      undefine partition[p].overflowed;
    end;
    i := partition[p].scan;
    if bucket[i].valid & key_of(bucket[i].tuple) = p then
      append(partition[p].builds, bucket[i].tuple);
      bucket[i].valid := false;
      undefine bucket[i].tuple;
      undefine bucket[i].reloaded;
    end;
    partition[p].scan := partition[p].scan + 1;
  end;

  rule "eviction scan done"
    partition[p].state = EVICTING & partition[p].scan = SLOTS & event_room()
  ==>
  begin
    assert !exists i : slot_t do bucket[i].valid & key_of(bucket[i].tuple) = p end
      "tuple of an evicted partition left in the table";
    partition[p].state := SPILLED;
    undefine partition[p].scan;
    undefine partition[p].truncated;
    send_event(p);

    -- a reload that waits for an eviction goes on
    for q : partition_t do
      partition[q].waiting := false;
    end;
  end;
end;

-- ============================================================================
-- Slice: reload and purge
-- ============================================================================

-- One reload is served in a slice at a time. Others wait in RELOADING.
ruleset p : partition_t do
  rule "reload starts"
    partition[p].state = RELOADING
    & !partition[p].served
    & !exists q : partition_t do partition[q].served end
  ==>
  begin
    partition[p].served := true;
    partition[p].step := INSERT;
    partition[p].pass_start := 0;
    partition[p].reload_next := 0;
    partition[p].waiting := false;
  end;
end;

function inserting(p : partition_t) : boolean;
begin
  return partition[p].state = RELOADING
       & partition[p].served
       & partition[p].step = INSERT
       & !partition[p].waiting;
end;

-- The next build of the pass can be read
function reading(p : partition_t) : boolean;
begin
  return inserting(p)
       & partition[p].reload_next < partition[p].builds.tail
       & slot_ready(partition[p].builds, partition[p].reload_next);
end;

function read_build(p : partition_t) : id_t;
var
  t : tuple_t;
begin
  alias s : partition[p].builds; i : partition[p].reload_next do
    assert !isundefined(s.memory[i]) "reload read data that was not appended";
    t := s.memory[i];
    assert t = s.data[i] "reload read data that was not appended";
  end;
  return t;
end;

procedure start_purge(p : partition_t; step : step_t);
begin
  partition[p].state := PURGING;
  partition[p].step := step;
  send_event(p);
end;

-- The limit is recorded at RELOAD, or taken at each pass replay without it.
procedure start_pass_replay(p : partition_t);
begin
  partition[p].step := PASS_REPLAY;
  partition[p].pass_next := partition[p].probes.head;
  if PROBE_LIMIT = 0 then
    partition[p].limit := partition[p].probes.tail;
  end;
end;

-- A read error once probes may have been matched ends the reload without the
-- release. Software then disables the engine and sends CLEAR.
procedure late_error(p : partition_t);
begin
  start_purge(p, PURGE_ERROR);
  if ERROR_CLEAR = 1 then
    clear_due := true;
  end;
end;

ruleset p : partition_t do
  alias r : partition[p]; s : partition[p].builds do

  rule "reload insert"
    reading(p) & !bucket_full()
  ==>
  begin
    insert(read_build(p), true);
    r.reload_next := r.reload_next + 1;
  end;

  -- Pass 1 goes on in passes only at a bucket full of the partition's own
  -- tuples, and otherwise fails. A later pass that has inserted a tuple
  -- ends at the overflow, and at its first tuple waits for an eviction, with
  -- or without a purge scan that describes the bucket.
  ruleset describe : boolean do
    rule "reload overflow"
      reading(p) & bucket_full() & event_room()
    ==>
    var
      t : id_t;
    begin
      t := read_build(p);
      if r.reload_next > r.pass_start
         & (r.pass_start > 0 | PASS1_OWN = 0
            | forall i : slot_t do key_of(bucket[i].tuple) = p end) then
        if r.pass_start = 0 then
          assert s.tail > SLOTS "reload in passes of a partition that fits its bucket";
        end;
        start_pass_replay(p);
      elsif r.pass_start = 0 | LATER_WAIT = 0 then
        start_purge(p, PURGE_FAILED);
      else
        r.waiting := true;
        if describe then
          start_purge(p, PURGE_REPORT);
        end;
      end;
    end;
  end;

  rule "reload read error"
    reading(p) & read_errors < READ_ERRORS & event_room()
  ==>
  begin
    read_errors := read_errors + 1;
    if r.pass_start = 0 then
      start_purge(p, PURGE_FAILED);
    else
      late_error(p);
    end;
  end;

  rule "reload done"
    inserting(p) & r.reload_next = s.tail & event_room()
  ==>
  begin
    if r.pass_start = 0 then
      for i : slot_t do
        if bucket[i].valid & key_of(bucket[i].tuple) = p then
          bucket[i].reloaded := false;
        end;
      end;
      r.state := RESIDENT;
      r.epoch := next_epoch(r.epoch);
      end_reload(p);
      send_event(p);
    else
      start_pass_replay(p);
    end;
  end;

  end;
end;

-- ============================================================================
-- Slice: pass replay
-- ============================================================================

ruleset p : partition_t do
  alias r : partition[p]; s : partition[p].probes do

  rule "pass replay read"
    r.state = RELOADING & r.served & r.step = PASS_REPLAY
    & isundefined(s.read_end) & r.pass_next < r.limit
    & slot_ready(s, r.pass_next)
  ==>
  begin
    if slot_end(r.pass_next) < r.limit then
      s.read_end := slot_end(r.pass_next);
    else
      s.read_end := r.limit;
    end;
  end;

  rule "pass replay read error"
    r.state = RELOADING & r.served & r.step = PASS_REPLAY
    & isundefined(s.read_end) & r.pass_next < r.limit
    & slot_ready(s, r.pass_next)
    & read_errors < READ_ERRORS & event_room()
  ==>
  begin
    read_errors := read_errors + 1;
    late_error(p);
  end;

  rule "pass probe"
    r.state = RELOADING & r.served & r.step = PASS_REPLAY
    & !isundefined(s.read_end)
  ==>
  var
    q : tuple_t;
  begin
    assert !isundefined(s.memory[r.pass_next]) "replay read data that was not appended";
    q := s.memory[r.pass_next];
    assert q = s.data[r.pass_next] "replay read data that was not appended";
    if PASS_PROBE_R1 = 1 then
      append(s, q);
    else
      record_pairs(q);
    end;
    r.pass_next := r.pass_next + 1;
    if r.pass_next = s.read_end then
      undefine s.read_end;
    end;
  end;

  rule "pass replay done"
    r.state = RELOADING & r.served & r.step = PASS_REPLAY
    & isundefined(s.read_end) & r.pass_next >= r.limit
    & event_room()
  ==>
  begin
    undefine r.pass_next;
    start_purge(p, PURGE_PASS);
  end;

  end;
end;

-- ============================================================================
-- Slice: purge
-- ============================================================================

ruleset p : partition_t do
  alias r : partition[p] do

  rule "purge step"
    r.state = PURGING
    & exists i : slot_t do bucket[i].valid & key_of(bucket[i].tuple) = p end
  ==>
  begin
    for i : slot_t do
      if bucket[i].valid & key_of(bucket[i].tuple) = p then
        assert bucket[i].reloaded "purge removed a tuple that the reload did not insert";
        bucket[i].valid := false;
        undefine bucket[i].tuple;
        undefine bucket[i].reloaded;
        return;
      end;
    end;
  end;

  rule "purge done"
    r.state = PURGING
    & !exists i : slot_t do bucket[i].valid & key_of(bucket[i].tuple) = p end
    & event_room()
  ==>
  begin
    if r.step = PURGE_FAILED then
      r.state := SPILLED;
      end_reload(p);
    elsif r.step = PURGE_ERROR then
      if ERROR_RELEASE = 1 then
        release(p);
      end;
      r.state := SPILLED;
      end_reload(p);
    elsif r.step = PURGE_REPORT then
      r.state := RELOADING;
      r.step := INSERT;
    elsif r.reload_next = r.builds.tail then
      release(p);
      r.state := SPILLED;
      end_reload(p);
    else
      if RELEASE_EARLY = 1 then
        release(p);
      end;
      r.state := RELOADING;
      r.step := INSERT;
      r.pass_start := r.reload_next;
    end;
    send_event(p);
  end;

  end;
end;

-- ============================================================================
-- Slice: probe replay
-- ============================================================================

ruleset p : partition_t do
  alias s : partition[p].probes do

  rule "replay read"
    partition[p].state = RESIDENT
    & isundefined(s.read_end)
    & s.head < s.tail
    & slot_ready(s, s.head)
  ==>
  begin
    if slot_end(s.head) < s.tail then
      s.read_end := slot_end(s.head);
    else
      s.read_end := s.tail;
    end;
  end;

  rule "replay probe"
    partition[p].state = RESIDENT
    & !isundefined(s.read_end)
    & s.head < s.read_end
  ==>
  var
    q : tuple_t;
  begin
    assert !isundefined(s.memory[s.head]) "replay read data that was not appended";
    q := s.memory[s.head];
    assert q = s.data[s.head] "replay read data that was not appended";
    match(q);
    s.head := s.head + 1;
    if s.head = s.read_end then
      undefine s.read_end;
    end;
    if s.head = s.tail then
      assert s.outstanding = 0 "probe stream emptied with a write outstanding";
      clear_stream(s);
    end;
  end;

  end;
end;

-- ============================================================================
-- Command handshake
-- ============================================================================

-- Without the handshake a command reaches the slice in one step.
ruleset o : op_t; p : partition_t do
  rule "command without handshake"
    HANDSHAKE = 0 & !clear_due & event_room()
  ==>
  var
    c : command_r;
  begin
    c.op := o;
    c.part := p;
    execute(c);
  end;
end;

-- ============================================================================
-- Handshake: APB side
-- ============================================================================

function apb_request() : boolean;
begin
  return apb_access = ACCESS_REQUESTED;
end;

-- The core reset as the APB side learns of it: the flag, or the reset level
-- itself under the old rule
function reset_level() : boolean;
begin
  if RESET_FLAG = 1 then
    return core_flag;
  end;
  return core_held;
end;

function apb_down() : boolean;
begin
  return apb_flag_sync[2] | apb_ack | apb_ack_wait;
end;

function apb_may_send() : boolean;
begin
  return !clear_due & !apb_down() & !apb_resend_wait
       & !apb_busy_sync[2] & !apb_done_sync[2];
end;

-- The pulse starts an apb_pclk cycle after the request is low, so the core's
-- request synchronizer has taken the low request by then.
function apb_ack_due() : boolean;
begin
  return RESET_FLAG = 1 & apb_flag_sync[2] & !apb_request() & !apb_ack & !apb_ack_wait
       & (core_held | (!core_sync1 & !core_sync2));
end;

-- The sequencer acts on the synchronizer outputs at the next apb_pclk edge,
-- before they change again. Sampling and the timed steps wait for it.
function apb_acting() : boolean;
begin
  return (apb_access = ACCESS_WAITING & (apb_down() | apb_may_send()))
       | (apb_access = ACCESS_REQUESTED & (apb_down() | apb_done_sync[2]))
       | apb_ack_due();
end;

procedure shift(var sync : sync_t; level : boolean);
begin
  sync[2] := sync[1];
  sync[1] := level;
end;

procedure settle(var sync : sync_t; level : boolean);
begin
  sync[1] := level;
  sync[2] := level;
end;

-- A core reset counts as seen once the APB side is down after it.
procedure resample();
begin
  settle(apb_busy_sync, core_busy);
  settle(apb_done_sync, core_done);
  settle(apb_flag_sync, reset_level());
  if apb_flag_sync[2] then
    unseen_reset := false;
  end;
end;

-- Once the request is low and the core has seen it low, nothing of it is
-- left to check, so its fields and check state are dropped to keep the
-- state space small.
procedure forget_request();
begin
  if !apb_request() & !core_sync1 & !core_sync2 then
    undefine apb_command;
    executions := 0;
    ran_since_reset := false;
    request_stale := false;
  end;
end;

rule "apb access starts"
  HANDSHAKE = 1 & apb_access = NO_ACCESS
==>
begin
  apb_access := ACCESS_WAITING;
end;

rule "apb refuses access"
  apb_access = ACCESS_WAITING & apb_down()
==>
begin
  apb_access := NO_ACCESS;
  access_stale := false;
end;

ruleset o : op_t; p : partition_t do
  rule "apb sends command"
    apb_access = ACCESS_WAITING & apb_may_send()
  ==>
  begin
    assert !(!core_busy & (core_sync1 | core_sync2)) "command fields changed while the core saw a request";
    apb_command.op := o;
    apb_command.part := p;
    apb_access := ACCESS_REQUESTED;
    executions := 0;
    ran_since_reset := false;
    request_stale := access_stale | unseen_reset;
  end;
end;

rule "apb completes command"
  apb_request() & !apb_down() & apb_done_sync[2]
==>
begin
  if core_error then
    assert !ran_since_reset "access whose command ran ended with an error";
  else
    assert executions = 1 "command completed without being executed exactly once";
  end;
  apb_access := NO_ACCESS;
  access_stale := false;
end;

rule "apb cancels on core reset"
  apb_request() & apb_down()
==>
begin
  assert !ran_since_reset "access whose command ran ended with an error";
  apb_access := NO_ACCESS;
  access_stale := false;
  apb_resend_wait := CANCEL_WAIT = 1;
  forget_request();
end;

rule "apb samples core"
  HANDSHAKE = 1 & !apb_acting()
  & (apb_busy_sync[1] != core_busy | apb_busy_sync[2] != apb_busy_sync[1]
     | apb_done_sync[1] != core_done | apb_done_sync[2] != apb_done_sync[1]
     | apb_flag_sync[1] != reset_level() | apb_flag_sync[2] != apb_flag_sync[1])
==>
begin
  shift(apb_busy_sync, core_busy);
  shift(apb_done_sync, core_done);
  shift(apb_flag_sync, reset_level());
  if apb_flag_sync[2] then
    unseen_reset := false;
  end;
end;

-- The APB side waits three apb_pclk cycles after it drops a request without
-- done. The core clock is more than ten times faster, so both core
-- synchronizer flops have taken the low request by then, unless the core is
-- still held in reset.
rule "apb wait ends"
  apb_resend_wait & !apb_acting()
  & (core_held | (!core_sync1 & !core_sync2))
==>
begin
  apb_resend_wait := false;
  resample();
end;

rule "apb sends acknowledge"
  apb_ack_due()
==>
begin
  apb_ack := true;
end;

-- The pulse lasts one apb_pclk cycle, long enough for the core's
-- synchronizer, which is high anyway during and after a core reset.
rule "apb ends acknowledge"
  apb_ack & !apb_acting() & core_ack_sync
==>
begin
  apb_ack := false;
  apb_ack_wait := true;
end;

-- After the pulse the core has seen the acknowledge and the request low, and
-- a flag cleared by the pulse has reached the flag synchronizer.
rule "apb acknowledge wait ends"
  apb_ack_wait & !apb_acting()
  & (core_held | (!core_ack_sync & !core_sync1 & !core_sync2))
==>
begin
  apb_ack_wait := false;
  settle(apb_flag_sync, reset_level());
  if apb_flag_sync[2] then
    unseen_reset := false;
  end;
end;

-- The APB master abandons its access. The core may still run a request that
-- it has taken, once.
rule "apb reset"
  HANDSHAKE = 1 & apb_resets < APB_RESETS
==>
begin
  apb_resets := apb_resets + 1;
  apb_access := NO_ACCESS;
  access_stale := false;
  apb_resend_wait := CANCEL_WAIT = 1;
  apb_ack := false;
  apb_ack_wait := false;
  settle(apb_busy_sync, false);
  settle(apb_done_sync, false);
  settle(apb_flag_sync, false);
  forget_request();
end;

-- ============================================================================
-- Handshake: core side
-- ============================================================================

rule "core reset starts"
  core_resets < CORE_RESETS & !core_held
==>
begin
  core_resets := core_resets + 1;
  core_held := true;
  reset_core();
  if apb_access != NO_ACCESS then
    access_stale := true;
  end;
  if apb_request() then
    request_stale := true;
  end;
  ran_since_reset := false;
  unseen_reset := !apb_down();
end;

rule "core reset ends"
  core_held
==>
begin
  core_held := false;
end;

-- The sequencer acts on the synchronizer output at the next clk edge,
-- before it changes again.
function core_acting() : boolean;
begin
  return !core_held
       & ((core_busy & !core_sync2 & !core_flag)
          | (!core_busy & core_sync2)
          | (RESET_FLAG = 0 & core_busy & !core_done & core_sync2));
end;

rule "core samples request"
  !core_held & !core_acting()
  & (core_sync1 != apb_request() | core_sync2 != core_sync1)
==>
begin
  core_sync2 := core_sync1;
  core_sync1 := apb_request();
  forget_request();
end;

-- The edge register is folded into the synchronizer.
rule "core samples acknowledge"
  RESET_FLAG = 1 & !core_held & core_ack_sync != apb_ack
==>
begin
  if apb_ack then
    core_flag := false;
  end;
  core_ack_sync := apb_ack;
end;

rule "core goes idle"
  !core_held & core_busy & !core_sync2 & !core_flag
==>
begin
  core_busy := false;
  core_done := false;
end;

rule "core executes command"
  !core_held & core_sync2 & !core_busy & event_room()
==>
begin
  assert !request_stale "access from before a core reset executed after it";
  assert executions = 0 "command executed twice";
  executions := executions + 1;
  ran_since_reset := true;
  execute(apb_command);
  core_busy := true;
  core_done := true;
  core_error := false;
end;

-- Old rule: a request seen high while busy from the reset is answered with
-- an error.
rule "core answers with error"
  RESET_FLAG = 0 & !core_held & core_sync2 & core_busy & !core_done
==>
begin
  core_done := true;
  core_error := true;
end;

-- ============================================================================
-- Software: CLEAR after a read error that ended a reload in passes
-- ============================================================================

-- CLEAR waits until every tuple has been decided, no partition is busy and
-- every write has its response.
rule "clear after read error"
  clear_due & queue_count = 0 & event_count = 0
  & forall p : partition_t do
      (partition[p].state = RESIDENT | partition[p].state = SPILLED)
      & partition[p].builds.outstanding = 0
      & partition[p].probes.outstanding = 0
    end
==>
begin
  clear_engine();
  clear_due := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function quiet() : boolean;
begin
  return issued = TUPLES
       & queue_count = 0
       & forall p : partition_t do partition[p].probes.tail = 0 end;
end;

invariant "map is a delayed copy of the slice state"
  forall p : partition_t do
    (exists i : 0..EVENT_DEPTH-1 do i < event_count & events[i].part = p end)
    | (map[p].state = partition[p].state & map[p].epoch = partition[p].epoch)
  end;

invariant "resident epoch is even"
  forall p : partition_t do
    (partition[p].state = RESIDENT) = (partition[p].epoch = 0 | partition[p].epoch = 2)
  end;

invariant "every probe has a result for each earlier build"
  quiet() ->
  forall q : id_t do
    (q > discarded & kinds[q] = PROBE)
    -> (matched[q]
        & forall b : id_t do
            (b < q & b > discarded & kinds[b] = BUILD & parts[b] = parts[q]) -> pairs[q][b]
          end)
  end;

liveness "every probe is decided"
  quiet();
