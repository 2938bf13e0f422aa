-- SIZES AND SWITCHES
const
  -- The bugs target rewrites these switches to show that the checks fire.
  TWO_CYCLE_CADENCE: true;
  INVALIDATE_IN_ORDER: true;
  FILL_WAITS_FOR_WRITEBACK: true;
  PUSH_DRAINS_MATCH: true;
  BACKLOG_BY_LEVEL: true;
  ACKNOWLEDGE_CLEARS_FIRST: true;

type
  section_t: enum { INTAKE, WRITER, MATCH };
  source_t: 0..1;                        -- both sources share one state word and one assignment set
  access_t: 0..3;

  -- intake
  event_state_t: enum { ES_RESET, ES_PENDING, ES_QUEUED, ES_OFF };
  notification_t: enum { TRIGGER, EOI };
  intake_user_t: enum { NOTIFY, STATE_WRITE, INVALIDATE, INSTALL, REPLAY };
  fill_t: enum { FILL_NONE, FILL_REQUESTED, FILL_EXECUTED, FILL_ARRIVED };
  apb_t: enum { APB_STATE_WRITE, APB_INVALIDATE };
  state_word_t: array [source_t] of event_state_t;

  -- queue writer
  index_t: 0..1;                         -- queue depth 2
  tag_t: 0..1;
  slot_t: 0..1;
  count_t: 0..2;
  writer_user_t: enum { LOOKUP, INSTALL_DESCRIPTOR };
  miss_t: enum { MISS_NONE, MISS_NEED_FILL, MISS_FILL_OUT, MISS_FILL_BACK, MISS_INSTALLED };
  operation_t: enum { QUEUE_WRITE, WRITEBACK, FILL };
  position_t: record
    index: index_t;
    generation: boolean;
  end;
  descriptor_t: record
    valid: boolean;
    queue: source_t;
    position: position_t;
    dirty: boolean;
  end;
  request_t: record
    busy: boolean;
    operation: operation_t;
    queue: source_t;
    position: position_t;
    tag: tag_t;
  end;

  -- match
  kind_t: 0..2;                          -- one queue target each
  level_t: enum { OS, USR };
  vp_t: 0..1;
  dispatch_t: 0..2;                      -- 2 is no VP
  priority_t: 0..1;                      -- 0 is the most favored
  current_t: 0..2;                       -- priority p is taken when p < current
  bits_t: array [priority_t] of boolean;
  backlog_word_t: array [level_t] of array [vp_t] of bits_t;
  rmw_user_t: enum { MISS, PUSH, PULL };
  management_t: enum { ACKNOWLEDGE, SET_PRIORITY, PUSH_VP, PULL_VP, HYPERVISOR_ACKNOWLEDGE };
  ring_t: record
    vp: dispatch_t;
    pending: bits_t;
    current: current_t;
  end;

var
  section: section_t;
  odd: boolean;                          -- reads on even cycles, write-backs on odd cycles

  -- INTAKE PORTS
  port_valid: boolean;
  port_kind: notification_t;
  port_source: source_t;
  apb_valid: boolean;
  apb_op: apb_t;
  apb_source: source_t;
  apb_value: event_state_t;

  -- INTAKE SLOT
  slot_valid: boolean;
  slot_user: intake_user_t;
  slot_kind: notification_t;
  slot_source: source_t;
  slot_value: event_state_t;
  read_word: state_word_t;
  read_tag_valid: boolean;
  read_tag_source: source_t;
  read_version: boolean;

  -- INTAKE TABLES
  state_word: state_word_t;
  tag_valid: boolean;                    -- the one way of the shared set
  tag_source: source_t;
  data_version: boolean;
  fill: fill_t;
  fill_source: source_t;
  fill_version: boolean;
  replay_valid: boolean;
  replay_source: source_t;
  out_valid: boolean;
  out_source: source_t;
  out_version: boolean;
  assignment_version: array [source_t] of boolean;   -- in memory

  -- WRITER PIPELINE
  writer_input_valid: boolean;
  writer_input_queue: source_t;
  writer_slot_valid: boolean;
  writer_slot_user: writer_user_t;
  writer_slot_queue: source_t;
  descriptor_read: descriptor_t;
  descriptor_ram: descriptor_t;          -- queues 0 and 1 map to this location
  miss: miss_t;
  miss_queue: source_t;
  miss_position: position_t;
  writebacks: array [source_t] of count_t;
  completion_valid: array [tag_t] of boolean;
  completion_queue: array [tag_t] of source_t;

  -- WRITER MEMORY
  request: array [slot_t] of request_t;
  memory_descriptor: array [source_t] of position_t;
  entry_full: array [source_t] of array [index_t] of boolean;
  entry_generation: array [source_t] of array [index_t] of boolean;
  read_position: array [source_t] of position_t;

  -- MATCH PIPELINE
  match_input_valid: boolean;
  match_input_kind: kind_t;
  broadcast_valid: boolean;
  broadcast_kind: kind_t;
  hit_valid: boolean;
  hit_kind: kind_t;
  hit_found: boolean;
  gather_valid: boolean;
  gather_kind: kind_t;
  gather_hit: boolean;
  backlog_wait_valid: boolean;
  backlog_wait_kind: kind_t;
  rmw_valid: boolean;
  rmw_user: rmw_user_t;
  rmw_kind: kind_t;
  rmw_level: level_t;
  rmw_vp: vp_t;
  rmw_word: backlog_word_t;
  backlog: backlog_word_t;               -- one SRAM word of four buffers

  -- RINGS AND MANAGEMENT PORT
  ring: array [level_t] of ring_t;
  hypervisor: bits_t;
  management_valid: boolean;
  management_op: management_t;
  management_level: level_t;
  management_vp: vp_t;
  management_value: current_t;

  -- GHOST
  expected_state: state_word_t;
  invalidate_owed: array [source_t] of boolean;
  next_position: array [source_t] of position_t;
  outstanding: array [source_t] of count_t;
  in_flight: array [kind_t] of boolean;
  presented: array [kind_t] of boolean;
  escalated: array [priority_t] of boolean;

