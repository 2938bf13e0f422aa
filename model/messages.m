-- SIZES AND SWITCHES
const
  SLOTS: 2;                              -- memory operations in flight
  TAGS: 2;                               -- completion buffer entries

  -- The bugs target rewrites these switches to show that the checks fire.
  FILL_WAITS_FOR_WRITEBACK: true;
  PUSH_DRAINS_MATCH: true;
  CHECK_EPOCH: true;
  BACKLOG_BY_LEVEL: true;
  RESET_AFTER_OLD_RESPONSES: true;
  REBUILD_AFTER_OLD_WRITES: true;

type
  source_t: 0..1;                        -- source s is the only source of queue s
  priority_t: 0..1;                      -- 0 is the most favored
  slot_t: scalarset(SLOTS);
  tag_t: 0..TAGS-1;
  count_t: 0..2;
  level_t: enum { OS, USR };
  event_state_t: enum { ES_RESET, ES_PENDING, ES_QUEUED, ES_OFF };
  notification_t: enum { TRIGGER, EOI };
  operation_t: enum { QUEUE_WRITE, WRITEBACK, FILL };
  writer_t: enum { WRITER_IDLE, WRITER_FILL, WRITER_FILL_WAIT };
  management_t: enum { PUSH, PULL };
  stage_t: enum { NONE, FORWARDED, WRITING, WRITTEN, MISSED, PRESENTED, TAKEN };

  ring_t: record
    dispatched: boolean;                 -- the VP of the model
    pending: array [priority_t] of boolean;
  end;

  request_t: record
    busy: boolean;
    done: boolean;
    operation: operation_t;
    queue: source_t;
    generation: boolean;
    tag: tag_t;
    epoch: boolean;
  end;

var
  epoch: boolean;
  reinit: boolean;                       -- core reset taken, memory not yet rebuilt

  -- INTAKE
  event_state: array [source_t] of event_state_t;
  forward: array [count_t] of source_t;
  forward_count: count_t;

  -- QUEUE WRITER
  writer: writer_t;
  writer_source: source_t;
  cache_valid: boolean;
  cache_queue: source_t;
  cache_generation: boolean;
  cache_dirty: boolean;
  writebacks: array [source_t] of count_t;
  completion_valid: array [tag_t] of boolean;
  completion_source: array [tag_t] of source_t;

  -- MEMORY
  request: array [slot_t] of request_t;
  descriptor_generation: array [source_t] of boolean;
  entry_full: array [source_t] of boolean;
  entry_generation: array [source_t] of boolean;

  -- MATCH AND BACKLOG
  missed: array [count_t] of source_t;
  missed_count: count_t;
  backlog: array [level_t] of array [priority_t] of boolean;

  -- THREAD MANAGEMENT
  management_full: boolean;
  management_op: management_t;
  management_level: level_t;
  ring: array [level_t] of ring_t;

  -- SOFTWARE
  read_generation: array [source_t] of boolean;

  -- GHOST
  stage: array [source_t] of stage_t;
  latest_generation: array [source_t] of boolean;

-- TARGETS
-- Queue 0 targets the VP at OS level with priority 0, queue 1 the same VP at user level with priority 1.
function target_level(s: source_t): level_t;
begin
  if s = 0 then
    return OS;
  endif;
  return USR;
end;

function target_priority(s: source_t): priority_t;
begin
  return s;
end;

function targets(l: level_t; p: priority_t): boolean;
begin
  return (l = OS & p = 0) | (l = USR & p = 1);
end;

function source_of(l: level_t; p: priority_t): source_t;
begin
  if !targets(l, p) then
    error "no source targets this level and priority";
  endif;
  return p;
end;

function backlog_index(l: level_t): level_t;
begin
  if BACKLOG_BY_LEVEL then
    return l;
  endif;
  return OS;
end;

function any_pending(l: level_t): boolean;
begin
  return ring[l].pending[0] | ring[l].pending[1];
