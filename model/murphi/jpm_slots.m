-- ---------------------------------------------------------------------
-- jpm_slots.m    bank read slots and record path, cycle by cycle
-- ---------------------------------------------------------------------

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  ADDRESSES    : 3;     -- sweep addresses of the bank
  RETRY_DEPTH  : 2;     -- retry list entries
  SB_DEPTH     : 2;     -- scoreboard entries of this bank
  PRED_STAGES  : 2;     -- predictor stages after the axis take
  LANE_DEPTH   : 2;     -- lane output register entries

  -- The rhythm observers multiply the states by about 40, so they are
  -- switched off at the larger size and the rhythm covers pass there
  -- without being looked at.
  WATCH_RHYTHM : true;

  -- Seeded faults for the model's own check, 0 in normal runs.
  --   1  output register counted free whenever the predictor advances
  --   2  busy falls once every address is read, pipeline ignored
  --   3  a held address is dropped instead of going to the retry list
  --   4  a read and a write are issued in the same cycle
  FAULT        : 0;

type
  address_t    : 0..ADDRESSES-1;
  counter_t    : 0..ADDRESSES;
  axis_t       : enum { AXIS_X, AXIS_Y, AXIS_Z };

  stage_t      : record
                   valid   : boolean;
                   id      : address_t;
                   axis    : axis_t;
                 end;

  entry_t      : record
                   address : address_t;
                   written : boolean;
                 end;

var
  -- sweep control
  busy         : boolean;
  next_address : counter_t;
  request      : boolean;
  request_addr : address_t;

  -- retry list, oldest first
  retry        : array [0..RETRY_DEPTH-1] of address_t;
  retry_count  : 0..RETRY_DEPTH;

  -- record path
  read_pending : boolean;
  read_addr    : address_t;
  out_reg      : stage_t;
  record_reg   : stage_t;
  stage        : array [1..PRED_STAGES] of stage_t;
  assembly     : stage_t;
  lane         : array [0..LANE_DEPTH-1] of address_t;
  lane_count   : 0..LANE_DEPTH;

  -- write port
  write_issue  : boolean;
  write_addr   : address_t;
  write_done   : boolean;

  -- scoreboard of this bank, oldest first
  table        : array [0..SB_DEPTH-1] of entry_t;
  table_count  : 0..SB_DEPTH;
  drain_busy   : boolean;

  -- observers
  was_read     : array [address_t] of boolean;
  was_sent     : array [address_t] of boolean;
  gap          : 0..4;
  streak       : 0..ADDRESSES;
  delayed_addr : counter_t;
  kept_rhythm  : boolean;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.id;
  undefine s.axis;
end;

procedure load_stage(var s: stage_t; id: address_t; axis: axis_t);
begin
  s.valid := true;
  s.id    := id;
  s.axis  := axis;
end;

function live_entry(a: address_t): boolean;
begin
  for i: 0..SB_DEPTH-1 do
    if i < table_count & table[i].address = a then
      return true;
    end;
  end;
  return false;
end;

function unwritten_entry(a: address_t): boolean;
begin
  for i: 0..SB_DEPTH-1 do
    if i < table_count & table[i].address = a & !table[i].written then
      return true;
    end;
  end;
  return false;
end;

function retry_holds(a: address_t): boolean;
begin
  for i: 0..RETRY_DEPTH-1 do
    if i < retry_count & retry[i] = a then
      return true;
    end;
  end;
  return false;
end;

function pipeline_empty(): boolean;
begin
  if read_pending | out_reg.valid | record_reg.valid | assembly.valid then
    return false;
  end;
  for i: 1..PRED_STAGES do
    if stage[i].valid then
      return false;
    end;
  end;
  return lane_count = 0;
end;

function sweep_empty(): boolean;
begin
  return next_address = ADDRESSES & !request & retry_count = 0;
end;

-- ---------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------

