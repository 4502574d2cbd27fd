const
  CALLERS: 2;
  WELLS: 2;
  MAX_LENGTH: 2;
  PULSE_CREDITS: 2;
  WELL_CREDITS: 2;
  RECORD_QUEUE: 1;
  CALL_QUEUE: 2;
  ORDER_QUEUE: 4;

type
  caller_t: 0..CALLERS - 1;
  well_t: scalarset(WELLS);
  tag_t: 0..1;
  index_t: 0..MAX_LENGTH - 1;
  length_t: 1..MAX_LENGTH;
  count_t: 0..MAX_LENGTH;
  slot_t: 0..WELL_CREDITS - 1;
  pulse_credit_t: 0..PULSE_CREDITS;
  well_credit_t: 0..WELL_CREDITS;

  -- ghost view of the one chunk a well can have open
  phase_t: enum { Idle, Offered, Decided };
  chunk_t: record
    phase: phase_t;
    tag: tag_t;
    length: length_t;
    owner: caller_t;
    sent: count_t;
    taken: count_t;
    made: count_t;
    out: count_t;
    done: boolean;
    merged: boolean;
  end;

  header_t: record
    valid: boolean;
    target: caller_t;
    well: well_t;
    tag: tag_t;
    length: length_t;
  end;

  pulse_t: record
    well: well_t;
    tag: tag_t;
    index: index_t;
    last: boolean;
  end;

  record_t: record
    well: well_t;
    tag: tag_t;
    index: index_t;
    instance: caller_t;
  end;

  slot_state_t: enum { Free, Loaded, Stored };
  slot_entry_t: record
    state: slot_state_t;
    well: well_t;
    tag: tag_t;
    length: length_t;
    calls: count_t;
  end;

  caller_state_t: record
    slot: array [slot_t] of slot_entry_t;
    alloc: slot_t;
    engine: slot_t;
    egress: slot_t;
    fifo: array [0..PULSE_CREDITS - 1] of pulse_t;
    fifo_count: 0..PULSE_CREDITS;
    records: array [0..RECORD_QUEUE - 1] of record_t;
    record_count: 0..RECORD_QUEUE;
  end;

  state_out_t: record
    valid: boolean;
    well: well_t;
    tag: tag_t;
    calls: count_t;
    instance: caller_t;
  end;

var
  chunk: array [well_t] of chunk_t;
  sti_order: array [0..WELLS - 1] of well_t;
  sti_count: 0..WELLS;
  pls_order: array [0..WELLS - 1] of well_t;
  pls_count: 0..WELLS;

  sti_bus: header_t;
  order: array [0..ORDER_QUEUE - 1] of caller_t;
  order_count: 0..ORDER_QUEUE;
  route_active: boolean;
  route_target: caller_t;
  pulse_credit: array [caller_t] of pulse_credit_t;
  well_credit: array [caller_t] of well_credit_t;
  pulse_return: array [caller_t] of pulse_credit_t;
  well_return: array [caller_t] of well_credit_t;
  last_chosen: caller_t;
  run: array [caller_t] of boolean;
  call_queue: array [0..CALL_QUEUE - 1] of record_t;
  call_count: 0..CALL_QUEUE;
  pending: array [caller_t] of 0..CALL_QUEUE;
  state_out: state_out_t;

  unit: array [caller_t] of caller_state_t;

  -- ghost dispatch order per caller
  history: array [caller_t] of array [0..WELLS - 1] of well_t;
  history_count: array [caller_t] of 0..WELLS;

function next_slot(s: slot_t): slot_t;
begin
  if s = WELL_CREDITS - 1 then
    return 0;
  end;
  return s + 1;
end;

function has_room(i: caller_t; length: length_t): boolean;
begin
  return run[i] & well_credit[i] >= 1 & pulse_credit[i] >= length;
end;

function choose(length: length_t): caller_t;
var
  i: caller_t;
begin
  for k := 1 to CALLERS do
    i := (last_chosen + k) % CALLERS;
    if has_room(i, length) then
      return i;
    end;
  end;
  error "no caller with room";
  return i;
end;

function idle(i: caller_t): boolean;
begin
  return !run[i]
       & pulse_credit[i] = PULSE_CREDITS
       & well_credit[i] = WELL_CREDITS
       & unit[i].fifo_count = 0
       & unit[i].record_count = 0
       & forall s: slot_t do unit[i].slot[s].state = Free endforall;
end;

function holds_records(i: caller_t; w: well_t; t: tag_t): boolean;
begin
  for k := 0 to RECORD_QUEUE - 1 do
    if k < unit[i].record_count then
      if unit[i].records[k].well = w & unit[i].records[k].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_header(var h: header_t);
begin
  h.valid := false;
  undefine h.target;
  undefine h.well;
  undefine h.tag;
  undefine h.length;
