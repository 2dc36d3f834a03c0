-- Table update messages

const
  BANKS: 3;
  WAYS: 2;
  KEYS: 5;
  VALUES: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  PATH_LIMIT: 4;
  PLAN_MAX: 5;

  -- The engine keeps its current key valid until its broadcast has reached the result slots.
  -- With false, the key drops when the last write is done and the broadcast arrives later.
  HOLD_KEY_UNTIL_BROADCAST: true;

  -- A slot whose key was rewritten after its lookup goes to the engine as a key operation
  -- whatever its decision. With false, only HIT slots do.
  RECHECK_ANY_DECISION: true;

type
  bank_t: 0..BANKS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  value_t: 0..VALUES-1;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  queue_count_t: 0..QUEUE_DEPTH;
  plan_index_t: 0..PLAN_MAX;
  choice_t: 0..31;

  entry_t: record
    valid: boolean;
    key: key_t;
    value: value_t;
    static: boolean;
  end;

  decision_t: enum { D_HIT, D_MOVE, D_LEARN, D_NO_UPDATE };
  slot_state_t: enum { S_FREE, S_WAITING, S_DECIDED, S_OFFERED };

  slot_rec_t: record
    state: slot_state_t;
    key: key_t;
    value: value_t;
    decision: decision_t;
    recheck: boolean;
  end;

  source_t: enum { SRC_TRAFFIC, SRC_ADD, SRC_DELETE };
  phase_t: enum { E_IDLE, E_SEARCH, E_WRITE, E_BROADCAST };
  event_t: enum { N_NONE, N_MOVE, N_INSERT_FAIL };

  write_t: record
    bank: bank_t;
    way: way_t;
    entry: entry_t;
    fresh: boolean;
  end;

  engine_t: record
    phase: phase_t;
    source: source_t;
    key: key_t;
    value: value_t;
    static: boolean;
    plan: array [0..PLAN_MAX-1] of write_t;
    plan_length: plan_index_t;
    plan_next: plan_index_t;
    broadcast: boolean;
    event: event_t;
  end;

  command_state_t: enum { C_NONE, C_PENDING, C_RUNNING };
  command_op_t: enum { CMD_ADD, CMD_DELETE };

  command_t: record
    state: command_state_t;
    op: command_op_t;
    key: key_t;
  end;

  bucket_pair_t: array [0..1] of bank_t;

  path_t: record
    outcome: 0..2;
    steps: 0..PATH_LIMIT;
    bank: array [0..PATH_LIMIT-1] of bank_t;
    way: array [0..PATH_LIMIT-1] of way_t;
    free_bank: bank_t;
    free_way: way_t;
  end;

var
  table: array [bank_t] of array [way_t] of entry_t;
  slots: array [slot_t] of slot_rec_t;
  head: slot_t;
  occupied: slot_count_t;
  engine: engine_t;
  command: command_t;
  notifications: queue_count_t;
  filter: array [key_t] of boolean;
  broadcast_pending: boolean;
  broadcast_key: key_t;

  -- ghost state
  present: array [key_t] of boolean;
  newest_value: array [key_t] of value_t;

-- Candidate buckets, bucket a first
function Candidates(k: key_t): bucket_pair_t;
var pair: bucket_pair_t;
begin
  switch k
  case 0, 1:
    pair[0] := 0; pair[1] := 1;
  case 2, 3:
    pair[0] := 1; pair[1] := 0;
  else
    pair[0] := 1; pair[1] := 2;
  end;
  return pair;
end;

function OtherBucket(k: key_t; b: bank_t): bank_t;
var pair: bucket_pair_t;
begin
  pair := Candidates(k);
  if pair[0] = b then
    return pair[1];
  end;
  return pair[0];
end;

function FreeWays(b: bank_t): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if !table[b][w].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function LowestFreeWay(b: bank_t): way_t;
begin
  for w: way_t do
    if !table[b][w].valid then
      return w;
    end;
  end;
  error "no free way";
  return 0;
end;

