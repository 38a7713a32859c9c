-- CONSTANTS AND TYPES

const
  SLOTS: 2;
  IDS: 2;
  UPPER_ENTRIES: 2;
  WAYS: 2;
  QUEUE: 2;
  FILL_QUEUE: 2;
  SWEEP_CYCLES: 3;                      -- read, write, mnt_done for one row
  LOOKUP_WAIT: 6;                       -- cycles to a response or the init replay
  FILL_WAIT: 10;                        -- cycles from fill_valid to acceptance

  -- The block's limit is 4. One walker with two slots holds the bank for at
  -- most two cycles in a row, so the model uses 1 to reach the reservation.
  FILL_AGE_LIMIT: 1;

type
  slot_t: scalarset(SLOTS);
  id_t: scalarset(IDS);
  upper_index_t: scalarset(UPPER_ENTRIES);
  way_t: scalarset(WAYS);
  level_t: 0 .. 1;                      -- 0 upper array, 1 bank
  queue_count_t: 0 .. QUEUE;
  fill_count_t: 0 .. FILL_QUEUE;
  age_t: 0 .. SWEEP_CYCLES;
  lookup_age_t: 0 .. LOOKUP_WAIT;
  fill_age_t: 0 .. FILL_WAIT;
  operation_age_t: 0 .. FILL_AGE_LIMIT;
  event_t: enum { NO_EVENT, CORE_RESET, BIST_START, AHB_ACCESS };

  phase_t: enum { RUN, RESET, INIT, PULSE, DRAIN, BIST, BIST_INIT };
  sweep_t: enum { SWEEP_IDLE, SWEEP_READ, SWEEP_WRITE, SWEEP_DONE };
  -- BF_READ and BF_WRITE hold a pending read or write
  bank_fill_phase_t: enum { BF_IDLE, BF_READ, BF_MERGE, BF_WRITE };
  walk_state_t: enum { IDLE, WAITING, WALKING, FILLING, FILL_ABANDONED };
  requester_t: enum { MNT_IDLE, MNT_PRESENTED, MNT_WAITING };

  op_t: record
    all: boolean;
    id: id_t;                           -- when not all
  end;

  lookup_t: record
    valid: boolean;
    slot: slot_t;
    id: id_t;
    level: level_t;                     -- until granted
    killed: boolean;
    hit: boolean;                       -- after grant, unless killed
    removed: boolean;                   -- when hit
  end;

  entry_t: record
    valid: boolean;
    id: id_t;
    removed: boolean;
  end;

  fill_t: record
    valid: boolean;
    slot: slot_t;
    id: id_t;
    level: level_t;
    stale: boolean;                     -- undefined in the cycle after acceptance
    early: boolean;                     -- begun before an invalidation or reset
    age: fill_age_t;                    -- at the port
  end;

  bank_fill_t: record
    phase: bank_fill_phase_t;
    id: id_t;
    early: boolean;
    way: way_t;
    version: boolean;
    age: operation_age_t;               -- cycles the pending access waited
  end;

  next_fill_t: record
    valid: boolean;
    id: id_t;
    early: boolean;
  end;

  slot_record_t: record
    stale: boolean;
    key_valid: boolean;
    key: id_t;
  end;

  walk_t: record
    state: walk_state_t;
    id: id_t;
    hit: boolean;
    removed: boolean;                   -- when hit
    early: boolean;                     -- begun before an invalidation or reset
    age: lookup_age_t;                  -- while waiting
  end;

-- STATE