end;

function most_favored(l: level_t): priority_t;
begin
  if ring[l].pending[0] then
    return 0;
  endif;
  return 1;
end;

-- MEMORY SLOTS
function has_free_slot(): boolean;
begin
  return exists i: slot_t do !request[i].busy endexists;
end;

function has_free_tag(): boolean;
begin
  return exists t: tag_t do !completion_valid[t] endexists;
end;

function old_requests_done(): boolean;
begin
  return forall i: slot_t do
    !request[i].busy | request[i].epoch = epoch | request[i].done
  endforall;
end;

function old_responses_returned(): boolean;
begin
  return forall i: slot_t do
    !request[i].busy | request[i].epoch = epoch
  endforall;
end;

function writeback_in_flight(q: source_t): boolean;
begin
  return exists i: slot_t do
    request[i].busy & !request[i].done & request[i].operation = WRITEBACK
    & request[i].queue = q & request[i].epoch = epoch
  endexists;
end;

procedure issue(operation: operation_t; q: source_t; generation: boolean; tag: tag_t);
var
  placed: boolean;
begin
  placed := false;
  for i: slot_t do
    if !placed & !request[i].busy then
      placed := true;
      request[i].busy := true;
      request[i].done := false;
      request[i].operation := operation;
      request[i].queue := q;
      request[i].epoch := epoch;
      if operation != FILL then
        request[i].generation := generation;
      endif;
      if operation = QUEUE_WRITE then
        request[i].tag := tag;
      endif;
    endif;
  endfor;
  assert placed "no free memory slot";
end;

procedure retire(i: slot_t);
begin
  undefine request[i];
  request[i].busy := false;
end;

-- FIFOS
procedure push_forward(s: source_t);
begin
  assert forward_count < 2 "forward queue overflow";
  forward[forward_count] := s;
  forward_count := forward_count + 1;
end;

procedure pop_forward();
begin
  if forward_count = 2 then
    forward[0] := forward[1];
  else
    undefine forward[0];
  endif;
  undefine forward[1];
  forward_count := forward_count - 1;
end;

procedure pop_missed();
begin
  if missed_count = 2 then
    missed[0] := missed[1];
  else
    undefine missed[0];
  endif;
  undefine missed[1];
  missed_count := missed_count - 1;
end;

-- INTAKE STATE STEP
procedure intake(s: source_t; kind: notification_t);
begin
  switch event_state[s]
  case ES_RESET:
    if kind = TRIGGER then
      assert stage[s] = NONE "trigger in reset with an event outstanding";
      event_state[s] := ES_PENDING;
      stage[s] := FORWARDED;
      push_forward(s);
    else
      assert stage[s] = NONE "end-of-interrupt in reset lost an event";
    endif;
  case ES_PENDING:
    if kind = TRIGGER then
      event_state[s] := ES_QUEUED;
    else
      event_state[s] := ES_RESET;
      stage[s] := NONE;
    endif;
  case ES_QUEUED:
    if kind = EOI then
      event_state[s] := ES_PENDING;
      stage[s] := FORWARDED;
      push_forward(s);
    endif;
  case ES_OFF:
    if kind = EOI then
      stage[s] := NONE;
    endif;
  else
    error "unexpected event state";
  endswitch;
end;

-- RESET STATE
procedure reset_block();
begin
  for s: source_t do
    event_state[s] := ES_RESET;
    stage[s] := NONE;
  endfor;
  undefine forward;
  forward_count := 0;

  writer := WRITER_IDLE;
  undefine writer_source;
  cache_valid := false;
  undefine cache_queue;
  undefine cache_generation;
  undefine cache_dirty;
  for q: source_t do
    writebacks[q] := 0;
  endfor;
  for t: tag_t do
    completion_valid[t] := false;
    undefine completion_source[t];
  endfor;

  undefine missed;
  missed_count := 0;
  for l: level_t do
    for p: priority_t do
      backlog[l][p] := false;
      ring[l].pending[p] := false;
    endfor;
    ring[l].dispatched := false;
  endfor;

  management_full := false;
  undefine management_op;
  undefine management_level;