-- STATE TABLE
procedure apply_table(s: event_state_t; kind: notification_t; var next: event_state_t; var forward: boolean);
begin
  next := s;
  forward := false;
  switch s
  case ES_RESET:
    if kind = TRIGGER then
      next := ES_PENDING;
      forward := true;
    endif;
  case ES_PENDING:
    if kind = TRIGGER then
      next := ES_QUEUED;
    else
      next := ES_RESET;
    endif;
  case ES_QUEUED:
    if kind = EOI then
      next := ES_PENDING;
      forward := true;
    endif;
  case ES_OFF:
  else
    error "unexpected event state";
  endswitch;
end;

-- INTAKE
procedure intake_output(s: source_t; version: boolean);
begin
  assert !out_valid "intake output overrun";
  assert invalidate_owed[s] | version = assignment_version[s] "event used an assignment older than its invalidate";
  out_valid := true;
  out_source := s;
  out_version := version;
end;

procedure intake_clock(notify: 0..4; apb: 0..6; fill_step: boolean; drain: boolean);
var
  state_accesses: access_t;
  tag_accesses: access_t;
  s: source_t;
  next: event_state_t;
  forward: boolean;
  hit: boolean;
begin
  state_accesses := 0;
  tag_accesses := 0;

  -- write slot
  if slot_valid then
    s := slot_source;
    switch slot_user
    case NOTIFY:
      assert read_word[s] = expected_state[s] "state read missed an earlier write-back";
      apply_table(read_word[s], slot_kind, next, forward);
      state_word := read_word;
      state_word[s] := next;
      state_accesses := state_accesses + 1;
      expected_state[s] := next;
      if forward then
        hit := read_tag_valid & read_tag_source = s;
        if hit then
          intake_output(s, read_version);
        else
          fill := FILL_REQUESTED;
          fill_source := s;
          replay_valid := true;
          replay_source := s;
        endif;
      endif;
    case STATE_WRITE:
      state_word := read_word;
      state_word[s] := slot_value;
      state_accesses := state_accesses + 1;
      expected_state[s] := slot_value;
    case INVALIDATE:
      if read_tag_valid & read_tag_source = s then
        tag_valid := false;
        undefine tag_source;
        undefine data_version;
      endif;
      tag_accesses := tag_accesses + 1;
      invalidate_owed[s] := false;
    case INSTALL:
      tag_valid := true;
      tag_source := fill_source;
      data_version := fill_version;
      tag_accesses := tag_accesses + 1;
      fill := FILL_NONE;
      undefine fill_source;
      undefine fill_version;
    case REPLAY:
      cover "lookup replayed after its fill" true;
      if !(read_tag_valid & read_tag_source = s) then
        error "replayed lookup missed after its fill";
      endif;
      intake_output(s, read_version);
      replay_valid := false;
      undefine replay_source;
    endswitch;
    slot_valid := false;
    undefine slot_user;
    undefine slot_kind;
    undefine slot_source;
    undefine slot_value;
    undefine read_word;
    undefine read_tag_valid;
    undefine read_tag_source;
    undefine read_version;
  endif;

  -- read slot
  -- A miss blocks every slot but its own install and replay. APB goes ahead of notifications.
  if !slot_valid & (!odd | !TWO_CYCLE_CADENCE) then
    if replay_valid & fill = FILL_ARRIVED then
      slot_valid := true;
      slot_user := INSTALL;
      slot_source := fill_source;
    elsif replay_valid & fill = FILL_NONE & !out_valid then
      slot_valid := true;
      slot_user := REPLAY;
      slot_source := replay_source;
    elsif apb_valid & (!replay_valid | (!INVALIDATE_IN_ORDER & apb_op = APB_INVALIDATE)) then
      slot_valid := true;
      slot_source := apb_source;
      if apb_op = APB_STATE_WRITE then
        slot_user := STATE_WRITE;
        slot_value := apb_value;
        read_word := state_word;
        state_accesses := state_accesses + 1;
      else
        slot_user := INVALIDATE;
        tag_accesses := tag_accesses + 1;
      endif;
      apb_valid := false;
      undefine apb_op;
      undefine apb_source;
      undefine apb_value;
    elsif !replay_valid & port_valid & !out_valid then
      slot_valid := true;
      slot_user := NOTIFY;
      slot_kind := port_kind;
      slot_source := port_source;
      read_word := state_word;
      state_accesses := state_accesses + 1;
      tag_accesses := tag_accesses + 1;
      port_valid := false;
      undefine port_kind;
      undefine port_source;
    endif;
    if slot_valid & (slot_user = NOTIFY | slot_user = INVALIDATE | slot_user = REPLAY) then
      read_tag_valid := tag_valid;
      if tag_valid then
        read_tag_source := tag_source;
        read_version := data_version;
      endif;
      if slot_user = REPLAY then
        tag_accesses := tag_accesses + 1;
      endif;
    endif;
  endif;

  assert state_accesses <= 1 "event-state SRAM accessed twice in one cycle";
  assert tag_accesses <= 1 "assignment SRAM accessed twice in one cycle";

  -- memory answers the fill
  if fill_step then
    if fill = FILL_REQUESTED then
      fill := FILL_EXECUTED;
      fill_version := assignment_version[fill_source];
    elsif fill = FILL_EXECUTED then
      fill := FILL_ARRIVED;
    endif;
  endif;

  -- queue writer takes the output
  if drain & out_valid then
    out_valid := false;
    undefine out_source;
    undefine out_version;
  endif;

  -- fabric notifications
  if notify > 0 & !port_valid then
    port_valid := true;
    port_source := (notify - 1) % 2;
    if notify <= 2 then
      port_kind := TRIGGER;
    else
      port_kind := EOI;
    endif;
  endif;

  -- software writes a state or changes an assignment and invalidates it
  if apb > 0 & !apb_valid then
    s := (apb - 1) % 2;
    if apb <= 4 then
      apb_valid := true;
      apb_op := APB_STATE_WRITE;
      apb_source := s;
      if apb <= 2 then
        apb_value := ES_OFF;
      else
        apb_value := ES_RESET;
      endif;
    elsif !invalidate_owed[s] then
      assignment_version[s] := !assignment_version[s];
      invalidate_owed[s] := true;
      apb_valid := true;
      apb_op := APB_INVALIDATE;
      apb_source := s;
    endif;
  endif;