var
  -- walker and maintenance requester
  walk: array [slot_t] of walk_t;
  outstanding: array [queue_count_t] of slot_t;
  outstanding_count: queue_count_t;
  fill_port: fill_t;
  requester: requester_t;
  requested_op: op_t;
  invalidation_age: age_t;
  ahb_last_cycle: boolean;

  -- block
  phase: phase_t;
  req_ready: boolean;
  fill_ready: boolean;
  mnt_ready: boolean;

  queue: array [queue_count_t] of lookup_t;
  queue_count: queue_count_t;
  stage2: lookup_t;                     -- SRAM read, upper result registered
  stage3: lookup_t;                     -- bank result register
  stage4: lookup_t;                     -- port register
  response: lookup_t;                   -- response register

  upper: array [upper_index_t] of entry_t;
  row: array [way_t] of entry_t;
  row_version: boolean;                 -- toggles on every row write

  slot_record: array [slot_t] of slot_record_t;

  fill_queue: array [fill_count_t] of fill_t;   -- head is F1
  fill_count: fill_count_t;
  fill_stage2: fill_t;
  bank_fill: bank_fill_t;               -- fill unit
  next_fill: next_fill_t;               -- parked fill

  inval_valid: boolean;                 -- registered invalidation, high in t+1
  inval_op: op_t;
  sweep: sweep_t;
  sweep_op: op_t;
  sweep_version: boolean;

-- MATCH FUNCTION

function matches(op: op_t; id: id_t): boolean;
begin
  if op.all then
    return true;
  end;
  return op.id = id;
end;

-- CLEARING

procedure clear_op(var op: op_t);
begin
  undefine op;
