-- Nakuru-HCS message model

const
  REQUESTS : 4;
  QUEUE_DEPTH : 3;
  PATH_DEPTH : 2;
  COMMAND_DEPTH : 2;
  CREDITS : 2;
  PROBE_CREDITS : 1;
  AXI_DEPTH : 3;
  DIRTY_VALUE : 5;

  -- Set FAULT to a nonzero value to remove one rule of the specification.
  -- The check must then fail with the counterexample listed in the document.
  FAULT : 0;

  SECTOR_A : 1;
  SECTOR_B : 2;
  SECTOR_D : 3;
  SECTOR_E : 4;
  SECTOR_U : 5;
  LOCATION_U : 6;

type
  RequestId : 0..REQUESTS;
  Pc : 0..1;
  EntryId : 0..QUEUE_DEPTH-1;
  Sector : 0..5;
  SetId : 0..2;
  BurstId : 0..2;
  SlotId : 0..1;
  Location : 0..6;
  TagId : 0..2;
  Byte : 0..DIRTY_VALUE;
  Scenario : 1..4;

  Value : record
    low : Byte;
    high : Byte;
  end;

  TagEntry : record
    valid : boolean;
    dirty : boolean;
    tag : TagId;
  end;

  Opcode : enum { READ, READ_NO_ALLOCATE, WRITE_FULL, WRITE_PARTIAL };
  Phase : enum { IN_PATH, QUEUED, ANSWERED };
  Kind : enum { K_READ, K_WRITE, K_PROBE, K_TAG_WB, K_UNCACHED };
  Outcome : enum { HIT, MISS_CLEAN, MISS_DIRTY };
  Progress : enum { NOT_SENT, SENT, COMPLETE };
  Command : enum { NO_COMMAND, RD, WR };
  AxiNeed : enum { NO_TRANSFER, EVICTION, FETCH, STORE };
  SlotState : enum { EMPTY, VALID, FILLING };
  Class : enum { CL_UNCACHED, CL_LOOKUP, CL_WAITER, CL_START_FILL, CL_HELD };

  Request : record
    op : Opcode;
    sector : Sector;
    phase : Phase;
    expect : Value;
  end;

  Entry : record
    valid : boolean;
    kind : Kind;
    request : RequestId;
    key : Location;
    burst : BurstId;
    resolved : boolean;
    outcome : Outcome;
    victim : TagId;
    rd : Progress;
    wr : Progress;
    eviction : Progress;
    transfer : Progress;
    answered : boolean;
    column : boolean;
    hazard : array [EntryId] of boolean;
    older : array [EntryId] of boolean;
    data : Value;
    tags : TagEntry;
  end;

  Slot : record
    state : SlotState;
    burst : BurstId;
    dirty : boolean;
    content : TagEntry;
  end;

  CommandItem : record
    command : Command;
    entry : EntryId;
    location : Location;
    data : Value;
    tags : TagEntry;
  end;

  ReadItem : record
    entry : EntryId;
    probe : boolean;
    burst : BurstId;
    data : Value;
    tags : TagEntry;
  end;

  Transfer : record
    valid : boolean;
    write : boolean;
    eviction : boolean;
    sector : Sector;
    data : Value;
    full : boolean;
    pc : Pc;
    entry : EntryId;
  end;

  Waiter : record
    pc : Pc;
    entry : EntryId;
  end;

var
  scenario : Scenario;
  requests : array [1..REQUESTS] of Request;
  next_request : 1..REQUESTS+1;
  ghost : array [1..5] of Value;
  pool : array [1..5] of Value;
  hbm_data : array [SetId] of Value;
  hbm_tags : array [BurstId] of TagEntry;
  slots : array [SlotId] of Slot;
  path : array [0..PATH_DEPTH-1] of RequestId;
  path_count : 0..PATH_DEPTH;
  waiters : array [0..REQUESTS-1] of Waiter;
  waiter_count : 0..REQUESTS;
  queues : array [Pc] of array [EntryId] of Entry;
  commands : array [Pc] of array [0..COMMAND_DEPTH-1] of CommandItem;
  command_count : array [Pc] of 0..COMMAND_DEPTH;
  read_fifo : array [Pc] of array [0..CREDITS-1] of ReadItem;
  read_count : array [Pc] of 0..CREDITS;
  axi : array [0..AXI_DEPTH-1] of Transfer;

-- Address map