end;

-- QUEUE WRITER
function advance(p: position_t): position_t;
var
  n: position_t;
begin
  n := p;
  if p.index = 1 then
    n.index := 0;
    n.generation := !p.generation;
  else
    n.index := 1;
  endif;
  return n;
end;

function free_slots(): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: slot_t do
    if !request[i].busy then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_tags(): count_t;
var
  n: count_t;
begin
  n := 0;
  for t: tag_t do
    if !completion_valid[t] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure issue(operation: operation_t; q: source_t; p: position_t; tag: tag_t);
var
  placed: boolean;
begin
  placed := false;
  for i: slot_t do
    if !placed & !request[i].busy then
      placed := true;
      request[i].busy := true;
      request[i].operation := operation;
      request[i].queue := q;
      if operation != FILL then
        request[i].position := p;
      endif;
      if operation = QUEUE_WRITE then
        request[i].tag := tag;
      endif;
    endif;
  endfor;
  assert placed "no free memory slot";
end;

function writeback_in_flight(q: source_t): boolean;
begin
  return exists i: slot_t do
    request[i].busy & request[i].operation = WRITEBACK & request[i].queue = q
  endexists;
end;

procedure writer_clock(complete: 0..2; offer: 0..2; consume: 0..2);
var
  accesses: access_t;
  requests: access_t;
  q: source_t;
  d: descriptor_t;
  tag: tag_t;
  i: slot_t;
  p: position_t;