function Copies(k: key_t): 0..BANKS*WAYS;
var n: 0..BANKS*WAYS;
begin
  n := 0;
  for b: bank_t do
    for w: way_t do
      if table[b][w].valid & table[b][w].key = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function EngineKeyValid(): boolean;
begin
  return engine.phase != E_IDLE & engine.source = SRC_TRAFFIC;
end;

function Quiescent(k: key_t): boolean;
begin
  for s: slot_t do
    if slots[s].state != S_FREE & slots[s].key = k then
      return false;
    end;
  end;
  if engine.phase != E_IDLE & engine.key = k then
    return false;
  end;
  if broadcast_pending & broadcast_key = k then
    return false;
  end;
  return true;
end;

-- Check the newest value of every settled key
procedure Tidy();
begin
  for k: key_t do
    if Quiescent(k) & !isundefined(newest_value[k]) then
      for b: bank_t do
        for w: way_t do
          if table[b][w].valid & table[b][w].key = k & !table[b][w].static then
            assert table[b][w].value = newest_value[k] "table value is not the newest descriptor's";
          end;
        end;
      end;
      undefine newest_value[k];
    end;
  end;
end;

procedure ClearSlot(s: slot_t);
begin
  slots[s].state := S_FREE;
  undefine slots[s].key;
  undefine slots[s].value;
  undefine slots[s].decision;
  undefine slots[s].recheck;
end;

