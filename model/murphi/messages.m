-- CONSTANTS AND TYPES

const
  SLOTS: 2;
  IDS: 2;
  FILL_QUEUE: 2;

type
  slot_t: 0 .. SLOTS - 1;
  id_t: 0 .. IDS - 1;
  op_t: 0 .. IDS;                       -- by identifier, or IDS for all
  count_t: 0 .. SLOTS;
  fill_count_t: 0 .. FILL_QUEUE;

  walk_state_t: enum { IDLE, WAITING, WALKING, FILLING, FILL_ABANDONED };

  walk_t: record
    state: walk_state_t;
    id: id_t;
    hit: boolean;
    removed: boolean;                   -- pointer or data hit by an invalidation
    early: boolean;                     -- begun before an invalidation or reset
  end;

  fill_t: record
    valid: boolean;
    slot: slot_t;
    id: id_t;
    stale: boolean;
    removed: boolean;
    early: boolean;
  end;

  lookup_t: record
    slot: slot_t;
    id: id_t;
    killed: boolean;
    read: boolean;
    hit: boolean;
    removed: boolean;
  end;

  entry_t: record
    valid: boolean;
    removed: boolean;
  end;

  slot_record_t: record
    stale: boolean;
    key_valid: boolean;
    key: id_t;
  end;

  phase_t: enum { RUNNING, INIT };
  requester_t: enum { MNT_IDLE, MNT_PRESENTED, MNT_WAITING };

-- STATE

var
  -- walker
  walk: array [slot_t] of walk_t;
  replay: array [slot_t] of boolean;    -- pulse seen, not yet acted on
  replay_from_init: array [slot_t] of boolean;
  outstanding: array [count_t] of slot_t;
  outstanding_count: count_t;
  fill_port: fill_t;                    -- fill_valid held until accepted

  -- maintenance requester
  requester: requester_t;
  requested_op: op_t;

  -- block
  phase: phase_t;
  pipe: array [count_t] of lookup_t;
  pipe_count: count_t;
  entry: array [id_t] of entry_t;
  slot_record: array [slot_t] of slot_record_t;
  fill_queue: array [fill_count_t] of fill_t;
  fill_count: fill_count_t;
  sweeping: boolean;
  sweep_op: op_t;

-- MATCH FUNCTION

function matches(op: op_t; id: id_t): boolean;
begin
  return op = IDS | op = id;
end;

-- HELPERS

procedure clear_walk(var w: walk_t);
begin
  w.state := IDLE;
  undefine w.id;
  undefine w.hit;
  undefine w.removed;
  undefine w.early;
end;

procedure clear_fill(var f: fill_t);
begin
  f.valid := false;
  undefine f.slot;
  undefine f.id;
  undefine f.stale;
  undefine f.removed;
  undefine f.early;
end;

procedure pop_pipe();
begin
  for i: 0 .. SLOTS - 1 do
    pipe[i] := pipe[i + 1];
  end;
  undefine pipe[SLOTS];
  pipe_count := pipe_count - 1;
end;

procedure pop_fill_queue();
begin
  for i: 0 .. FILL_QUEUE - 1 do
    fill_queue[i] := fill_queue[i + 1];
  end;
  clear_fill(fill_queue[FILL_QUEUE]);
  fill_count := fill_count - 1;
end;

procedure remove_outstanding(s: slot_t);
var
  kept: 0 .. SLOTS;
