const
  LINES: 3;
  SLOTS: 3;
  QUEUE: 2;
  RETURN_ENTRIES: 1;
  RESPONSES: 2;
  WRITES: 3;
  READS: 2;
  ERRORS: 2;
  RETRY_LIMIT: 1;
  READ_PASS_LIMIT: 1;
  BATCH_MAX: 2;
  SCHEDULER_LINES: 2;
  HIGH_WATER: 2;
  TURN_READS: 1;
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
  READ_TURN: true;
  TAKE_AHEAD: true;
  IDLE_HOLD: true;
  REWRITE_DELAYS_TAKE_AHEAD: true;

type
  Line: scalarset(LINES);
  Slot: scalarset(SLOTS);
  WriteId: 0..WRITES;
  ReadId: 0..READS;
  Attempts: 0..RETRY_LIMIT;
  Passed: 0..READ_PASS_LIMIT;
  Index: 0..7;

  SlotState: enum {FREE, ENCODING, READY, OFFERED, QUEUED, WRITTEN, VERIFYING, DECIDED, RETIRING};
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
    skipped: 0..1;
  end;

  QueuedWrite: record
    slot: Slot;
    ready: boolean;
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
  ready_queue: array [0..SLOTS-1] of Slot;
  ready_queue_count: 0..SLOTS;
  offer_full: boolean;
  offer: Slot;
  writes: array [0..SCHEDULER_LINES-1] of QueuedWrite;
  write_count: 0..SCHEDULER_LINES;
  batch_count: 0..BATCH_MAX;
  write_index: 0..BATCH_MAX;
  turn: boolean;
  turn_reads: 0..TURN_READS;
  phase: Phase;
  sc_to_wb: array [0..SLOTS-1] of ScMessage;
  sc_to_wb_count: 0..SLOTS;
  wb_to_fe: array [0..SLOTS-1] of Slot;
  wb_to_fe_count: 0..SLOTS;

  -- ghost: batches closed by rules 3, 5 or 6 alone while the head read could issue
  read_skipped: 0..1;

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