begin
  accesses := 0;
  requests := 0;

  -- write slot
  if writer_slot_valid then
    q := writer_slot_queue;
    if writer_slot_user = LOOKUP then
      d := descriptor_read;
      if d.valid & d.queue = q then
        assert d.position = next_position[q] "queue write at a stale index";
        tag := 0;
        if completion_valid[0] then
          tag := 1;
        endif;
        assert !completion_valid[tag] "completion buffer full";
        issue(QUEUE_WRITE, q, d.position, tag);
        requests := requests + 1;
        completion_valid[tag] := true;
        completion_queue[tag] := q;
        descriptor_ram.position := advance(d.position);
        descriptor_ram.dirty := true;
        accesses := accesses + 1;
        next_position[q] := advance(d.position);
      else
        if d.valid & d.dirty then
          issue(WRITEBACK, d.queue, d.position, 0);
          requests := requests + 1;
          writebacks[d.queue] := writebacks[d.queue] + 1;
        endif;
        undefine descriptor_ram;
        descriptor_ram.valid := false;
        accesses := accesses + 1;
        miss := MISS_NEED_FILL;
        miss_queue := q;
      endif;
    else
      descriptor_ram.valid := true;
      descriptor_ram.queue := q;
      descriptor_ram.position := miss_position;
      descriptor_ram.dirty := false;
      accesses := accesses + 1;
      miss := MISS_INSTALLED;
      undefine miss_position;
    endif;
    writer_slot_valid := false;
    undefine writer_slot_user;
    undefine writer_slot_queue;
    undefine descriptor_read;
  endif;

  -- fill issue
  if miss = MISS_NEED_FILL & requests = 0 & free_slots() > 0
     & (writebacks[miss_queue] = 0 | !FILL_WAITS_FOR_WRITEBACK) then
    issue(FILL, miss_queue, memory_descriptor[miss_queue], 0);
    requests := requests + 1;
    miss := MISS_FILL_OUT;
  endif;

  -- read slot
  -- A lookup starts only with a memory slot and a completion entry free, so its write slot never stalls.
  if !writer_slot_valid & (!odd | !TWO_CYCLE_CADENCE) then
    if miss = MISS_FILL_BACK then
      writer_slot_valid := true;
      writer_slot_user := INSTALL_DESCRIPTOR;
      writer_slot_queue := miss_queue;
    elsif miss = MISS_INSTALLED & free_slots() > 0 & free_tags() > 0 then
      writer_slot_valid := true;
      writer_slot_user := LOOKUP;
      writer_slot_queue := miss_queue;
      miss := MISS_NONE;
      undefine miss_queue;
    elsif miss = MISS_NONE & writer_input_valid & free_slots() > 0 & free_tags() > 0 then
      writer_slot_valid := true;
      writer_slot_user := LOOKUP;
      writer_slot_queue := writer_input_queue;
      writer_input_valid := false;
      undefine writer_input_queue;
    endif;
    if writer_slot_valid & writer_slot_user = LOOKUP then
      descriptor_read := descriptor_ram;
      accesses := accesses + 1;
    endif;
  endif;

  assert accesses <= 1 "descriptor SRAM accessed twice in one cycle";
  assert requests <= 1 "two memory requests in one cycle";

  -- memory performs and answers one request
  if complete > 0 then
    i := complete - 1;
    q := request[i].queue;
    switch request[i].operation
    case QUEUE_WRITE:
      p := request[i].position;
      assert !entry_full[q][p.index] "acknowledged queue entry overwritten";
      entry_full[q][p.index] := true;
      entry_generation[q][p.index] := p.generation;
      tag := request[i].tag;
      if !completion_valid[tag] then
        error "write acknowledge for a free tag";
      endif;
      completion_valid[tag] := false;
      undefine completion_queue[tag];
    case WRITEBACK:
      memory_descriptor[q] := request[i].position;
      if writebacks[q] = 0 then
        error "write-back acknowledge with none outstanding";
      endif;
      writebacks[q] := writebacks[q] - 1;
    case FILL:
      if !(miss = MISS_FILL_OUT & miss_queue = q) then
        error "unexpected descriptor fill";
      endif;
      assert memory_descriptor[q] = next_position[q] "fill returned a stale descriptor";
      miss := MISS_FILL_BACK;
      miss_position := memory_descriptor[q];
    endswitch;
    undefine request[i];
    request[i].busy := false;
  endif;

  -- software reads its queue in order
  if consume > 0 then
    q := consume - 1;
    p := read_position[q];
    if entry_full[q][p.index] & entry_generation[q][p.index] = p.generation then
      entry_full[q][p.index] := false;
      undefine entry_generation[q][p.index];
      read_position[q] := advance(p);
      outstanding[q] := outstanding[q] - 1;
    endif;
  endif;

  -- intake offers an event while its queue has room
  if offer > 0 & !writer_input_valid then
    q := offer - 1;
    if outstanding[q] < 2 then
      writer_input_valid := true;
      writer_input_queue := q;
      outstanding[q] := outstanding[q] + 1;
    endif;
  endif;
