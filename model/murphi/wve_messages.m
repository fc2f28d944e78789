const
  LINES: 2;
  SLOTS: 2;
  QUEUE: 2;
  RETURN_ENTRIES: 1;
  RESPONSES: 2;
  WRITES: 3;
  READS: 3;
  ERRORS: 2;
  RETRY_LIMIT: 1;
  READ_PASS_LIMIT: 1;
  BATCH_MAX: 2;
  IN_FLIGHT: 3;

  -- switches for the runs that must fail
  CLOSE_ON_HELD_WRITE: true;
  CLOSE_ON_HEAD_READ: true;
  CLOSE_ON_PASSED: true;
  CLOSE_ON_IDLE: true;
  HOLD_AFTER_READ: true;
  HOST_WAITS_ANY_WRITE: false;
  COUNT_FROM_VERIFY: true;
  VERIFY_NEEDS_ROOM: true;

type
  Line: scalarset(LINES);
  Slot: scalarset(SLOTS);
  WriteId: 0..WRITES;
  ReadId: 0..READS;
  Attempts: 0..RETRY_LIMIT;
  Passed: 0..READ_PASS_LIMIT;
  Index: 0..7;

  SlotState: enum {FREE, ENCODING, READY, BATCHED, WRITTEN, VERIFYING, DECIDED, RETIRING};
  Phase: enum {OPEN, WRITING, VERIFYING_BATCH};
  WriteState: enum {UNSENT, ACCEPTED, RETIRED, RESPONDED};

  Content: record
    wid: WriteId;
    bad: boolean;
  end;

  SlotEntry: record
    state: SlotState;
    line: Line;
    wid: WriteId;
    attempts: Attempts;
    rewrite: boolean;
    rewrite_pending: boolean;
    passed: Passed;
    since_verify: Passed;
    fail: boolean;
  end;

  QueuedRead: record
    rid: ReadId;
    line: Line;
    expect: WriteId;
    mark: WriteId;
    writes_before: WriteId;
  end;

  ReturnEntry: record
    rid: ReadId;
    expect: WriteId;
    writes_before: WriteId;
    filled: boolean;
    data: Content;
  end;

  Response: record
    wid: WriteId;
    fail: boolean;
  end;

  ScMessage: record
    retire: boolean;
    slot: Slot;
    fail: boolean;
  end;

  DfiData: record
    verify: boolean;
    slot: Slot;
    data: Content;
  end;

var
  -- host and ghost state
  writes_sent: WriteId;
  reads_sent: ReadId;
  reads_done: ReadId;
  write_state: array [WriteId] of WriteState;
  write_line: array [WriteId] of Line;
  write_fail: array [WriteId] of boolean;
  last_write: array [Line] of WriteId;
  errors_left: 0..ERRORS;

  -- front end
  staging_full: boolean;
  staging_wid: WriteId;
  staging_line: Line;
  queue: array [0..QUEUE-1] of QueuedRead;
  queue_count: 0..QUEUE;
  returns: array [0..RETURN_ENTRIES-1] of ReturnEntry;
  return_count: 0..RETURN_ENTRIES;
  responses: array [0..RESPONSES-1] of Response;
  response_count: 0..RESPONSES;

  -- write buffer and scheduler
  slots: array [Slot] of SlotEntry;
  phase: Phase;
  sc_to_wb: array [0..SLOTS-1] of ScMessage;
  sc_to_wb_count: 0..SLOTS;
  wb_to_fe: array [0..SLOTS-1] of Slot;
  wb_to_fe_count: 0..SLOTS;

  -- device and read data in flight
  memory: array [Line] of Content;
  dfi: array [0..IN_FLIGHT-1] of DfiData;
  dfi_count: 0..IN_FLIGHT;

function live(l: Line): boolean;
begin
  for s: Slot do
    if slots[s].state != FREE & slots[s].line = l then
      return true;
    end;
  end;
  return false;
end;

