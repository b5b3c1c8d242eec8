-- ---------------------------------------------------------------------
-- jpm_flush.m    acknowledged reset and flush handshake, as built
-- ---------------------------------------------------------------------

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  FABRIC_RESETS : 1;     -- fabric_rst_n assertions in one run
  CORE_RESETS   : 0;     -- core_rst_n assertions in one run
  COMMANDS      : 2;     -- sweep starts accepted in one run

  -- true: at least one core edge between two fabric edges, as at the
  -- nominal 115 and 50 MHz; false: any ratio of the two clocks
  CORE_FASTER   : false;

  -- Seeded faults for the model's own check, 0 in normal runs.
  --   1  core flush released without the fabric flush seen
  --   2  core flush released without waiting for the fabric flush to end
  --   3  CORE_RESET settles without the core flush seen
  --   4  crossing write pointer kept through the fabric flush
  --   5  fabric flush released without the core's acknowledgement
  --   6  busy synchronizer released on core_rst_n alone
  --   7  fabric view of the core flush without the fabric flush
  FAULT         : 0;

type
  pointer_t     : 0..3;

var
  -- pins, true when released
  core_rst_n    : boolean;
  fabric_rst_n  : boolean;
  fabric_left   : 0..FABRIC_RESETS;
  core_left     : 0..CORE_RESETS;

  -- fabric clock: reset synchronizers (stage 1, 2, 3)
  fabric_core_reset  : array [1..3] of boolean;  -- input core_rst_n
  fabric_core_status : array [1..3] of boolean;  -- input core_rst_n & core reset done
  fabric_core_flush  : array [1..3] of boolean;  -- input core flush & fabric flush & fabric_rst_n
  fabric_flush       : array [1..3] of boolean;  -- input both & acknowledgement

  -- fabric clock: acknowledgement synchronizer and core reset flag
  ack_sync        : array [1..2] of boolean;
  core_reset_done : boolean;

  -- core clock: reset synchronizers
  core_reset        : array [1..3] of boolean;   -- input core_rst_n
  core_flush_first  : array [1..3] of boolean;   -- input both resets
  core_flush        : array [1..3] of boolean;   -- input of the core flush

  -- core clock: fabric flush level synchronizer and flag
  fabric_flush_sync    : array [1..2] of boolean;
  fabric_flush_entered : boolean;

  -- register file (fabric_rst_n)
  settling      : boolean;
  flush_seen    : boolean;
  pending       : boolean;
  command       : boolean;
  sweep_sync    : array [1..2] of boolean;      -- reset by the fabric view of the core status
  running       : boolean;
  commands_left : 0..COMMANDS;

  -- crossing: write pointer (fabric flush), its copy and the read
  -- pointer on the core side (core flush), and the entries
  write_pointer : pointer_t;
  write_copy    : array [1..2] of pointer_t;
  read_pointer  : pointer_t;
  written       : array [pointer_t] of boolean;

  -- core: crossing output register (core flush), sweep control (core reset)
  sweep_start   : boolean;
  active        : boolean;

  -- observers
  core_ticked   : boolean;    -- a core edge since the last fabric edge
  core_clean    : boolean;    -- core side in flush since the last reset
  fabric_clean  : boolean;    -- fabric side in flush since the last reset
  owed          : boolean;    -- an accepted start with no reset since
  stopped       : boolean;    -- the last sweep was stopped by a core reset

-- ---------------------------------------------------------------------
-- Levels
-- ---------------------------------------------------------------------

function both_n(): boolean;
begin
  return core_rst_n & fabric_rst_n;
end;

function core_flush_input(): boolean;
begin
  if FAULT = 1 then
    return both_n() & core_flush_first[3] & fabric_flush[3];
  end;
  if FAULT = 2 then
    return both_n() & core_flush_first[3] & fabric_flush_entered;
  end;
  return both_n() & core_flush_first[3] & fabric_flush_entered & fabric_flush[3];
end;

function fabric_flush_input(): boolean;
begin
  if FAULT = 5 then
    return both_n();
  end;
  return both_n() & ack_sync[2];
end;

function core_flush_view_input(): boolean;
begin
  if FAULT = 7 then
    return core_flush[3] & fabric_rst_n;
  end;
  return core_flush[3] & fabric_flush[3] & fabric_rst_n;
end;

function core_status_input(): boolean;
begin
  if FAULT = 6 then
    return core_rst_n;
  end;
  return core_rst_n & core_reset_done;
end;

function core_reset_status(): boolean;
begin
  return !fabric_core_reset[3] | settling;
end;

function sweep_busy(): boolean;
begin
  return pending | running;
end;

-- ---------------------------------------------------------------------
-- Asynchronous resets
-- ---------------------------------------------------------------------

