-- ============================================================================
-- hje_pipeline.m
-- Slice decision pipeline, cycle by cycle
-- ============================================================================

-- One bucket shared by two partitions, two input lanes into one slice. Each
-- firing of "clock" is one clk edge: the decision stage reads the flops as
-- they stand, and every register takes its new value at the end of the rule.

const
  SLOTS        : 2;
  PARTITIONS   : 2;
  TUPLES       : 4;
  LANES        : 2;

  -- rule switches, as specified unless a counterexample run changes them
  BUILD_CYCLES : 2;
  OP_BARRIER   : 1;

type
  partition_t : 0..PARTITIONS-1;
  epoch_t     : 0..3;
  tuple_t     : 0..TUPLES;
  id_t        : 1..TUPLES;
  slot_t      : 0..SLOTS-1;
  lane_t      : 0..LANES-1;
  state_t     : enum { RESIDENT, EVICTING, SPILLED };
  kind_t      : enum { BUILD, PROBE };
  access_t    : enum { INSERT, LOOKUP, SCAN };
  user_t      : enum { TUPLE, SCAN_STEP, EVICT_COMMAND, IDLE };

  entry_r : record
    tuple : id_t;
    tag   : epoch_t;
  end;

  -- One table access in the SRAM stage, with the valid bits it was decided on
  access_r : record
    kind    : access_t;
    tuple   : tuple_t;
    slot    : slot_t;
    part    : partition_t;
    valid   : array [slot_t] of boolean;
  end;

var
  kinds      : array [id_t] of kind_t;
  parts      : array [id_t] of partition_t;
  issued     : 0..TUPLES;
  last_kind  : kind_t;
  decided    : array [id_t] of boolean;
  finished   : array [id_t] of boolean;

  -- top: one registered tuple per lane at the slice input
  lane       : array [lane_t] of entry_r;
  lane_full  : array [lane_t] of boolean;

  -- slice tables
  state      : array [partition_t] of state_t;
  epoch      : array [partition_t] of epoch_t;
  valid      : array [slot_t] of boolean;
  sram       : array [slot_t] of tuple_t;
  stream     : array [partition_t] of array [0..TUPLES-1] of tuple_t;
  stream_len : array [partition_t] of 0..TUPLES;

  -- pipeline
  sram_stage : access_r;
  sram_busy  : boolean;
  busy       : boolean;

function next_epoch(e : epoch_t) : epoch_t;
begin
  if e = 3 then
    return 0;
  else
    return e + 1;
  end;
end;

function in_table(t : id_t) : boolean;
begin
  return exists i : slot_t do valid[i] & sram[i] = t end;
end;

function in_stream(p : partition_t; t : id_t) : 0..TUPLES;
var
  count : 0..TUPLES;
begin
  count := 0;
  for i : 0..TUPLES-1 do
    if i < stream_len[p] then
      if stream[p][i] = t then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure append(p : partition_t; t : id_t);
begin
  assert stream_len[p] < TUPLES "stream overflow";
  stream[p][stream_len[p]] := t;
  stream_len[p] := stream_len[p] + 1;
end;

-- Truncation happens in the cycle that sets EVICTING, before any append
-- under the new state.
procedure start_eviction(p : partition_t);
begin
  state[p] := EVICTING;
  epoch[p] := next_epoch(epoch[p]);
  undefine stream[p];
  stream_len[p] := 0;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine kinds;
  undefine parts;
  undefine last_kind;
  undefine lane;
  undefine sram;
  undefine stream;
  undefine sram_stage;
  issued := 0;
  for t : id_t do
    decided[t] := false;
    finished[t] := false;
  end;
  for l : lane_t do
    lane_full[l] := false;
  end;
  for p : partition_t do
    state[p] := RESIDENT;
    epoch[p] := 0;
    stream_len[p] := 0;
  end;
  for i : slot_t do
    valid[i] := false;
  end;
  sram_busy := false;
  busy := false;
end;

-- ============================================================================
-- Top: a tuple enters a lane, behind the op barrier
-- ============================================================================

ruleset l : lane_t; p : partition_t; k : kind_t do
  rule "top sends tuple"
    issued < TUPLES
    & !lane_full[l]
    & (OP_BARRIER = 0
       | isundefined(last_kind)
       | last_kind = k
       | forall t : id_t do t > issued | finished[t] end)
  ==>
  begin
    issued := issued + 1;
    kinds[issued] := k;
    parts[issued] := p;
    last_kind := k;
    lane[l].tuple := issued;
    lane[l].tag := epoch[p];
    lane_full[l] := true;
  end;