end;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_fill(var f: fill_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_bank_fill();
begin
  undefine bank_fill;
  bank_fill.phase := BF_IDLE;
end;

procedure clear_next_fill();
begin
  undefine next_fill;
  next_fill.valid := false;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_walk(var w: walk_t);
begin
  undefine w;
  w.state := IDLE;
end;

procedure clear_sweep();
begin
  sweep := SWEEP_IDLE;
  undefine sweep_op;
  undefine sweep_version;
end;

procedure clear_inval();
begin
  inval_valid := false;
  undefine inval_op;
end;

procedure remove_outstanding(s: slot_t);
var
  kept: queue_count_t;
begin
  kept := 0;
  for i: 0 .. QUEUE - 1 do
    if i < outstanding_count then
      if outstanding[i] != s then
        outstanding[kept] := outstanding[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: queue_count_t do
    if i >= kept then
      undefine outstanding[i];
    end;
  end;
  outstanding_count := kept;
end;

-- Core reset, second cycle: everything behind the readies.
procedure reset_block();
begin
  for i: queue_count_t do
    clear_lookup(queue[i]);
  end;
  queue_count := 0;
  clear_lookup(stage2);
  clear_lookup(stage3);
  clear_lookup(stage4);
  clear_lookup(response);
  for e: upper_index_t do
    clear_entry(upper[e]);
  end;
  for w: way_t do
    clear_entry(row[w]);
  end;
  row_version := false;
  for s: slot_t do
    slot_record[s].stale := true;
    slot_record[s].key_valid := false;
    undefine slot_record[s].key;
  end;
  for i: fill_count_t do
    clear_fill(fill_queue[i]);
  end;
  fill_count := 0;
  clear_fill(fill_stage2);
  clear_bank_fill();
  clear_next_fill();
  clear_inval();
  clear_sweep();
end;

-- Core reset, first cycle: only the registers that drive outputs in the
-- second cycle matter, since the rest is cleared at its end.
procedure hold_outputs_only();
var
  kept_response: lookup_t;
  kept_inval: boolean;
  kept_op: op_t;
  kept_keys: array [slot_t] of slot_record_t;
  done_next: boolean;
begin
  kept_response := response;
  kept_inval := inval_valid;
  kept_op := inval_op;
  kept_keys := slot_record;
  done_next := sweep = SWEEP_DONE;
  reset_block();
  response := kept_response;
  inval_valid := kept_inval;
  inval_op := kept_op;
  slot_record := kept_keys;
  if done_next then
    sweep := SWEEP_DONE;
  end;
end;

-- LOOKUP PIPELINE HELPERS

-- A killed lookup keeps only its slot.
procedure kill(var l: lookup_t);
var
  s: slot_t;
begin
  s := l.slot;
  undefine l;
  l.valid := true;
  l.slot := s;
  l.killed := true;
end;

procedure advance(var target: lookup_t; source: lookup_t; kill_now: boolean);
begin
  target := source;
  if target.valid & kill_now then
    kill(target);
  end;
end;

-- Entries matching the registered invalidation are masked from searches
-- in t+1.
function upper_search(i: id_t): boolean;
begin
  return exists e: upper_index_t do
    upper[e].valid & upper[e].id = i
    & !(inval_valid & matches(inval_op, upper[e].id))
  end;
end;

function upper_removed(i: id_t): boolean;
begin
  return exists e: upper_index_t do
    upper[e].valid & upper[e].id = i & upper[e].removed
  end;
end;

function row_search(i: id_t): boolean;
begin
  return exists w: way_t do row[w].valid & row[w].id = i end;
end;

function row_removed(i: id_t): boolean;
begin
  return exists w: way_t do row[w].valid & row[w].id = i & row[w].removed end;
end;

-- FILL HELPERS

-- With two keys in two entries no entry is ever replaced, so the victim
-- choice is left out.
procedure write_upper(i: id_t);
var
  target: upper_index_t;
  placed: boolean;
begin
  placed := false;
  for e: upper_index_t do
    if !placed & upper[e].valid then
      if upper[e].id = i then
        target := e;
        placed := true;
      end;
    end;
  end;
  for e: upper_index_t do
    if !placed & !upper[e].valid then
      target := e;
      placed := true;
    end;
  end;
  assert "upper array full at this size" placed;
  upper[target].valid := true;
  upper[target].id := i;
  upper[target].removed := false;
end;

function merge_way(i: id_t): way_t;
var
  target: way_t;
  placed: boolean;
begin
  placed := false;
  for w: way_t do
    if !placed & row[w].valid then
      if row[w].id = i then
        target := w;
        placed := true;
      end;
    end;
  end;
  for w: way_t do
    if !placed & !row[w].valid then
      target := w;
      placed := true;
    end;
  end;
  assert "bank row full at this size" placed;
  return target;
end;

-- WALKER HELPERS

-- A lookup on a slot waits for the cycle after the acceptance of the
-- slot's last fill.
function slot_free_for_lookup(s: slot_t): boolean;
begin
  return walk[s].state = IDLE;
end;

-- CYCLE

procedure cycle(request: lookup_t; event: event_t);
var
  -- outputs of the cycle
  replay_out: array [slot_t] of boolean;
  response_out: lookup_t;
  mnt_done_out: boolean;

  -- handshakes
  fill_accepted: boolean;
  fill_slot: slot_t;
  accepted_fill: fill_t;
  mnt_accepted: boolean;
  accepted_op: op_t;

  -- block
  head: lookup_t;
  granted: boolean;
  needs_bank: boolean;
  bank_busy: boolean;
  reserved: boolean;
  bank_lookup: boolean;
  fill_turn: boolean;
  fill_wrote: boolean;
  next_full: boolean;
  stage2_next: lookup_t;
  f2_leaves: boolean;
  drained: boolean;
begin
  -- OUTPUTS
  for s: slot_t do
    replay_out[s] := phase = PULSE;
    if inval_valid & slot_record[s].key_valid then
      if matches(inval_op, slot_record[s].key) then
        replay_out[s] := true;
      end;
    end;
  end;

  -- The response register's hit is gated in t+1.
  response_out := response;
  if response.valid & inval_valid then
    kill(response_out);
  end;
  mnt_done_out := sweep = SWEEP_DONE | phase = PULSE;

  -- WAITS
  for s: slot_t do
    if walk[s].state = WAITING then
      assert "lookup waits too long for its response" walk[s].age < LOOKUP_WAIT;
      walk[s].age := walk[s].age + 1;
    end;
  end;
  if fill_port.valid then
    assert "fill waits too long for fill_ready" fill_port.age < FILL_WAIT;
    fill_port.age := fill_port.age + 1;
  end;

  -- HANDSHAKES
  fill_accepted := fill_port.valid & fill_ready;
  if fill_accepted then
    fill_slot := fill_port.slot;
    accepted_fill := fill_port;
    undefine accepted_fill.stale;
    undefine accepted_fill.age;
    clear_fill(fill_port);
  end;

  mnt_accepted := requester = MNT_PRESENTED & mnt_ready;
  if mnt_accepted then
    accepted_op := requested_op;
  end;

  -- WALKER SEES THE OUTPUTS
  for s: slot_t do
    if walk[s].state = WALKING | walk[s].state = FILLING then
      if walk[s].hit then
        assert "replay missing in the cycle after the invalidation"
          !walk[s].removed | replay_out[s];
      end;
    end;
  end;

  if response_out.valid then
    alias s: response_out.slot do
      assert "response for a slot that waits for none"
        walk[s].state = WAITING & outstanding_count > 0;
      assert "response out of acceptance order" outstanding[0] = s;
      remove_outstanding(s);
      undefine walk[s].age;
      if response_out.killed then
        cover "killed response" true;
        walk[s].hit := false;
      else
        walk[s].hit := response_out.hit;
      end;
      if walk[s].hit then
        assert "hit returns a removed pointer" !response_out.removed;
        walk[s].removed := false;
      end;
      if replay_out[s] then
        cover "replay with the response of its walk" true;
        clear_walk(walk[s]);
      else
        walk[s].state := WALKING;
      end;
    end;
  end;

  for s: slot_t do
    if replay_out[s] & !(response_out.valid & response_out.slot = s) then
      switch walk[s].state
      case WAITING:
        assert "replay of a slot that waits for its response" phase = PULSE;
        remove_outstanding(s);
        clear_walk(walk[s]);
      case WALKING:
        cover "walk abandoned on replay" walk[s].hit & walk[s].removed;
        clear_walk(walk[s]);
      case FILLING:
        cover "walk abandoned with its fill held" true;
        walk[s].state := FILL_ABANDONED;
      else
      end;
    end;
  end;

  if fill_accepted then
    cover "fill accepted after its walk was abandoned"
      walk[fill_slot].state = FILL_ABANDONED;
    clear_walk(walk[fill_slot]);
  end;

  if request.valid then
    walk[request.slot].state := WAITING;
    walk[request.slot].id := request.id;
    walk[request.slot].early := false;
    walk[request.slot].age := 0;
    outstanding[outstanding_count] := request.slot;
    outstanding_count := outstanding_count + 1;
  end;

  if requester = MNT_WAITING then
    invalidation_age := invalidation_age + 1;
  end;
  if mnt_done_out then
    if requester = MNT_WAITING then
      if sweep = SWEEP_DONE & phase != RESET then
        assert "invalidation slower than the sweep"
          invalidation_age = SWEEP_CYCLES;
      end;
      requester := MNT_IDLE;
      clear_op(requested_op);
      undefine invalidation_age;
    else
      assert "mnt_done without an invalidation" phase = PULSE;
    end;
  end;
  if requester = MNT_WAITING then
    assert "invalidation waits too long for mnt_done"
      invalidation_age < SWEEP_CYCLES;
  end;
  if mnt_accepted then
    requester := MNT_WAITING;
    clear_op(requested_op);
    invalidation_age := 0;
  end;

  -- BLOCK IN ITS SECOND RESET CYCLE
  if phase = RESET then
    reset_block();
    phase := INIT;
  else

    -- BANK OWNER
    -- BIST and init own the bank, then the sweep, then a reserved fill
    -- operation, then lookups. The fill unit takes a cycle with none of them.
    bank_busy := phase = BIST | phase = BIST_INIT | phase = INIT
      | sweep = SWEEP_READ | sweep = SWEEP_WRITE;
    reserved := (bank_fill.phase = BF_READ | bank_fill.phase = BF_WRITE)
      & bank_fill.age = FILL_AGE_LIMIT;
    next_full := next_fill.valid;
    fill_wrote := false;

    -- RESPONSE REGISTER AND SLOT KEYS
    advance(response, stage4, inval_valid);
    if response.valid then
      if !response.killed & response.hit then
        slot_record[response.slot].key_valid := true;
        slot_record[response.slot].key := response.id;
      end;
    end;
    advance(stage4, stage3, inval_valid);
    advance(stage3, stage2, inval_valid);

    -- GRANT AND SEARCH
    -- Level-1 results come from the bank, else from the upper array.
    clear_lookup(stage2_next);
    granted := false;
    bank_lookup := false;
    if queue_count > 0 then
      head := queue[0];
      if inval_valid then
        kill(head);
      end;
      needs_bank := !head.killed & head.level = 1;
      granted := !needs_bank | !(bank_busy | reserved);
      bank_lookup := granted & needs_bank;
      cover "reserved bank holds a lookup back"
        needs_bank & !bank_busy & reserved;
      if granted then
        cover "lookup reads the row between a fill's read and write"
          needs_bank & bank_fill.phase = BF_MERGE;
        cover "lookup reads the row while a fill's write waits"
          needs_bank & bank_fill.phase = BF_WRITE;
        stage2_next := head;
        if !head.killed then
          if head.level = 1 & row_search(head.id) then
            stage2_next.hit := true;
            stage2_next.removed := row_removed(head.id);
          elsif upper_search(head.id) then
            stage2_next.hit := true;
            stage2_next.removed := upper_removed(head.id);
          else
            stage2_next.hit := false;
          end;
          undefine stage2_next.level;
        end;
      end;
    end;
    stage2 := stage2_next;

    -- PORT QUEUE
    if granted then
      for i: 0 .. QUEUE - 1 do
        queue[i] := queue[i + 1];
      end;
      clear_lookup(queue[QUEUE]);
      queue_count := queue_count - 1;
    end;
    if inval_valid then
      for i: queue_count_t do
        if queue[i].valid then
          kill(queue[i]);
        end;
      end;
    end;
    if request.valid then
      queue[queue_count] := request;
      queue_count := queue_count + 1;
    end;

    -- SWEEP
    switch sweep
    case SWEEP_READ:
      sweep_version := row_version;
      sweep := SWEEP_WRITE;
    case SWEEP_WRITE:
      assert "row changed between the sweep's read and write"
        sweep_version = row_version;
      if exists w: way_t do row[w].valid & matches(sweep_op, row[w].id) end then
        for w: way_t do
          if row[w].valid then
            if matches(sweep_op, row[w].id) then
              clear_entry(row[w]);
            end;
          end;
        end;
        row_version := !row_version;
      end;
      sweep := SWEEP_DONE;
      clear_op(sweep_op);
      undefine sweep_version;
    case SWEEP_DONE:
      clear_sweep();
    else
    end;

    -- BANK FILL UNIT AND NEXT REGISTER
    -- Writes are gated in t+1 and the whole fill pipeline is flushed.
    if inval_valid then
      if bank_fill.phase != BF_IDLE then
        assert "fill dropped from a walk begun after every invalidation"
          bank_fill.early;
        cover "bank fill flushed before its write" bank_fill.phase = BF_WRITE;
      end;
      if next_fill.valid then
        assert "fill dropped from a walk begun after every invalidation"
          next_fill.early;
        cover "parked fill flushed" true;
      end;
      clear_bank_fill();
      clear_next_fill();
    else
      -- The read and the write wait for a cycle in which no lookup is
      -- granted to the bank. The assertion below shows that no fill is in
      -- the bank while the sweep, init or BIST owns it, so only lookups
      -- hold them back.
      assert "fill unit uses the bank while another owner has it"
        !(bank_busy & (bank_fill.phase = BF_READ | bank_fill.phase = BF_WRITE));
      fill_turn := !bank_busy & !bank_lookup;
      switch bank_fill.phase
      case BF_READ:
        if fill_turn then
          bank_fill.version := row_version;
          bank_fill.phase := BF_MERGE;
          undefine bank_fill.age;
        else
          cover "fill read waits for a lookup" true;
          assert "fill waits past its age limit"
            bank_fill.age < FILL_AGE_LIMIT;
          bank_fill.age := bank_fill.age + 1;
        end;
      case BF_MERGE:
        bank_fill.way := merge_way(bank_fill.id);
        bank_fill.phase := BF_WRITE;
        bank_fill.age := 0;
      case BF_WRITE:
        if fill_turn then
          assert "fill from a walk begun before an invalidation is written"
            !bank_fill.early;
          assert "row changed between a fill's read and write"
            bank_fill.version = row_version;
          row[bank_fill.way].valid := true;
          row[bank_fill.way].id := bank_fill.id;
          row[bank_fill.way].removed := false;
          row_version := !row_version;
          clear_bank_fill();
          fill_wrote := true;
        else
          cover "fill write waits for a lookup" true;
          assert "fill waits past its age limit"
            bank_fill.age < FILL_AGE_LIMIT;
          bank_fill.age := bank_fill.age + 1;
        end;
      else
      end;

      -- A parked fill starts in the cycle of the write ahead of it and
      -- reads at the earliest in the next cycle, so it merges into the
      -- written row.
      if next_fill.valid & bank_fill.phase = BF_IDLE then
        cover "parked fill reads after the write" true;
        bank_fill.phase := BF_READ;
        bank_fill.id := next_fill.id;
        bank_fill.early := next_fill.early;
        bank_fill.age := 0;
        clear_next_fill();
      end;
    end;

    -- FILL PIPELINE
    if inval_valid then
      for i: fill_count_t do
        if fill_queue[i].valid then
          assert "fill dropped from a walk begun after every invalidation"
            fill_queue[i].early;
        end;
        clear_fill(fill_queue[i]);
      end;
      fill_count := 0;
      if fill_stage2.valid then
        assert "fill dropped from a walk begun after every invalidation"
          fill_stage2.early;
      end;
      clear_fill(fill_stage2);
    else
      -- The fill accepted last cycle samples its slot's stale bit now,
      -- wherever it sits, through its registered walker and walk fields.
      for i: fill_count_t do
        if fill_queue[i].valid then
          if isundefined(fill_queue[i].stale) then
            cover "stale bit sampled behind another fill" i > 0;
            fill_queue[i].stale := slot_record[fill_queue[i].slot].stale;
          end;
        end;
      end;

      -- F2: drop, write the upper array, or load the bank
      f2_leaves := false;
      if fill_stage2.valid then
        if fill_stage2.stale then
          assert "fill dropped from a walk begun after every invalidation"
            fill_stage2.early;
          cover "stale fill dropped" true;
          f2_leaves := true;
        elsif fill_stage2.level = 0 then
          assert "fill from a walk begun before an invalidation is written"
            !fill_stage2.early;
          write_upper(fill_stage2.id);
          f2_leaves := true;
        elsif !next_full then
          if bank_fill.phase = BF_IDLE then
            cover "fill loaded in the write cycle of another" fill_wrote;
            bank_fill.phase := BF_READ;
            bank_fill.id := fill_stage2.id;
            bank_fill.early := fill_stage2.early;
            bank_fill.age := 0;
          else
            cover "fill parks in the next register" true;
            next_fill.valid := true;
            next_fill.id := fill_stage2.id;
            next_fill.early := fill_stage2.early;
          end;
          f2_leaves := true;
        else
          -- F2 holds while the next register is full. Two slots with one
          -- fill a walk never get there at this size.
        end;
      end;
      if f2_leaves then
        clear_fill(fill_stage2);
      end;

      -- F1: an AHB access to the hint store holds it for a cycle
      if fill_count > 0 & event != AHB_ACCESS & !fill_stage2.valid then
        fill_stage2 := fill_queue[0];
        for i: 0 .. FILL_QUEUE - 1 do
          fill_queue[i] := fill_queue[i + 1];
        end;
        clear_fill(fill_queue[FILL_QUEUE]);
        fill_count := fill_count - 1;
      end;
    end;

    if fill_accepted then
      fill_queue[fill_count] := accepted_fill;
      fill_count := fill_count + 1;
    end;

    -- UPPER ARRAY CLEAR
    -- Compares every entry in t+1, one written at the end of t included.
    if inval_valid then
      for e: upper_index_t do
        if upper[e].valid then
          if matches(inval_op, upper[e].id) then
            clear_entry(upper[e]);
          end;
        end;
      end;
    end;

    -- WALK SLOTS
    if request.valid then
      slot_record[request.slot].stale := false;
      slot_record[request.slot].key_valid := false;
      undefine slot_record[request.slot].key;
    end;

    -- INVALIDATION ACCEPTED
    -- Setting stale wins over a lookup's clear in the same cycle.
    clear_inval();
    if mnt_accepted then
      inval_valid := true;
      inval_op := accepted_op;
      sweep := SWEEP_READ;
      sweep_op := accepted_op;
      for s: slot_t do
        slot_record[s].stale := true;
      end;
    end;

    -- PHASE
    switch phase
    case INIT:
      phase := PULSE;
    case PULSE:
      phase := RUN;
    case DRAIN:
      drained := queue_count = 0 & !stage2.valid & !stage3.valid
        & !stage4.valid & !response.valid & fill_count = 0
        & !fill_stage2.valid & bank_fill.phase = BF_IDLE & !next_fill.valid
        & sweep = SWEEP_IDLE & !inval_valid;
      if drained then
        phase := BIST;
      end;
    case BIST:
      for w: way_t do
        clear_entry(row[w]);
      end;
      phase := BIST_INIT;
    case BIST_INIT:
      phase := RUN;
    else
    end;

    -- The version only matters while a read waits for its write.
    if bank_fill.phase != BF_MERGE & bank_fill.phase != BF_WRITE
       & sweep != SWEEP_WRITE then
      row_version := false;
    end;
  end;

  -- GHOSTS OF THE INVALIDATION
  -- Every copy of a matching pointer is marked removed and every walk or
  -- fill in flight is marked early, at the acceptance edge.
  if mnt_accepted then
    for e: upper_index_t do
      if upper[e].valid then
        if matches(accepted_op, upper[e].id) then
          upper[e].removed := true;
        end;
      end;
    end;
    for w: way_t do
      if row[w].valid then
        if matches(accepted_op, row[w].id) then
          row[w].removed := true;
        end;
      end;
    end;
    if response.valid then
      if !response.killed then
        if response.hit then
          response.removed := response.removed | matches(accepted_op, response.id);
        end;
      end;
    end;
    if stage4.valid then
      if !stage4.killed then
        if stage4.hit then
          stage4.removed := stage4.removed | matches(accepted_op, stage4.id);
        end;
      end;
    end;
    if stage3.valid then
      if !stage3.killed then
        if stage3.hit then
          stage3.removed := stage3.removed | matches(accepted_op, stage3.id);
        end;
      end;
    end;
    if stage2.valid then
      if !stage2.killed then
        if stage2.hit then
          stage2.removed := stage2.removed | matches(accepted_op, stage2.id);
        end;
      end;
    end;
    for s: slot_t do
      if walk[s].state != IDLE then
        walk[s].early := true;
        if walk[s].state != WAITING then
          if walk[s].hit then
            if matches(accepted_op, walk[s].id) then
              walk[s].removed := true;
            end;
          end;
        end;
      end;
    end;
    if fill_port.valid then
      fill_port.early := true;
    end;
    for i: fill_count_t do
      if fill_queue[i].valid then
        fill_queue[i].early := true;
      end;
    end;
    if fill_stage2.valid then
      fill_stage2.early := true;
    end;
    if bank_fill.phase != BF_IDLE then
      bank_fill.early := true;
    end;
    if next_fill.valid then
      next_fill.early := true;
    end;
  end;

  -- GHOSTS OF A CORE RESET
  -- Waits are counted from the last reset.
  if event = CORE_RESET then
    for s: slot_t do
      if walk[s].state != IDLE then
        walk[s].early := true;
      end;
      if walk[s].state = WAITING then
        walk[s].age := 0;
      end;
    end;
    if fill_port.valid then
      fill_port.early := true;
      fill_port.age := 0;
    end;
    if requester = MNT_WAITING then
      invalidation_age := 0;
    end;
  end;
  ahb_last_cycle := event = AHB_ACCESS;

  -- READIES
  -- The synchronized reset first lowers every ready, and the rest of the
  -- block is reset one cycle later.
  if event = CORE_RESET then
    cover "reset with a lookup outstanding" outstanding_count > 0;
    cover "reset during a sweep" sweep != SWEEP_IDLE;
    phase := RESET;
    hold_outputs_only();
  elsif event = BIST_START then
    phase := DRAIN;
  end;
  req_ready := phase = RUN & queue_count < QUEUE;
  fill_ready := phase = RUN & fill_count < FILL_QUEUE
    & (sweep = SWEEP_IDLE | sweep = SWEEP_DONE);
  mnt_ready := phase = RUN & sweep = SWEEP_IDLE;
end;

function event_allowed(event: event_t): boolean;
begin
  switch event
  case CORE_RESET:
    return phase != RESET;
  case BIST_START:
    return phase = RUN;
  case AHB_ACCESS:
    return fill_count > 0 & !ahb_last_cycle;
  else
    return true;
  end;
end;

-- START

startstate "power on"
begin
  for s: slot_t do
    clear_walk(walk[s]);
  end;
  undefine outstanding;
  outstanding_count := 0;
  clear_fill(fill_port);
  requester := MNT_IDLE;
  clear_op(requested_op);
  undefine invalidation_age;
  ahb_last_cycle := false;

  reset_block();
  phase := PULSE;
  req_ready := false;
  fill_ready := false;
  mnt_ready := false;
end;

-- CLOCK
-- One firing is one core_clk cycle. The lookup is an input of the cycle
-- because it is accepted only if req_ready is high in that cycle.

ruleset event: event_t do
  rule "cycle"
    event_allowed(event)
  ==>
  var
    request: lookup_t;
  begin
    clear_lookup(request);
    cycle(request, event);
  end;
end;

ruleset s: slot_t; i: id_t; level: level_t; event: event_t do
  rule "cycle with a lookup"
    event_allowed(event) & req_ready & slot_free_for_lookup(s)
  ==>
  var
    request: lookup_t;
  begin
    clear_lookup(request);
    request.valid := true;
    request.slot := s;
    request.id := i;
    request.level := level;
    request.killed := false;
    cycle(request, event);
  end;
end;

-- WALKER AND REQUESTER BETWEEN CYCLES
-- Fill and maintenance requests are held until accepted, and the walker
-- registers them, so it decides them before it sees the next cycle's
-- replay. A walk that ends in the cycle after an invalidation's acceptance
-- therefore ends before its replay can stop it.

ruleset s: slot_t; level: level_t do
  rule "walker presents a fill"
    walk[s].state = WALKING & !fill_port.valid
  ==>
  begin
    fill_port.valid := true;
    fill_port.slot := s;
    fill_port.id := walk[s].id;
    fill_port.level := level;
    fill_port.early := walk[s].early;
    fill_port.age := 0;
    walk[s].state := FILLING;
  end;
end;

ruleset s: slot_t do
  rule "walk ends without a fill"
    walk[s].state = WALKING
  ==>
  begin
    clear_walk(walk[s]);
  end;
end;

ruleset i: id_t do
  rule "requester presents an invalidation by identifier"
    requester = MNT_IDLE
  ==>
  begin
    requester := MNT_PRESENTED;
    requested_op.all := false;
    requested_op.id := i;
  end;
end;

rule "requester presents an invalidation of all"
  requester = MNT_IDLE
==>
begin
  requester := MNT_PRESENTED;
  requested_op.all := true;
  undefine requested_op.id;
end;

-- PROPERTIES

invariant "removed pointer still cached after the sweep"
  (sweep = SWEEP_IDLE | sweep = SWEEP_DONE) ->
    (forall e: upper_index_t do !(upper[e].valid & upper[e].removed) end
     & forall w: way_t do !(row[w].valid & row[w].removed) end);

invariant "two upper entries hold one key"
  forall e: upper_index_t do forall f: upper_index_t do
    (e != f & upper[e].valid & upper[f].valid) -> upper[e].id != upper[f].id
  end end;

invariant "two ways of the row hold one key"
  forall v: way_t do forall w: way_t do
    (v != w & row[v].valid & row[w].valid) -> row[v].id != row[w].id
  end end;