-- Applied after every event, so that a reset level holds its registers
-- whatever the clocks do
procedure settle();
begin
  if !core_rst_n then
    fabric_core_reset[1] := false;
    fabric_core_reset[2] := false;
    core_reset_done := false;
    core_reset[1] := false;
    core_reset[2] := false;
  end;
  if !core_status_input() then
    fabric_core_status[1] := false;
    fabric_core_status[2] := false;
  end;
  if !core_flush_view_input() then
    fabric_core_flush[1] := false;
    fabric_core_flush[2] := false;
  end;
  if !both_n() then
    ack_sync[1] := false;
    ack_sync[2] := false;
    fabric_flush_sync[1] := true;
    fabric_flush_sync[2] := true;
    fabric_flush_entered := false;
    core_flush_first[1] := false;
    core_flush_first[2] := false;
  end;
  if !fabric_flush_input() then
    fabric_flush[1] := false;
    fabric_flush[2] := false;
  end;
  if !core_flush_input() then
    core_flush[1] := false;
    core_flush[2] := false;
  end;
  if !fabric_rst_n then
    settling   := true;
    flush_seen := false;
    pending    := false;
    command    := false;
  end;
  if !fabric_core_status[3] then
    sweep_sync[1] := false;
    sweep_sync[2] := false;
    running       := false;
  end;
  if !fabric_flush[3] then
    if FAULT != 4 then
      write_pointer := 0;
    end;
    fabric_clean  := true;
  end;
  if !core_flush[3] then
    write_copy[1] := 0;
    write_copy[2] := 0;
    read_pointer  := 0;
    sweep_start   := false;
    core_clean    := true;
  end;
  if !core_reset[3] then
    if active then
      stopped := true;
    end;
    active := false;
  end;
end;

-- ---------------------------------------------------------------------
-- Resets
-- ---------------------------------------------------------------------

procedure reset_begins();
begin
  core_clean   := !core_flush[3];
  fabric_clean := !fabric_flush[3];
  owed         := false;
  settle();
end;

rule "fabric reset asserted"
  fabric_rst_n & fabric_left > 0
==>
begin
  fabric_left  := fabric_left - 1;
  fabric_rst_n := false;
  reset_begins();
end;

rule "fabric reset released"
  !fabric_rst_n
==>
begin
  fabric_rst_n := true;
  settle();
end;

rule "core reset asserted"
  core_rst_n & core_left > 0
==>
begin
  core_left  := core_left - 1;
  core_rst_n := false;
  reset_begins();
end;

rule "core reset released"
  !core_rst_n
==>
begin
  core_rst_n := true;
  settle();
end;

-- ---------------------------------------------------------------------
-- Fabric clock edge
-- ---------------------------------------------------------------------

-- write: an AHB write of SWEEP_START is in its data phase at this edge
ruleset write: boolean do
rule "fabric edge"
  (!write | (commands_left > 0 & fabric_rst_n)) & (!CORE_FASTER | core_ticked)
==>
var
  reset_old   : array [1..3] of boolean;
  status_old  : array [1..3] of boolean;
  view_old    : array [1..3] of boolean;
  flush_old   : array [1..3] of boolean;
  ack_old     : array [1..2] of boolean;
  busy_old    : array [1..2] of boolean;
  running_old : boolean;
  accept      : boolean;
  taken       : boolean;
begin
  reset_old   := fabric_core_reset;
  status_old  := fabric_core_status;
  view_old    := fabric_core_flush;
  flush_old   := fabric_flush;
  ack_old     := ack_sync;
  busy_old    := sweep_sync;
  running_old := running;

  -- synchronizers
  fabric_core_reset[1] := true;
  fabric_core_reset[2] := reset_old[1];
  fabric_core_reset[3] := reset_old[2];
  fabric_core_status[1] := true;
  fabric_core_status[2] := status_old[1];
  fabric_core_status[3] := status_old[2];
  fabric_core_flush[1] := true;
  fabric_core_flush[2] := view_old[1];
  fabric_core_flush[3] := view_old[2];
  fabric_flush[1] := true;
  fabric_flush[2] := flush_old[1];
  fabric_flush[3] := flush_old[2];
  ack_sync[1] := fabric_flush_entered;
  ack_sync[2] := ack_old[1];
  if ack_old[2] then
    core_reset_done := true;
  end;
  sweep_sync[1] := active;
  sweep_sync[2] := busy_old[1];
  running       := busy_old[2];
  core_ticked   := false;

  -- register file and the write side of the crossing
  if fabric_rst_n then
    if running_old & !busy_old[2] then
      assert !stopped "sweep stopped by a core reset recorded as ended";
    end;
    if !view_old[3] then
      flush_seen := true;
    end;
    if (flush_seen | FAULT = 3) & view_old[3] then
      settling := false;
    end;
    accept := write & !sweep_busy() & !core_reset_status();
    taken  := command & flush_old[3];
    if write & !accept then
      commands_left := commands_left - 1;
    end;
    if core_reset_status() then
      pending := false;
      command := false;
    elsif accept then
      commands_left := commands_left - 1;
      pending := true;
      command := true;
      owed    := true;
    else
      if running_old then
        pending := false;
      end;
      if taken then
        command := false;
      end;
    end;
    if taken then
      written[write_pointer] := true;
      write_pointer := (write_pointer + 1) % 4;
    end;
  end;

  if !flush_old[3] & fabric_flush[3] then
    assert core_clean & !core_flush[3]
      "fabric side leaves its flush before the core side has been in flush";
  end;
  settle();