function sector_pc(s : Sector) : Pc;
begin
  if s = SECTOR_E then return 1; endif;
  return 0;
end;

function sector_set(s : Sector) : SetId;
begin
  if s = SECTOR_D then return 1; endif;
  if s = SECTOR_E then return 2; endif;
  return 0;
end;

function sector_tag(s : Sector) : TagId;
begin
  if s = SECTOR_B then return 2; endif;
  return 1;
end;

function sector_of(set : SetId; tag : TagId) : Sector;
begin
  if set = 1 then return SECTOR_D; endif;
  if set = 2 then return SECTOR_E; endif;
  if tag = 2 then return SECTOR_B; endif;
  return SECTOR_A;
end;

function cached(s : Sector) : boolean;
begin
  return s != SECTOR_U;
end;

function burst_slot(b : BurstId) : SlotId;
begin
  if b = 2 then return 1; endif;
  return 0;
end;

function burst_pc(b : BurstId) : Pc;
begin
  if b = 2 then return 0; endif;
  return 1;
end;

function burst_location(b : BurstId) : Location;
begin
  return 3 + b;
end;

function sector_location(s : Sector) : Location;
begin
  if s = SECTOR_U then return LOCATION_U; endif;
  return sector_set(s);
end;

function allowed(c : Scenario; op : Opcode; s : Sector) : boolean;
begin
  switch c
  case 1:
    return s = SECTOR_A | s = SECTOR_B;
  case 2:
    return (s = SECTOR_A | s = SECTOR_D) & (op = READ | op = WRITE_FULL);
  case 3:
    return (s = SECTOR_A | s = SECTOR_E) & op = READ;
  else
    return s = SECTOR_U & op != READ_NO_ALLOCATE;
  endswitch;
end;

function request_limit(c : Scenario) : RequestId;
begin
  if c = 3 then return 4; endif;
  return 3;
end;

function write_value(r : RequestId; op : Opcode; old : Value) : Value;
var v : Value;
begin
  v := old;
  v.low := r;
  if op = WRITE_FULL then v.high := r; endif;
  return v;
end;

function is_read(op : Opcode) : boolean;
begin
  return op = READ | op = READ_NO_ALLOCATE;
end;

-- Entry state

function op_of(p : Pc; e : EntryId) : Opcode;
begin
  return requests[queues[p][e].request].op;
end;

function sector_of_entry(p : Pc; e : EntryId) : Sector;
begin
  return requests[queues[p][e].request].sector;
end;

function write_allocates(p : Pc; e : EntryId) : boolean;
var q : Entry;
begin
  q := queues[p][e];
  if q.outcome = HIT then return false; endif;
  if op_of(p, e) = WRITE_FULL then return q.outcome = MISS_CLEAN; endif;
  return FAULT = 3 & op_of(p, e) = WRITE_PARTIAL;
end;

function merges(p : Pc; e : EntryId) : boolean;
begin
  return queues[p][e].kind = K_WRITE & op_of(p, e) = WRITE_PARTIAL
       & (queues[p][e].outcome = HIT | write_allocates(p, e));
end;

function next_command(p : Pc; e : EntryId) : Command;
var q : Entry;
begin
  q := queues[p][e];
  switch q.kind
  case K_READ:
    if q.rd = NOT_SENT then return RD; endif;
    if q.resolved & q.outcome != HIT & op_of(p, e) = READ
       & q.transfer = COMPLETE & q.wr = NOT_SENT then return WR; endif;
    return NO_COMMAND;
  case K_WRITE:
    if !q.resolved then return NO_COMMAND; endif;
    if q.outcome != HIT & !write_allocates(p, e) then return NO_COMMAND; endif;
    if merges(p, e) then
      if q.rd = NOT_SENT then return RD; endif;
      if q.rd = COMPLETE & q.wr = NOT_SENT then return WR; endif;
      return NO_COMMAND;
    endif;
    if q.wr = NOT_SENT then return WR; endif;
    return NO_COMMAND;
  case K_PROBE:
    if q.rd = NOT_SENT then return RD; endif;
    return NO_COMMAND;
  case K_TAG_WB:
    if q.wr = NOT_SENT then return WR; endif;
    return NO_COMMAND;
  else
    return NO_COMMAND;
  endswitch;
end;