begin
  kept := 0;
  for i: 0 .. SLOTS - 1 do
    if i < outstanding_count then
      if outstanding[i] != s then
        outstanding[kept] := outstanding[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: 0 .. SLOTS do
    if i >= kept then
      undefine outstanding[i];
    end;
  end;
  outstanding_count := kept;
end;

function fill_held_for(s: slot_t): boolean;
begin
  return fill_port.valid & fill_port.slot = s;
end;

-- The readies rise the cycle after the init replay, which the walker takes
-- for all its slots at once.
function ports_ready(): boolean;
begin
  return phase = RUNNING & !exists s: slot_t do replay_from_init[s] end;
end;

-- START

startstate "power on"
begin
  for s: slot_t do
    clear_walk(walk[s]);
    replay[s] := false;
    replay_from_init[s] := false;
    slot_record[s].stale := true;
    slot_record[s].key_valid := false;
    undefine slot_record[s].key;
  end;
  undefine outstanding;
  outstanding_count := 0;
  clear_fill(fill_port);

  requester := MNT_IDLE;
  undefine requested_op;

  phase := RUNNING;
  undefine pipe;
  pipe_count := 0;
  for i: id_t do
    entry[i].valid := false;
    undefine entry[i].removed;
  end;
  for i: fill_count_t do
    clear_fill(fill_queue[i]);
  end;
  fill_count := 0;
  sweeping := false;
  undefine sweep_op;
end;

-- LOOKUP

ruleset s: slot_t; i: id_t do
  rule "lookup accepted"
    ports_ready() & walk[s].state = IDLE & !replay[s] & !fill_held_for(s)
  ==>
  begin
    walk[s].state := WAITING;
    walk[s].id := i;
    walk[s].early := false;
    outstanding[outstanding_count] := s;
    outstanding_count := outstanding_count + 1;

    pipe[pipe_count].slot := s;
    pipe[pipe_count].id := i;
    pipe[pipe_count].killed := false;
    pipe[pipe_count].read := false;
    pipe_count := pipe_count + 1;

    slot_record[s].stale := false;
    slot_record[s].key_valid := false;
    undefine slot_record[s].key;
  end;
end;

-- Reads go in acceptance order. A lookup that is not killed waits while a
-- sweep runs, as bank lookups wait at the scheduler.
ruleset n: count_t do
  rule "lookup reads the array"
    phase = RUNNING & n < pipe_count & !pipe[n].read
    & (n = 0 | pipe[n - 1].read)
    & (!sweeping | pipe[n].killed)
  ==>
  begin
    alias l: pipe[n] do
      l.read := true;
      if l.killed then
        l.hit := false;
      else
        l.hit := entry[l.id].valid;
      end;
      if l.hit then
        l.removed := entry[l.id].removed;
      end;
    end;
  end;
end;

rule "response delivered"
  phase = RUNNING & pipe_count > 0 & pipe[0].read
==>
var
  s: slot_t;
  hit: boolean;
begin
  s := pipe[0].slot;
  hit := pipe[0].hit & !pipe[0].killed;

  assert "response for a slot that waits for none"
    walk[s].state = WAITING & outstanding_count > 0;
  assert "response out of acceptance order" outstanding[0] = s;
  if hit then
    assert "hit returns a removed pointer" !pipe[0].removed;
    cover "hit delivered" true;
  else
    cover "killed response" pipe[0].killed;
  end;

  if hit then
    slot_record[s].key_valid := true;
    slot_record[s].key := pipe[0].id;
  end;
  pop_pipe();

  walk[s].state := WALKING;
  walk[s].hit := hit;
  walk[s].removed := false;
  remove_outstanding(s);
end;

-- WALKER

ruleset s: slot_t do
  rule "walk ends without a fill"
    walk[s].state = WALKING & !replay[s]
  ==>
  begin
    assert "walker acts on a removed pointer without replay"
      !(walk[s].hit & walk[s].removed);
    clear_walk(walk[s]);
  end;

  rule "walker presents a fill"
    walk[s].state = WALKING & !replay[s] & !fill_port.valid
  ==>
  begin
    assert "walker acts on a removed pointer without replay"
      !(walk[s].hit & walk[s].removed);
    fill_port.valid := true;
    fill_port.slot := s;
    fill_port.id := walk[s].id;
    fill_port.removed := walk[s].removed;
    fill_port.early := walk[s].early;
    walk[s].state := FILLING;
  end;

  rule "walker takes a replay"
    replay[s]
  ==>
  begin
    switch walk[s].state
    case IDLE:
      cover "replay of an idle slot" true;
    case WAITING:
      assert "replay of a slot that waits for its response"
        replay_from_init[s];
      cover "lookup abandoned by the init replay" true;
      remove_outstanding(s);
      clear_walk(walk[s]);
    case WALKING:
      cover "walk abandoned" walk[s].hit & walk[s].removed;
      clear_walk(walk[s]);
    case FILLING:
      cover "walk abandoned with its fill held at the port" true;
      walk[s].state := FILL_ABANDONED;
    case FILL_ABANDONED:
    end;
    replay[s] := false;
    replay_from_init[s] := false;
  end;
end;

-- FILLS

rule "fill accepted"
  ports_ready() & fill_port.valid & !sweeping & fill_count < FILL_QUEUE
==>
var
  s: slot_t;
begin
  s := fill_port.slot;
  fill_queue[fill_count] := fill_port;
  fill_queue[fill_count].stale := slot_record[s].stale;
  fill_count := fill_count + 1;
  clear_fill(fill_port);
  cover "fill accepted after its walk was abandoned"
    walk[s].state = FILL_ABANDONED;
  clear_walk(walk[s]);
end;

rule "fill written or dropped"
  phase = RUNNING & fill_count > 0
==>
begin
  alias f: fill_queue[0] do
    if f.stale then
      assert "fill dropped from a walk begun after every invalidation"
        f.early;
      cover "stale fill dropped" true;
    else
      assert "fill from a walk begun before an invalidation is written"
        !f.early;
      entry[f.id].valid := true;
      entry[f.id].removed := f.removed;
    end;
  end;
  pop_fill_queue();
end;

-- INVALIDATION

ruleset op: op_t do
  rule "requester presents an invalidation"
    requester = MNT_IDLE
  ==>
  begin
    requester := MNT_PRESENTED;
    requested_op := op;
  end;
end;

-- Reduced keys let a slot whose recorded key does not match be replayed
-- too, so extra is a free choice for each such slot.
ruleset extra: 0 .. 3 do
  rule "invalidation accepted"
    ports_ready() & requester = MNT_PRESENTED & !sweeping
  ==>
  var
    op: op_t;
  begin
    op := requested_op;
    requester := MNT_WAITING;
    undefine requested_op;
    sweeping := true;
    sweep_op := op;

    -- walk slots
    for s: slot_t do
      slot_record[s].stale := true;
      if slot_record[s].key_valid then
        if matches(op, slot_record[s].key) then
          replay[s] := true;
        elsif (extra / (s + 1)) % 2 = 1 then
          replay[s] := true;
          cover "extra replay" true;
        end;
      end;
    end;

    -- lookups in flight
    for n: count_t do
      if n < pipe_count then
        cover "lookup killed after its read" pipe[n].read & pipe[n].hit;
        pipe[n].killed := true;
      end;
    end;

    -- fills not yet written
    cover "fill flushed" fill_count > 0;
    for i: fill_count_t do
      clear_fill(fill_queue[i]);
    end;
    fill_count := 0;

    -- removed data
    for i: id_t do
      if entry[i].valid & matches(op, i) then
        entry[i].removed := true;
      end;
    end;
    for n: count_t do
      if n < pipe_count then
        if pipe[n].read then
          if pipe[n].hit & matches(op, pipe[n].id) then
            pipe[n].removed := true;
          end;
        end;
      end;
    end;
    for s: slot_t do
      if walk[s].state != IDLE then
        walk[s].early := true;
        if walk[s].state != WAITING & matches(op, walk[s].id) then
          walk[s].removed := true;
        end;
      end;
    end;
    if fill_port.valid then
      fill_port.early := true;
      if matches(op, fill_port.id) then
        fill_port.removed := true;
      end;
    end;
  end;
end;

rule "sweep ends"
  phase = RUNNING & sweeping
==>
begin
  for i: id_t do
    if matches(sweep_op, i) then
      entry[i].valid := false;
      undefine entry[i].removed;
    end;
  end;
  sweeping := false;
  undefine sweep_op;

  assert "mnt_done without an invalidation" requester = MNT_WAITING;
  requester := MNT_IDLE;
end;

-- CORE RESET OF THE BLOCK ALONE

rule "core reset"
  true
==>
begin
  phase := INIT;
  undefine pipe;
  pipe_count := 0;
  for i: id_t do
    entry[i].valid := false;
    undefine entry[i].removed;
  end;
  for s: slot_t do
    slot_record[s].stale := true;
    slot_record[s].key_valid := false;
    undefine slot_record[s].key;
  end;
  for i: fill_count_t do
    clear_fill(fill_queue[i]);
  end;
  fill_count := 0;
  sweeping := false;
  undefine sweep_op;

  for s: slot_t do
    if walk[s].state != IDLE then
      walk[s].early := true;
    end;
  end;
  if fill_port.valid then
    fill_port.early := true;
  end;
  cover "reset with a lookup outstanding" outstanding_count > 0;
  cover "reset during a sweep" requester = MNT_WAITING;
end;

-- The all-ones replay and an mnt_done pulse end every init after a core
-- reset. A requester with no invalidation accepted ignores that mnt_done.
rule "init ends"
  phase = INIT
==>
begin
  phase := RUNNING;
  for s: slot_t do
    replay[s] := true;
    replay_from_init[s] := true;
  end;
  if requester = MNT_WAITING then
    requester := MNT_IDLE;
  end;
end;

-- PROPERTIES

invariant "removed pointer still cached after mnt_done"
  !sweeping -> forall i: id_t do !(entry[i].valid & entry[i].removed) end;

invariant "walker and block disagree on outstanding lookups"
  phase = RUNNING & !(exists s: slot_t do replay_from_init[s] end)
  -> outstanding_count = pipe_count;

liveness "walker and requester can go idle"
  outstanding_count = 0 & !fill_port.valid & requester = MNT_IDLE
  & forall s: slot_t do walk[s].state = IDLE end;
