-- Nakuru-HCS request pipeline model

const
  REQUESTS : 3;
  QUEUE_DEPTH : 6;
  OTHER_DEPTH : 6;
  RESERVE : 3;
  LIST_DEPTH : 2;

  -- Set FAULT to a nonzero value to remove one rule of the specification.
  -- The check must then fail with the counterexample listed in the document.
  FAULT : 0;

type
  RequestId : 0..REQUESTS;
  EntryId : 0..QUEUE_DEPTH-1;
  Sector : 1..4;
  SetId : 0..2;
  BurstId : 0..1;
  TagId : 1..2;
  Field : 0..1;
  Opcode : enum { READ, WRITE_FULL, WRITE_PARTIAL };
  Outcome : enum { HIT, MISS_CLEAN, MISS_DIRTY };
  Kind : enum { LOOKUP, RELOOKUP, WAITER, START_FILL };
  Class : enum { CL_LOOKUP, CL_WAITER, CL_START_FILL, CL_HELD };
  SlotState : enum { EMPTY, VALID, FILLING };

  TagEntry : record
    valid : boolean;
    dirty : boolean;
    tag : TagId;
  end;

  Word : array [Field] of TagEntry;

  Request : record
    op : Opcode;
    sector : Sector;
    outcome : Outcome;
    victim : TagId;
    entry : EntryId;
  end;

  Stage : record
    valid : boolean;
    request : RequestId;
    kind : Kind;
    word : Word;
    write_back : boolean;
    old_burst : BurstId;
    update : boolean;
  end;

  Entry : record
    valid : boolean;
    request : RequestId;
    key : SetId;
    resolved : boolean;
    column : boolean;
    hazard : array [EntryId] of boolean;
  end;

var
  requests : array [1..REQUESTS] of Request;
  next_request : 1..REQUESTS+1;
  golden : array [SetId] of TagEntry;
  c0 : Stage;
  c1 : Stage;
  c2 : Stage;
  c3 : Stage;
  write_stage : Stage;
  slot_state : SlotState;
  slot_burst : BurstId;
  slot_dirty : boolean;
  probe_allocated : boolean;
  tag_ram : Word;
  hbm_tags : array [BurstId] of Word;
  write_back_valid : array [BurstId] of boolean;
  write_back_word : array [BurstId] of Word;
  other_used : 0..OTHER_DEPTH;
  queue : array [EntryId] of Entry;
  waiters : array [0..LIST_DEPTH-1] of RequestId;
  waiter_count : 0..LIST_DEPTH;

-- Address map

function sector_set(s : Sector) : SetId;
begin
  if s = 3 then return 1; endif;
  if s = 4 then return 2; endif;
  return 0;
end;

function sector_tag(s : Sector) : TagId;
begin
  if s = 2 then return 2; endif;
  return 1;
end;

function set_burst(st : SetId) : BurstId;
begin
  if st = 2 then return 1; endif;
  return 0;
end;

function set_field(st : SetId) : Field;
begin
  if st = 1 then return 1; endif;
  return 0;
end;

function request_burst(r : RequestId) : BurstId;
begin
  return set_burst(sector_set(requests[r].sector));
end;

-- Tag rules

function outcome_of(t : TagEntry; s : Sector) : Outcome;
begin
  if t.valid & t.tag = sector_tag(s) then return HIT; endif;
  if t.valid & t.dirty then return MISS_DIRTY; endif;
  return MISS_CLEAN;
end;

function updated(t : TagEntry; s : Sector; op : Opcode) : TagEntry;
var after : TagEntry; o : Outcome;
begin
  after := t;
  o := outcome_of(t, s);
  if o = HIT then
    if op != READ then after.dirty := true; endif;
  elsif op = READ then
    after.valid := true;
    after.dirty := false;
    after.tag := sector_tag(s);
  elsif op = WRITE_FULL & o = MISS_CLEAN then
    after.valid := true;
    after.dirty := true;
    after.tag := sector_tag(s);
  endif;
  return after;