end;

procedure reset_memory();
begin
  for q: source_t do
    descriptor_generation[q] := false;
    entry_full[q] := false;
    undefine entry_generation[q];
    read_generation[q] := false;
    latest_generation[q] := false;
  endfor;
end;

startstate
begin
  epoch := false;
  reinit := false;
  reset_block();
  for i: slot_t do
    retire(i);
  endfor;
  reset_memory();
end;

-- FABRIC AND SOFTWARE
ruleset s: source_t do
  rule "trigger"
    !reinit & forward_count < 2
  ==>
  begin
    intake(s, TRIGGER);
  end;

  -- An end-of-interrupt with nothing outstanding is a software error that the table counts.
  rule "stray end-of-interrupt"
    !reinit & stage[s] = NONE
  ==>
  begin
    intake(s, EOI);
  end;

  rule "handle and end-of-interrupt"
    stage[s] = TAKEN & forward_count < 2
  ==>
  begin
    assert entry_full[s] & entry_generation[s] = read_generation[s] "taken event has no queue entry";
    entry_full[s] := false;
    undefine entry_generation[s];
    read_generation[s] := !read_generation[s];
    intake(s, EOI);
  end;

  rule "apb off"
    !reinit & event_state[s] != ES_OFF
  ==>
  begin
    event_state[s] := ES_OFF;
  end;

  rule "apb on"
    !reinit & event_state[s] = ES_OFF & stage[s] = NONE
  ==>
  begin
    event_state[s] := ES_RESET;
  end;
end;

-- QUEUE WRITER
procedure write_queue(s: source_t);
var
  tag: tag_t;
begin
  assert cache_valid & cache_queue = s "queue write without its descriptor";
  assert cache_generation = latest_generation[s] "cached descriptor is not the live copy";
  assert has_free_tag() "completion buffer full";
  tag := 0;
  if completion_valid[0] then
    tag := 1;
  endif;
  issue(QUEUE_WRITE, s, cache_generation, tag);
  completion_valid[tag] := true;
  completion_source[tag] := s;
  cache_generation := !cache_generation;
  cache_dirty := true;
  latest_generation[s] := cache_generation;
  stage[s] := WRITING;
end;

rule "writer hit"
  writer = WRITER_IDLE & forward_count > 0
  & cache_valid & cache_queue = forward[0]
  & has_free_tag() & has_free_slot()
==>
var
  s: source_t;
begin
  s := forward[0];
  pop_forward();
  assert stage[s] = FORWARDED "queue writer holds a stale event";
  write_queue(s);
end;

rule "writer miss"
  writer = WRITER_IDLE & forward_count > 0
  & !(cache_valid & cache_queue = forward[0])
  & (!(cache_valid & cache_dirty) | has_free_slot())
==>
begin
  writer_source := forward[0];
  pop_forward();
  if cache_valid & cache_dirty then
    issue(WRITEBACK, cache_queue, cache_generation, 0);
    writebacks[cache_queue] := writebacks[cache_queue] + 1;
  endif;
  cache_valid := false;
  undefine cache_queue;
  undefine cache_generation;
  undefine cache_dirty;
  writer := WRITER_FILL;
end;

rule "writer fill"
  writer = WRITER_FILL & has_free_slot()
  & (writebacks[writer_source] = 0 | !FILL_WAITS_FOR_WRITEBACK)
==>
begin
  issue(FILL, writer_source, false, 0);
  writer := WRITER_FILL_WAIT;
end;

-- MATCH
procedure compare(s: source_t);
var
  l: level_t;
begin
  assert stage[s] = WRITTEN "event released before its queue write";
  l := target_level(s);
  if ring[l].dispatched then
    ring[l].pending[target_priority(s)] := true;
    stage[s] := PRESENTED;
  else
    assert missed_count < 2 "missed queue overflow";
    missed[missed_count] := s;
    missed_count := missed_count + 1;
    stage[s] := MISSED;
  endif;
