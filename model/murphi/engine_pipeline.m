-- Engine and bank pipeline

const
  BANKS: 3;
  WAYS: 2;
  KEYS: 5;
  LANES: 2;
  AGE_LIMIT: 2;
  PATH_LIMIT: 4;
  PLAN_MAX: 5;

  -- A sweep delete whose response shows the hit bit set writes the entry back with HIT_SET
  -- and sends no AGE notification. With false, the delete stands as first planned.
  RESTORE_HIT_DELETE: true;

type
  bank_t: 0..BANKS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  lane_t: 0..LANES-1;
  age_t: 0..AGE_LIMIT-1;
  plan_index_t: 0..PLAN_MAX;
  step_t: 0..PATH_LIMIT;

  entry_t: record
    valid: boolean;
    key: key_t;
    age: age_t;
  end;

  bucket_t: array [way_t] of entry_t;
  op_t: enum { OP_NONE, OP_LOOKUP, OP_READ, OP_SWEEP, OP_WRITE, OP_HITSET };
  hit_action_t: enum { HIT_KEEP, HIT_SET, HIT_CLEAR };

  request_t: record
    op: op_t;
    lane: lane_t;
    way: way_t;
    key: key_t;
    data: entry_t;
    hit: hit_action_t;
  end;

  -- request after the SRAM cycle
  read_stage_t: record
    request: request_t;
    ways: bucket_t;
    match: array [way_t] of boolean;
  end;

  response_t: record
    valid: boolean;
    ways: bucket_t;
    hits: array [way_t] of boolean;
  end;

  phase_t: enum { E_IDLE, E_WAIT, E_SEARCH, E_WRITES, E_SWEEP_WAY };
  job_t: enum { J_LEARN, J_SWEEP };
  way_action_t: enum { A_NONE, A_REWRITE, A_DELETE };
  sweep_state_t: enum { W_READ, W_READ_WAIT, W_WRITE_WAIT, W_RESTORE_WAIT };

  write_t: record
    bank: bank_t;
    way: way_t;
    data: entry_t;
    hit: hit_action_t;
  end;

  engine_t: record
    phase: phase_t;
    job: job_t;
    key: key_t;
    wait: 0..3;
    bank: bank_t;
    path_bank: array [0..PATH_LIMIT-1] of bank_t;
    path_way: array [0..PATH_LIMIT-1] of way_t;
    steps: step_t;
    plan: array [0..PLAN_MAX-1] of write_t;
    plan_length: plan_index_t;
    issued: plan_index_t;
    answered: plan_index_t;
    actions: array [way_t] of way_action_t;
    new_age: array [way_t] of age_t;
    sweep_way: way_t;
    sweep_state: sweep_state_t;
    saved: entry_t;
  end;

  lane_request_t: record
    valid: boolean;
    bank: bank_t;
    request: request_t;
  end;

  pair_t: array [0..1] of bank_t;

var
  table: array [bank_t] of bucket_t;
  hit: array [bank_t] of array [way_t] of boolean;
  request_stage: array [bank_t] of request_t;
  read_stage: array [bank_t] of read_stage_t;
  responses: array [lane_t] of response_t;
  engine: engine_t;

  -- ghost state
  present: array [key_t] of boolean;
  hit_since_sample: array [key_t] of boolean;

function Candidates(k: key_t): pair_t;
var pair: pair_t;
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
var pair: pair_t;
begin
  pair := Candidates(k);
  if pair[0] = b then
    return pair[1];
  end;
  return pair[0];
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

function FreeWay(ways: bucket_t; var way: way_t): boolean;
begin
  for w: way_t do
    if !ways[w].valid then
      way := w;
      return true;
    end;
  end;
  return false;
end;

function EngineInFlight(): boolean;
begin
  for b: bank_t do
    if request_stage[b].op != OP_NONE & request_stage[b].op != OP_LOOKUP then
      return true;
    end;
    if read_stage[b].request.op != OP_NONE & read_stage[b].request.op != OP_LOOKUP then
      return true;
    end;
  end;
  return false;
end;

function Quiet(): boolean;
begin
  return engine.phase = E_IDLE & !EngineInFlight();
end;

