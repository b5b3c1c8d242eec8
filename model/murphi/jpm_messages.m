-- ---------------------------------------------------------------------
-- jpm_messages.m    write-back ordering protocol across both clocks
-- ---------------------------------------------------------------------

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  PARTICLES    : 2;     -- particles, all in one bank
  SB_DEPTH     : 2;     -- scoreboard entries and credits
  SLOTS        : 1;     -- record slots per buffer
  BEATS        : 2;     -- beats per record
  FIFO_DEPTH   : 3;     -- crossing entries
  RESETS       : 0;     -- reset assertions in one run, either domain

  -- Seeded faults for the model's own check, 0 in normal runs.
  --   1  handover also allowed in the middle of a record
  --   2  first beat admitted on a credit alone
  --   3  framing flag cleared by a core reset
  --   4  sweep start sent outside the ordered crossing
  --   5  pending bits kept through a core reset
  --   6  BIST start accepted without WB_EMPTY
  --   7  core side leaves its flush without the fabric's echo
  --   8  flush clears a scoreboard entry whose bank write is in flight
  FAULT        : 0;

type
  particle_t   : scalarset(PARTICLES);
  buffer_t     : 0..1;
  slot_t       : 0..SLOTS-1;
  location_t   : 0..2*SLOTS-1;

  kind_t       : enum { M_ALLOC, M_CLOSE, M_SWEEP, M_BIST };
  message_t    : record
                   kind     : kind_t;
                   particle : particle_t;
                   closed   : boolean;
                   void     : boolean;
                 end;

  ingest_t     : enum { IN_IDLE, IN_STORE, IN_TAIL };

  -- a record in a buffer slot, with its observer fields
  record_t     : record
                   live     : boolean;
                   particle : particle_t;
                   beats    : 0..BEATS;
                   closed   : boolean;
                   void     : boolean;
                   spliced  : boolean;
                   early    : boolean;
                 end;

  entry_t      : record
                   particle : particle_t;
                   closed   : boolean;
                   void     : boolean;
                   issued   : boolean;
                   done     : boolean;
                 end;

  drain_t      : enum { D_BUFFER, D_RECORD, D_WORDS };
  write_t      : enum { W_NONE, W_ISSUED, W_DONE };

  status_t     : record
                   sweep_busy : boolean;
                   bist_busy  : boolean;
                   sweep_end  : boolean;
                   bist_end   : boolean;
                 end;