end;

-- ============================================================================
-- Slice: one clock edge
-- ============================================================================

ruleset user : user_t; l : lane_t; p : partition_t do
  rule "clock"
    (user = TUPLE -> (!busy & lane_full[l]))
    & (user = SCAN_STEP -> (!busy & state[p] = EVICTING
                            & !(sram_busy & sram_stage.kind = SCAN)))
    & (user = EVICT_COMMAND -> (!busy & state[p] = RESIDENT))
    & (user != TUPLE -> l = 0)
    & (user = IDLE -> p = 0)
  ==>
  var
    next      : access_r;
    next_busy : boolean;
    hold      : boolean;
    t         : id_t;
    q         : partition_t;
    free      : slot_t;
    found     : boolean;
    done      : access_r;
    done_busy : boolean;
  begin
    done := sram_stage;
    done_busy := sram_busy;
    undefine next;
    next_busy := false;
    hold := false;

    -- decision stage
    if user = TUPLE | user = SCAN_STEP then
      assert !(sram_busy & sram_stage.kind = INSERT)
        "access decided before an earlier insert set its valid bit";
    end;

    if user = TUPLE then
      t := lane[l].tuple;
      q := parts[t];
      decided[t] := true;
      if kinds[t] = BUILD then
        if state[q] = RESIDENT then
          found := false;
          for i : slot_t do
            if !found & !valid[i] then
              free := i;
              found := true;
            end;
          end;
          if found then
            next.kind := INSERT;
            next.tuple := t;
            next.slot := free;
            next.part := q;
            next.valid := valid;
            next_busy := true;
            hold := BUILD_CYCLES = 2;
          else
            start_eviction(q);
            append(q, t);
            finished[t] := true;
          end;
        else
          append(q, t);
          finished[t] := true;
        end;
      else
        if state[q] = RESIDENT & lane[l].tag = epoch[q] then
          next.kind := LOOKUP;
          next.tuple := t;
          next.part := q;
          next.valid := valid;
          next_busy := true;
        else
          finished[t] := true;
        end;
      end;
      undefine lane[l];
      lane_full[l] := false;
    elsif user = SCAN_STEP then
      next.kind := SCAN;
      next.part := p;
      next.valid := valid;
      next_busy := true;
    elsif user = EVICT_COMMAND then
      start_eviction(p);
    end;

    -- SRAM stage
    if done_busy then
      if done.kind = INSERT then
        assert !valid[done.slot] "insert overwrote a valid slot";
        sram[done.slot] := done.tuple;
        valid[done.slot] := true;
        finished[done.tuple] := true;
      elsif done.kind = LOOKUP then
        for b : id_t do
          if b < done.tuple & kinds[b] = BUILD & parts[b] = done.part then
            assert exists i : slot_t do done.valid[i] & sram[i] = b end
              "probe missed a build accepted before it";
          end;
        end;
        finished[done.tuple] := true;
      else
        -- The scan clears valid bits only. A lookup decided in the same cycle
        -- still reads the old word, whose key belongs to another partition.
        for i : slot_t do
          if done.valid[i] & parts[sram[i]] = done.part then
            append(done.part, sram[i]);
            valid[i] := false;
          end;
        end;
        state[done.part] := SPILLED;
      end;
    end;

    sram_stage := next;
    sram_busy := next_busy;
    busy := hold;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "spilled partition is wholly in its stream"
  forall p : partition_t do
    state[p] = SPILLED ->
    forall t : id_t do
      (t <= issued & parts[t] = p & kinds[t] = BUILD & finished[t])
      -> (in_stream(p, t) = 1 & !in_table(t))
    end
  end;

invariant "resident build is in the table once"
  forall t : id_t do
    (t <= issued & kinds[t] = BUILD & finished[t] & state[parts[t]] = RESIDENT)
    -> in_table(t)
  end;

invariant "no build is stored twice"
  forall i : slot_t do
    forall j : slot_t do
      (i < j & valid[i] & valid[j]) -> sram[i] != sram[j]
    end
  end;

liveness "every tuple is decided and finished"
  issued = TUPLES & forall t : id_t do finished[t] end;