end;

procedure close_chunk(w: well_t);
begin
  chunk[w].phase := Idle;
  undefine chunk[w].length;
  undefine chunk[w].owner;
  undefine chunk[w].sent;
  undefine chunk[w].taken;
  undefine chunk[w].made;
  undefine chunk[w].out;
  undefine chunk[w].done;
  undefine chunk[w].merged;
end;

procedure free_slot(var s: slot_entry_t);
begin
  s.state := Free;
  undefine s.well;
  undefine s.tag;
  undefine s.length;
  undefine s.calls;
end;

startstate
begin
  for w: well_t do
    chunk[w].tag := 0;
    close_chunk(w);
  end;
  undefine sti_order;
  sti_count := 0;
  undefine pls_order;
  pls_count := 0;

  clear_header(sti_bus);
  undefine order;
  order_count := 0;
  route_active := false;
  undefine route_target;
  last_chosen := CALLERS - 1;
  undefine call_queue;
  call_count := 0;
  state_out.valid := false;
  undefine state_out.well;
  undefine state_out.tag;
  undefine state_out.calls;
  undefine state_out.instance;

  for i: caller_t do
    pulse_credit[i] := PULSE_CREDITS;
    well_credit[i] := WELL_CREDITS;
    pulse_return[i] := 0;
    well_return[i] := 0;
    run[i] := true;
    pending[i] := 0;
    for s: slot_t do
      free_slot(unit[i].slot[s]);
    end;
    unit[i].alloc := 0;
    unit[i].engine := 0;
    unit[i].egress := 0;
    undefine unit[i].fifo;
    unit[i].fifo_count := 0;
    undefine unit[i].records;
    unit[i].record_count := 0;
    undefine history[i];
    history_count[i] := 0;
  end;
end;

-- sender
ruleset w: well_t; n: length_t do
  rule "sender opens a chunk"
    chunk[w].phase = Idle
  ==>
  begin
    chunk[w].phase := Offered;
    chunk[w].tag := 1 - chunk[w].tag;
    chunk[w].length := n;
    chunk[w].sent := 0;
    chunk[w].taken := 0;
    chunk[w].made := 0;
    chunk[w].out := 0;
    chunk[w].done := false;
    chunk[w].merged := false;
    sti_order[sti_count] := w;
    sti_count := sti_count + 1;
    pls_order[pls_count] := w;
    pls_count := pls_count + 1;
  end;
end;

-- host
ruleset i: caller_t do
  rule "RUN cleared"
    run[i]
  ==>
  begin
    run[i] := false;
  end;

  rule "RUN set after IDLE"
    !run[i] & idle(i)
  ==>
  begin
    run[i] := true;
  end;
end;

-- dispatch
rule "dispatch decision"
  sti_count > 0
  & !sti_bus.valid
  & order_count < ORDER_QUEUE
  & exists i: caller_t do has_room(i, chunk[sti_order[0]].length) endexists
==>
var
  i: caller_t;
  w: well_t;
begin
  w := sti_order[0];
  i := choose(chunk[w].length);
  pulse_credit[i] := pulse_credit[i] - chunk[w].length;
  well_credit[i] := well_credit[i] - 1;
  last_chosen := i;
  order[order_count] := i;
  order_count := order_count + 1;

  sti_bus.valid := true;
  sti_bus.target := i;
  sti_bus.well := w;
  sti_bus.tag := chunk[w].tag;
  sti_bus.length := chunk[w].length;

  chunk[w].phase := Decided;
  chunk[w].owner := i;
  history[i][history_count[i]] := w;
  history_count[i] := history_count[i] + 1;
  for k := 0 to WELLS - 2 do
    if k + 1 < sti_count then
      sti_order[k] := sti_order[k + 1];
    else
      undefine sti_order[k];
    end;
  end;
  undefine sti_order[WELLS - 1];
  sti_count := sti_count - 1;
end;

-- pulse router
rule "pulse routed"
  pls_count > 0 & (route_active | order_count > 0)
==>
var
  i: caller_t;
  w: well_t;
  p: pulse_t;