function in_scheduler(s: Slot): boolean;
begin
  for i := 0 to SCHEDULER_LINES-1 do
    if i < write_count then
      if writes[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function verifying_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if slots[s].state = VERIFYING then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the write queue and the verify reads in flight share the scheduler's places
function scheduler_full(): boolean;
begin
  return write_count + verifying_count() >= SCHEDULER_LINES;
end;

function ready_prefix(): 0..BATCH_MAX;
var n: 0..BATCH_MAX;
begin
  n := 0;
  for i := 0 to SCHEDULER_LINES-1 do
    if i < write_count & n = i & n < BATCH_MAX then
      if writes[i].ready then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function slot_of(l: Line): Slot;
begin
  for s: Slot do
    if slots[s].state != FREE & slots[s].line = l then
      return s;
    end;
  end;
  error "no live slot for the line";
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

-- the head read is passed over only by the pass limit of verify reads in flight
function head_waits_on_verify(): boolean;
var on_verify: boolean;
begin
  if queue_count = 0 | head_waits() | return_count = RETURN_ENTRIES then
    return false;
  end;
  on_verify := false;
  for s: Slot do
    if slots[s].state != FREE & counted(s) & slots[s].passed = READ_PASS_LIMIT then
      if slots[s].rewrite_pending then
        return false;
      end;
      on_verify := true;
    end;
  end;
  return on_verify;
end;

function read_held(): boolean;
begin
  return queue_count > 0 & !head_waits();
end;

function in_turn(): boolean;
begin
  return READ_TURN & turn;
end;

function held_write_blocked(): boolean;
begin
  return staging_full & live(staging_line);
end;

-- take-ahead: 0 no batch may close, 1 rules 1 and 2 close a batch, 2 no say
function blocking_rule(b: Slot): 0..2;
begin
  if !TAKE_AHEAD then
    return 1;
  end;
  for i := 0 to SCHEDULER_LINES-1 do
    if i < write_count then
      if writes[i].slot = b then
        if i < ready_prefix() then
          return 1;
        end;
        return 0;
      end;
    end;
  end;
  if slots[b].state = VERIFYING then
    return 2;
  end;
  if scheduler_full() then
    return 1;
  end;
  return 0;
end;

function close_held(): boolean;
begin
  return CLOSE_ON_HELD_WRITE & held_write_blocked() & blocking_rule(slot_of(staging_line)) = 1;
end;

function close_head(): boolean;
begin
  return CLOSE_ON_HEAD_READ & head_blocked() & blocking_rule(slot_of(queue[0].line)) = 1;
end;

function close_passed(): boolean;
begin
  for s: Slot do
    if CLOSE_ON_PASSED & slots[s].state != FREE & slots[s].rewrite_pending & slots[s].passed = READ_PASS_LIMIT then
      return true;
    end;
  end;
  return false;
end;

-- untimed, so the idle timer of rule 5 may run out whenever no read can issue
function close_idle(): boolean;
begin
  return CLOSE_ON_IDLE & !read_can_issue() & !(IDLE_HOLD & head_waits_on_verify());
end;

function close_high_water(): boolean;
begin
  return occupied() >= HIGH_WATER & !in_turn();
end;

function close_full(): boolean;
begin
  return ready_prefix() >= BATCH_MAX & !in_turn();
end;

-- a rewrite keeps its place in the scheduler, so a blocking line outside may wait a batch more
function rewrite_in_scheduler(): boolean;
begin
  for s: Slot do
    if slots[s].state != FREE & slots[s].rewrite_pending then
      return true;
    end;
  end;
  return false;
end;

function close_allowed(): boolean;
begin
  if phase != OPEN | ready_prefix() = 0 then
    return false;
  end;
  if held_write_blocked() then
    if blocking_rule(slot_of(staging_line)) = 0 then
      return false;
    end;
  end;
  if head_blocked() then
    if blocking_rule(slot_of(queue[0].line)) = 0 then
      return false;
    end;
  end;
  return true;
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
  undefine ready_queue;
  ready_queue_count := 0;
  offer_full := false;
  undefine offer;
  undefine writes;
  write_count := 0;
  batch_count := 0;
  write_index := 0;
  turn := false;
  turn_reads := 0;
  read_skipped := 0;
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
    writes_sent < WRITES & !staging_full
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
    & forall t: Slot do slots[t].state != ENCODING endforall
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
    slots[s].skipped := 0;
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
  rule "encoder done, slot joins the ready queue"
    slots[s].state = ENCODING
  ==>
  begin
    assert ready_queue_count < SLOTS "ready queue overflows";
    slots[s].state := READY;
    ready_queue[ready_queue_count] := s;
    ready_queue_count := ready_queue_count + 1;
  end;
end;

-- a blocking slot goes ahead of the age order, and nothing else is loaded while it is encoded
function offer_choice(): 0..SLOTS;
var b: Slot;
begin
  if TAKE_AHEAD then
    for k := 0 to 1 do
      if (k = 0 & held_write_blocked()) | (k = 1 & head_blocked()) then
        if k = 0 then
          b := slot_of(staging_line);
        else
          b := slot_of(queue[0].line);
        end;
        if slots[b].state = ENCODING then
          return SLOTS;
        end;
        for i := 0 to SLOTS-1 do
          if i < ready_queue_count then
            if ready_queue[i] = b then
              return i;
            end;
          end;
        end;
      end;
    end;
  end;
  return 0;
end;

rule "front end loads the offer register"
  !offer_full & ready_queue_count > 0 & offer_choice() < SLOTS
==>
var c: 0..SLOTS;
var i: Index;
begin
  c := offer_choice();
  offer := ready_queue[c];
  offer_full := true;
  slots[offer].state := OFFERED;
  i := c;
  while i + 1 < ready_queue_count do
    ready_queue[i] := ready_queue[i+1];
    i := i + 1;
  end;
  undefine ready_queue[ready_queue_count-1];
  ready_queue_count := ready_queue_count - 1;
end;

rule "scheduler takes the offer"
  offer_full & !scheduler_full()
==>
begin
  slots[offer].state := QUEUED;
  writes[write_count].slot := offer;
  writes[write_count].ready := true;
  write_count := write_count + 1;
  offer_full := false;
  undefine offer;
end;

rule "write buffer takes a scheduler message"
  sc_to_wb_count > 0
==>
var s: Slot;
var i: Index;
begin
  s := sc_to_wb[0].slot;
  if sc_to_wb[0].retire then
    assert slots[s].state = DECIDED "scheduler message for a slot with no decision";
    slots[s].state := RETIRING;
    slots[s].fail := sc_to_wb[0].fail;
    assert wb_to_fe_count < SLOTS "write buffer to front end overflows";
    wb_to_fe[wb_to_fe_count] := s;
    wb_to_fe_count := wb_to_fe_count + 1;
  else
    assert slots[s].state = QUEUED "mask write for a slot the scheduler does not hold";
    for j := 0 to SCHEDULER_LINES-1 do
      if j < write_count then
        if writes[j].slot = s then
          writes[j].ready := true;
        end;
      end;
    end;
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
  close_allowed()
  & (close_held() | close_head() | close_passed() | close_idle() | close_high_water() | close_full())
==>
var n: 0..BATCH_MAX;
var b: Slot;
var counted_now: array [Slot] of boolean;
begin
  n := ready_prefix();
  for t: Slot do
    counted_now[t] := false;
  end;
  if !(close_held() | close_head() | close_passed()) & read_held() & return_count < RETURN_ENTRIES then
    assert read_skipped = 0 "a waiting read was passed over by two batches";
    read_skipped := 1;
  end;
  for k := 0 to 1 do
    if (k = 0 & held_write_blocked()) | (k = 1 & head_blocked()) then
      if k = 0 then
        b := slot_of(staging_line);
      else
        b := slot_of(queue[0].line);
      end;
      if slots[b].state != WRITTEN & slots[b].state != VERIFYING & slots[b].state != DECIDED
         & slots[b].state != RETIRING
         & !exists i: 0..BATCH_MAX-1 do i < n & writes[i].slot = b endexists
         & !(REWRITE_DELAYS_TAKE_AHEAD & rewrite_in_scheduler()) & !counted_now[b] then
        assert slots[b].skipped = 0 "a blocking line was passed over by two batches";
        slots[b].skipped := 1;
        counted_now[b] := true;
      end;
    end;
  end;
  batch_count := n;
  write_index := 0;
  if READ_TURN then
    turn := true;
    turn_reads := 0;
  end;
  phase := WRITING;
end;

rule "read turn ends with no read held"
  turn & phase = OPEN & !read_held()
==>
begin
  turn := false;
  turn_reads := 0;
end;

ruleset bad: boolean do
  rule "scheduler issues a write"
    phase = WRITING & write_index < batch_count & (!bad | errors_left > 0)
  ==>
  var s: Slot;
  begin
    s := writes[write_index].slot;
    memory[slots[s].line].wid := slots[s].wid;
    memory[slots[s].line].bad := bad;
    if bad then
      errors_left := errors_left - 1;
    end;
    slots[s].state := WRITTEN;
    slots[s].rewrite_pending := false;
    slots[s].passed := 0;
    slots[s].since_verify := 0;
    slots[s].skipped := 0;
    write_index := write_index + 1;
  end;
end;

rule "scheduler ends the write part of a batch"
  phase = WRITING & write_index = batch_count
==>
begin
  phase := VERIFYING_BATCH;
end;

rule "scheduler issues a verify read"
  phase = VERIFYING_BATCH & batch_count > 0 & (response_room() | !VERIFY_NEEDS_ROOM)
==>
var s: Slot;
var i: Index;
begin
  s := writes[0].slot;
  assert slots[s].state = WRITTEN "verify read of a line that was not written";
  slots[s].state := VERIFYING;
  slots[s].passed := 0;
  slots[s].since_verify := 0;
  push_dfi(true, slots[s].line);
  dfi[dfi_count-1].slot := s;
  i := 0;
  while i + 1 < write_count do
    writes[i] := writes[i+1];
    i := i + 1;
  end;
  undefine writes[write_count-1];
  write_count := write_count - 1;
  batch_count := batch_count - 1;
  write_index := write_index - 1;
end;

rule "scheduler ends a batch"
  phase = VERIFYING_BATCH & batch_count = 0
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
  read_skipped := 0;
  if turn then
    if turn_reads + 1 = TURN_READS then
      turn := false;
      turn_reads := 0;
    else
      turn_reads := turn_reads + 1;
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
      slots[s].state := QUEUED;
      assert write_count < SCHEDULER_LINES "rewrite finds the write queue full";
      writes[write_count].slot := s;
      writes[write_count].ready := false;
      write_count := write_count + 1;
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

invariant "the batch is at the head of the write queue"
  write_index <= batch_count & batch_count <= write_count & (phase = OPEN -> batch_count = 0);

liveness "every request completes"
  all_done();