function hbm_work_left(p : Pc; e : EntryId) : boolean;
var q : Entry;
begin
  q := queues[p][e];
  if next_command(p, e) != NO_COMMAND then return true; endif;
  if q.kind = K_WRITE & !q.resolved then return true; endif;
  if q.kind = K_READ & !q.resolved then return true; endif;
  if q.kind = K_READ & q.outcome != HIT & op_of(p, e) = READ & q.wr = NOT_SENT then return true; endif;
  if merges(p, e) & q.wr = NOT_SENT then return true; endif;
  return false;
end;

function axi_need(p : Pc; e : EntryId) : AxiNeed;
var q : Entry;
begin
  q := queues[p][e];
  switch q.kind
  case K_READ:
    if !q.resolved | q.outcome = HIT | q.rd != COMPLETE then return NO_TRANSFER; endif;
    if op_of(p, e) = READ & q.outcome = MISS_DIRTY & q.eviction = NOT_SENT then return EVICTION; endif;
    if q.transfer = NOT_SENT then return FETCH; endif;
    return NO_TRANSFER;
  case K_WRITE:
    if !q.resolved | q.outcome = HIT | write_allocates(p, e) then return NO_TRANSFER; endif;
    if q.transfer = NOT_SENT then return STORE; endif;
    return NO_TRANSFER;
  case K_UNCACHED:
    if q.transfer != NOT_SENT then return NO_TRANSFER; endif;
    if is_read(op_of(p, e)) then return FETCH; endif;
    return STORE;
  else
    return NO_TRANSFER;
  endswitch;
end;

function release_due(p : Pc; e : EntryId) : boolean;
var q : Entry;
begin
  q := queues[p][e];
  switch q.kind
  case K_READ:
    if !q.resolved then return false; endif;
    if q.outcome = HIT then return q.rd != NOT_SENT; endif;
    if op_of(p, e) = READ_NO_ALLOCATE then return false; endif;
    if q.outcome = MISS_CLEAN then return q.wr != NOT_SENT; endif;
    return q.wr != NOT_SENT & q.eviction = COMPLETE;
  case K_WRITE:
    if !q.resolved then return false; endif;
    if q.outcome != HIT & !write_allocates(p, e) then return false; endif;
    if FAULT = 1 & merges(p, e) then return q.rd != NOT_SENT; endif;
    return q.wr != NOT_SENT;
  case K_PROBE:
    return q.rd != NOT_SENT;
  case K_TAG_WB:
    return q.wr != NOT_SENT;
  else
    return false;
  endswitch;
end;

function answer_due(p : Pc; e : EntryId) : boolean;
var q : Entry;
begin
  q := queues[p][e];
  if q.answered | !q.resolved then return false; endif;
  switch q.kind
  case K_READ:
    if q.outcome = HIT then return q.rd = COMPLETE; endif;
    return q.transfer = COMPLETE;
  case K_WRITE:
    if q.outcome = HIT | write_allocates(p, e) then return q.wr = COMPLETE; endif;
    return q.transfer = COMPLETE;
  case K_UNCACHED:
    return q.transfer = COMPLETE;
  else
    return false;
  endswitch;
end;

function free_due(p : Pc; e : EntryId) : boolean;
var q : Entry;
begin
  q := queues[p][e];
  switch q.kind
  case K_PROBE:
    return q.rd = COMPLETE;
  case K_TAG_WB:
    return q.wr = COMPLETE;
  else
    return q.answered & q.rd != SENT & q.wr != SENT
         & q.eviction != SENT & q.transfer != SENT
         & next_command(p, e) = NO_COMMAND & axi_need(p, e) = NO_TRANSFER;
  endswitch;
end;

function free_entries(p : Pc) : 0..QUEUE_DEPTH;
var n : 0..QUEUE_DEPTH;
begin
  n := 0;
  for e : EntryId do
    if !queues[p][e].valid then n := n + 1; endif;
  end;
  return n;
end;

function reads_outstanding(p : Pc) : 0..CREDITS+COMMAND_DEPTH;
var n : 0..CREDITS+COMMAND_DEPTH;
begin
  n := read_count[p];
  for i : 0..COMMAND_DEPTH-1 do
    if i < command_count[p] then
      if commands[p][i].command = RD then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- Tag path

function slot_has_waiters(s : SlotId) : boolean;
begin
  for i : 0..REQUESTS-1 do
    if i < waiter_count then
      if burst_slot(sector_set(sector_of_entry(waiters[i].pc, waiters[i].entry))) = s then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function class_of(r : RequestId) : Class;