end;

-- Pipeline state

function unresolved_in_flight() : boolean;
begin
  if c2.valid then return true; endif;
  if c3.valid & (c3.kind = WAITER | c3.kind = START_FILL) then return true; endif;
  return waiter_count > 0;
end;

function class_of(r : RequestId) : Class;
var b : BurstId;
begin
  b := request_burst(r);
  if slot_state = EMPTY then return CL_START_FILL; endif;
  if slot_burst = b then
    if slot_state = FILLING | unresolved_in_flight() then return CL_WAITER; endif;
    return CL_LOOKUP;
  endif;
  if slot_state = VALID & !unresolved_in_flight() then return CL_START_FILL; endif;
  return CL_HELD;
end;

function needs_read(r : RequestId) : boolean;
var cl : Class;
begin
  cl := class_of(r);
  if cl = CL_LOOKUP then return true; endif;
  if cl = CL_START_FILL & slot_state = VALID then return slot_dirty; endif;
  return false;
end;

function waiters_in_flight() : 0..2;
var n : 0..2;
begin
  n := 0;
  if c2.valid & (c2.kind = WAITER | c2.kind = START_FILL) then n := n + 1; endif;
  if c3.valid & (c3.kind = WAITER | c3.kind = START_FILL) then n := n + 1; endif;
  return n;
end;

function list_full() : boolean;
begin
  if FAULT = 5 then return waiter_count = LIST_DEPTH; endif;
  return waiter_count + waiters_in_flight() >= LIST_DEPTH;
end;

function relookup_ready() : boolean;
begin
  if waiter_count = 0 then return false; endif;
  return slot_state = VALID & slot_burst = request_burst(waiters[0]);
end;

function port_busy(fill : boolean) : boolean;
begin
  return write_stage.valid | fill;
end;

function relookup_issues(fill : boolean) : boolean;
begin
  if !relookup_ready() | port_busy(fill) then return false; endif;
  if FAULT = 3 then return !c1.valid; endif;
  return true;
end;

function c1_held(fill : boolean) : boolean;
var cl : Class;
begin
  if !c1.valid then return false; endif;
  if relookup_issues(fill) then return true; endif;
  cl := class_of(c1.request);
  if cl = CL_HELD then return true; endif;
  if needs_read(c1.request) then
    if fill | write_stage.valid & FAULT != 2 then return true; endif;
  endif;
  if cl != CL_LOOKUP & list_full() then return true; endif;
  return false;
end;

function free_entries() : 0..QUEUE_DEPTH;
var n : 0..QUEUE_DEPTH;
begin
  n := 0;
  for e : EntryId do
    if !queue[e].valid then n := n + 1; endif;
  end;
  return n;
end;

function own_claims() : 0..4;
var n : 0..4;
begin
  n := 0;
  if c0.valid then n := n + 1; endif;
  if c1.valid then n := n + 1; endif;
  if c2.valid & c2.kind != RELOOKUP then n := n + 1; endif;
  if c3.valid & c3.kind != RELOOKUP then n := n + 1; endif;
  return n;
end;

function other_claims() : 0..8;
var n : 0..8;
begin
  n := 0;
  if c0.valid then n := n + 2; endif;
  if c1.valid then n := n + 2; endif;
  if c2.valid & c2.kind = START_FILL then
    n := n + 1;
    if c2.write_back then n := n + 1; endif;
  endif;
  if c3.valid & c3.kind = START_FILL then
    n := n + 1;
    if c3.write_back then n := n + 1; endif;
  endif;
  return n;
end;

function ready(fill : boolean) : boolean;
begin
  if c1_held(fill) then return false; endif;
  if free_entries() <= own_claims() + RESERVE then return false; endif;
  return OTHER_DEPTH - other_used > other_claims() + RESERVE;
end;