begin
  if !route_active then
    route_target := order[0];
    for k := 0 to ORDER_QUEUE - 2 do
      if k + 1 < order_count then
        order[k] := order[k + 1];
      else
        undefine order[k];
      end;
    end;
    undefine order[ORDER_QUEUE - 1];
    order_count := order_count - 1;
  end;

  i := route_target;
  w := pls_order[0];
  p.well := w;
  p.tag := chunk[w].tag;
  p.index := chunk[w].sent;
  p.last := chunk[w].sent + 1 = chunk[w].length;
  chunk[w].sent := chunk[w].sent + 1;
  if p.last then
    for k := 0 to WELLS - 2 do
      if k + 1 < pls_count then
        pls_order[k] := pls_order[k + 1];
      else
        undefine pls_order[k];
      end;
    end;
    undefine pls_order[WELLS - 1];
    pls_count := pls_count - 1;
  end;

  if unit[i].fifo_count = PULSE_CREDITS then
    error "pulse reached a caller with a full FIFO";
  end;
  if chunk[w].phase != Decided then
    error "pulse routed before its state was dispatched";
  end;
  if chunk[w].owner != i then
    error "pulse reached a caller that does not hold its state";
  end;
  unit[i].fifo[unit[i].fifo_count] := p;
  unit[i].fifo_count := unit[i].fifo_count + 1;

  route_active := !p.last;
  if p.last then
    undefine route_target;
  end;
end;

-- credit returns
ruleset i: caller_t do
  rule "pulse credit counted"
    pulse_return[i] > 0
  ==>
  begin
    assert pulse_credit[i] < PULSE_CREDITS "pulse credit above start value";
    pulse_credit[i] := pulse_credit[i] + 1;
    pulse_return[i] := pulse_return[i] - 1;
  end;

  rule "well credit counted"
    well_return[i] > 0
  ==>
  begin
    assert well_credit[i] < WELL_CREDITS "well credit above start value";
    well_credit[i] := well_credit[i] + 1;
    well_return[i] := well_return[i] - 1;
  end;
end;

-- caller ingress
ruleset i: caller_t do
  rule "caller takes state"
    sti_bus.valid & sti_bus.target = i
  ==>
  var
    s: slot_t;
  begin
    s := unit[i].alloc;
    if unit[i].slot[s].state != Free then
      error "state reached a caller with no free slot";
    end;
    unit[i].slot[s].state := Loaded;
    unit[i].slot[s].well := sti_bus.well;
    unit[i].slot[s].tag := sti_bus.tag;
    unit[i].slot[s].length := sti_bus.length;
    unit[i].slot[s].calls := 0;
    unit[i].alloc := next_slot(s);
    clear_header(sti_bus);
  end;
end;

-- caller engine
ruleset i: caller_t; blank: boolean do
  rule "engine finishes pulse"
    unit[i].fifo_count > 0
    & unit[i].slot[unit[i].engine].state = Loaded
    & unit[i].record_count < RECORD_QUEUE
  ==>
  var
    s: slot_t;
    p: pulse_t;
    w: well_t;
  begin
    s := unit[i].engine;
    p := unit[i].fifo[0];
    w := p.well;
    if p.well != unit[i].slot[s].well | p.tag != unit[i].slot[s].tag then
      error "pulse paired with the wrong state";
    end;
    if p.last != (p.index + 1 = unit[i].slot[s].length) then
      error "chunk length and pls_last disagree";
    end;

    for k := 0 to PULSE_CREDITS - 2 do
      unit[i].fifo[k] := unit[i].fifo[k + 1];
    end;
    undefine unit[i].fifo[PULSE_CREDITS - 1];
    unit[i].fifo_count := unit[i].fifo_count - 1;
    pulse_return[i] := pulse_return[i] + 1;
    chunk[w].taken := chunk[w].taken + 1;

    if !blank then
      unit[i].records[unit[i].record_count].well := w;
      unit[i].records[unit[i].record_count].tag := p.tag;
      unit[i].records[unit[i].record_count].index := p.index;
      unit[i].records[unit[i].record_count].instance := 0;
      unit[i].record_count := unit[i].record_count + 1;
      unit[i].slot[s].calls := unit[i].slot[s].calls + 1;
      chunk[w].made := chunk[w].made + 1;
    end;

    if p.last then
      unit[i].slot[s].state := Stored;
      unit[i].engine := next_slot(s);
      chunk[w].done := true;
    end;
  end;
end;

-- call merge
ruleset i: caller_t do
  rule "call merge takes record"
    unit[i].record_count > 0 & call_count < CALL_QUEUE
  ==>
  var
    position: 0..RECORD_QUEUE;
  begin
    call_queue[call_count] := unit[i].records[0];
    call_queue[call_count].instance := i;
    call_count := call_count + 1;
    pending[i] := pending[i] + 1;
    position := 0;
    while position < RECORD_QUEUE - 1 do
      unit[i].records[position] := unit[i].records[position + 1];
      position := position + 1;
    end;
    undefine unit[i].records[RECORD_QUEUE - 1];
    unit[i].record_count := unit[i].record_count - 1;
  end;
end;

rule "call_ record leaves"
  call_count > 0
==>
var
  position: 0..CALL_QUEUE;
  r: record_t;
  w: well_t;
  u: well_t;