var s : Sector; b : BurstId; slot : Slot;
begin
  s := requests[r].sector;
  if !cached(s) then return CL_UNCACHED; endif;
  b := sector_set(s);
  slot := slots[burst_slot(b)];
  if slot.state = EMPTY then return CL_START_FILL; endif;
  if slot.burst = b then
    if slot.state = FILLING | slot_has_waiters(burst_slot(b)) then return CL_WAITER; endif;
    return CL_LOOKUP;
  endif;
  if slot.state = VALID & !slot_has_waiters(burst_slot(b)) then return CL_START_FILL; endif;
  if FAULT = 8 & slot.state = FILLING then return CL_START_FILL; endif;
  return CL_HELD;
end;

function other_needed(r : RequestId) : 0..2;
var slot : Slot;
begin
  if class_of(r) != CL_START_FILL then return 0; endif;
  slot := slots[burst_slot(sector_set(requests[r].sector))];
  if slot.state = VALID then
    if slot.content.valid & slot.dirty then return 2; endif;
  endif;
  return 1;
end;

function path_stalled() : boolean;
var r : RequestId; p : Pc;
begin
  if path_count = 0 then return false; endif;
  r := path[0];
  if class_of(r) = CL_HELD then return false; endif;
  p := sector_pc(requests[r].sector);
  if free_entries(p) < 1 then return true; endif;
  return free_entries(1 - p) < other_needed(r);
end;

function claims(q : Pc) : 0..2*PATH_DEPTH;
var n : 0..2*PATH_DEPTH; s : Sector;
begin
  n := 0;
  for i : 0..PATH_DEPTH-1 do
    if i < path_count then
      s := requests[path[i]].sector;
      if sector_pc(s) = q then
        n := n + 1;
      elsif cached(s) & FAULT != 5 then
        n := n + 2;
      endif;
    endif;
  end;
  return n;
end;

function admissible(s : Sector) : boolean;
var p : Pc;
begin
  p := sector_pc(s);
  if free_entries(p) < claims(p) + 1 then return false; endif;
  if cached(s) & FAULT != 5 then
    return free_entries(1 - p) >= claims(1 - p) + 2;
  endif;
  return true;
end;

procedure clear_column(p : Pc; e : EntryId);
begin
  for f : EntryId do
    if queues[p][f].valid then
      queues[p][f].hazard[e] := false;
    endif;
  end;
  queues[p][e].column := false;
end;

procedure try_release(p : Pc; e : EntryId);
begin
  if queues[p][e].column & release_due(p, e) then
    clear_column(p, e);
  endif;
end;

procedure allocate(p : Pc; kind : Kind; r : RequestId; key : Location; var index : EntryId);
var found : boolean; q : Entry; matches : boolean;
begin
  found := false;
  for e : EntryId do
    if !found & !queues[p][e].valid then
      index := e;
      found := true;
    endif;
  end;
  assert found "allocation in a full queue";

  undefine q;
  q.valid := true;
  q.kind := kind;
  q.request := r;
  q.key := key;
  q.resolved := false;
  q.rd := NOT_SENT;
  q.wr := NOT_SENT;
  q.eviction := NOT_SENT;
  q.transfer := NOT_SENT;
  q.answered := false;
  q.column := true;

  -- Set hazards against older entries of the same location
  for f : EntryId do
    q.hazard[f] := false;
    q.older[f] := false;
    if queues[p][f].valid & f != index then
      q.older[f] := true;
      matches := queues[p][f].key = key & (queues[p][f].column | FAULT = 9);
      if FAULT = 7 & (kind = K_PROBE | kind = K_TAG_WB)
         & (queues[p][f].kind = K_PROBE | queues[p][f].kind = K_TAG_WB) then
        matches := false;
      endif;
      q.hazard[f] := matches;
    endif;
  end;
  queues[p][index] := q;
end;