startstate "reset"
begin
  busy         := false;
  next_address := ADDRESSES;
  request      := false;
  undefine request_addr;
  undefine retry;
  retry_count  := 0;
  read_pending := false;
  undefine read_addr;
  clear_stage(out_reg);
  clear_stage(record_reg);
  for i: 1..PRED_STAGES do
    clear_stage(stage[i]);
  end;
  clear_stage(assembly);
  undefine lane;
  lane_count   := 0;
  write_issue  := false;
  undefine write_addr;
  write_done   := false;
  undefine table;
  table_count  := 0;
  drain_busy   := false;
  for a: address_t do
    was_read[a] := false;
    was_sent[a] := false;
  end;
  gap          := 4;
  streak       := 0;
  delayed_addr := ADDRESSES;
  kept_rhythm  := false;
end;

-- ---------------------------------------------------------------------
-- One core clock cycle
-- ---------------------------------------------------------------------

-- Inputs of the cycle: lane ready, a new scoreboard entry (ADDRESSES
-- means none), the drain's wb_valid for the oldest entry, and ctl_start.
ruleset ready: boolean; alloc: counter_t; drain: boolean; start: boolean do
rule "core cycle"
  (alloc = ADDRESSES | table_count < SB_DEPTH) &
  (!drain | (table_count > 0 & !drain_busy)) &
  (!start | !busy)
==>
var
  predict      : boolean;
  out_leaves   : boolean;
  out_free     : boolean;
  hold         : boolean;
  read_slot    : boolean;
  read_enable  : boolean;
  held         : boolean;
  write_now    : boolean;
  finished     : boolean;
  pushed       : boolean;
  tail         : stage_t;
  rotated      : address_t;