end;

-- The escalation leaves with the backlog write, so it can never pass the acknowledge.
rule "match backlog and escalate"
  missed_count > 0
==>
var
  s: source_t;
begin
  s := missed[0];
  pop_missed();
  assert stage[s] = MISSED "backlog write of an event that did not miss";
  backlog[backlog_index(target_level(s))][target_priority(s)] := true;
  stage[s] := PRESENTED;
end;

-- MEMORY
-- Requests execute in any order and are answered in any order.
ruleset i: slot_t do
  rule "memory execute"
    request[i].busy & !request[i].done
  ==>
  var
    q: source_t;
    t: tag_t;
  begin
    q := request[i].queue;
    switch request[i].operation
    case QUEUE_WRITE:
      if request[i].epoch = epoch & !reinit then
        t := request[i].tag;
        assert !entry_full[q] "acknowledged queue entry overwritten";
        assert request[i].generation = read_generation[q] "queue write out of order";
        assert completion_valid[t] & stage[completion_source[t]] = WRITING "queue write without its event";
        stage[completion_source[t]] := WRITTEN;
      endif;
      entry_full[q] := true;
      entry_generation[q] := request[i].generation;
    case WRITEBACK:
      descriptor_generation[q] := request[i].generation;
    case FILL:
      request[i].generation := descriptor_generation[q];
    endswitch;
    request[i].done := true;
  end;

  -- A write acknowledge goes straight to the broadcast, so it waits while a push or pull holds the match stage.
  rule "memory respond"
    request[i].busy & request[i].done
    & (request[i].operation != QUEUE_WRITE | !management_full)
  ==>
  var
    q: source_t;
    t: tag_t;
    s: source_t;
    replay: boolean;
  begin
    q := request[i].queue;
    replay := false;
    if request[i].epoch != epoch & CHECK_EPOCH then
      -- dropped and counted
    else
      switch request[i].operation
      case QUEUE_WRITE:
        t := request[i].tag;
        if !completion_valid[t] then
          error "write acknowledge for a free tag";
        endif;
        s := completion_source[t];
        completion_valid[t] := false;
        undefine completion_source[t];
        compare(s);
      case WRITEBACK:
        if writebacks[q] = 0 then
          error "write-back acknowledge with none outstanding";
        endif;
        writebacks[q] := writebacks[q] - 1;
      case FILL:
        if !(writer = WRITER_FILL_WAIT & writer_source = q) then
          error "unexpected descriptor fill";
        endif;
        assert request[i].generation = latest_generation[q] "fill returned a stale descriptor";
        cache_valid := true;
        cache_queue := q;
        cache_generation := request[i].generation;
        cache_dirty := false;
        writer := WRITER_IDLE;
        undefine writer_source;
        replay := true;
      endswitch;
    endif;
    retire(i);

    if replay then
      write_queue(q);
    endif;
  end;
end;

-- THREAD MANAGEMENT
ruleset l: level_t do
  rule "push request"
    !reinit & !management_full & !ring[l].dispatched
  ==>
  begin
    management_full := true;
    management_op := PUSH;
    management_level := l;
  end;

  rule "pull request"
    !reinit & !management_full & ring[l].dispatched
  ==>
  begin
    management_full := true;
    management_op := PULL;
    management_level := l;
  end;

  rule "acknowledge"
    !reinit & !management_full & any_pending(l)
  ==>
  var
    p: priority_t;
    s: source_t;
  begin
    p := most_favored(l);
    ring[l].pending[p] := false;
    s := source_of(l, p);
    assert stage[s] = PRESENTED "acknowledge took an event that was not presented";
    stage[s] := TAKEN;
  end;
end;

-- A push or pull owns the backlog once every event past the compare has written it.
rule "push or pull"
  management_full & (missed_count = 0 | !PUSH_DRAINS_MATCH)