procedure resolve_with(p : Pc; e : EntryId; current : TagEntry);
var s : Sector; slot_index : SlotId; after : TagEntry; op : Opcode; outcome : Outcome;
begin
  s := sector_of_entry(p, e);
  op := op_of(p, e);
  slot_index := burst_slot(sector_set(s));

  -- Classify against the current entry
  if current.valid & current.tag = sector_tag(s) then
    outcome := HIT;
  elsif current.valid & current.dirty then
    outcome := MISS_DIRTY;
    queues[p][e].victim := current.tag;
  else
    outcome := MISS_CLEAN;
  endif;
  queues[p][e].outcome := outcome;
  queues[p][e].resolved := true;

  -- Update the tag entry
  after := slots[slot_index].content;
  if outcome = HIT then
    if !is_read(op) then after.dirty := true; endif;
  elsif op = READ then
    after.valid := true;
    after.dirty := false;
    after.tag := sector_tag(s);
  elsif write_allocates(p, e) then
    after.valid := true;
    after.dirty := true;
    after.tag := sector_tag(s);
  endif;
  if after != slots[slot_index].content then
    slots[slot_index].content := after;
    slots[slot_index].dirty := true;
  endif;

  try_release(p, e);
end;

procedure pop_waiter();
begin
  for i : 0..REQUESTS-2 do
    if i + 1 < waiter_count then
      waiters[i] := waiters[i + 1];
    endif;
  end;
  waiter_count := waiter_count - 1;
  undefine waiters[waiter_count];
end;

procedure push_waiter(p : Pc; e : EntryId);
begin
  waiters[waiter_count].pc := p;
  waiters[waiter_count].entry := e;
  waiter_count := waiter_count + 1;
end;

-- Start

ruleset c : Scenario; cache_start : 0..3 do
startstate "start"
  for s : 1..5 do
    pool[s].low := 0;
    pool[s].high := 0;
  end;
  ghost := pool;
  for st : SetId do
    hbm_data[st].low := 0;
    hbm_data[st].high := 0;
  end;
  for b : BurstId do
    hbm_tags[b].valid := false;
    hbm_tags[b].dirty := false;
    hbm_tags[b].tag := 0;
  end;
  for sl : SlotId do
    undefine slots[sl];
    slots[sl].state := EMPTY;
  end;
  scenario := c;

  -- Load the cache contents of the scenario
  if c = 1 then
    -- Set 0 is empty, holds A clean, B dirty or A dirty, and its burst is cached when cache_start is odd.
    if cache_start >= 1 then
      hbm_tags[0].valid := true;
      hbm_tags[0].tag := 1;
    endif;
    if cache_start = 2 then
      hbm_tags[0].tag := 2;
      hbm_tags[0].dirty := true;
      hbm_data[0].low := DIRTY_VALUE;
      hbm_data[0].high := DIRTY_VALUE;
      ghost[SECTOR_B] := hbm_data[0];
    endif;
    if cache_start = 3 then
      hbm_tags[0].dirty := true;
      hbm_data[0].low := DIRTY_VALUE;
      ghost[SECTOR_A] := hbm_data[0];
    endif;
    if cache_start = 1 | cache_start = 3 then
      slots[0].state := VALID;
      slots[0].burst := 0;
      slots[0].dirty := false;
      slots[0].content := hbm_tags[0];
    endif;
  elsif c = 2 then
    -- Slot 0 is empty, holds burst X clean, X dirty (A dirty) or Y dirty (D dirty).
    if cache_start >= 1 then
      slots[0].state := VALID;
      slots[0].dirty := cache_start >= 2;
      slots[0].burst := 0;
      slots[0].content := hbm_tags[0];
    endif;
    if cache_start = 2 then
      slots[0].content.valid := true;
      slots[0].content.dirty := true;
      slots[0].content.tag := 1;
      hbm_data[0].low := DIRTY_VALUE;
      ghost[SECTOR_A] := hbm_data[0];
    endif;
    if cache_start = 3 then
      slots[0].burst := 1;
      slots[0].content.valid := true;
      slots[0].content.dirty := true;
      slots[0].content.tag := 1;
      hbm_data[1].low := DIRTY_VALUE;
      ghost[SECTOR_D] := hbm_data[1];
    endif;
  endif;

  -- Clear the requests and the channels
  for r : 1..REQUESTS do
    undefine requests[r];
  end;
  next_request := 1;
  undefine path;
  path_count := 0;
  undefine waiters;
  waiter_count := 0;
  for p : Pc do
    for e : EntryId do
      undefine queues[p][e];
      queues[p][e].valid := false;
    end;
    undefine commands[p];
    command_count[p] := 0;
    undefine read_fifo[p];
    read_count[p] := 0;
  end;
  for i : 0..AXI_DEPTH-1 do
    undefine axi[i];
    axi[i].valid := false;
  end;
end;
end;

-- L2 port

ruleset op : Opcode; s : Sector do
rule "accept request"
  next_request <= request_limit(scenario) & path_count < PATH_DEPTH & s != 0
  & allowed(scenario, op, s) & admissible(s)