end;

-- MATCH TARGETS
-- Kind 0 is VP 0 at OS level, kind 1 the same VP at user level, kind 2 VP 1 at OS level.
function kind_level(k: kind_t): level_t;
begin
  if k = 1 then
    return USR;
  endif;
  return OS;
end;

function kind_vp(k: kind_t): vp_t;
begin
  if k = 2 then
    return 1;
  endif;
  return 0;
end;

function kind_priority(k: kind_t): priority_t;
begin
  if k = 0 then
    return 0;
  endif;
  return 1;
end;

function kind_escalation(k: kind_t): priority_t;
begin
  return kind_priority(k);
end;

function vp_used(l: level_t; v: vp_t): boolean;
begin
  return exists k: kind_t do kind_level(k) = l & kind_vp(k) = v endexists;
end;

function buffer_level(l: level_t): level_t;
begin
  if BACKLOG_BY_LEVEL then
    return l;
  endif;
  return OS;
end;

function kind_of(l: level_t; v: vp_t; p: priority_t): kind_t;
begin
  for k: kind_t do
    if kind_level(k) = l & kind_vp(k) = v & kind_priority(k) = p then
      return k;
    endif;
  endfor;
  error "no kind targets this ring and priority";
end;

function targeted(l: level_t; v: vp_t; p: priority_t): boolean;
begin
  return exists k: kind_t do
    kind_level(k) = l & kind_vp(k) = v & kind_priority(k) = p
  endexists;
end;

function most_favored(b: bits_t): current_t;
begin
  if b[0] then
    return 0;
  elsif b[1] then
    return 1;
  endif;
  return 2;
end;

-- Presentation and acknowledge meet in one cycle as next = (pending & ~cleared) | set.
function merge(pending: bits_t; cleared: bits_t; set: bits_t): bits_t;
var
  n: bits_t;
begin
  for p: priority_t do
    if ACKNOWLEDGE_CLEARS_FIRST then
      n[p] := (pending[p] & !cleared[p]) | set[p];
    else
      n[p] := (pending[p] | set[p]) & !cleared[p];
    endif;
  endfor;
  return n;
end;

-- MATCH
procedure close_management();
begin
  management_valid := false;
  undefine management_op;
  undefine management_level;
  undefine management_vp;
  undefine management_value;
end;

procedure match_clock(offer: 0..3; op: 0..8);
var
  accesses: access_t;
  frozen: boolean;
  drained: boolean;
  k: kind_t;
  l: level_t;
  v: vp_t;
  p: current_t;
  cleared: array [level_t] of bits_t;
  set: array [level_t] of bits_t;
  hypervisor_cleared: bits_t;
  hypervisor_set: bits_t;
  word: backlog_word_t;