var
  -- resets and their captures
  fabric_rst   : boolean;
  core_rst     : boolean;
  core_capt_f  : boolean;     -- core reset captured on the fabric side
  core_seen_f  : boolean;     -- and applied there
  fab_capt_c   : boolean;     -- fabric reset captured on the core side
  fab_seen_c   : boolean;     -- and applied there
  core_capt_c  : boolean;     -- core reset captured on the core side
  core_in_rst  : boolean;     -- core logic held by its own reset
  resets_left  : 0..RESETS;

  -- flush handshake
  f_flush      : boolean;
  f_acked      : boolean;
  f_echo       : boolean;     -- fabric echo of the core's episode toggle
  f_echo_c     : boolean;
  c_flush      : boolean;
  c_request    : boolean;     -- core episode toggle, flips at flush entry
  c_request_f  : boolean;
  c_done       : boolean;     -- core echo when it leaves its flush
  c_done_f     : boolean;
  fabric_clean : boolean;     -- observer: fabric reset its side this episode

  -- host stream
  host_in      : boolean;
  host_particle: particle_t;

  -- ingest
  ingest       : ingest_t;
  beat         : 0..BEATS;
  record_buf   : buffer_t;        -- where the open record is stored
  record_slot  : slot_t;
  fill         : buffer_t;
  give         : array [buffer_t] of boolean;
  count        : array [buffer_t] of 0..SLOTS;
  back_f       : array [buffer_t] of boolean;
  credits      : 0..SB_DEPTH;      -- in use as the fabric sees it
  buffers      : array [buffer_t] of array [slot_t] of record_t;

  -- crossing, oldest first; pointers kept as differences
  fifo         : array [0..FIFO_DEPTH-1] of message_t;
  queued       : 0..FIFO_DEPTH;    -- written and not yet read
  visible      : 0..FIFO_DEPTH;    -- of those, seen by the core
  reads_unseen : 0..FIFO_DEPTH;    -- reads the fabric has not seen

  -- commands and status on the fabric side
  command_held : boolean;     -- accepted command waiting for crossing room
  command_kind : kind_t;
  sweep_pending: boolean;
  bist_pending : boolean;
  sweep_expect : boolean;
  bist_expect  : boolean;
  copy         : status_t;
  copy_valid   : boolean;

  -- scoreboard, drain and bank on the core side
  table        : array [0..SB_DEPTH-1] of entry_t;
  table_count  : 0..SB_DEPTH;
  releases     : 0..SB_DEPTH;      -- releases the fabric has not seen
  give_c       : array [buffer_t] of boolean;
  back         : array [buffer_t] of boolean;
  drain        : drain_t;
  drain_buf    : buffer_t;
  drain_slot   : 0..SLOTS;
  drain_count  : 0..SLOTS;
  write        : write_t;
  write_rec    : record_t;
  sweep_busy   : boolean;
  bist_busy    : boolean;
  status       : status_t;
  was_read     : array [particle_t] of boolean;

  -- observers
  before_sweep : array [buffer_t] of array [slot_t] of boolean;
  sweep_sent   : boolean;   -- a SWEEP is between the fabric and the core
  arrival      : array [0..2*SLOTS-1] of location_t;
  arrived      : 0..2*SLOTS;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------

function fab_owns(b: buffer_t): boolean;
begin
  return give[b] = back_f[b];
end;

function core_owns(b: buffer_t): boolean;
begin
  return give_c[b] != back[b];
end;

function fifo_used(): 0..2*FIFO_DEPTH;
begin
  return queued + reads_unseen;
end;

function credits_used(): 0..SB_DEPTH;
begin
  return credits;
end;

function sweep_status(): boolean;
begin
  return sweep_pending | copy.sweep_busy;
end;

function bist_status(): boolean;
begin
  return bist_pending | copy.bist_busy;
end;

function core_reset_status(): boolean;
begin
  return f_flush | !copy_valid;
end;

function wb_empty(): boolean;
begin
  return ingest = IN_IDLE & fab_owns(0) & fab_owns(1) &
         count[0] = 0 & count[1] = 0 & credits_used() = 0;
end;

function tready(): boolean;
begin
  if fabric_rst | core_reset_status() | bist_status() then
    return false;
  end;
  if command_held | FIFO_DEPTH - fifo_used() < 1 then
    return false;
  end;
  if ingest != IN_IDLE then
    return true;
  end;
  if FAULT = 2 then
    return credits_used() < SB_DEPTH;
  end;
  return credits_used() < SB_DEPTH & fab_owns(fill) & count[fill] < SLOTS;
end;

procedure push(m: message_t);
begin
  assert FIFO_DEPTH - fifo_used() >= 1 "crossing overflow";
  fifo[queued] := m;
  queued := queued + 1;
end;

procedure clear_record(var r: record_t);
begin
  r.live := false;
  undefine r.particle;
  undefine r.beats;
  undefine r.closed;
  undefine r.void;
  undefine r.spliced;
  undefine r.early;
end;

procedure clear_status(var s: status_t);
begin
  s.sweep_busy := false;
  s.bist_busy  := false;
  s.sweep_end  := false;
  s.bist_end   := false;
end;

-- Records that can no longer be written: those the fabric still owns
-- when it applies a flush, and all of them once the core side flushes.
procedure lose_records(all: boolean);
var
  kept : 0..2*SLOTS;