function occupied(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if slots[s].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function ready_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if slots[s].state = READY then
      n := n + 1;
    end;
  end;
  return n;
end;

function staging_held(): boolean;
begin
  if live(staging_line) then
    return true;
  end;
  if HOLD_AFTER_READ then
    for i := 0 to QUEUE-1 do
      if i < queue_count then
        if queue[i].line = staging_line & queue[i].mark != staging_wid then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- the head read waits on a live slot, or on the staged write to its line accepted before it
function head_blocked(): boolean;
begin
  return queue_count > 0 & live(queue[0].line);
end;

function head_waits(): boolean;
begin
  return queue_count > 0 & (live(queue[0].line) | queue[0].mark != 0);
end;

function counted(s: Slot): boolean;
begin
  if COUNT_FROM_VERIFY then
    return slots[s].state = VERIFYING | slots[s].rewrite_pending;
  end;
  return slots[s].rewrite_pending;
end;

function pass_blocked(): boolean;
begin
  for s: Slot do
    if slots[s].state != FREE & counted(s) & slots[s].passed = READ_PASS_LIMIT then
      return true;
    end;
  end;
  return false;
end;

function read_can_issue(): boolean;
begin
  return phase != WRITING & queue_count > 0 & !head_waits() & return_count < RETURN_ENTRIES & !pass_blocked();
end;

-- verify reads in flight and decided retirements each hold a place in the response queue
function response_room(): boolean;
var n: 0..RESPONSES+SLOTS;
begin
  n := response_count;
  for s: Slot do
    if slots[s].state = VERIFYING | slots[s].state = RETIRING
       | (slots[s].state = DECIDED & !slots[s].rewrite_pending) then
      n := n + 1;
    end;
  end;
  return n < RESPONSES;
end;

-- untimed, so the idle timer of rule 5 may run out in any state with a line ready
function batch_must_close(): boolean;
begin
  if ready_count() = 0 then
    return false;
  end;
  if CLOSE_ON_HELD_WRITE & staging_full & live(staging_line) then
    return true;
  end;
  if CLOSE_ON_HEAD_READ & head_blocked() then
    return true;
  end;
  for s: Slot do
    if CLOSE_ON_PASSED & slots[s].state != FREE & slots[s].rewrite_pending & slots[s].passed = READ_PASS_LIMIT then
      return true;
    end;
  end;
  if CLOSE_ON_IDLE then
    return true;
  end;
  return ready_count() >= BATCH_MAX;
end;

function all_done(): boolean;
begin
  if writes_sent != WRITES | reads_done != READS then
    return false;
  end;
  for w: WriteId do
    if w != 0 & write_state[w] != RESPONDED then
      return false;
    end;
  end;
  return true;
end;

procedure free_slot(s: Slot);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

procedure push_dfi(verify: boolean; l: Line);
begin
  assert dfi_count < IN_FLIGHT "read data in flight overflows";
  dfi[dfi_count].verify := verify;
  dfi[dfi_count].data := memory[l];
  dfi_count := dfi_count + 1;
end;

procedure pop_dfi();
var i: Index;
begin
  i := 0;
  while i + 1 < dfi_count do
    dfi[i] := dfi[i+1];
    i := i + 1;
  end;
  undefine dfi[dfi_count-1];
  dfi_count := dfi_count - 1;
end;

procedure push_sc(retire: boolean; s: Slot; fail: boolean);
begin
  assert sc_to_wb_count < SLOTS "scheduler to write buffer overflows";
  sc_to_wb[sc_to_wb_count].retire := retire;
  sc_to_wb[sc_to_wb_count].slot := s;
  sc_to_wb[sc_to_wb_count].fail := fail;
  sc_to_wb_count := sc_to_wb_count + 1;
end;

startstate
begin
  writes_sent := 0;
  reads_sent := 0;
  reads_done := 0;
  for w: WriteId do
    write_state[w] := UNSENT;
    undefine write_line[w];
    write_fail[w] := false;
  end;
  for l: Line do
    last_write[l] := 0;
    memory[l].wid := 0;
    memory[l].bad := false;
  end;
  errors_left := ERRORS;
  staging_full := false;
  undefine staging_wid;
  undefine staging_line;
  undefine queue;
  queue_count := 0;
  undefine returns;
  return_count := 0;
  undefine responses;
  response_count := 0;
  for s: Slot do
    free_slot(s);
  end;
  phase := OPEN;
  undefine sc_to_wb;
  sc_to_wb_count := 0;
  undefine wb_to_fe;
  wb_to_fe_count := 0;
  undefine dfi;
  dfi_count := 0;
end;

-- host

ruleset l: Line do
  rule "host sends a write"
    writes_sent < WRITES & !staging_full & occupied() < SLOTS
  ==>
  begin
    writes_sent := writes_sent + 1;
    staging_full := true;
    staging_wid := writes_sent;
    staging_line := l;
    write_state[writes_sent] := ACCEPTED;
    write_line[writes_sent] := l;
    last_write[l] := writes_sent;
  end;

  rule "host sends a read"
    reads_sent < READS & queue_count < QUEUE
  ==>
  begin
    reads_sent := reads_sent + 1;
    queue[queue_count].rid := reads_sent;
    queue[queue_count].line := l;
    queue[queue_count].expect := last_write[l];
    queue[queue_count].writes_before := writes_sent;
    if staging_full & staging_line = l then
      queue[queue_count].mark := staging_wid;
    else
      queue[queue_count].mark := 0;
    end;
    queue_count := queue_count + 1;
  end;
end;

rule "host takes a write response"
  response_count > 0
==>
var w: WriteId;
var i: Index;
begin
  w := responses[0].wid;
  assert write_state[w] = RETIRED "response for a write that did not retire";
  for v: WriteId do
    if v != 0 & v < w & write_state[v] != UNSENT then
      if write_line[v] = write_line[w] then
        assert write_state[v] = RESPONDED "responses to one line out of order";
      end;
    end;
  end;
  write_state[w] := RESPONDED;
  i := 0;
  while i + 1 < response_count do
    responses[i] := responses[i+1];
    i := i + 1;
  end;
  undefine responses[response_count-1];
  response_count := response_count - 1;
end;

function host_may_take_data(): boolean;
var limit: WriteId;
begin
  if HOST_WAITS_ANY_WRITE then
    limit := writes_sent;
  else
    limit := returns[0].writes_before;
  end;
  for w: WriteId do
    if w != 0 & w <= limit & write_state[w] != RESPONDED then
      return false;
    end;
  end;
  return true;
end;

rule "host takes read data"
  return_count > 0 & returns[0].filled & host_may_take_data()
==>
var e: WriteId;
var i: Index;
begin
  assert returns[0].rid = reads_done + 1 "read data out of order";
  e := returns[0].expect;
  assert returns[0].data.wid = e "read returned another write's data";
  if e != 0 then
    assert write_state[e] = RETIRED | write_state[e] = RESPONDED "read sampled a line before its write retired";
    assert returns[0].data.bad = write_fail[e] "read sampled a line between a failed verify and its rewrite";
  end;
  reads_done := reads_done + 1;
  i := 0;
  while i + 1 < return_count do
    returns[i] := returns[i+1];
    i := i + 1;
  end;
  undefine returns[return_count-1];
  return_count := return_count - 1;
end;

-- front end

ruleset s: Slot do
  rule "front end writes the staged line into a free slot"
    staging_full & slots[s].state = FREE & !staging_held()
  ==>
  begin
    slots[s].state := ENCODING;
    slots[s].line := staging_line;
    slots[s].wid := staging_wid;
    slots[s].attempts := 0;
    slots[s].rewrite := false;
    slots[s].rewrite_pending := false;
    slots[s].passed := 0;
    slots[s].since_verify := 0;
    slots[s].fail := false;
    staging_full := false;
    undefine staging_wid;
    undefine staging_line;
  end;
end;

rule "front end takes a retirement"
  wb_to_fe_count > 0
==>
var s: Slot;
var w: WriteId;
var i: Index;
begin
  assert response_count < RESPONSES "retirement found the response queue full";
  s := wb_to_fe[0];
  assert slots[s].state = RETIRING "retirement of a slot that is not retiring";
  w := slots[s].wid;
  assert write_state[w] = ACCEPTED "retirement of a write that is not outstanding";
  write_state[w] := RETIRED;
  write_fail[w] := slots[s].fail;
  responses[response_count].wid := w;
  responses[response_count].fail := slots[s].fail;
  response_count := response_count + 1;
  for i := 0 to QUEUE-1 do
    if i < queue_count then
      if queue[i].mark = w then
        queue[i].mark := 0;
      end;
    end;
  end;
  free_slot(s);
  i := 0;
  while i + 1 < wb_to_fe_count do
    wb_to_fe[i] := wb_to_fe[i+1];
    i := i + 1;
  end;
  undefine wb_to_fe[wb_to_fe_count-1];
  wb_to_fe_count := wb_to_fe_count - 1;
end;

-- write buffer

ruleset s: Slot do
  rule "encoder or mask write done, ready flag set"
    slots[s].state = ENCODING
  ==>
  begin
    slots[s].state := READY;
  end;
end;

rule "write buffer takes a scheduler message"
  sc_to_wb_count > 0
==>
var s: Slot;
var i: Index;
begin
  s := sc_to_wb[0].slot;
  assert slots[s].state = DECIDED "scheduler message for a slot with no decision";
  if sc_to_wb[0].retire then
    slots[s].state := RETIRING;
    slots[s].fail := sc_to_wb[0].fail;
    assert wb_to_fe_count < SLOTS "write buffer to front end overflows";
    wb_to_fe[wb_to_fe_count] := s;
    wb_to_fe_count := wb_to_fe_count + 1;
  else
    slots[s].state := ENCODING;
    slots[s].rewrite := true;
  end;
  i := 0;
  while i + 1 < sc_to_wb_count do
    sc_to_wb[i] := sc_to_wb[i+1];
    i := i + 1;
  end;
  undefine sc_to_wb[sc_to_wb_count-1];
  sc_to_wb_count := sc_to_wb_count - 1;
end;

-- scheduler

rule "scheduler closes a batch"
  phase = OPEN & batch_must_close()
==>
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if slots[s].state = READY & n < BATCH_MAX then
      slots[s].state := BATCHED;
      n := n + 1;
    end;
  end;
  phase := WRITING;
end;

ruleset s: Slot; bad: boolean do
  rule "scheduler issues a write"
    phase = WRITING & slots[s].state = BATCHED & (!bad | errors_left > 0)
  ==>
  begin
    memory[slots[s].line].wid := slots[s].wid;
    memory[slots[s].line].bad := bad;
    if bad then
      errors_left := errors_left - 1;
    end;
    slots[s].state := WRITTEN;
    slots[s].rewrite_pending := false;
    slots[s].passed := 0;
    slots[s].since_verify := 0;
  end;
end;

rule "scheduler ends the write part of a batch"
  phase = WRITING & forall s: Slot do slots[s].state != BATCHED endforall
==>
begin
  phase := VERIFYING_BATCH;
end;

ruleset s: Slot do
  rule "scheduler issues a verify read"
    phase = VERIFYING_BATCH & slots[s].state = WRITTEN & (response_room() | !VERIFY_NEEDS_ROOM)
  ==>
  begin
    slots[s].state := VERIFYING;
    slots[s].passed := 0;
    slots[s].since_verify := 0;
    push_dfi(true, slots[s].line);
    dfi[dfi_count-1].slot := s;
  end;
end;

rule "scheduler ends a batch"
  phase = VERIFYING_BATCH & forall s: Slot do slots[s].state != WRITTEN endforall
==>
begin
  phase := OPEN;
end;

rule "scheduler issues the head read"
  read_can_issue()
==>
var i: Index;
begin
  for s: Slot do
    if slots[s].state != FREE then
      if slots[s].state = VERIFYING | slots[s].rewrite_pending then
        assert slots[s].since_verify < READ_PASS_LIMIT "more reads passed a line after its verify read than the limit";
        slots[s].since_verify := slots[s].since_verify + 1;
      end;
      if counted(s) & slots[s].passed < READ_PASS_LIMIT then
        slots[s].passed := slots[s].passed + 1;
      end;
    end;
  end;
  returns[return_count].rid := queue[0].rid;
  returns[return_count].expect := queue[0].expect;
  returns[return_count].writes_before := queue[0].writes_before;
  returns[return_count].filled := false;
  return_count := return_count + 1;
  push_dfi(false, queue[0].line);
  i := 0;
  while i + 1 < queue_count do
    queue[i] := queue[i+1];
    i := i + 1;
  end;
  undefine queue[queue_count-1];
  queue_count := queue_count - 1;
end;

rule "read data arrives"
  dfi_count > 0
==>
var s: Slot;
var filled: boolean;
begin
  if dfi[0].verify then
    s := dfi[0].slot;
    assert slots[s].state = VERIFYING "verify data for a slot that is not verifying";
    assert dfi[0].data.wid = slots[s].wid "line overwritten between write and verify";
    slots[s].state := DECIDED;
    if !dfi[0].data.bad then
      push_sc(true, s, false);
    elsif slots[s].attempts < RETRY_LIMIT then
      slots[s].attempts := slots[s].attempts + 1;
      slots[s].rewrite_pending := true;
      if !COUNT_FROM_VERIFY then
        slots[s].passed := 0;
      end;
      push_sc(false, s, false);
    else
      push_sc(true, s, true);
    end;
    if !slots[s].rewrite_pending then
      slots[s].passed := 0;
      slots[s].since_verify := 0;
    end;
  else
    filled := false;
    for i := 0 to RETURN_ENTRIES-1 do
      if !filled & i < return_count then
        if !returns[i].filled then
          returns[i].filled := true;
          returns[i].data := dfi[0].data;
          filled := true;
        end;
      end;
    end;
    assert filled "read data with no reserved return entry";
  end;
  pop_dfi();
end;

rule "all requests complete"
  all_done()
==>
begin
end;

invariant "a line has at most one live slot"
  forall s: Slot do forall t: Slot do
    (s != t & slots[s].state != FREE & slots[t].state != FREE) -> slots[s].line != slots[t].line
  endforall endforall;

invariant "slots wait in a batch only while it writes"
  (phase = WRITING) | forall s: Slot do slots[s].state != BATCHED endforall;

liveness "every request completes"
  all_done();