==>
var
  l: level_t;
  b: level_t;
begin
  l := management_level;
  b := backlog_index(l);
  if management_op = PUSH then
    if ring[l].dispatched then
      error "push onto a ring that holds a VP";
    endif;
    ring[l].dispatched := true;
    for p: priority_t do
      ring[l].pending[p] := ring[l].pending[p] | backlog[b][p];
      backlog[b][p] := false;
    endfor;
  else
    if !ring[l].dispatched then
      error "pull from a ring without a VP";
    endif;
    ring[l].dispatched := false;
    for p: priority_t do
      backlog[b][p] := backlog[b][p] | ring[l].pending[p];
      ring[l].pending[p] := false;
    endfor;
  endif;
  management_full := false;
  undefine management_op;
  undefine management_level;
end;

-- CORE RESET
-- The epoch is one bit, so a second reset must wait until the responses of the first have come back.
rule "core reset"
  old_responses_returned() | !RESET_AFTER_OLD_RESPONSES
==>
begin
  epoch := !epoch;
  reinit := true;
  reset_block();
end;

-- Writes accepted before the reset still land, so software rebuilds queues and descriptors after them.
rule "software rebuild"
  reinit & (old_requests_done() | !REBUILD_AFTER_OLD_WRITES)
==>
begin
  reset_memory();
  reinit := false;
end;

-- OWNERSHIP
ruleset q: source_t do
  invariant "descriptor has one live copy"
    reinit
    | (cache_valid & cache_queue = q)
    | writeback_in_flight(q)
    | descriptor_generation[q] = latest_generation[q];
end;

ruleset l: level_t do
  invariant "backlog of a dispatched VP is empty"
    !ring[l].dispatched
    | forall p: priority_t do !backlog[l][p] endforall;
end;

-- DATA
ruleset s: source_t do
  invariant "event past its acknowledge has its queue entry"
    !(stage[s] = MISSED | stage[s] = PRESENTED | stage[s] = TAKEN)
    | (entry_full[s] & entry_generation[s] = read_generation[s]);

  invariant "presented event is on its ring or in its backlog"
    stage[s] != PRESENTED
    | (ring[target_level(s)].dispatched & ring[target_level(s)].pending[target_priority(s)])
    | (!ring[target_level(s)].dispatched & backlog[target_level(s)][target_priority(s)]);
end;

ruleset l: level_t; p: priority_t do
  invariant "pending priority belongs to a presented event"
    !ring[l].pending[p]
    | (targets(l, p) & stage[source_of(l, p)] = PRESENTED);

  invariant "backlog priority belongs to a presented event"
    !backlog[l][p]
    | (targets(l, p) & stage[source_of(l, p)] = PRESENTED);
end;

-- ORDER
ruleset s: source_t do
  invariant "event state agrees with the outstanding event"
    (event_state[s] != ES_RESET | stage[s] = NONE)
    & ((event_state[s] != ES_PENDING & event_state[s] != ES_QUEUED) | stage[s] != NONE);
end;

-- REACHED
cover "fill waits for a write-back"
  writer = WRITER_FILL & writebacks[writer_source] > 0;

cover "push waits for a missed event"
  management_full & missed_count > 0;

cover "old write acknowledge meets a reused tag"
  exists i: slot_t do
    request[i].busy & request[i].epoch != epoch & request[i].operation = QUEUE_WRITE
    & completion_valid[request[i].tag]
  endexists;

cover "trigger queued behind a presented event"
  exists s: source_t do event_state[s] = ES_QUEUED & stage[s] = PRESENTED endexists;

cover "both queue writes outstanding"
  stage[0] = WRITING & stage[1] = WRITING;

-- DEADLOCK
liveness "every event can retire"
  !reinit
  & forall s: source_t do stage[s] = NONE endforall
  & forall i: slot_t do !request[i].busy endforall;