function can_complete(e : EntryId) : boolean;
begin
  if !queue[e].valid | !queue[e].resolved then return false; endif;
  return forall f : EntryId do !queue[e].hazard[f] end;
end;

function fill_allowed() : boolean;
begin
  if slot_state != FILLING | !probe_allocated then return false; endif;
  if write_back_valid[slot_burst] then return false; endif;
  return !write_stage.valid;
end;

function quiet() : boolean;
begin
  return next_request > REQUESTS & !c0.valid & !c1.valid & !c2.valid & !c3.valid
       & !write_stage.valid & waiter_count = 0 & other_used = 0
       & slot_state != FILLING
       & forall e : EntryId do !queue[e].valid end;
end;

-- Start

ruleset start : 0..3 do
startstate "start"
  for b : BurstId do
    for f : Field do
      hbm_tags[b][f].valid := false;
      hbm_tags[b][f].dirty := false;
      hbm_tags[b][f].tag := 1;
    end;
  end;

  -- Slot empty, X clean holding B, X dirty holding A and C, or Y dirty holding D
  undefine tag_ram;
  slot_state := EMPTY;
  undefine slot_burst;
  undefine slot_dirty;
  if start = 1 then
    hbm_tags[0][0].valid := true;
    hbm_tags[0][0].tag := 2;
    slot_state := VALID;
    slot_burst := 0;
    slot_dirty := false;
    tag_ram := hbm_tags[0];
  elsif start = 2 then
    slot_state := VALID;
    slot_burst := 0;
    slot_dirty := true;
    tag_ram := hbm_tags[0];
    tag_ram[0].valid := true;
    tag_ram[0].dirty := true;
    tag_ram[1].valid := true;
    tag_ram[1].dirty := true;
  elsif start = 3 then
    slot_state := VALID;
    slot_burst := 1;
    slot_dirty := true;
    tag_ram := hbm_tags[1];
    tag_ram[0].valid := true;
    tag_ram[0].dirty := true;
  endif;

  -- Golden tags start from the slot where it is valid
  for st : SetId do
    if slot_state = VALID & slot_burst = set_burst(st) then
      golden[st] := tag_ram[set_field(st)];
    else
      golden[st] := hbm_tags[set_burst(st)][set_field(st)];
    endif;
  end;

  undefine requests;
  next_request := 1;
  undefine c0;
  c0.valid := false;
  undefine c1;
  c1.valid := false;
  undefine c2;
  c2.valid := false;
  undefine c3;
  c3.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  probe_allocated := false;
  for b : BurstId do
    write_back_valid[b] := false;
  end;
  undefine write_back_word;
  other_used := 0;
  for e : EntryId do
    undefine queue[e];
    queue[e].valid := false;
  end;
  undefine waiters;
  waiter_count := 0;
end;
end;

-- Core clock

ruleset offer : 0..8; done : 0..QUEUE_DEPTH; fill : boolean; write_back_done : 0..2 do
rule "clock"
  !quiet()
  & (offer = 0 | next_request <= REQUESTS)
  & (done = QUEUE_DEPTH | can_complete(done))
  & (!fill | fill_allowed())
  & (write_back_done = 2 | write_back_valid[write_back_done])
==>
var
  n2 : Stage;
  n3 : Stage;
  n1 : Stage;
  nw : Stage;
  forwarded : Word;
  r : RequestId;
  s : Sector;
  st : SetId;
  e : EntryId;
  found : boolean;
  cl : Class;
  accept : boolean;
  held : boolean;
  issue_relookup : boolean;
  cleared : boolean;
  users : 0..3;
  pop : boolean;
  allocated : boolean;
  c1_read : boolean;
  relookup_request : RequestId;
  op : Opcode;
  sector : Sector;