end;
end;

-- ---------------------------------------------------------------------
-- Core clock edge
-- ---------------------------------------------------------------------

-- finish: the running sweep ends at this edge. A sweep lasts far longer
-- than the synchronizers, so it ends only once the fabric has seen it.
ruleset finish: boolean do
rule "core edge"
  !finish | (active & running)
==>
var
  reset_old  : array [1..3] of boolean;
  first_old  : array [1..3] of boolean;
  flush_old  : array [1..3] of boolean;
  sync_old   : array [1..2] of boolean;
  copy_old   : array [1..2] of pointer_t;
  start_old  : boolean;
begin
  reset_old := core_reset;
  first_old := core_flush_first;
  flush_old := core_flush;
  sync_old  := fabric_flush_sync;
  copy_old  := write_copy;
  start_old := sweep_start;
  core_ticked := true;

  -- synchronizers
  core_reset[1] := true;
  core_reset[2] := reset_old[1];
  core_reset[3] := reset_old[2];
  core_flush_first[1] := true;
  core_flush_first[2] := first_old[1];
  core_flush_first[3] := first_old[2];
  core_flush[1] := true;
  core_flush[2] := flush_old[1];
  core_flush[3] := flush_old[2];
  fabric_flush_sync[1] := fabric_flush[3];
  fabric_flush_sync[2] := sync_old[1];
  if !sync_old[2] then
    fabric_flush_entered := true;
  end;

  -- read side of the crossing, one entry per edge
  write_copy[1] := write_pointer;
  write_copy[2] := copy_old[1];
  sweep_start   := false;
  if flush_old[3] & read_pointer != copy_old[2] then
    assert written[read_pointer] "core takes a crossing entry that holds no new command";
    written[read_pointer] := false;
    read_pointer := (read_pointer + 1) % 4;
    sweep_start  := true;
  end;

  -- sweep control
  if reset_old[3] then
    if finish then
      active := false;
    elsif start_old then
      assert !active "sweep start lost: the core side is already running a sweep";
      active  := true;
      owed    := false;
      stopped := false;
    end;
  end;

  if !flush_old[3] & core_flush[3] then
    assert fabric_clean & fabric_flush[3]
      "core side leaves its flush before the fabric side has left its own";
  end;
  settle();
end;
end;

-- ---------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------

-- Both resets released, every synchronizer at its released value
startstate
begin
  core_rst_n    := true;
  fabric_rst_n  := true;
  fabric_left   := FABRIC_RESETS;
  core_left     := CORE_RESETS;
  for i: 1..3 do
    fabric_core_reset[i]  := true;
    fabric_core_status[i] := true;
    fabric_core_flush[i]  := true;
    fabric_flush[i]       := true;
    core_reset[i]         := true;
    core_flush_first[i]   := true;
    core_flush[i]         := true;
  end;
  for i: 1..2 do
    ack_sync[i]          := true;
    fabric_flush_sync[i] := true;
    sweep_sync[i]        := false;
    write_copy[i]        := 0;
  end;
  core_reset_done      := true;
  fabric_flush_entered := true;
  settling      := false;
  flush_seen    := true;
  pending       := false;
  command       := false;
  running       := false;
  commands_left := COMMANDS;
  write_pointer := 0;
  read_pointer  := 0;
  for p: pointer_t do
    written[p] := false;
  end;
  sweep_start   := false;
  active        := false;
  core_ticked   := false;
  core_clean    := true;
  fabric_clean  := true;
  owed          := false;
  stopped       := false;
end;

-- ---------------------------------------------------------------------
-- Checks
-- ---------------------------------------------------------------------

-- From every state the resets can end, both sides leave their flush,
-- CORE_RESET clears, every accepted start has run or been cut by a
-- reset, and a new start would be accepted.
liveness "both sides out of flush and a start accepted"
  core_rst_n & fabric_rst_n & fabric_flush[3] & core_flush[3] &
  !core_reset_status() & !sweep_busy() & !active & !owed;

cover "core side enters its flush after the fabric reset has ended"
  fabric_rst_n & !fabric_flush[3] & core_flush[3] & !core_clean;