begin
  r := call_queue[0];
  w := r.well;
  if chunk[w].phase != Decided | chunk[w].tag != r.tag then
    error "record of a chunk that is not open";
  end;
  if chunk[w].owner != r.instance then
    error "record names the wrong instance";
  end;
  if r.index < chunk[w].out | r.index >= chunk[w].length then
    error "records of a chunk out of order";
  end;
  for k := 0 to WELLS - 1 do
    if k < history_count[r.instance] & history[r.instance][k] = w then
      for j := 0 to WELLS - 1 do
        if j < k then
          u := history[r.instance][j];
          if !chunk[u].done | chunk[u].out != chunk[u].made then
            error "records of one caller out of order";
          end;
        end;
      end;
    end;
  end;

  chunk[w].out := chunk[w].out + 1;
  pending[r.instance] := pending[r.instance] - 1;
  position := 0;
  while position < CALL_QUEUE - 1 do
    call_queue[position] := call_queue[position + 1];
    position := position + 1;
  end;
  undefine call_queue[CALL_QUEUE - 1];
  call_count := call_count - 1;
end;

-- state merge
ruleset i: caller_t do
  rule "state merge takes state"
    !state_out.valid
    & pending[i] = 0
    & unit[i].slot[unit[i].egress].state = Stored
    & !holds_records(i, unit[i].slot[unit[i].egress].well, unit[i].slot[unit[i].egress].tag)
  ==>
  var
    s: slot_t;
  begin
    s := unit[i].egress;
    state_out.valid := true;
    state_out.well := unit[i].slot[s].well;
    state_out.tag := unit[i].slot[s].tag;
    state_out.calls := unit[i].slot[s].calls;
    state_out.instance := i;
    chunk[unit[i].slot[s].well].merged := true;
    free_slot(unit[i].slot[s]);
    unit[i].egress := next_slot(s);
    well_return[i] := well_return[i] + 1;
  end;
end;

rule "sto_ state leaves"
  state_out.valid
==>
var
  w: well_t;
  i: caller_t;
begin
  w := state_out.well;
  i := state_out.instance;
  if chunk[w].phase != Decided | chunk[w].tag != state_out.tag then
    error "state of a chunk that is not open";
  end;
  if chunk[w].owner != i then
    error "state names the wrong instance";
  end;
  if !chunk[w].done then
    error "state left before its chunk finished";
  end;
  if chunk[w].out != chunk[w].made then
    error "state left before the records of its chunk";
  end;
  if state_out.calls != chunk[w].made then
    error "calls field does not match the records sent";
  end;
  if history[i][0] != w then
    error "states of one caller out of order";
  end;

  for k := 0 to WELLS - 2 do
    if k + 1 < history_count[i] then
      history[i][k] := history[i][k + 1];
    else
      undefine history[i][k];
    end;
  end;
  undefine history[i][WELLS - 1];
  history_count[i] := history_count[i] - 1;
  close_chunk(w);
  state_out.valid := false;
  undefine state_out.well;
  undefine state_out.tag;
  undefine state_out.calls;
  undefine state_out.instance;
end;

-- ownership
function pulses_owed(i: caller_t): 0..CALLERS * WELLS * MAX_LENGTH;
var
  total: 0..CALLERS * WELLS * MAX_LENGTH;
begin
  total := 0;
  for w: well_t do
    if chunk[w].phase = Decided then
      if chunk[w].owner = i then
        total := total + chunk[w].length - chunk[w].taken;
      end;
    end;
  end;
  return total;
end;

function slots_owed(i: caller_t): 0..WELLS;
var
  total: 0..WELLS;
begin
  total := 0;
  for w: well_t do
    if chunk[w].phase = Decided then
      if chunk[w].owner = i & !chunk[w].merged then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function queued_records(i: caller_t): 0..CALL_QUEUE;
var
  total: 0..CALL_QUEUE;
begin
  total := 0;
  for k := 0 to CALL_QUEUE - 1 do
    if k < call_count then
      if call_queue[k].instance = i then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

invariant "pulse credits conserved"
  forall i: caller_t do
    pulse_credit[i] + pulse_return[i] + pulses_owed(i) = PULSE_CREDITS
  endforall;

invariant "well credits conserved"
  forall i: caller_t do
    well_credit[i] + well_return[i] + slots_owed(i) = WELL_CREDITS
  endforall;

invariant "merge count matches queued records"
  forall i: caller_t do
    pending[i] = queued_records(i)
  endforall;

invariant "IDLE only with every chunk out of the caller"
  forall i: caller_t do
    idle(i) -> slots_owed(i) = 0 & pending[i] = 0
  endforall;

-- progress
liveness "every chunk returns"
  forall w: well_t do chunk[w].phase = Idle endforall;

liveness "a stopped caller drains"
  forall i: caller_t do run[i] | idle(i) endforall;