procedure ClearEntry(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.value;
  undefine e.static;
end;

procedure ClearFilter();
begin
  for k: key_t do
    filter[k] := false;
  end;
end;

procedure PushNotification();
begin
  if notifications = QUEUE_DEPTH then
    error "notification pushed into a full queue";
  end;
  notifications := notifications + 1;
end;

procedure EngineIdle();
begin
  engine.phase := E_IDLE;
  undefine engine.source;
  undefine engine.key;
  undefine engine.value;
  undefine engine.static;
  undefine engine.plan;
  engine.plan_length := 0;
  engine.plan_next := 0;
  engine.broadcast := false;
  engine.event := N_NONE;
end;

procedure FinishCommand();
begin
  if engine.source = SRC_ADD | engine.source = SRC_DELETE then
    if command.state != C_RUNNING then
      error "command completion with no command running";
    end;
    command.state := C_NONE;
    undefine command.op;
    undefine command.key;
  end;
end;

-- Complete the current operation
procedure Finish();
begin
  if engine.event != N_NONE then
    PushNotification();
  end;
  FinishCommand();
  if engine.broadcast then
    if broadcast_pending then
      error "broadcast while the previous one is still pending";
    end;
    broadcast_pending := true;
    broadcast_key := engine.key;
    if HOLD_KEY_UNTIL_BROADCAST then
      engine.phase := E_BROADCAST;
      return;
    end;
  end;
  EngineIdle();
end;

procedure AddWrite(b: bank_t; w: way_t; e: entry_t; fresh: boolean);
begin
  engine.plan[engine.plan_length].bank := b;
  engine.plan[engine.plan_length].way := w;
  engine.plan[engine.plan_length].entry := e;
  engine.plan[engine.plan_length].fresh := fresh;
  engine.plan_length := engine.plan_length + 1;
end;

function NewEntry(): entry_t;
var e: entry_t;
begin
  e.valid := true;
  e.key := engine.key;
  e.value := engine.value;
  e.static := engine.static;
  return e;
end;

-- Read both candidate buckets and decide
procedure StartKeyOperation(source: source_t; k: key_t; v: value_t; st: boolean);
var pair: bucket_pair_t; found: boolean; found_bank: bank_t; found_way: way_t;
    e: entry_t; target: bank_t;
begin
  engine.source := source;
  engine.key := k;
  engine.value := v;
  engine.static := st;
  engine.plan_length := 0;
  engine.plan_next := 0;
  engine.broadcast := false;
  engine.event := N_NONE;
  pair := Candidates(k);

  -- find the key
  found := false;
  for i: 0..1 do
    for w: way_t do
      if table[pair[i]][w].valid & table[pair[i]][w].key = k then
        if found then
          error "key operation found two copies";
        end;
        found := true;
        found_bank := pair[i];
        found_way := w;
      end;
    end;
  end;

  -- found: rewrite in place or do nothing
  if found then
    e := table[found_bank][found_way];
    switch source
    case SRC_TRAFFIC:
      if e.value != v & !e.static then
        e.value := v;
        AddWrite(found_bank, found_way, e, false);
        engine.broadcast := true;
        engine.event := N_MOVE;
      end;
    case SRC_ADD:
      if e.value != v then
        engine.broadcast := true;
      end;
      e.value := v;
      e.static := st;
      AddWrite(found_bank, found_way, e, false);
    case SRC_DELETE:
      ClearEntry(e);
      AddWrite(found_bank, found_way, e, false);
    end;
  else
    -- not found: learn into the bucket with more free ways
    if source = SRC_DELETE | (source = SRC_TRAFFIC & filter[k]) then
      engine.plan_length := 0;
    elsif FreeWays(pair[0]) > 0 | FreeWays(pair[1]) > 0 then
      if FreeWays(pair[1]) > FreeWays(pair[0]) then
        target := pair[1];
      else
        target := pair[0];
      end;
      AddWrite(target, LowestFreeWay(target), NewEntry(), true);
      engine.broadcast := true;
    else
      engine.phase := E_SEARCH;
      return;
    end;
  end;

  if engine.plan_length = 0 then
    Finish();
  else
    engine.phase := E_WRITE;
  end;
end;

-- Follow one displacement path for one choice of start bucket and victims
function SearchPath(choice: choice_t): path_t;
var pair: bucket_pair_t; current: bank_t; bits: choice_t; way: way_t; other: bank_t;
    eligible: array [way_t] of boolean; any: boolean; on_path: boolean; path: path_t;
begin
  pair := Candidates(engine.key);
  bits := choice;
  path.steps := 0;
  undefine path.bank;
  undefine path.way;
  undefine path.free_bank;
  undefine path.free_way;

  -- start in bucket a or b
  current := pair[bits % 2];
  bits := bits / 2;

  while true do
    -- pick an eligible victim
    any := false;
    for w: way_t do
      on_path := false;
      for j: 0..PATH_LIMIT-1 do
        if j < path.steps then
          if path.bank[j] = current & path.way[j] = w then
            on_path := true;
          end;
        end;
      end;
      eligible[w] := table[current][w].valid & !table[current][w].static & !on_path;
      if eligible[w] then
        any := true;
      end;
    end;
    if !any then
      path.outcome := 2;
      return path;
    end;
    way := bits % 2;
    bits := bits / 2;
    if !eligible[way] then
      path.outcome := 0;
      return path;
    end;
    path.bank[path.steps] := current;
    path.way[path.steps] := way;
    path.steps := path.steps + 1;

    -- end at a free way in the victim's other bucket
    other := OtherBucket(table[current][way].key, current);
    if FreeWays(other) > 0 then
      if bits != 0 then
        path.outcome := 0;
      else
        path.outcome := 1;
        path.free_bank := other;
        path.free_way := LowestFreeWay(other);
      end;
      return path;
    end;
    if path.steps = PATH_LIMIT then
      path.outcome := 2;
      return path;
    end;
    current := other;
  end;
end;

-- Plan the writes from the end of the path back to the new key
procedure PlanPath(path: path_t);
var i: 0..PATH_LIMIT;
begin
  i := path.steps - 1;
  AddWrite(path.free_bank, path.free_way, table[path.bank[i]][path.way[i]], false);
  while i > 0 do
    AddWrite(path.bank[i], path.way[i], table[path.bank[i-1]][path.way[i-1]], false);
    i := i - 1;
  end;
  AddWrite(path.bank[0], path.way[0], NewEntry(), true);
end;

function PathOutcome(choice: choice_t): 0..2;
var path: path_t;
begin
  path := SearchPath(choice);
  return path.outcome;
end;

function InCandidates(k: key_t; b: bank_t): boolean;
var pair: bucket_pair_t;
begin
  pair := Candidates(k);
  return pair[0] = b | pair[1] = b;
end;

function BucketsFull(k: key_t): boolean;
var pair: bucket_pair_t;
begin
  pair := Candidates(k);
  return FreeWays(pair[0]) = 0 & FreeWays(pair[1]) = 0;
end;

startstate "cleared"
begin
  for b: bank_t do
    for w: way_t do
      ClearEntry(table[b][w]);
    end;
  end;
  for s: slot_t do
    ClearSlot(s);
  end;
  head := 0;
  occupied := 0;
  EngineIdle();
  command.state := C_NONE;
  undefine command.op;
  undefine command.key;
  notifications := 0;
  ClearFilter();
  broadcast_pending := false;
  undefine broadcast_key;
  for k: key_t do
    present[k] := false;
    undefine newest_value[k];
  end;
end;

-- Descriptor accepted
ruleset k: key_t; v: value_t do
  rule "accept descriptor"
    (k = 3 & v = 0 | k = 4) & occupied < SLOTS
  ==>
  var s: slot_t;
  begin
    s := (head + occupied) % SLOTS;
    slots[s].state := S_WAITING;
    slots[s].key := k;
    slots[s].value := v;
    slots[s].recheck := false;
    occupied := occupied + 1;
    newest_value[k] := v;
    Tidy();
  end;
end;

-- Lookup reads both candidate buckets and decides
ruleset s: slot_t do
  rule "lookup"
    slots[s].state = S_WAITING
  ==>
  var k: key_t; pair: bucket_pair_t; found: boolean; e: entry_t;
  begin
    k := slots[s].key;
    pair := Candidates(k);
    found := false;
    for i: 0..1 do
      for w: way_t do
        if table[pair[i]][w].valid & table[pair[i]][w].key = k then
          if found then
            assert table[pair[i]][w] = e "two copies of a key differ";
          end;
          found := true;
          e := table[pair[i]][w];
        end;
      end;
    end;

    if present[k] & !found then
      error "lookup missed a present key";
    end;

    if found then
      if e.value = slots[s].value then
        slots[s].decision := D_HIT;
      elsif e.static then
        slots[s].decision := D_NO_UPDATE;
      else
        slots[s].decision := D_MOVE;
      end;
    elsif filter[k] then
      slots[s].decision := D_NO_UPDATE;
    else
      slots[s].decision := D_LEARN;
    end;
    slots[s].state := S_DECIDED;
  end;
end;

-- In-order hand-off from the head slot
rule "hand off"
  occupied > 0 & slots[head].state = S_DECIDED
==>
var needs_engine: boolean;
begin
  switch slots[head].decision
  case D_MOVE, D_LEARN:
    needs_engine := true;
  case D_HIT:
    needs_engine := slots[head].recheck | (EngineKeyValid() & engine.key = slots[head].key);
  else
    needs_engine := RECHECK_ANY_DECISION &
                    (slots[head].recheck | (EngineKeyValid() & engine.key = slots[head].key));
  end;
  if needs_engine then
    slots[head].state := S_OFFERED;
  else
    ClearSlot(head);
    head := (head + 1) % SLOTS;
    occupied := occupied - 1;
  end;
  Tidy();
end;

-- Engine takes the offered update
rule "engine takes update"
  engine.phase = E_IDLE & command.state != C_PENDING & notifications < QUEUE_DEPTH &
  occupied > 0 & slots[head].state = S_OFFERED
==>
var k: key_t; v: value_t;
begin
  k := slots[head].key;
  v := slots[head].value;
  ClearSlot(head);
  head := (head + 1) % SLOTS;
  occupied := occupied - 1;
  StartKeyOperation(SRC_TRAFFIC, k, v, false);
  Tidy();
end;

-- Learns of descriptors that pass through the result buffer at once
-- These are allowed only for a settled key, so they never overtake a slot of the same key.
ruleset k: key_t do
  rule "background learn"
    k != 3 & engine.phase = E_IDLE & notifications < QUEUE_DEPTH & Quiescent(k)
  ==>
  begin
    newest_value[k] := 0;
    StartKeyOperation(SRC_TRAFFIC, k, 0, false);
    Tidy();
  end;
end;

-- CPU adds or deletes the static key
ruleset op: command_op_t do
  rule "cpu command"
    engine.phase = E_IDLE
  ==>
  begin
    command.state := C_RUNNING;
    command.op := op;
    command.key := 4;
    if op = CMD_ADD then
      StartKeyOperation(SRC_ADD, 4, 0, true);
    else
      StartKeyOperation(SRC_DELETE, 4, 0, false);
    end;
    Tidy();
  end;
end;

-- Search a displacement path
ruleset choice: choice_t do
  rule "search path"
    engine.phase = E_SEARCH & PathOutcome(choice) != 0
  ==>
  var path: path_t;
  begin
    path := SearchPath(choice);
    if path.outcome = 1 then
      PlanPath(path);
      engine.broadcast := true;
      engine.phase := E_WRITE;
    else
      if engine.source = SRC_TRAFFIC then
        engine.event := N_INSERT_FAIL;
        filter[engine.key] := true;
      end;
      Finish();
    end;
    Tidy();
  end;
end;

-- Engine writes one way
rule "engine write"
  engine.phase = E_WRITE & !broadcast_pending
==>
var item: write_t; old: entry_t;
begin
  item := engine.plan[engine.plan_next];
  old := table[item.bank][item.way];

  -- guard traffic writes against static entries
  if engine.source = SRC_TRAFFIC & old.valid & old.static then
    error "traffic rewrites a static entry";
  end;

  table[item.bank][item.way] := item.entry;
  if item.fresh then
    present[item.entry.key] := true;
  end;
  if engine.source = SRC_DELETE then
    present[old.key] := false;
    ClearFilter();
  end;

  engine.plan_next := engine.plan_next + 1;
  if engine.plan_next = engine.plan_length then
    Finish();
  end;
  Tidy();
end;

-- Broadcast reaches every occupied slot
rule "deliver broadcast"
  broadcast_pending
==>
begin
  for s: slot_t do
    if slots[s].state != S_FREE & slots[s].key = broadcast_key then
      slots[s].recheck := true;
    end;
  end;
  broadcast_pending := false;
  undefine broadcast_key;
  if engine.phase = E_BROADCAST then
    EngineIdle();
  end;
  Tidy();
end;

-- Sweep one bucket with its notification slots reserved
-- The bucket counter is left free, so any bucket can be next and any step can end a pass.
ruleset b: bank_t; age_out: 0..3; pass_end: boolean do
  rule "sweep step"
    engine.phase = E_IDLE & command.state != C_PENDING & notifications + WAYS <= QUEUE_DEPTH &
    forall w: way_t do
      ((age_out / (w + 1)) % 2 = 1) -> (table[b][w].valid & !table[b][w].static)
    end
  ==>
  begin
    -- age out the chosen ways
    for w: way_t do
      if (age_out / (w + 1)) % 2 = 1 then
        present[table[b][w].key] := false;
        ClearEntry(table[b][w]);
        ClearFilter();
        PushNotification();
      end;
    end;

    -- clear the filter at the end of a pass
    if pass_end then
      ClearFilter();
    end;
    Tidy();
  end;
end;

-- CPU drains a notification
rule "cpu reads notification"
  notifications > 0
==>
begin
  notifications := notifications - 1;
end;

-- Table checks
invariant "present keys have a copy"
  forall k: key_t do present[k] = (Copies(k) > 0) end;

invariant "a key has one copy except while it is moved"
  forall k: key_t do
    Copies(k) <= 1 |
    (Copies(k) = 2 & engine.phase = E_WRITE & engine.plan_length > 1)
  end;

invariant "two copies are identical"
  forall b1: bank_t do forall w1: way_t do forall b2: bank_t do forall w2: way_t do
    (table[b1][w1].valid & table[b2][w2].valid & table[b1][w1].key = table[b2][w2].key)
    -> table[b1][w1] = table[b2][w2]
  end end end end;

invariant "entries sit in a candidate bucket"
  forall b: bank_t do forall w: way_t do
    table[b][w].valid ->
      InCandidates(table[b][w].key, b)
  end end;

invariant "filtered keys have full buckets"
  forall k: key_t do
    filter[k] -> BucketsFull(k)
  end;