begin
  accesses := 0;
  for l2: level_t do
    for p2: priority_t do
      cleared[l2][p2] := false;
      set[l2][p2] := false;
    endfor;
  endfor;
  for p2: priority_t do
    hypervisor_cleared[p2] := false;
    hypervisor_set[p2] := false;
  endfor;

  -- A push or pull waiting in the management port stops new broadcasts.
  frozen := management_valid & (management_op = PUSH_VP | management_op = PULL_VP);
  drained := !hit_valid & !gather_valid & !backlog_wait_valid & !rmw_valid;

  -- single-cycle management operations
  if management_valid then
    switch management_op
    case ACKNOWLEDGE:
      l := management_level;
      p := most_favored(ring[l].pending);
      if p < ring[l].current then
        cleared[l][p] := true;
        ring[l].current := p;
        presented[kind_of(l, ring[l].vp, p)] := false;
      endif;
      close_management();
    case SET_PRIORITY:
      ring[management_level].current := management_value;
      close_management();
    case HYPERVISOR_ACKNOWLEDGE:
      p := most_favored(hypervisor);
      if p < 2 then
        hypervisor_cleared[p] := true;
        escalated[p] := false;
      endif;
      close_management();
    else
    endswitch;
  endif;

  -- backlog write slot
  if rmw_valid then
    word := rmw_word;
    switch rmw_user
    case MISS:
      k := rmw_kind;
      word[buffer_level(kind_level(k))][kind_vp(k)][kind_priority(k)] := true;
      presented[k] := true;
      in_flight[k] := false;
    case PUSH:
      l := rmw_level;
      v := rmw_vp;
      assert ring[l].vp = 2 "push onto a ring that holds a VP";
      ring[l].vp := v;
      for p2: priority_t do
        set[l][p2] := word[buffer_level(l)][v][p2];
        word[buffer_level(l)][v][p2] := false;
      endfor;
      close_management();
    case PULL:
      l := rmw_level;
      v := ring[l].vp;
      for p2: priority_t do
        word[buffer_level(l)][v][p2] := word[buffer_level(l)][v][p2] | ring[l].pending[p2];
        cleared[l][p2] := true;
      endfor;
      ring[l].vp := 2;
      close_management();
    endswitch;
    backlog := word;
    accesses := accesses + 1;
    rmw_valid := false;
    undefine rmw_user;
    undefine rmw_kind;
    undefine rmw_level;
    undefine rmw_vp;
    undefine rmw_word;
  endif;

  -- gather, escalate and queue the backlog write
  if gather_valid then
    k := gather_kind;
    if !gather_hit then
      hypervisor_set[kind_escalation(k)] := true;
      escalated[kind_escalation(k)] := true;
      assert !backlog_wait_valid "backlog queue overflow";
      backlog_wait_valid := true;
      backlog_wait_kind := k;
    endif;
    gather_valid := false;
    undefine gather_kind;
    undefine gather_hit;
  endif;

  -- gather the hits of every ring
  if hit_valid then
    gather_valid := true;
    gather_kind := hit_kind;
    gather_hit := hit_found;
    hit_valid := false;
    undefine hit_kind;
    undefine hit_found;
  endif;

  -- compare and set the pending bit
  if broadcast_valid & !frozen then
    k := broadcast_kind;
    l := kind_level(k);
    hit_found := ring[l].vp = kind_vp(k);
    if hit_found then
      set[l][kind_priority(k)] := true;
      presented[k] := true;
      in_flight[k] := false;
    endif;
    hit_valid := true;
    hit_kind := k;
    broadcast_valid := false;
    undefine broadcast_kind;
  endif;

  -- ring updates
  cover "acknowledge meets a presentation of its priority"
    exists l2: level_t do exists p2: priority_t do cleared[l2][p2] & set[l2][p2] endexists endexists;
  cover "hypervisor acknowledge meets an escalation"
    exists p2: priority_t do hypervisor_cleared[p2] & hypervisor_set[p2] endexists;
  for l2: level_t do
    ring[l2].pending := merge(ring[l2].pending, cleared[l2], set[l2]);
  endfor;
  hypervisor := merge(hypervisor, hypervisor_cleared, hypervisor_set);

  -- backlog read slot
  if !rmw_valid & !odd then
    if backlog_wait_valid then
      rmw_valid := true;
      rmw_user := MISS;
      rmw_kind := backlog_wait_kind;
      backlog_wait_valid := false;
      undefine backlog_wait_kind;
    elsif frozen & management_valid & (drained | !PUSH_DRAINS_MATCH) then
      rmw_valid := true;
      rmw_level := management_level;
      if management_op = PUSH_VP then
        rmw_user := PUSH;
        rmw_vp := management_vp;
      else
        rmw_user := PULL;
      endif;
    endif;
    if rmw_valid then
      rmw_word := backlog;
      accesses := accesses + 1;
    endif;
  endif;

  assert accesses <= 1 "backlog SRAM accessed twice in one cycle";

  -- The completion buffer releases one event every two cycles, in step with the backlog.
  if !broadcast_valid & match_input_valid & !frozen & !hit_valid then
    broadcast_valid := true;
    broadcast_kind := match_input_kind;
    match_input_valid := false;
    undefine match_input_kind;
  endif;

  -- completion buffer offers an acknowledged event
  if offer > 0 & !match_input_valid then
    k := offer - 1;
    if !in_flight[k] then
      match_input_valid := true;
      match_input_kind := k;
      in_flight[k] := true;
    endif;
  endif;

  -- management requests
  if op > 0 & !management_valid then
    switch op
    case 1, 2:
      management_valid := true;
      management_op := ACKNOWLEDGE;
      if op = 1 then
        management_level := OS;
      else
        management_level := USR;
      endif;
    case 3, 4:
      management_valid := true;
      management_op := SET_PRIORITY;
      management_level := OS;
      if op = 3 then
        management_value := 0;
      else
        management_value := 2;
      endif;
    case 5:
      management_valid := true;
      management_op := HYPERVISOR_ACKNOWLEDGE;
    case 6, 7, 8:
      if op = 7 then
        l := USR;
      else
        l := OS;
      endif;
      management_valid := true;
      management_level := l;
      if ring[l].vp = 2 then
        management_op := PUSH_VP;
        management_vp := op / 8;
      else
        management_op := PULL_VP;
      endif;
    endswitch;
  endif;