procedure ClearEntry(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.age;
end;

procedure ClearRequest(var r: request_t);
begin
  r.op := OP_NONE;
  undefine r.lane;
  undefine r.way;
  undefine r.key;
  undefine r.data;
  undefine r.hit;
end;

procedure ClearResponse(var r: response_t);
begin
  r.valid := false;
  undefine r.ways;
  undefine r.hits;
end;

procedure EngineIdle();
begin
  engine.phase := E_IDLE;
  undefine engine.job;
  undefine engine.key;
  engine.wait := 0;
  undefine engine.bank;
  undefine engine.path_bank;
  undefine engine.path_way;
  engine.steps := 0;
  undefine engine.plan;
  engine.plan_length := 0;
  engine.issued := 0;
  engine.answered := 0;
  undefine engine.actions;
  undefine engine.new_age;
  undefine engine.sweep_way;
  undefine engine.sweep_state;
  undefine engine.saved;
end;

procedure AddWrite(b: bank_t; w: way_t; e: entry_t; h: hit_action_t);
begin
  engine.plan[engine.plan_length].bank := b;
  engine.plan[engine.plan_length].way := w;
  engine.plan[engine.plan_length].data := e;
  engine.plan[engine.plan_length].hit := h;
  engine.plan_length := engine.plan_length + 1;
end;

function OnPath(b: bank_t; w: way_t): boolean;
begin
  for i: 0..PATH_LIMIT-1 do
    if i < engine.steps then
      if engine.path_bank[i] = b & engine.path_way[i] = w then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Plan the writes from the free way back to the new key
procedure PlanPath(free_bank: bank_t; free_way: way_t);
var i: step_t; e: entry_t;
begin
  i := engine.steps - 1;
  AddWrite(free_bank, free_way, table[engine.path_bank[i]][engine.path_way[i]], HIT_CLEAR);
  while i > 0 do
    AddWrite(engine.path_bank[i], engine.path_way[i],
             table[engine.path_bank[i-1]][engine.path_way[i-1]], HIT_CLEAR);
    i := i - 1;
  end;
  e.valid := true;
  e.key := engine.key;
  e.age := 0;
  AddWrite(engine.path_bank[0], engine.path_way[0], e, HIT_SET);
end;

function MakeRequest(op: op_t; lane: lane_t; way: way_t): request_t;
var r: request_t;
begin
  ClearRequest(r);
  r.op := op;
  r.lane := lane;
  r.way := way;
  return r;
end;

-- Issue one engine request on a lane
procedure Issue(var lanes: array [lane_t] of lane_request_t; lane: lane_t; b: bank_t; r: request_t);
begin
  assert !lanes[lane].valid "two requests on one lane";
  lanes[lane].valid := true;
  lanes[lane].bank := b;
  lanes[lane].request := r;
end;

procedure IssueWrite(var lanes: array [lane_t] of lane_request_t; lane: lane_t; item: write_t);
var r: request_t;
begin
  r := MakeRequest(OP_WRITE, lane, item.way);
  r.data := item.data;
  r.hit := item.hit;
  Issue(lanes, lane, item.bank, r);
end;

function SweepAction(e: entry_t; was_hit: boolean; var age: age_t): way_action_t;
begin
  if !e.valid then
    return A_NONE;
  end;
  if was_hit then
    age := 0;
    if e.age = 0 then
      return A_NONE;
    end;
    return A_REWRITE;
  end;
  if e.age + 1 >= AGE_LIMIT then
    return A_DELETE;
  end;
  age := e.age + 1;
  return A_REWRITE;
end;

-- Engine step for one cycle; choice picks the job or the victim way
procedure EngineStep(choice: 0..BANKS+1; var lanes: array [lane_t] of lane_request_t);
var pair: pair_t; way: way_t; other: bank_t; item: write_t; r: request_t; e: entry_t;
    answer: response_t; carry_bank: bank_t; blocked: boolean; found: boolean;
begin
  switch engine.phase
  case E_IDLE:
    -- start a learn of the absent key or a sweep step
    if choice = BANKS then
      engine.phase := E_WAIT;
      engine.job := J_LEARN;
      engine.key := 3;
      engine.wait := 3;
      engine.steps := 0;
      engine.plan_length := 0;
      engine.issued := 0;
      engine.answered := 0;
      pair := Candidates(3);
      Issue(lanes, 0, pair[0], MakeRequest(OP_READ, 0, 0));
      Issue(lanes, 1, pair[1], MakeRequest(OP_READ, 1, 0));
    elsif choice < BANKS then
      engine.phase := E_WAIT;
      engine.job := J_SWEEP;
      engine.bank := choice;
      engine.wait := 3;
      Issue(lanes, 0, choice, MakeRequest(OP_SWEEP, 0, 0));
    end;

  case E_WAIT:
    engine.wait := engine.wait - 1;
    if engine.wait = 0 then
      if engine.job = J_LEARN then
        -- both candidate buckets read
        pair := Candidates(engine.key);
        if FreeWay(responses[0].ways, way) then
          e.valid := true; e.key := engine.key; e.age := 0;
          AddWrite(pair[0], way, e, HIT_SET);
          engine.phase := E_WRITES;
        elsif FreeWay(responses[1].ways, way) then
          e.valid := true; e.key := engine.key; e.age := 0;
          AddWrite(pair[1], way, e, HIT_SET);
          engine.phase := E_WRITES;
        else
          engine.phase := E_SEARCH;
          engine.bank := pair[choice % 2];
        end;
      else
        -- sweep summary: hit bits as sampled
        answer := responses[0];
        for w: way_t do
          engine.actions[w] := SweepAction(answer.ways[w], answer.hits[w], engine.new_age[w]);
        end;
        engine.phase := E_SWEEP_WAY;
        engine.sweep_way := 0;
        engine.sweep_state := W_READ;
      end;
    end;

  case E_SEARCH:
    -- the bucket in engine.bank is full: take a victim and read its other bucket
    if engine.wait > 0 then
      engine.wait := engine.wait - 1;
      if engine.wait = 0 then
        if FreeWay(responses[0].ways, way) then
          PlanPath(engine.bank, way);
          engine.phase := E_WRITES;
        elsif engine.steps = PATH_LIMIT then
          EngineIdle();
        end;
      end;
    else
      way := choice % 2;
      assert table[engine.bank][way].valid "search reached a free way";
      if !OnPath(engine.bank, way) then
        engine.path_bank[engine.steps] := engine.bank;
        engine.path_way[engine.steps] := way;
        engine.steps := engine.steps + 1;
        other := OtherBucket(table[engine.bank][way].key, engine.bank);
        engine.bank := other;
        engine.wait := 3;
        Issue(lanes, 0, other, MakeRequest(OP_READ, 0, 0));
      elsif OnPath(engine.bank, 1 - way) then
        EngineIdle();
      end;
    end;

  case E_WRITES:
    -- carry the old hit bit of an overwritten slot to the copy written before it
    blocked := false;
    if responses[0].valid then
      if engine.answered > 0 & responses[0].hits[engine.plan[engine.answered].way] then
        item := engine.plan[engine.answered - 1];
        r := MakeRequest(OP_HITSET, 1, item.way);
        Issue(lanes, 1, item.bank, r);
        carry_bank := item.bank;
        blocked := true;
      end;
      engine.answered := engine.answered + 1;
    end;

    -- write the next slot unless the carry holds its bank
    if engine.issued < engine.plan_length then
      item := engine.plan[engine.issued];
      if !(blocked & carry_bank = item.bank) then
        IssueWrite(lanes, 0, item);
        engine.issued := engine.issued + 1;
      end;
    end;

    if engine.answered = engine.plan_length then
      EngineIdle();
    end;

  case E_SWEEP_WAY:
    way := engine.sweep_way;
    switch engine.sweep_state
    case W_READ:
      if engine.actions[way] = A_NONE then
        found := false;
      else
        Issue(lanes, 0, engine.bank, MakeRequest(OP_READ, 0, way));
        engine.sweep_state := W_READ_WAIT;
        engine.wait := 3;
        found := true;
      end;
    case W_READ_WAIT:
      engine.wait := engine.wait - 1;
      found := true;
      if engine.wait = 0 then
        engine.saved := responses[0].ways[way];
        r := MakeRequest(OP_WRITE, 0, way);
        if engine.actions[way] = A_DELETE then
          ClearEntry(r.data);
          r.hit := HIT_CLEAR;
        else
          r.data := engine.saved;
          r.data.age := engine.new_age[way];
          r.hit := HIT_KEEP;
        end;
        Issue(lanes, 0, engine.bank, r);
        engine.sweep_state := W_WRITE_WAIT;
        engine.wait := 3;
      end;
    case W_WRITE_WAIT:
      engine.wait := engine.wait - 1;
      found := true;
      if engine.wait = 0 then
        found := false;
        if engine.actions[way] = A_DELETE & RESTORE_HIT_DELETE & responses[0].hits[way] then
          r := MakeRequest(OP_WRITE, 0, way);
          r.data := engine.saved;
          r.data.age := 0;
          r.hit := HIT_SET;
          Issue(lanes, 0, engine.bank, r);
          engine.sweep_state := W_RESTORE_WAIT;
          engine.wait := 3;
          found := true;
        end;
      end;
    case W_RESTORE_WAIT:
      engine.wait := engine.wait - 1;
      found := engine.wait != 0;
    end;

    -- next way once this one is done
    if !found then
      if way = WAYS - 1 then
        EngineIdle();
      else
        engine.sweep_way := way + 1;
        engine.sweep_state := W_READ;
        undefine engine.saved;
      end;
    end;
  end;
end;

-- Only the choices that matter in this engine state
function ChoiceUsed(choice: 0..BANKS+1): boolean;
begin
  switch engine.phase
  case E_IDLE:
    return choice < BANKS | (choice = BANKS & !present[3]) | choice = BANKS + 1;
  case E_WAIT:
    return choice < 2 & (choice = 0 | (engine.job = J_LEARN & engine.wait = 1));
  case E_SEARCH:
    return choice < 2 & (choice = 0 | engine.wait = 0);
  else
    return choice = 0;
  end;
end;

-- SRAM cycle: write, or read all ways
procedure SramStage(b: bank_t; r: request_t; var next: read_stage_t);
begin
  undefine next;
  next.request := r;
  if r.op = OP_NONE then
    return;
  end;
  if r.op = OP_WRITE then
    -- track key presence
    if table[b][r.way].valid & !r.data.valid then
      present[table[b][r.way].key] := false;
    end;
    if r.data.valid then
      present[r.data.key] := true;
    end;
    table[b][r.way] := r.data;
    return;
  end;
  if r.op = OP_HITSET then
    return;
  end;
  next.ways := table[b];
  for w: way_t do
    next.match[w] := r.op = OP_LOOKUP & table[b][w].valid & table[b][w].key = r.key;
  end;
  if r.op = OP_LOOKUP then
    undefine next.ways;
  end;
end;

-- Hit-bit stage: every sample, set and clear in operation order
procedure HitStage(b: bank_t; s: read_stage_t; var answers: array [lane_t] of response_t);
var r: request_t; e: entry_t;
begin
  r := s.request;
  switch r.op
  case OP_NONE:
  case OP_LOOKUP:
    for w: way_t do
      if s.match[w] then
        hit[b][w] := true;
        hit_since_sample[r.key] := true;
      end;
    end;
  case OP_READ:
    answers[r.lane].valid := true;
    answers[r.lane].ways := s.ways;
    answers[r.lane].hits := hit[b];
  case OP_SWEEP:
    answers[r.lane].valid := true;
    answers[r.lane].ways := s.ways;
    answers[r.lane].hits := hit[b];
    for w: way_t do
      e := s.ways[w];
      if e.valid then
        assert hit[b][w] = hit_since_sample[e.key] "sweep sample differs from the hits on the entry";
        hit_since_sample[e.key] := false;
      end;
      hit[b][w] := false;
    end;
  case OP_WRITE:
    answers[r.lane].valid := true;
    answers[r.lane].hits := hit[b];
    switch r.hit
    case HIT_SET:
      hit[b][r.way] := true;
      hit_since_sample[r.data.key] := true;
    case HIT_CLEAR:
      hit[b][r.way] := false;
    end;
  case OP_HITSET:
    answers[r.lane].valid := true;
    answers[r.lane].hits := hit[b];
    hit[b][r.way] := true;
  end;
end;

ruleset start_hits: 0..15 do
  startstate "preloaded"
  begin
    -- bank 0 holds K0 and K1, bank 1 holds K2 and K4, bank 2 is empty
    for b: bank_t do
      for w: way_t do
        ClearEntry(table[b][w]);
        hit[b][w] := false;
      end;
      ClearRequest(request_stage[b]);
      undefine read_stage[b];
      read_stage[b].request.op := OP_NONE;
    end;
    table[0][0].valid := true; table[0][0].key := 0; table[0][0].age := 0;
    table[0][1].valid := true; table[0][1].key := 1; table[0][1].age := 0;
    table[1][0].valid := true; table[1][0].key := 2; table[1][0].age := 0;
    table[1][1].valid := true; table[1][1].key := 4; table[1][1].age := 0;
    hit[0][0] := start_hits % 2 = 1;
    hit[0][1] := (start_hits / 2) % 2 = 1;
    hit[1][0] := (start_hits / 4) % 2 = 1;
    hit[1][1] := (start_hits / 8) % 2 = 1;
    for k: key_t do
      present[k] := k != 3;
    end;
    hit_since_sample[0] := hit[0][0];
    hit_since_sample[1] := hit[0][1];
    hit_since_sample[2] := hit[1][0];
    hit_since_sample[3] := false;
    hit_since_sample[4] := hit[1][1];
    for l: lane_t do
      ClearResponse(responses[l]);
    end;
    EngineIdle();
  end;
end;

-- One core clock cycle
ruleset lookup_key: 0..KEYS; choice: 0..BANKS+1 do
  rule "cycle"
    ChoiceUsed(choice) & (lookup_key = KEYS | (present[lookup_key] & lookup_key != 1 & lookup_key != 2))
  ==>
  var lanes: array [lane_t] of lane_request_t; answers: array [lane_t] of response_t;
      pair: pair_t; busy: array [bank_t] of boolean; next_read: array [bank_t] of read_stage_t;
      r: request_t;
  begin
    -- engine drives its lanes
    for l: lane_t do
      lanes[l].valid := false;
      undefine lanes[l].bank;
      undefine lanes[l].request;
    end;
    EngineStep(choice, lanes);
    for b: bank_t do
      busy[b] := false;
    end;
    for l: lane_t do
      if lanes[l].valid then
        assert !busy[lanes[l].bank] "two engine requests to one bank";
        busy[lanes[l].bank] := true;
      end;
    end;

    -- hit-bit stage and response register
    for l: lane_t do
      ClearResponse(answers[l]);
    end;
    for b: bank_t do
      HitStage(b, read_stage[b], answers);
    end;

    -- SRAM stage
    for b: bank_t do
      SramStage(b, request_stage[b], next_read[b]);
      read_stage[b] := next_read[b];
    end;

    -- request registers: engine first, then a lookup on two free banks
    for b: bank_t do
      ClearRequest(request_stage[b]);
    end;
    for l: lane_t do
      if lanes[l].valid then
        request_stage[lanes[l].bank] := lanes[l].request;
      end;
    end;
    if lookup_key < KEYS then
      pair := Candidates(lookup_key);
      if !busy[pair[0]] & !busy[pair[1]] then
        ClearRequest(r);
        r.op := OP_LOOKUP;
        r.key := lookup_key;
        request_stage[pair[0]] := r;
        request_stage[pair[1]] := r;
      end;
    end;

    responses := answers;
  end;
end;

-- Table checks
invariant "present keys have a copy"
  forall k: key_t do present[k] = (Copies(k) > 0) end;

invariant "a key has one copy except while it is moved"
  forall k: key_t do Copies(k) <= 1 | (Copies(k) = 2 & engine.phase = E_WRITES) end;

invariant "two copies are identical"
  forall b1: bank_t do forall w1: way_t do forall b2: bank_t do forall w2: way_t do
    (table[b1][w1].valid & table[b2][w2].valid & table[b1][w1].key = table[b2][w2].key)
    -> table[b1][w1] = table[b2][w2]
  end end end end;

-- Hit-bit checks once the engine is done
invariant "hit bit of every entry equals its hits since the last sample"
  Quiet() ->
  forall b: bank_t do forall w: way_t do
    table[b][w].valid -> hit[b][w] = hit_since_sample[table[b][w].key]
  end end;

invariant "free ways have no hit bit"
  Quiet() -> forall b: bank_t do forall w: way_t do !table[b][w].valid -> !hit[b][w] end end;

invariant "no hit is lost with its entry"
  Quiet() -> forall k: key_t do hit_since_sample[k] -> present[k] end;