==>
var r : RequestId;
begin
  r := next_request;
  requests[r].op := op;
  requests[r].sector := s;
  requests[r].phase := IN_PATH;

  -- Record the value that a read must return
  if is_read(op) then
    requests[r].expect := ghost[s];
  else
    ghost[s] := write_value(r, op, ghost[s]);
  endif;

  path[path_count] := r;
  path_count := path_count + 1;
  next_request := next_request + 1;
end;
end;

-- Tag path

rule "class request"
  path_count > 0 & class_of(path[0]) != CL_HELD & !path_stalled()
==>
var r : RequestId; s : Sector; p : Pc; b : BurstId; e : EntryId; t : EntryId; slot : Slot; cl : Class;
begin
  r := path[0];
  s := requests[r].sector;
  p := sector_pc(s);
  cl := class_of(r);

  if cl = CL_UNCACHED then
    allocate(p, K_UNCACHED, r, sector_location(s), e);
    queues[p][e].resolved := true;
    queues[p][e].data.low := r;
    queues[p][e].data.high := r;
  else
    b := sector_set(s);
    slot := slots[burst_slot(b)];
    allocate(p, is_read(requests[r].op) ? K_READ : K_WRITE, r, sector_location(s), e);
    queues[p][e].data.low := r;
    queues[p][e].data.high := r;

    if cl = CL_LOOKUP then
      resolve_with(p, e, slots[burst_slot(b)].content);
    else
      -- Start a fill, writing back the old burst when it is dirty
      if cl = CL_START_FILL then
        if slot.state = VALID then
          if slot.content.valid & slot.dirty then
            allocate(burst_pc(slot.burst), K_TAG_WB, 0, burst_location(slot.burst), t);
            queues[burst_pc(slot.burst)][t].burst := slot.burst;
            queues[burst_pc(slot.burst)][t].tags := slot.content;
          endif;
        endif;
        allocate(burst_pc(b), K_PROBE, 0, burst_location(b), t);
        queues[burst_pc(b)][t].burst := b;
        undefine slots[burst_slot(b)];
        slots[burst_slot(b)].state := FILLING;
        slots[burst_slot(b)].burst := b;
      endif;
      push_waiter(p, e);
    endif;
  endif;
  requests[r].phase := QUEUED;

  for i : 0..PATH_DEPTH-2 do
    if i + 1 < path_count then path[i] := path[i + 1]; endif;
  end;
  path_count := path_count - 1;
  undefine path[path_count];
end;

rule "resolve waiter"
  waiter_count > 0 & !path_stalled()
  & slots[burst_slot(sector_set(sector_of_entry(waiters[0].pc, waiters[0].entry)))].state = VALID
  & slots[burst_slot(sector_set(sector_of_entry(waiters[0].pc, waiters[0].entry)))].burst
    = sector_set(sector_of_entry(waiters[0].pc, waiters[0].entry))
==>
var w : Waiter;
begin
  w := waiters[0];
  resolve_with(w.pc, w.entry, slots[burst_slot(sector_set(sector_of_entry(w.pc, w.entry)))].content);
  pop_waiter();
end;

-- Scheduler pick

ruleset p : Pc; e : EntryId do
rule "pick"
  queues[p][e].valid
  & (forall f : EntryId do !queues[p][e].hazard[f] end)
  & next_command(p, e) != NO_COMMAND
  & command_count[p] < COMMAND_DEPTH
  & (next_command(p, e) = WR
     | reads_outstanding(p) + (queues[p][e].kind = K_PROBE ? 0 : PROBE_CREDITS) < CREDITS)
==>
var item : CommandItem;
begin
  -- Same-location order
  for f : EntryId do
    if queues[p][e].older[f] then
      assert !(queues[p][f].valid & queues[p][f].key = queues[p][e].key & hbm_work_left(p, f))
        "same-location command overtakes an older entry";
    endif;
  end;

  undefine item;
  item.command := next_command(p, e);
  item.entry := e;
  item.location := queues[p][e].key;
  if item.command = RD then
    queues[p][e].rd := SENT;
  else
    queues[p][e].wr := SENT;
    if queues[p][e].kind = K_TAG_WB then
      item.tags := queues[p][e].tags;
    else
      item.data := queues[p][e].data;
    endif;
  endif;
  commands[p][command_count[p]] := item;
  command_count[p] := command_count[p] + 1;
  try_release(p, e);