begin
  for b: buffer_t do
    if all | fab_owns(b) then
      for s: slot_t do
        clear_record(buffers[b][s]);
        before_sweep[b][s] := false;
      end;
    end;
  end;
  kept := 0;
  for i: 0..2*SLOTS-1 do
    if i < arrived then
      if buffers[arrival[i] / SLOTS][arrival[i] % SLOTS].live then
        arrival[kept] := arrival[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: 0..2*SLOTS-1 do
    if i >= kept then
      undefine arrival[i];
    end;
  end;
  arrived := kept;
end;

-- Fabric side stops: state private to the fabric returns to reset.
-- Pointers, toggles and counts that the core can see stay as they are
-- until the core side is known to be flushing.
procedure flush_fabric(keep_frame: boolean);
begin
  lose_records(false);
  if keep_frame & ingest != IN_IDLE & FAULT != 3 then
    ingest := IN_TAIL;
  else
    ingest := IN_IDLE;
  end;
  undefine beat;
  undefine record_buf;
  undefine record_slot;
  if command_held & command_kind = M_SWEEP then
    sweep_sent := false;
  end;
  command_held := false;
  undefine command_kind;
  if !(keep_frame & FAULT = 5) then
    sweep_pending := false;
    bist_pending  := false;
    undefine sweep_expect;
    undefine bist_expect;
  end;
  clear_status(copy);
  copy_valid := false;
  f_flush    := true;
  f_acked    := false;
end;

-- Fabric side state that the core can see, reset while the core is held.
procedure reset_fabric_crossing();
begin
  lose_records(true);
  fill := 0;
  for b: buffer_t do
    give[b]   := false;
    count[b]  := 0;
    back_f[b] := false;
  end;
  credits      := 0;
  releases     := 0;
  queued       := 0;
  visible      := 0;
  reads_unseen := 0;
end;

-- Core side stops. The entry of a bank write already issued stays
-- until its wb_done, so a sweep read cannot pass that write.
procedure flush_core();
var
  kept : entry_t;
  keep : boolean;
begin
  lose_records(true);
  keep := false;
  for i: 0..SB_DEPTH-1 do
    if FAULT != 8 & i < table_count & table[i].issued & !table[i].done then
      keep := true;
      kept := table[i];
    end;
  end;
  undefine table;
  table_count := 0;
  if keep then
    table[0]    := kept;
    table_count := 1;
  end;
  visible := 0;
  for b: buffer_t do
    give_c[b] := false;
  end;
  drain     := D_BUFFER;
  drain_buf := 0;
  undefine drain_slot;
  undefine drain_count;
  sweep_sent := false;
  if !c_flush then
    c_request    := !c_request;
    fabric_clean := false;
  end;
  c_flush := true;
end;

function live_entry(p: particle_t): boolean;
begin
  for i: 0..SB_DEPTH-1 do
    if i < table_count & table[i].particle = p then
      return true;
    end;
  end;
  return false;
end;

-- Index of the oldest entry the drain has not taken, or SB_DEPTH.
function next_undrained(): 0..SB_DEPTH;
begin
  for i: 0..SB_DEPTH-1 do
    if i < table_count & !table[i].issued & !table[i].done then
      return i;
    end;
  end;
  return SB_DEPTH;
end;

procedure check_order(b: buffer_t; s: slot_t);
begin
  assert buffers[b][s].live "record drained after it was lost";
  assert arrived > 0 & arrival[0] = b * SLOTS + s "record lost or out of order";
  arrived := arrived - 1;
  for i: 0..2*SLOTS-1 do
    if i < arrived then
      arrival[i] := arrival[i+1];
    else
      undefine arrival[i];
    end;
  end;
end;

-- ---------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------

startstate "reset"
begin
  fabric_rst  := false;
  core_rst    := false;
  core_capt_c := false;
  resets_left := RESETS;
  core_capt_f := false;
  core_seen_f := false;
  fab_capt_c  := false;
  fab_seen_c  := false;
  core_in_rst := false;
  host_in     := false;
  undefine host_particle;
  for b: buffer_t do
    give[b]   := false;
    give_c[b] := false;
    back[b]   := false;
    back_f[b] := false;
    for s: slot_t do
      clear_record(buffers[b][s]);
      before_sweep[b][s] := false;
    end;
  end;
  ingest      := IN_IDLE;
  undefine arrival;
  arrived     := 0;
  table_count := 0;
  undefine table;
  undefine fifo;
  command_held := false;
  sweep_sent  := false;
  c_flush     := true;
  flush_fabric(false);
  reset_fabric_crossing();
  flush_core();
  f_flush     := false;
  f_acked     := false;
  f_echo      := false;
  f_echo_c    := false;
  c_flush     := false;
  c_request   := false;
  c_request_f := false;
  c_done      := false;
  c_done_f    := false;
  fabric_clean := true;
  for b: buffer_t do
    back[b] := false;
  end;
  copy_valid  := true;
  write       := W_NONE;
  clear_record(write_rec);
  sweep_busy  := false;
  bist_busy   := false;
  clear_status(status);
  for p: particle_t do
    was_read[p] := false;
  end;
  undefine arrival;
  arrived      := 0;
end;

-- ---------------------------------------------------------------------
-- Host stream and ingest (fabric)
-- ---------------------------------------------------------------------

procedure accept_beat(last: boolean; p: particle_t);
var
  b : buffer_t;
  s : slot_t;
  m : message_t;
begin

  switch ingest
  case IN_IDLE:
    assert !host_in "record started in the middle of a packet";
    b := fill;
    assert fab_owns(b) & count[b] < SLOTS "first beat without a free record slot";
    s := count[b];
    assert c_flush | !core_owns(b) "ingest writes a buffer the core owns";
    assert !bist_busy "beat accepted while BIST runs";
    buffers[b][s].live     := true;
    buffers[b][s].particle := p;
    buffers[b][s].beats    := 1;
    buffers[b][s].closed   := last;
    buffers[b][s].void     := last;
    buffers[b][s].spliced  := false;
    buffers[b][s].early    := false;
    before_sweep[b][s]     := false;
    count[b] := count[b] + 1;
    credits  := credits + 1;
    arrival[arrived] := b * SLOTS + s;
    arrived  := arrived + 1;
    m.kind     := M_ALLOC;
    m.particle := p;
    m.closed   := last;
    m.void     := last;
    push(m);
    if last then
      ingest := IN_IDLE;
      undefine beat;
    else
      ingest      := IN_STORE;
      beat        := 1;
      record_buf  := b;
      record_slot := s;
    end;

  case IN_STORE:
    b := record_buf;
    s := record_slot;
    assert fab_owns(b) & (c_flush | !core_owns(b)) "ingest writes a buffer it does not own";
    beat := beat + 1;
    buffers[b][s].beats := beat;
    if !host_in then
      buffers[b][s].spliced := true;
    end;
    undefine m.particle;
    m.kind := M_CLOSE;
    if last | beat = BEATS then
      m.closed := true;
      m.void   := !(last & beat = BEATS);
      if buffers[b][s].live then
        buffers[b][s].closed := true;
        buffers[b][s].void   := m.void;
      end;
      push(m);
      if last then
        ingest := IN_IDLE;
      else
        ingest := IN_TAIL;
      end;
      undefine beat;
      undefine record_buf;
      undefine record_slot;
    end;

  case IN_TAIL:
    if last then
      ingest := IN_IDLE;
    end;
  end;

  if last then
    host_in := false;
    undefine host_particle;
  else
    host_in := true;
    host_particle := p;
  end;
end;

ruleset last: boolean; p: particle_t do
rule "first beat of a packet"
  tready() & !host_in
==>
begin
  accept_beat(last, p);
end;
end;

ruleset last: boolean do
rule "next beat of a packet"
  tready() & host_in
==>
begin
  accept_beat(last, host_particle);
end;
end;

rule "handover"
  !fabric_rst & !f_flush & fab_owns(fill) & count[fill] >= 1 &
  (ingest = IN_IDLE | FAULT = 1) &
  (count[fill] = SLOTS | (fab_owns(1 - fill) & count[1 - fill] = 0))
==>
begin
  give[fill] := !give[fill];
  fill := 1 - fill;
end;

-- ---------------------------------------------------------------------
-- Commands (fabric)
-- ---------------------------------------------------------------------

rule "sweep start accepted"
  !fabric_rst & !sweep_status() & !bist_status() & !core_reset_status()
==>
begin
  for b: buffer_t do
    for s: slot_t do
      before_sweep[b][s] := buffers[b][s].live;
    end;
  end;
  if FAULT = 4 then
    -- the start overtakes the crossing
    assert !sweep_busy & !bist_busy "sweep start while the core is busy";
    sweep_busy := true;
    status.sweep_busy := true;
    for p: particle_t do
      was_read[p] := false;
    end;
  else
    assert !command_held "second command while one waits";
    command_held := true;
    command_kind := M_SWEEP;
    sweep_sent   := true;
  end;
  sweep_pending := true;
  sweep_expect  := copy.sweep_end;
end;

rule "BIST start accepted"
  !fabric_rst & !sweep_status() & !bist_status() & !core_reset_status() &
  (wb_empty() | FAULT = 6)
==>
begin
  assert !command_held "second command while one waits";
  command_held := true;
  command_kind := M_BIST;
  bist_pending := true;
  bist_expect  := copy.bist_end;
end;

rule "command enters the crossing"
  !fabric_rst & command_held & FIFO_DEPTH - fifo_used() >= 1
==>
var
  m : message_t;
begin
  m.kind := command_kind;
  undefine m.particle;
  undefine m.closed;
  undefine m.void;
  push(m);
  command_held := false;
  undefine command_kind;
end;

-- ---------------------------------------------------------------------
-- Synchronized signals into the fabric side
-- ---------------------------------------------------------------------

ruleset b: buffer_t do
rule "back toggle reaches the fabric"
  !fabric_rst & !f_flush & back_f[b] != back[b]
==>
begin
  back_f[b] := back[b];
  if fab_owns(b) then
    count[b] := 0;
  end;
end;
end;

rule "read pointer reaches the fabric"
  !fabric_rst & !f_flush & reads_unseen > 0
==>
begin
  reads_unseen := 0;
end;

rule "release count reaches the fabric"
  !fabric_rst & !f_flush & releases > 0
==>
begin
  credits  := credits - releases;
  releases := 0;
end;

rule "status word reaches the fabric"
  !fabric_rst & !f_flush & !c_flush & (!copy_valid | copy != status)
==>
begin
  copy       := status;
  copy_valid := true;
  if sweep_pending & copy.sweep_end != sweep_expect then
    sweep_pending := false;
    undefine sweep_expect;
  end;
  if bist_pending & copy.bist_end != bist_expect then
    bist_pending := false;
    undefine bist_expect;
  end;
end;

rule "core episode toggle reaches the fabric"
  c_request_f != c_request
==>
begin
  c_request_f := c_request;
end;

rule "core done toggle reaches the fabric"
  c_done_f != c_done
==>
begin
  c_done_f := c_done;
end;

-- ---------------------------------------------------------------------
-- Synchronized signals into the core side
-- ---------------------------------------------------------------------

ruleset b: buffer_t do
rule "give toggle reaches the core"
  !core_in_rst & !c_flush & give_c[b] != give[b]
==>
begin
  give_c[b] := give[b];
end;
end;

rule "write pointer reaches the core"
  !core_in_rst & !c_flush & visible < queued
==>
begin
  visible := queued;
end;

rule "fabric echo reaches the core"
  f_echo_c != f_echo
==>
begin
  f_echo_c := f_echo;
end;

-- ---------------------------------------------------------------------
-- Resets and the flush handshake
-- ---------------------------------------------------------------------

rule "fabric reset asserted"
  !fabric_rst & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  fabric_rst := true;
  fab_capt_c := true;
  host_in    := false;
  undefine host_particle;
  flush_fabric(false);
end;

rule "fabric reset released"
  fabric_rst
==>
begin
  fabric_rst := false;
end;

rule "core reset asserted"
  !core_rst & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_rst    := true;
  core_capt_f := true;
  core_capt_c := true;
end;

rule "core reset released"
  core_rst
==>
begin
  core_rst := false;
end;

rule "core applies its reset"
  core_capt_c & !core_in_rst
==>
begin
  core_in_rst := true;
  sweep_busy  := false;
  bist_busy   := false;
  clear_status(status);
  sweep_sent  := false;
  flush_core();
end;

rule "core reset ends on the core"
  !core_rst & core_in_rst
==>
begin
  core_in_rst := false;
  core_capt_c := false;
end;

rule "core applies the fabric reset"
  fab_capt_c & !fab_seen_c
==>
begin
  fab_seen_c := true;
  flush_core();
end;

rule "fabric reset release seen on the core"
  fab_seen_c & !fabric_rst
==>
begin
  fab_seen_c := false;
  fab_capt_c := false;
end;

rule "fabric applies the core reset"
  !fabric_rst & core_capt_f & !core_seen_f
==>
begin
  core_seen_f := true;
  flush_fabric(true);
end;

rule "core reset release seen on the fabric"
  !fabric_rst & core_seen_f & !core_rst
==>
begin
  core_seen_f := false;
  core_capt_f := false;
end;

-- The fabric answers a new episode only once it has seen the core leave
-- the previous one, so neither toggle is ever two changes behind.
rule "fabric acknowledges the flush"
  !fabric_rst & f_flush & !core_capt_f & c_request_f != f_echo &
  c_done_f = f_echo
==>
begin
  reset_fabric_crossing();
  undefine fifo;
  sweep_sent   := false;
  f_echo       := c_request_f;
  f_acked      := true;
  fabric_clean := true;
end;

rule "core leaves its flush"
  c_flush & !core_capt_c & !fab_capt_c & write = W_NONE &
  (f_echo_c = c_request | FAULT = 7)
==>
begin
  assert fabric_clean "core leaves its flush before the fabric side reset";
  for b: buffer_t do
    back[b] := false;
  end;
  c_done  := c_request;
  c_flush := false;
end;

rule "fabric leaves its flush"
  !fabric_rst & f_flush & f_acked & c_done_f = f_echo & !core_capt_f
==>
begin
  assert reads_unseen = 0 & releases = 0 & queued = 0 & !back[0] & !back[1]
         "fabric leaves its flush while the core side has moved";
  f_flush := false;
  f_acked := false;
end;

-- ---------------------------------------------------------------------
-- Crossing read side and scoreboard (core)
-- ---------------------------------------------------------------------

rule "core takes a message"
  !core_in_rst & !c_flush & visible > 0
==>
var
  m : message_t;
begin
  m := fifo[0];
  for i: 0..FIFO_DEPTH-1 do
    if i < queued - 1 then
      fifo[i] := fifo[i+1];
    else
      undefine fifo[i];
    end;
  end;
  queued       := queued - 1;
  visible      := visible - 1;
  reads_unseen := reads_unseen + 1;
  switch m.kind
  case M_ALLOC:
    assert table_count < SB_DEPTH "allocation with the scoreboard full";
    assert table_count = 0 | table[table_count-1].closed
           "allocation while the last record is open";
    table[table_count].particle := m.particle;
    table[table_count].closed   := m.closed;
    table[table_count].void     := m.void;
    table[table_count].issued   := false;
    table[table_count].done     := false;
    table_count := table_count + 1;
  case M_CLOSE:
    assert table_count > 0 & !table[table_count-1].closed
           "close without an open record";
    table[table_count-1].closed := true;
    table[table_count-1].void   := m.void;
  case M_SWEEP:
    assert !sweep_busy & !bist_busy "sweep start while the core is busy";
    sweep_busy := true;
    sweep_sent := false;
    status.sweep_busy := true;
    for p: particle_t do
      was_read[p] := false;
    end;
  case M_BIST:
    assert !sweep_busy & !bist_busy "BIST start while the core is busy";
    assert table_count = 0 & write = W_NONE & !core_owns(0) & !core_owns(1)
           "BIST start with the write-back path in use";
    bist_busy := true;
    status.bist_busy := true;
  end;
end;

rule "scoreboard releases its oldest entry"
  !core_in_rst & !c_flush & table_count > 0 & table[0].done
==>
begin
  for i: 0..SB_DEPTH-1 do
    if i < table_count - 1 then
      table[i] := table[i+1];
    else
      undefine table[i];
    end;
  end;
  table_count := table_count - 1;
  releases := releases + 1;
end;

-- ---------------------------------------------------------------------
-- Drain (core)
-- ---------------------------------------------------------------------

rule "drain takes a buffer"
  !core_in_rst & !c_flush & drain = D_BUFFER & core_owns(drain_buf)
==>
begin
  assert !fab_owns(drain_buf) "drain reads a buffer the fabric owns";
  assert count[drain_buf] > 0 "empty buffer handed over";
  drain       := D_RECORD;
  drain_slot  := 0;
  drain_count := count[drain_buf];
end;

rule "drain starts a record"
  !core_in_rst & !c_flush & drain = D_RECORD &
  next_undrained() < SB_DEPTH & table[next_undrained()].closed
==>
var
  i : 0..SB_DEPTH-1;
  r : record_t;
begin
  i := next_undrained();
  r := buffers[drain_buf][drain_slot];
  assert !fab_owns(drain_buf) "drain reads a buffer the fabric owns";
  assert r.live "drain takes a lost record";
  assert r.particle = table[i].particle & r.void = table[i].void
         "buffer record and scoreboard entry do not pair";
  if table[i].void then
    check_order(drain_buf, drain_slot);
    table[i].done := true;
    clear_record(buffers[drain_buf][drain_slot]);
    before_sweep[drain_buf][drain_slot] := false;
    drain_slot := drain_slot + 1;
  else
    drain := D_WORDS;
  end;
  if drain_slot = drain_count then
    back[drain_buf] := !back[drain_buf];
    drain_buf := 1 - drain_buf;
    drain     := D_BUFFER;
    undefine drain_slot;
    undefine drain_count;
  end;
end;

rule "drain reads the words and issues the bank write"
  !core_in_rst & !c_flush & drain = D_WORDS & write = W_NONE
==>
var
  i : 0..SB_DEPTH-1;
  r : record_t;
begin
  i := next_undrained();
  r := buffers[drain_buf][drain_slot];
  assert !fab_owns(drain_buf) "drain reads a buffer the fabric owns";
  assert r.live & r.closed & !r.void & !r.spliced & r.beats = BEATS
         "spliced or short record written";
  check_order(drain_buf, drain_slot);
  table[i].issued := true;
  write     := W_ISSUED;
  write_rec := r;
  write_rec.early := before_sweep[drain_buf][drain_slot];
  clear_record(buffers[drain_buf][drain_slot]);
  before_sweep[drain_buf][drain_slot] := false;
  drain_slot := drain_slot + 1;
  drain := D_RECORD;
  if drain_slot = drain_count then
    back[drain_buf] := !back[drain_buf];
    drain_buf := 1 - drain_buf;
    drain     := D_BUFFER;
    undefine drain_slot;
    undefine drain_count;
  end;
end;

-- A bank write once issued completes, through either reset.
rule "bank writes the record"
  write = W_ISSUED
==>
begin
  write := W_DONE;
  clear_record(write_rec);
end;

rule "wb_done reaches the scoreboard"
  write = W_DONE & !core_in_rst
==>
begin
  if !c_flush then
    assert exists i: 0..SB_DEPTH-1 do
             i < table_count & table[i].issued & !table[i].done end
           "wb_done without a write in the table";
    for i: 0..SB_DEPTH-1 do
      if i < table_count & table[i].issued then
        table[i].done := true;
      end;
    end;
  elsif table_count > 0 & table[0].issued then
    -- entry kept through the flush, dropped without a release
    for i: 0..SB_DEPTH-1 do
      if i < table_count - 1 then
        table[i] := table[i+1];
      else
        undefine table[i];
      end;
    end;
    table_count := table_count - 1;
  end;
  write := W_NONE;
end;

-- ---------------------------------------------------------------------
-- Sweep and BIST (core)
-- ---------------------------------------------------------------------

ruleset p: particle_t do
rule "bank reads a particle"
  !core_in_rst & sweep_busy & !was_read[p] & !live_entry(p)
==>
begin
  for b: buffer_t do
    for s: slot_t do
      if buffers[b][s].live & before_sweep[b][s] &
         buffers[b][s].particle = p & !(buffers[b][s].closed & buffers[b][s].void) then
        error "stale read: a record accepted before the sweep is not written";
      end;
    end;
  end;
  assert !(write = W_ISSUED & write_rec.early & write_rec.particle = p)
         "stale read: the record's bank write is still in flight";
  was_read[p] := true;
end;
end;

rule "sweep ends"
  !core_in_rst & sweep_busy & forall p: particle_t do was_read[p] end
==>
begin
  sweep_busy        := false;
  status.sweep_busy := false;
  status.sweep_end  := !status.sweep_end;
end;

rule "BIST ends"
  !core_in_rst & bist_busy
==>
begin
  bist_busy        := false;
  status.bist_busy := false;
  status.bist_end  := !status.bist_end;
end;

-- ---------------------------------------------------------------------
-- Invariants
-- ---------------------------------------------------------------------

invariant "buffer owned by one side at most"
  forall b: buffer_t do
    !(core_owns(b) & fab_owns(b) & !f_flush & !c_flush)
  end;

invariant "sweep shows busy on the fabric side while it runs"
  (sweep_busy | sweep_sent) -> (sweep_status() | core_reset_status());

invariant "sweep pending only for a sweep on its way, running or ending"
  sweep_pending ->
    (sweep_sent | sweep_busy | status.sweep_end != sweep_expect | core_capt_f);

invariant "credits cover the scoreboard"
  (!f_flush & !c_flush) -> table_count + releases <= credits;

-- ---------------------------------------------------------------------
-- Progress
-- ---------------------------------------------------------------------

liveness "path drains and a new command can be accepted"
  !fabric_rst & !core_rst & !f_flush & !c_flush & copy_valid &
  !sweep_status() & !bist_status() & wb_empty() & table_count = 0;

cover "two records in flight"
  table_count = SB_DEPTH;

cover "both buffers with the core"
  core_owns(0) & core_owns(1);

cover "sweep read held by a record in flight"
  sweep_busy & exists p: particle_t do !was_read[p] & live_entry(p) end;

cover "void record drained"
  drain = D_RECORD & next_undrained() < SB_DEPTH &
  table[next_undrained()].closed & table[next_undrained()].void;

cover "tail dropped after a core reset"
  ingest = IN_TAIL & !f_flush & host_in;

cover "crossing full"
  fifo_used() = FIFO_DEPTH;

cover "command waits for room in the crossing"
  command_held & fifo_used() = FIFO_DEPTH;