begin
  -- read enable terms
  write_now  := write_issue;
  predict    := lane_count < LANE_DEPTH;
  out_leaves := predict & out_reg.valid & !record_reg.valid;
  if FAULT = 1 then
    out_free := !read_pending & (!out_reg.valid | predict);
  else
    out_free := !read_pending & (!out_reg.valid | out_leaves);
  end;
  hold        := request & live_entry(request_addr);
  read_slot   := request & out_free & (!write_now | FAULT = 4);
  read_enable := read_slot & !hold;
  held        := read_slot & hold;
  finished    := busy & sweep_empty() & pipeline_empty();
  if FAULT = 2 then
    finished := busy & sweep_empty();
  end;

  -- rhythm observer
  if WATCH_RHYTHM & gap < 4 then
    gap := gap + 1;
  end;
  if WATCH_RHYTHM & write_now & request & out_free & delayed_addr = ADDRESSES then
    delayed_addr := request_addr;
  end;

  -- lane output
  if lane_count > 0 & ready then
    assert !was_sent[lane[0]] "particle sent twice";
    was_sent[lane[0]] := true;
    lane_count := lane_count - 1;
    for i: 0..LANE_DEPTH-1 do
      if i < lane_count then
        lane[i] := lane[i+1];
      else
        undefine lane[i];
      end;
    end;
  end;

  -- predictor, one axis per enabled cycle
  if predict then
    tail := stage[PRED_STAGES];
    if tail.valid then
      switch tail.axis
      case AXIS_X:
        assert !assembly.valid "x word taken before the last particle ended";
        load_stage(assembly, tail.id, AXIS_X);
      case AXIS_Y:
        assert assembly.valid & assembly.id = tail.id & assembly.axis = AXIS_X
               "y word of another particle";
        assembly.axis := AXIS_Y;
      case AXIS_Z:
        assert assembly.valid & assembly.id = tail.id & assembly.axis = AXIS_Y
               "z word of another particle";
        clear_stage(assembly);
        lane[lane_count] := tail.id;
        lane_count := lane_count + 1;
        if WATCH_RHYTHM then
          if gap = 3 then
            if streak < ADDRESSES then
              streak := streak + 1;
            end;
            if delayed_addr = tail.id & streak > 1 then
              kept_rhythm := true;
            end;
          else
            streak := 0;
          end;
          gap := 0;
        end;
      end;
    end;
    for i := PRED_STAGES to 2 by -1 do
      stage[i] := stage[i-1];
    end;
    if record_reg.valid then
      load_stage(stage[1], record_reg.id, record_reg.axis);
      if record_reg.axis = AXIS_Y then
        record_reg.axis := AXIS_Z;
      else
        clear_stage(record_reg);
      end;
    elsif out_reg.valid then
      load_stage(stage[1], out_reg.id, AXIS_X);
      load_stage(record_reg, out_reg.id, AXIS_Y);
      clear_stage(out_reg);
    else
      clear_stage(stage[1]);
    end;
  end;

  -- SRAM output register, loaded at the edge after a read
  if read_pending then
    assert !out_reg.valid "output register overwritten before its x word was taken";
    load_stage(out_reg, read_addr, AXIS_X);
  end;

  -- bank read
  if read_enable then
    assert !write_now "read and write in one cycle";
    assert !unwritten_entry(request_addr) "stale read";
    assert !was_read[request_addr] "address read twice in a sweep";
    was_read[request_addr] := true;
    read_pending := true;
    read_addr    := request_addr;
  else
    read_pending := false;
    undefine read_addr;
  end;

  -- address register and retry list
  if held & retry_count = RETRY_DEPTH then
    rotated := request_addr;
    request_addr := retry[0];
    for i: 0..RETRY_DEPTH-2 do
      retry[i] := retry[i+1];
    end;
    retry[RETRY_DEPTH-1] := rotated;
  elsif read_enable | held then
    if held & FAULT != 3 then
      retry[retry_count] := request_addr;
      retry_count := retry_count + 1;
    end;
    if next_address < ADDRESSES then
      request_addr := next_address;
      next_address := next_address + 1;
    elsif retry_count > 0 then
      request_addr := retry[0];
      retry_count  := retry_count - 1;
      for i: 0..RETRY_DEPTH-1 do
        if i < retry_count then
          retry[i] := retry[i+1];
        else
          undefine retry[i];
        end;
      end;
    else
      request := false;
      undefine request_addr;
    end;
  end;

  -- bank write, one cycle after wb_valid is registered
  if write_now then
    assert table_count > 0 & table[0].address = write_addr & !table[0].written
           "write of an address without its entry";
    table[0].written := true;
  end;

  -- scoreboard release on wb_done
  if write_done then
    assert table_count > 0 & table[0].written "release before the write";
    table_count := table_count - 1;
    for i: 0..SB_DEPTH-1 do
      if i < table_count then
        table[i] := table[i+1];
      else
        undefine table[i];
      end;
    end;
    drain_busy := false;
  end;
  write_done := write_now;
  if drain then
    write_issue := true;
    write_addr  := table[0].address;
    drain_busy  := true;
  else
    write_issue := false;
    undefine write_addr;
  end;

  -- new scoreboard entry from the crossing
  if alloc != ADDRESSES then
    table[table_count].address := alloc;
    table[table_count].written := false;
    table_count := table_count + 1;
  end;

  -- sweep end and start
  if finished then
    for a: address_t do
      assert was_sent[a] "sweep ended with a particle not sent";
    end;
    busy := false;
  end;
  if start then
    busy         := true;
    next_address := 1;
    request      := true;
    request_addr := 0;
    for a: address_t do
      was_read[a] := false;
      was_sent[a] := false;
    end;
    streak       := 0;
    delayed_addr := ADDRESSES;
    kept_rhythm  := false;
  end;
end;
end;

-- ---------------------------------------------------------------------
-- Invariants
-- ---------------------------------------------------------------------

invariant "retry list within its depth"
  retry_count <= RETRY_DEPTH;

invariant "every address of a running sweep is waiting, in flight or read"
  busy ->
    forall a: address_t do
      was_read[a] | a >= next_address | retry_holds(a) |
      (request & request_addr = a)
    end;

invariant "no read queued twice"
  forall a: address_t do
    !(request & request_addr = a & retry_holds(a))
  end;

invariant "idle bank holds nothing"
  !busy -> (sweep_empty() & pipeline_empty());

-- ---------------------------------------------------------------------
-- Progress and reachability
-- ---------------------------------------------------------------------

liveness "sweep can end"
  !busy;

cover "retry list full"
  retry_count = RETRY_DEPTH;

cover "particles leave three cycles apart"
  !WATCH_RHYTHM | streak = ADDRESSES - 1;

cover "three-cycle rhythm kept across a write"
  !WATCH_RHYTHM | kept_rhythm;