end;
end;

-- HBM and read FIFO

ruleset p : Pc do
rule "dram command"
  command_count[p] > 0
==>
var item : CommandItem; back : ReadItem; e : EntryId;
begin
  item := commands[p][0];
  e := item.entry;
  assert queues[p][e].valid "command of a free entry";

  if item.command = RD then
    assert queues[p][e].rd = SENT "read data not expected";
    undefine back;
    back.entry := e;
    back.probe := item.location >= 3 & item.location <= 5;
    if back.probe then
      back.burst := item.location - 3;
      back.tags := hbm_tags[item.location - 3];
    else
      back.data := hbm_data[item.location];
    endif;
    read_fifo[p][read_count[p]] := back;
    read_count[p] := read_count[p] + 1;
  else
    assert queues[p][e].wr = SENT "write completion not expected";
    if item.location >= 3 then
      hbm_tags[item.location - 3] := item.tags;
    else
      hbm_data[item.location] := item.data;
    endif;
    queues[p][e].wr := COMPLETE;
  endif;

  for i : 0..COMMAND_DEPTH-2 do
    if i + 1 < command_count[p] then commands[p][i] := commands[p][i + 1]; endif;
  end;
  command_count[p] := command_count[p] - 1;
  undefine commands[p][command_count[p]];
end;

rule "read data return"
  read_count[p] > 0
  & (FAULT != 6 | read_fifo[p][0].probe | queues[p][read_fifo[p][0].entry].resolved)
==>
var item : ReadItem; e : EntryId; landed : Value; old_content : TagEntry; w : Waiter; sl : SlotId;
begin
  item := read_fifo[p][0];
  e := item.entry;
  assert queues[p][e].valid & queues[p][e].rd = SENT "read data not expected";

  if item.probe then
    -- Tag burst to the tag path
    assert queues[p][e].kind = K_PROBE & queues[p][e].burst = item.burst "tag burst for another entry";
    sl := burst_slot(item.burst);
    assert slots[sl].state = FILLING & slots[sl].burst = item.burst "tag burst not expected by its slot";
    slots[sl].state := VALID;
    slots[sl].dirty := false;
    slots[sl].content := item.tags;

    -- Resolve every waiter of the slot against the same burst
    if FAULT = 2 then
      old_content := item.tags;
      while waiter_count > 0
          & burst_slot(sector_set(sector_of_entry(waiters[0].pc, waiters[0].entry))) = sl do
        w := waiters[0];
        resolve_with(w.pc, w.entry, old_content);
        pop_waiter();
      end;
    endif;
  else
    -- Data lands in the entry's write-buffer sector
    assert queues[p][e].kind != K_PROBE "data for a probe entry";
    landed := item.data;
    if queues[p][e].kind = K_WRITE then
      assert queues[p][e].resolved & merges(p, e) "old data for a write that does not merge";
      landed.low := queues[p][e].data.low;
    endif;
    queues[p][e].data := landed;
  endif;
  queues[p][e].rd := COMPLETE;

  for i : 0..CREDITS-2 do
    if i + 1 < read_count[p] then read_fifo[p][i] := read_fifo[p][i + 1]; endif;
  end;
  read_count[p] := read_count[p] - 1;
  undefine read_fifo[p][read_count[p]];
end;
end;

-- AXI4 manager and subordinate

function axi_sector(p : Pc; e : EntryId) : Sector;
begin
  if axi_need(p, e) = EVICTION then
    return sector_of(sector_set(sector_of_entry(p, e)), queues[p][e].victim);
  endif;
  return sector_of_entry(p, e);
end;

function axi_blocked(s : Sector) : boolean;
begin
  if FAULT = 4 then return false; endif;
  return exists i : 0..AXI_DEPTH-1 do axi[i].valid & axi[i].sector = s end;
end;

ruleset p : Pc; e : EntryId do
rule "axi request"
  queues[p][e].valid & axi_need(p, e) != NO_TRANSFER
  & (FAULT = 10 | forall f : EntryId do !queues[p][e].hazard[f] end)
  & !axi_blocked(axi_sector(p, e))
  & (exists i : 0..AXI_DEPTH-1 do !axi[i].valid end)