begin
  -- Sample the conditions of this cycle before any register changes
  held := c1_held(fill);
  issue_relookup := relookup_issues(fill);
  accept := offer != 0 & ready(fill);
  c1_read := false;
  if c1.valid & !held then
    cl := class_of(c1.request);
    c1_read := needs_read(c1.request);
  endif;
  if issue_relookup then relookup_request := waiters[0]; endif;

  -- Check the tag RAM port
  users := 0;
  if write_stage.valid then users := users + 1; endif;
  if fill then users := users + 1; endif;
  if issue_relookup then
    users := users + 1;
  elsif c1_read then
    users := users + 1;
  endif;
  assert users <= 1 "two users of the tag RAM port in one cycle";

  -- C3: allocation, list append, probe and tag write-back
  undefine nw;
  nw.valid := false;
  pop := issue_relookup;
  allocated := false;
  if c3.valid then
    r := c3.request;
    if c3.kind = RELOOKUP then
      queue[requests[r].entry].resolved := true;
    else
      found := false;
      for f : EntryId do
        if !found & !queue[f].valid then
          e := f;
          found := true;
        endif;
      end;
      assert found "allocation at C3 finds a full queue";

      allocated := true;
      undefine queue[e];
      queue[e].valid := true;
      queue[e].request := r;
      queue[e].key := sector_set(requests[r].sector);
      queue[e].resolved := c3.kind = LOOKUP;
      queue[e].column := true;
      for f : EntryId do
        queue[e].hazard[f] := false;
        if queue[f].valid & f != e then
          cleared := f = done & FAULT != 4;
          queue[e].hazard[f] := queue[f].key = queue[e].key & queue[f].column & !cleared;
        endif;
      end;
      requests[r].entry := e;

      if c3.kind != LOOKUP then
        assert waiter_count < LIST_DEPTH | (pop & waiter_count = LIST_DEPTH) "waiter list overflow";
        if pop then
          for i : 0..LIST_DEPTH-2 do
            if i + 1 < waiter_count then waiters[i] := waiters[i + 1]; endif;
          end;
          waiters[waiter_count - 1] := r;
          pop := false;
        else
          waiters[waiter_count] := r;
          waiter_count := waiter_count + 1;
        endif;
      endif;
      if c3.kind = START_FILL then
        probe_allocated := true;
        other_used := other_used + 1;
        if c3.write_back then
          assert !write_back_valid[c3.old_burst] "second write-back of one tag burst in flight";
          write_back_valid[c3.old_burst] := true;
          write_back_word[c3.old_burst] := c3.word;
          other_used := other_used + 1;
        endif;
      endif;
    endif;
    if c3.update then
      nw.valid := true;
      nw.word := c3.word;
    endif;
  endif;

  -- Pop the list head sent to C2 this cycle
  if pop then
    for i : 0..LIST_DEPTH-2 do
      if i + 1 < waiter_count then waiters[i] := waiters[i + 1]; endif;
    end;
    waiter_count := waiter_count - 1;
    undefine waiters[waiter_count];
  endif;

  -- Scheduler completes an entry
  if done != QUEUE_DEPTH then
    for f : EntryId do
      if queue[f].valid & !(allocated & f = e) then queue[f].hazard[done] := false; endif;
    end;
    undefine queue[done];
    queue[done].valid := false;
  endif;

  -- C2: forward the last two updates, then compare
  undefine n3;
  n3.valid := false;
  if c2.valid then
    n3 := c2;
    n3.update := false;
    forwarded := c2.word;
    if FAULT != 1 & write_stage.valid then forwarded := write_stage.word; endif;
    if c3.valid & c3.update then forwarded := c3.word; endif;
    r := c2.request;
    sector := requests[r].sector;
    st := sector_set(sector);
    op := requests[r].op;
    if c2.kind = LOOKUP | c2.kind = RELOOKUP then
      assert outcome_of(forwarded[set_field(st)], sector) = requests[r].outcome "outcome differs from port order";
      if requests[r].outcome = MISS_DIRTY then
        assert forwarded[set_field(st)].tag = requests[r].victim "victim differs from port order";
      endif;
      n3.word := forwarded;
      n3.word[set_field(st)] := updated(forwarded[set_field(st)], sector, op);
      if n3.word != forwarded then
        n3.update := true;
        slot_dirty := true;
      endif;
    elsif c2.kind = START_FILL & c2.write_back then
      if FAULT = 6 then n3.word := c2.word; else n3.word := forwarded; endif;
    endif;
  endif;

  -- C1: re-lookup first, else the new request
  undefine n2;
  n2.valid := false;
  if issue_relookup then
    n2.valid := true;
    n2.request := relookup_request;
    n2.kind := RELOOKUP;
    n2.word := tag_ram;
    n2.write_back := false;
  elsif c1.valid & !held then
    n2 := c1;
    n2.write_back := false;
    if cl = CL_LOOKUP then
      n2.kind := LOOKUP;
      n2.word := tag_ram;
    elsif cl = CL_WAITER then
      n2.kind := WAITER;
    else
      n2.kind := START_FILL;
      if c1_read then
        n2.write_back := true;
        n2.old_burst := slot_burst;
        n2.word := tag_ram;
      endif;
      slot_state := FILLING;
      slot_burst := request_burst(c1.request);
      probe_allocated := false;
    endif;
  endif;

  -- C0 to C1
  n1 := c1;
  if !c1.valid | !held then
    n1 := c0;
    undefine c0;
    c0.valid := false;
  endif;

  -- Tag RAM write, then a returning tag burst
  if write_stage.valid then tag_ram := write_stage.word; endif;
  if fill then
    tag_ram := hbm_tags[slot_burst];
    slot_state := VALID;
    slot_dirty := false;
    probe_allocated := false;
    other_used := other_used - 1;
  endif;

  -- Tag write-back completes in the other pseudo-channel
  if write_back_done != 2 then
    hbm_tags[write_back_done] := write_back_word[write_back_done];
    write_back_valid[write_back_done] := false;
    undefine write_back_word[write_back_done];
    other_used := other_used - 1;
  endif;

  -- L2 port
  if accept then
    assert !c0.valid "request register overwritten";
    r := next_request;
    switch offer
    case 1: op := READ; s := 1;
    case 2: op := WRITE_FULL; s := 1;
    case 3: op := WRITE_PARTIAL; s := 1;
    case 4: op := READ; s := 2;
    case 5: op := WRITE_FULL; s := 2;
    case 6: op := READ; s := 3;
    case 7: op := READ; s := 4;
    else op := WRITE_FULL; s := 4;
    endswitch;
    requests[r].op := op;
    requests[r].sector := s;

    -- Golden outcome in port order
    st := sector_set(s);
    requests[r].outcome := outcome_of(golden[st], s);
    if requests[r].outcome = MISS_DIRTY then requests[r].victim := golden[st].tag; endif;
    golden[st] := updated(golden[st], s, op);

    c0.valid := true;
    c0.request := r;
    next_request := next_request + 1;
  endif;

  c1 := n1;
  c2 := n2;
  c3 := n3;
  write_stage := nw;
end;
end;

-- Checks

function tags_now(st : SetId) : TagEntry;
begin
  if slot_state = VALID & slot_burst = set_burst(st) then return tag_ram[set_field(st)]; endif;
  return hbm_tags[set_burst(st)][set_field(st)];
end;

function tags_agree(st : SetId) : boolean;
var t : TagEntry;
begin
  t := tags_now(st);
  return t = golden[st];
end;

invariant "tags match port order when idle"
  quiet() -> forall st : SetId do tags_agree(st) end;

invariant "a clean slot matches its tag burst"
  (slot_state = VALID & !slot_dirty & !write_stage.valid & !(c3.valid & c3.update))
  -> tag_ram = hbm_tags[slot_burst];

invariant "a hazard bit names a live column"
  forall e : EntryId do forall f : EntryId do
    (queue[e].valid & queue[e].hazard[f]) -> (queue[f].valid & queue[f].column)
  end end;

liveness "every request is allocated and completed"
  quiet();