end;

-- START
procedure clear_intake();
begin
  port_valid := false;
  undefine port_kind;
  undefine port_source;
  apb_valid := false;
  undefine apb_op;
  undefine apb_source;
  undefine apb_value;
  slot_valid := false;
  undefine slot_user;
  undefine slot_kind;
  undefine slot_source;
  undefine slot_value;
  undefine read_word;
  undefine read_tag_valid;
  undefine read_tag_source;
  undefine read_version;
  for s: source_t do
    state_word[s] := ES_RESET;
    expected_state[s] := ES_RESET;
    assignment_version[s] := false;
    invalidate_owed[s] := false;
  endfor;
  tag_valid := false;
  undefine tag_source;
  undefine data_version;
  fill := FILL_NONE;
  undefine fill_source;
  undefine fill_version;
  replay_valid := false;
  undefine replay_source;
  out_valid := false;
  undefine out_source;
  undefine out_version;
end;

procedure clear_writer();
begin
  writer_input_valid := false;
  undefine writer_input_queue;
  writer_slot_valid := false;
  undefine writer_slot_user;
  undefine writer_slot_queue;
  undefine descriptor_read;
  undefine descriptor_ram;
  descriptor_ram.valid := false;
  miss := MISS_NONE;
  undefine miss_queue;
  undefine miss_position;
  for q: source_t do
    writebacks[q] := 0;
    memory_descriptor[q].index := 0;
    memory_descriptor[q].generation := true;
    next_position[q] := memory_descriptor[q];
    read_position[q] := memory_descriptor[q];
    outstanding[q] := 0;
    for x: index_t do
      entry_full[q][x] := false;
      undefine entry_generation[q][x];
    endfor;
  endfor;
  for t: tag_t do
    completion_valid[t] := false;
    undefine completion_queue[t];
  endfor;
  for i: slot_t do
    undefine request[i];
    request[i].busy := false;
  endfor;
end;

procedure clear_match();
begin
  match_input_valid := false;
  undefine match_input_kind;
  broadcast_valid := false;
  undefine broadcast_kind;
  hit_valid := false;
  undefine hit_kind;
  undefine hit_found;
  gather_valid := false;
  undefine gather_kind;
  undefine gather_hit;
  backlog_wait_valid := false;
  undefine backlog_wait_kind;
  rmw_valid := false;
  undefine rmw_user;
  undefine rmw_kind;
  undefine rmw_level;
  undefine rmw_vp;
  undefine rmw_word;
  for l: level_t do
    for v: vp_t do
      for p: priority_t do
        backlog[l][v][p] := false;
      endfor;
    endfor;
    ring[l].vp := 2;
    ring[l].current := 2;
    for p: priority_t do
      ring[l].pending[p] := false;
    endfor;
  endfor;
  for p: priority_t do
    hypervisor[p] := false;
    escalated[p] := false;
  endfor;
  management_valid := false;
  undefine management_op;
  undefine management_level;
  undefine management_vp;
  undefine management_value;
  for k: kind_t do
    in_flight[k] := false;
    presented[k] := false;
  endfor;
end;

ruleset x: section_t do
  startstate
  begin
    section := x;
    odd := false;
    clear_intake();
    clear_writer();
    clear_match();
  end;
end;