==>
var t : Transfer; need : AxiNeed; index : 0..AXI_DEPTH-1;
begin
  need := axi_need(p, e);
  undefine t;
  t.valid := true;
  t.pc := p;
  t.entry := e;
  t.eviction := need = EVICTION;
  t.write := need != FETCH;
  t.full := need = EVICTION | op_of(p, e) = WRITE_FULL;
  t.data := queues[p][e].data;
  t.sector := axi_sector(p, e);

  for i : 0..AXI_DEPTH-1 do
    if !axi[i].valid then index := i; endif;
  end;
  axi[index] := t;
  if need = EVICTION then
    queues[p][e].eviction := SENT;
  else
    queues[p][e].transfer := SENT;
  endif;
end;
end;

ruleset i : 0..AXI_DEPTH-1 do
rule "axi response"
  axi[i].valid
==>
var t : Transfer; stored : Value;
begin
  t := axi[i];
  assert queues[t.pc][t.entry].valid "response for a free entry";

  if t.write then
    stored := pool[t.sector];
    stored.low := t.data.low;
    if t.full then stored.high := t.data.high; endif;
    pool[t.sector] := stored;
  else
    queues[t.pc][t.entry].data := pool[t.sector];
  endif;

  if t.eviction then
    assert queues[t.pc][t.entry].eviction = SENT "B response not expected";
    queues[t.pc][t.entry].eviction := COMPLETE;
  else
    assert queues[t.pc][t.entry].transfer = SENT "response not expected";
    queues[t.pc][t.entry].transfer := COMPLETE;
  endif;
  try_release(t.pc, t.entry);
  undefine axi[i];
  axi[i].valid := false;
end;
end;

-- L2 response and entry release

ruleset p : Pc; e : EntryId do
rule "l2 response"
  queues[p][e].valid & answer_due(p, e)
==>
var r : RequestId;
begin
  r := queues[p][e].request;
  if is_read(requests[r].op) then
    assert queues[p][e].data = requests[r].expect "read returns a stale value";
  endif;
  requests[r].phase := ANSWERED;
  queues[p][e].answered := true;
end;

rule "free entry"
  queues[p][e].valid & free_due(p, e)
==>
begin
  if queues[p][e].column then clear_column(p, e); endif;
  for f : EntryId do
    if queues[p][f].valid then queues[p][f].older[e] := false; endif;
  end;
  undefine queues[p][e];
  queues[p][e].valid := false;
end;
end;

-- Checks

function quiet() : boolean;
begin
  return next_request > request_limit(scenario) & path_count = 0 & waiter_count = 0
       & (forall p : Pc do
            command_count[p] = 0 & read_count[p] = 0
            & (forall e : EntryId do !queues[p][e].valid end)
          end)
       & (forall i : 0..AXI_DEPTH-1 do !axi[i].valid end);
end;

function current_tags(b : BurstId) : TagEntry;
begin
  if slots[burst_slot(b)].state = VALID then
    if slots[burst_slot(b)].burst = b then return slots[burst_slot(b)].content; endif;
  endif;
  return hbm_tags[b];
end;

function memory_agrees(s : Sector) : boolean;
var t : TagEntry;
begin
  if !cached(s) then return pool[s] = ghost[s]; endif;
  t := current_tags(sector_set(s));
  if t.valid & t.tag = sector_tag(s) then
    if hbm_data[sector_set(s)] != ghost[s] then return false; endif;
    return t.dirty | pool[s] = ghost[s];
  endif;
  return pool[s] = ghost[s];
end;

rule "finished"
  quiet()
==>
begin
end;

invariant "memory holds every write when idle"
  quiet() -> forall s : 1..5 do memory_agrees(s) end;

invariant "a clean slot matches its tag burst"
  forall sl : SlotId do
    slots[sl].state = VALID -> (slots[sl].dirty | slots[sl].content = hbm_tags[slots[sl].burst])
  end;

invariant "a filling slot has exactly one probe"
  forall sl : SlotId do
    forall p : Pc do forall e : EntryId do
      (queues[p][e].valid & queues[p][e].kind = K_PROBE & queues[p][e].rd != COMPLETE)
      -> (burst_slot(queues[p][e].burst) = sl
          -> (slots[sl].state = FILLING & slots[sl].burst = queues[p][e].burst))
    end end
  end;

invariant "a hazard bit names a live column"
  forall p : Pc do forall e : EntryId do forall f : EntryId do
    (queues[p][e].valid & queues[p][e].hazard[f]) -> (queues[p][f].valid & queues[p][f].column)
  end end end;