-- CLOCK
ruleset notify: 0..4; apb: 0..6; fill_step: boolean; drain: boolean do
  rule "intake cycle"
    section = INTAKE
    & (notify = 0 | !port_valid)
    & (apb = 0 | (!apb_valid & (apb <= 4 | !invalidate_owed[(apb - 1) % 2])))
    & (!fill_step | fill = FILL_REQUESTED | fill = FILL_EXECUTED)
    & (!drain | out_valid)
  ==>
  begin
    intake_clock(notify, apb, fill_step, drain);
    odd := !odd;
  end;
end;

ruleset complete: 0..2; offer: 0..2; consume: 0..2 do
  rule "writer cycle"
    section = WRITER
    & (complete = 0 | request[complete - 1].busy)
    & (offer = 0 | (!writer_input_valid & outstanding[offer - 1] < 2))
    & (consume = 0 | (entry_full[consume - 1][read_position[consume - 1].index]
                      & entry_generation[consume - 1][read_position[consume - 1].index]
                        = read_position[consume - 1].generation))
  ==>
  begin
    writer_clock(complete, offer, consume);
    odd := !odd;
  end;
end;

ruleset offer: 0..3; op: 0..8 do
  rule "match cycle"
    section = MATCH
    & (offer = 0 | (!match_input_valid & !in_flight[offer - 1]))
    & (op = 0 | !management_valid)
  ==>
  begin
    match_clock(offer, op);
    odd := !odd;
  end;
end;

-- OWNERSHIP
invariant "assignment line matches memory once invalidated"
  section != INTAKE | !tag_valid | invalidate_owed[tag_source]
  | data_version = assignment_version[tag_source];

ruleset q: source_t do
  invariant "descriptor has one live copy"
    section != WRITER
    | (descriptor_ram.valid & descriptor_ram.queue = q & descriptor_ram.position = next_position[q])
    | (!(descriptor_ram.valid & descriptor_ram.queue = q)
       & (writeback_in_flight(q) | memory_descriptor[q] = next_position[q]));
end;

ruleset l: level_t; v: vp_t do
  invariant "backlog of a dispatched VP is empty"
    section != MATCH | ring[l].vp != v
    | forall p: priority_t do !backlog[l][v][p] endforall;
end;

-- DATA
ruleset s: source_t do
  invariant "event-state word holds every applied notification"
    section != INTAKE | slot_valid | state_word[s] = expected_state[s];
end;

ruleset k: kind_t do
  invariant "presented event is on its ring or in its backlog"
    section != MATCH | !presented[k]
    | (ring[kind_level(k)].vp = kind_vp(k) & ring[kind_level(k)].pending[kind_priority(k)])
    | (ring[kind_level(k)].vp != kind_vp(k) & backlog[kind_level(k)][kind_vp(k)][kind_priority(k)]);
end;

ruleset l: level_t; p: priority_t do
  invariant "pending priority belongs to a presented event"
    section != MATCH | !ring[l].pending[p]
    | (ring[l].vp != 2 & targeted(l, ring[l].vp, p) & presented[kind_of(l, ring[l].vp, p)]);
end;

ruleset l: level_t; v: vp_t; p: priority_t do
  invariant "backlog priority belongs to a presented event"
    section != MATCH | !backlog[l][v][p]
    | (targeted(l, v, p) & presented[kind_of(l, v, p)]);
end;

ruleset p: priority_t do
  invariant "escalation is on the hypervisor ring"
    section != MATCH | escalated[p] = hypervisor[p];
end;

-- REACHED
cover "invalidate waits behind a fill"
  section = INTAKE & apb_valid & apb_op = APB_INVALIDATE & replay_valid;

cover "descriptor fill waits for a write-back"
  section = WRITER & miss = MISS_NEED_FILL & writebacks[miss_queue] > 0;

cover "both queues have writes outstanding"
  section = WRITER & completion_valid[0] & completion_valid[1]
  & completion_queue[0] != completion_queue[1];

cover "push waits for an event past the compare"
  section = MATCH & management_valid & management_op = PUSH_VP
  & (hit_valid | gather_valid | backlog_wait_valid | rmw_valid);

-- DEADLOCK
liveness "every pipeline can empty"
  (section = INTAKE & !slot_valid & !replay_valid & !port_valid & !apb_valid & !out_valid)
  | (section = WRITER & !writer_slot_valid & miss = MISS_NONE & !writer_input_valid
     & forall i: slot_t do !request[i].busy endforall)
  | (section = MATCH & !match_input_valid & !broadcast_valid & !hit_valid & !gather_valid
     & !backlog_wait_valid & !rmw_valid & !management_valid);
