const
  LINES: 2;
  SLOTS: 2;
  QUEUE: 2;
  RETURN_ENTRIES: 1;
  RESPONSES: 2;
  WRITES: 2;
  READS: 2;
  ERRORS: 1;
  RETRY_LIMIT: 1;
  FIRST_PASS_LIMIT: 1;
  READ_PASS_LIMIT: 1;
  HIGH_WATER: 2;
  TURN_READS: 1;

  -- DFI timing in clk_dfi cycles, as specified
  WRITE_SPACING: 8;
  READ_SPACING: 8;
  WRITE_TO_READ: 18;
  READ_TO_WRITE: 12;
  VERIFY_DECISION: 23;
  READ_TO_RETURN: 44;
  IDLE_LIMIT: 16;
  ENCODE_CYCLES: 2;
  VERIFIES_IN_FLIGHT: 2;
  READS_IN_FLIGHT: 4;

  -- switches for the runs that must fail
  READY_FROM_FLAG: true;
  CLOSE_ON_IDLE: true;
  HOLD_AFTER_READ: true;
  COUNT_FROM_VERIFY: true;
  READ_TURN: true;
  IDLE_HOLD: true;

type
  Line: scalarset(LINES);
  Slot: 0..SLOTS-1;
  WriteId: 0..WRITES;
  ReadId: 0..READS;
  Attempts: 0..RETRY_LIMIT;
  Passed: 0..FIRST_PASS_LIMIT+READ_PASS_LIMIT;
  Index: 0..7;
  Timer: 0..READ_TO_RETURN;
  WriteTimer: 0..WRITE_TO_READ;
  ReadTimer: 0..READ_TO_WRITE;
  IdleTimer: 0..IDLE_LIMIT;
  Count: 0..SLOTS;

  FrontSlot: enum {FREE, FILLED, CODED, FLAGGED, TAKEN, MASKED, RETIRING};
  WriteState: enum {UNSENT, ACCEPTED, RETIRED, RESPONDED};

  Content: record
    wid: WriteId;
    bad: boolean;
  end;

  FrontEntry: record
    state: FrontSlot;
    line: Line;
    wid: WriteId;
    count: 0..ENCODE_CYCLES;
    fail: boolean;
  end;

  QueuedWrite: record
    slot: Slot;
    rewrite: boolean;
    ready: boolean;
    passed: Passed;
    retries: Attempts;
  end;

  QueuedRead: record
    rid: ReadId;
    line: Line;
    mark: WriteId;
    expect: WriteId;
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

  VerifyFlight: record
    timer: Timer;
    slot: Slot;
    data: Content;
    passed: Passed;
    retries: Attempts;
  end;

  ReadFlight: record
    timer: Timer;
    rid: ReadId;
    data: Content;
  end;

  Macro: record
    wid: WriteId;
    mask: Attempts;
    fresh: boolean;
  end;

  State: record
    dfi_phase: 0..1;

    -- host and ghost
    writes_sent: WriteId;
    reads_sent: ReadId;
    reads_done: ReadId;
    write_state: array [WriteId] of WriteState;
    write_line: array [WriteId] of Line;
    write_fail: array [WriteId] of boolean;
    last_write: array [Line] of WriteId;
    errors_left: 0..ERRORS;

    -- clk_fe: front end and write-buffer write side
    staging_full: boolean;
    staging_wid: WriteId;
    staging_line: Line;
    queue: array [0..QUEUE-1] of QueuedRead;
    queue_count: 0..QUEUE;
    returns: array [0..RETURN_ENTRIES-1] of ReturnEntry;
    return_count: 0..RETURN_ENTRIES;
    responses: array [0..RESPONSES-1] of Response;
    response_count: 0..RESPONSES;
    front: array [Slot] of FrontEntry;
    macro: array [Slot] of Macro;

    -- clk_dfi: scheduler copies of front-end tables, taken in dfi_phase 0
    copy_flag: array [Slot] of boolean;
    copy_live: array [Slot] of boolean;
    copy_line: array [Slot] of Line;
    copy_head: boolean;
    copy_head_rid: ReadId;
    copy_head_line: Line;
    copy_head_marked: boolean;
    copy_return_room: boolean;
    copy_held_on_live: boolean;

    -- clk_dfi: scheduler, with a write queue whose head holds the batch, and verify reads in order
    writes: array [0..QUEUE-1] of QueuedWrite;
    write_count: Count;
    batch_count: Count;
    write_index: Count;
    ready_lines: Count;
    limit_reached: boolean;
    blocked: boolean;
    head_moved: boolean;
    since_write: WriteTimer;
    since_read: ReadTimer;
    since_issue: IdleTimer;
    turn: boolean;
    turn_reads: 0..TURN_READS;
    read_skipped: 0..1;
    read_pending: boolean;
    read_slot: Slot;
    read_mask: Attempts;
    verifies: array [0..VERIFIES_IN_FLIGHT-1] of VerifyFlight;
    verify_count: 0..VERIFIES_IN_FLIGHT;
    reads: array [0..READS_IN_FLIGHT-1] of ReadFlight;
    read_count: 0..READS_IN_FLIGHT;
    decision_ready: boolean;
    decision_slot: Slot;
    decision_retire: boolean;
    decision_fail: boolean;
    since_verify: array [Slot] of Passed;

    -- clk_dfi registers read by clk_fe, changed only on edges that start a clk_fe cycle
    pulse_decision: boolean;
    pulse_slot: Slot;
    pulse_retire: boolean;
    pulse_fail: boolean;
    pulse_take: array [Slot] of boolean;
    pulse_issued: boolean;
    pulse_rid: ReadId;
    take_pending: array [Slot] of boolean;
    issued_pending: boolean;
    issued_rid: ReadId;

    -- device
    memory: array [Line] of Content;
  end;

var
  st: State;

function held(s: State; t: Slot): boolean;
begin
  for i := 0 to QUEUE-1 do
    if i < s.write_count then
      if s.writes[i].slot = t then
        return true;
      end;
    end;
  end;
  for i := 0 to VERIFIES_IN_FLIGHT-1 do
    if i < s.verify_count then
      if s.verifies[i].slot = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function ready_prefix(s: State): Count;
var n: Count;
begin
  n := 0;
  for i := 0 to QUEUE-1 do
    if i < s.write_count & n = i then
      if s.writes[i].ready then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- the batch's written lines no longer count toward closing or blocking
function pass_limit_hit(s: State): boolean;
begin
  for i := 0 to QUEUE-1 do
    if i < s.write_count & i >= s.write_index then
      if s.writes[i].passed >= FIRST_PASS_LIMIT then
        return true;
      end;
      if s.writes[i].rewrite & s.writes[i].passed >= READ_PASS_LIMIT then
        return true;
      end;
    end;
  end;
  return false;
end;

function reads_blocked(s: State): boolean;
begin
  for i := 0 to QUEUE-1 do
    if i < s.write_count & i >= s.write_index then
      if s.writes[i].rewrite & s.writes[i].passed >= READ_PASS_LIMIT then
        return true;
      end;
    end;
  end;
  if COUNT_FROM_VERIFY then
    for i := 0 to VERIFIES_IN_FLIGHT-1 do
      if i < s.verify_count then
        if s.verifies[i].passed >= READ_PASS_LIMIT then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function head_on_live(s: State): boolean;
begin
  if !s.copy_head then
    return false;
  end;
  for t: Slot do
    if s.copy_live[t] then
      if s.copy_line[t] = s.copy_head_line then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a head read marked by the staged write to its line waits, but counts as no blocked head for rule 2
function head_waits(s: State): boolean;
begin
  return s.copy_head & (s.copy_head_marked | head_on_live(s));
end;

function read_allowed(s: State): boolean;
begin
  return s.since_read >= READ_SPACING & s.since_write >= WRITE_TO_READ;
end;

function write_allowed(s: State): boolean;
begin
  return s.since_write >= WRITE_SPACING & s.since_read >= READ_TO_WRITE;
end;

-- verify reads in flight and retirements on their way each hold a place in the response queue
function response_room(s: State): boolean;
var n: 0..RESPONSES+VERIFIES_IN_FLIGHT+SLOTS+2;
begin
  n := s.response_count + s.verify_count;
  for t: Slot do
    if s.front[t].state = RETIRING then
      n := n + 1;
    end;
  end;
  if s.decision_ready & s.decision_retire then
    n := n + 1;
  end;
  if s.pulse_decision & s.pulse_retire then
    n := n + 1;
  end;
  return n < RESPONSES;
end;

-- closing rules are registered a cycle ahead, and wait a cycle after a verify read leaves the queue
function live_count(s: State): Count;
var n: Count;
begin
  n := 0;
  for t: Slot do
    if s.copy_live[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

function head_can_issue(s: State): boolean;
begin
  return s.copy_head & !head_waits(s) & s.copy_return_room;
end;

function close_by_request(s: State): boolean;
begin
  return s.copy_held_on_live | head_on_live(s) | s.limit_reached;
end;

function batch_must_close(s: State): boolean;
begin
  if s.batch_count != 0 | s.head_moved | s.ready_lines = 0 then
    return false;
  end;
  if close_by_request(s) then
    return true;
  end;
  if CLOSE_ON_IDLE & s.since_issue >= IDLE_LIMIT then
    return true;
  end;
  if READ_TURN & s.turn then
    return false;
  end;
  return s.ready_lines = QUEUE | live_count(s) >= HIGH_WATER;
end;

-- the head read is held back only by verify reads in flight at the pass limit
function head_waits_on_verify(s: State): boolean;
var on_verify: boolean;
begin
  if !head_can_issue(s) then
    return false;
  end;
  for i := 0 to QUEUE-1 do
    if i < s.write_count & i >= s.write_index then
      if s.writes[i].rewrite & s.writes[i].passed >= READ_PASS_LIMIT then
        return false;
      end;
    end;
  end;
  on_verify := false;
  for i := 0 to VERIFIES_IN_FLIGHT-1 do
    if i < s.verify_count then
      if s.verifies[i].passed >= READ_PASS_LIMIT then
        on_verify := true;
      end;
    end;
  end;
  return on_verify;
end;

function staging_held(s: State): boolean;
begin
  for t: Slot do
    if s.front[t].state != FREE then
      if s.front[t].line = s.staging_line then
        return true;
      end;
    end;
  end;
  if HOLD_AFTER_READ then
    for i := 0 to QUEUE-1 do
      if i < s.queue_count then
        if s.queue[i].line = s.staging_line & s.queue[i].mark != s.staging_wid then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function all_done(s: State): boolean;
begin
  if s.writes_sent != WRITES | s.reads_done != READS then
    return false;
  end;
  for w: WriteId do
    if w != 0 & s.write_state[w] != RESPONDED then
      return false;
    end;
  end;
  return true;
end;

function host_may_take_data(s: State): boolean;
begin
  for w: WriteId do
    if w != 0 & w <= s.returns[0].writes_before & s.write_state[w] != RESPONDED then
      return false;
    end;
  end;
  return true;
end;

function verify_due(s: State): boolean;
begin
  return s.verify_count > 0 & s.verifies[0].timer = 0 & s.dfi_phase = 0;
end;

startstate
begin
  undefine st;
  st.dfi_phase := 0;
  st.writes_sent := 0;
  st.reads_sent := 0;
  st.reads_done := 0;
  for w: WriteId do
    st.write_state[w] := UNSENT;
    st.write_fail[w] := false;
  end;
  for l: Line do
    st.last_write[l] := 0;
    st.memory[l].wid := 0;
    st.memory[l].bad := false;
  end;
  st.errors_left := ERRORS;
  st.staging_full := false;
  st.queue_count := 0;
  st.return_count := 0;
  st.response_count := 0;
  for t: Slot do
    st.front[t].state := FREE;
    st.macro[t].wid := 0;
    st.macro[t].mask := 0;
    st.macro[t].fresh := false;
    st.copy_flag[t] := false;
    st.copy_live[t] := false;
    st.pulse_take[t] := false;
    st.take_pending[t] := false;
    st.since_verify[t] := 0;
  end;
  st.copy_head := false;
  st.copy_head_marked := false;
  st.copy_return_room := true;
  st.copy_held_on_live := false;
  st.write_count := 0;
  st.batch_count := 0;
  st.write_index := 0;
  st.ready_lines := 0;
  st.limit_reached := false;
  st.blocked := false;
  st.head_moved := false;
  st.since_write := WRITE_TO_READ;
  st.since_read := READ_TO_WRITE;
  st.since_issue := 0;
  st.turn := false;
  st.turn_reads := 0;
  st.read_skipped := 0;
  st.read_pending := false;
  st.verify_count := 0;
  st.read_count := 0;
  st.decision_ready := false;
  st.pulse_decision := false;
  st.pulse_issued := false;
  st.issued_pending := false;
end;

-- one firing is one clk_dfi edge, and clk_fe registers change on every second one; the scheduler sees
-- front-end tables one cycle late, and its pulses to the front end are held for a whole clk_fe cycle
ruleset send_write: boolean; write_line: Line; send_read: boolean; read_line: Line; bad: boolean do
rule "clk_dfi edge"
  (st.dfi_phase = 1 | (!send_write & !send_read))
  & (!send_write | (st.writes_sent < WRITES & !st.staging_full
                    & exists t: Slot do st.front[t].state = FREE endexists))
  & (!send_read | (st.reads_sent < READS & st.queue_count < QUEUE))
  & (!bad | (st.errors_left > 0 & st.write_index != st.batch_count & write_allowed(st)))
==>
var n: State;
var fe_edge: boolean;
var l: Line;
var w: WriteId;
var i: Index;
var filled: boolean;
var issued: boolean;
var verified: boolean;
var decided: boolean;
var took: boolean;
var cur: Slot;
var other: Slot;
var taken_rid: ReadId;
begin
  n := st;
  fe_edge := st.dfi_phase = 1;
  for t: Slot do
    n.macro[t].fresh := false;
  end;
  n.dfi_phase := 1 - st.dfi_phase;

  -- clk_fe side
  if fe_edge then

    -- host: write response and read data taken as soon as it may
    if st.response_count > 0 then
      w := st.responses[0].wid;
      assert st.write_state[w] = RETIRED "response for a write that did not retire";
      n.write_state[w] := RESPONDED;
      i := 0;
      while i + 1 < st.response_count do
        n.responses[i] := st.responses[i+1];
        i := i + 1;
      end;
      undefine n.responses[st.response_count-1];
      n.response_count := st.response_count - 1;
    end;
    if st.return_count > 0 then
      if st.returns[0].filled & host_may_take_data(st) then
        assert st.returns[0].rid = st.reads_done + 1 "read data out of order";
        w := st.returns[0].expect;
        assert st.returns[0].data.wid = w "read returned another write's data";
        if w != 0 then
          assert st.write_state[w] = RETIRED | st.write_state[w] = RESPONDED "read sampled a line before its write retired";
          assert st.returns[0].data.bad = st.write_fail[w] "read sampled a line between a failed verify and its rewrite";
        end;
        n.reads_done := st.reads_done + 1;
        i := 0;
        while i + 1 < st.return_count do
          n.returns[i] := st.returns[i+1];
          i := i + 1;
        end;
        undefine n.returns[st.return_count-1];
        n.return_count := st.return_count - 1;
      end;
    end;

    -- staged write takes a free slot
    if st.staging_full & !staging_held(st) then
      filled := false;
      for t: Slot do
        if !filled & st.front[t].state = FREE then
          n.front[t].state := FILLED;
          n.front[t].line := st.staging_line;
          n.front[t].wid := st.staging_wid;
          n.front[t].count := ENCODE_CYCLES;
          n.front[t].fail := false;
          filled := true;
        end;
      end;
      if filled then
        n.staging_full := false;
        undefine n.staging_wid;
        undefine n.staging_line;
      end;
    end;

    -- host sends a write; the write counts as accepted before a read sent in the same cycle
    if send_write then
      l := write_line;
      n.writes_sent := st.writes_sent + 1;
      n.staging_full := true;
      n.staging_wid := n.writes_sent;
      n.staging_line := l;
      n.write_state[n.writes_sent] := ACCEPTED;
      n.write_line[n.writes_sent] := l;
      n.last_write[l] := n.writes_sent;
    end;

    -- encoder, parity and mask writes; a first write is offered until taken, a rewrite flagged for a cycle
    for t: Slot do
      switch st.front[t].state
      case FILLED:
        if st.front[t].count > 1 then
          n.front[t].count := st.front[t].count - 1;
        else
          n.front[t].state := CODED;
          n.macro[t].wid := st.front[t].wid;
          n.macro[t].mask := 0;
          n.macro[t].fresh := true;
        end;
      case CODED, MASKED:
        n.front[t].state := FLAGGED;
      case FLAGGED:
        if st.macro[t].mask != 0 then
          n.front[t].state := TAKEN;
        end;
      else
      end;
    end;

    -- scheduler pulses, each seen on exactly one clk_fe edge
    for t: Slot do
      if st.pulse_take[t] then
        assert st.front[t].state = FLAGGED "scheduler took a slot that was not offered";
        n.front[t].state := TAKEN;
      end;
    end;
    if st.pulse_decision then
      assert st.front[st.pulse_slot].state = TAKEN "decision for a slot the scheduler does not hold";
      if st.pulse_retire then
        n.front[st.pulse_slot].state := RETIRING;
        n.front[st.pulse_slot].fail := st.pulse_fail;
      else
        n.front[st.pulse_slot].state := MASKED;
        n.macro[st.pulse_slot].mask := st.macro[st.pulse_slot].mask + 1;
        n.macro[st.pulse_slot].fresh := true;
      end;
    end;

    -- retirement into the response queue, releasing holds
    filled := false;
    for t: Slot do
      if !filled & st.front[t].state = RETIRING then
        assert n.response_count < RESPONSES "retirement found the response queue full";
        w := st.front[t].wid;
        assert st.write_state[w] = ACCEPTED "retirement of a write that is not outstanding";
        n.write_state[w] := RETIRED;
        n.write_fail[w] := st.front[t].fail;
        n.responses[n.response_count].wid := w;
        n.responses[n.response_count].fail := st.front[t].fail;
        n.response_count := n.response_count + 1;
        for j := 0 to QUEUE-1 do
          if j < st.queue_count then
            if st.queue[j].mark = w then
              n.queue[j].mark := 0;
            end;
          end;
        end;
        undefine n.front[t];
        n.front[t].state := FREE;
        filled := true;
      end;
    end;

    -- read queue: the issued head leaves and takes its reserved return entry
    taken_rid := 0;
    if st.pulse_issued then
      assert st.queue_count > 0 & st.queue[0].rid = st.pulse_rid "issued read is not the queue head";
      taken_rid := st.queue[0].rid;
      assert n.return_count < RETURN_ENTRIES "read issued with no return entry";
      n.returns[n.return_count].rid := st.queue[0].rid;
      n.returns[n.return_count].expect := st.queue[0].expect;
      n.returns[n.return_count].writes_before := st.queue[0].writes_before;
      n.returns[n.return_count].filled := false;
      n.return_count := n.return_count + 1;
      i := 0;
      while i + 1 < st.queue_count do
        n.queue[i] := n.queue[i+1];
        i := i + 1;
      end;
      undefine n.queue[st.queue_count-1];
      n.queue_count := st.queue_count - 1;
    end;

    -- host sends a read
    if send_read then
      l := read_line;
      n.reads_sent := st.reads_sent + 1;
      n.queue[n.queue_count].rid := n.reads_sent;
      n.queue[n.queue_count].line := l;
      n.queue[n.queue_count].expect := n.last_write[l];
      n.queue[n.queue_count].writes_before := n.writes_sent;
      n.queue[n.queue_count].mark := 0;
      if n.staging_full then
        if n.staging_line = l then
          n.queue[n.queue_count].mark := n.staging_wid;
        end;
      end;
      n.queue_count := n.queue_count + 1;
    end;

    -- decoded lines fill the return buffer in order
    if st.read_count > 0 then
      if st.reads[0].timer = 0 then
        filled := false;
        for j := 0 to RETURN_ENTRIES-1 do
          if !filled & j < n.return_count then
            if !n.returns[j].filled then
              assert n.returns[j].rid = st.reads[0].rid "read data for another return entry";
              n.returns[j].filled := true;
              n.returns[j].data := st.reads[0].data;
              filled := true;
            end;
          end;
        end;
        assert filled "read data with no reserved return entry";
        i := 0;
        while i + 1 < st.read_count do
          n.reads[i] := st.reads[i+1];
          i := i + 1;
        end;
        undefine n.reads[st.read_count-1];
        n.read_count := st.read_count - 1;
      end;
    end;
  end;

  -- clk_dfi side: copies of clk_fe tables, taken at the end of dfi_phase 0
  if st.dfi_phase = 0 then
    for t: Slot do
      n.copy_flag[t] := st.front[t].state = FLAGGED;
      n.copy_live[t] := st.front[t].state != FREE;
      if st.front[t].state != FREE then
        n.copy_line[t] := st.front[t].line;
      else
        undefine n.copy_line[t];
      end;
    end;
    n.copy_head := st.queue_count > 0;
    if st.queue_count > 0 then
      n.copy_head_rid := st.queue[0].rid;
      n.copy_head_line := st.queue[0].line;
      n.copy_head_marked := st.queue[0].mark != 0;
    else
      undefine n.copy_head_rid;
      undefine n.copy_head_line;
      n.copy_head_marked := false;
    end;
    n.copy_return_room := st.return_count < RETURN_ENTRIES;
    n.copy_held_on_live := false;
    if st.staging_full then
      for t: Slot do
        if st.front[t].state != FREE then
          if st.front[t].line = st.staging_line then
            n.copy_held_on_live := true;
          end;
        end;
      end;
    end;
  end;

  -- timers
  if st.since_write < WRITE_TO_READ then
    n.since_write := st.since_write + 1;
  end;
  if st.since_read < READ_TO_WRITE then
    n.since_read := st.since_read + 1;
  end;
  for j := 0 to READS_IN_FLIGHT-1 do
    if j < n.read_count then
      if n.reads[j].timer > 0 then
        n.reads[j].timer := n.reads[j].timer - 1;
      end;
    end;
  end;
  for j := 0 to VERIFIES_IN_FLIGHT-1 do
    if j < st.verify_count then
      if st.verifies[j].timer > 0 then
        n.verifies[j].timer := st.verifies[j].timer - 1;
      end;
    end;
  end;

  -- the macros are read one edge after the command, earlier than the RTL's gearbox reads them, to keep a
  -- margin. They have no write-to-read timing arc, so a word must be a clk_fe cycle old when it is read.
  if st.read_pending then
    assert !st.macro[st.read_slot].fresh "slot read within a clk_fe cycle of its macro write";
    assert st.macro[st.read_slot].wid = st.front[st.read_slot].wid "slot read returned a stale codeword";
    assert st.macro[st.read_slot].mask = st.read_mask "slot read returned a stale rewrite mask";
    n.read_pending := false;
    undefine n.read_slot;
    undefine n.read_mask;
  end;

  -- verify decision, in dfi_phase 0; a rewrite goes to the tail of the write queue
  decided := verify_due(st);
  if decided then
    cur := st.verifies[0].slot;
    assert st.verifies[0].data.wid = st.front[cur].wid "line overwritten between write and verify";
    n.decision_ready := true;
    n.decision_slot := cur;
    if !st.verifies[0].data.bad then
      n.decision_retire := true;
      n.decision_fail := false;
    elsif st.verifies[0].retries < RETRY_LIMIT then
      n.decision_retire := false;
      n.decision_fail := false;
      assert st.write_count < QUEUE "rewrite finds the write queue full";
      n.writes[st.write_count].slot := cur;
      n.writes[st.write_count].rewrite := true;
      n.writes[st.write_count].ready := !READY_FROM_FLAG;
      n.writes[st.write_count].retries := st.verifies[0].retries + 1;
      if COUNT_FROM_VERIFY then
        n.writes[st.write_count].passed := st.verifies[0].passed;
      else
        n.writes[st.write_count].passed := 0;
      end;
      n.write_count := st.write_count + 1;
    else
      n.decision_retire := true;
      n.decision_fail := true;
    end;
    if n.decision_retire then
      n.since_verify[cur] := 0;
    end;
    i := 0;
    while i + 1 < st.verify_count do
      n.verifies[i] := st.verifies[i+1];
      i := i + 1;
    end;
    undefine n.verifies[st.verify_count-1];
    n.verify_count := st.verify_count - 1;
  end;

  -- offers and rewrite events are sampled in dfi_phase 0 and acted on in dfi_phase 1; the scheduler ignores
  -- the lagging flag of a first write it has already taken
  if st.dfi_phase = 1 then
    took := false;
    for offered: Slot do
      if st.copy_flag[offered] then
        if held(st, offered) then
          for j := 0 to QUEUE-1 do
            if j < n.write_count then
              if n.writes[j].slot = offered & n.writes[j].rewrite then
                n.writes[j].ready := true;
              end;
            end;
          end;
        elsif !took & st.write_count + st.verify_count < QUEUE then
          n.writes[n.write_count].slot := offered;
          n.writes[n.write_count].rewrite := false;
          n.writes[n.write_count].ready := true;
          n.writes[n.write_count].passed := 0;
          n.writes[n.write_count].retries := 0;
          n.write_count := n.write_count + 1;
          n.take_pending[offered] := true;
          took := true;
        end;
      end;
    end;
  end;

  -- commands, at most one per cycle; a batch may close beside a read
  issued := false;
  verified := false;
  if batch_must_close(st) then
    n.batch_count := st.ready_lines;
    if !close_by_request(st) & head_can_issue(st) then
      assert st.read_skipped = 0 "a waiting read was passed over by two batches";
      n.read_skipped := 1;
    end;
    if READ_TURN then
      n.turn := true;
      n.turn_reads := 0;
    end;
  elsif st.turn & st.batch_count = 0 & !(st.copy_head & !head_waits(st)) then
    n.turn := false;
    n.turn_reads := 0;
  end;
  if st.write_index != st.batch_count then
    if write_allowed(st) then
      cur := st.writes[st.write_index].slot;
      l := st.front[cur].line;
      n.memory[l].wid := st.front[cur].wid;
      n.memory[l].bad := bad;
      if bad then
        n.errors_left := st.errors_left - 1;
      end;
      n.read_pending := true;
      n.read_slot := cur;
      n.read_mask := st.writes[st.write_index].retries;
      n.since_verify[cur] := 0;
      n.write_index := st.write_index + 1;
      n.since_write := 0;
    end;
  elsif st.batch_count != 0 & read_allowed(st) & response_room(st) & st.verify_count < VERIFIES_IN_FLIGHT then
    cur := st.writes[0].slot;
    n.verifies[n.verify_count].timer := VERIFY_DECISION;
    n.verifies[n.verify_count].slot := cur;
    n.verifies[n.verify_count].data := st.memory[st.front[cur].line];
    n.verifies[n.verify_count].passed := 0;
    n.verifies[n.verify_count].retries := st.writes[0].retries;
    n.verify_count := n.verify_count + 1;
    n.since_verify[cur] := 0;
    i := 0;
    while i + 1 < n.write_count do
      n.writes[i] := n.writes[i+1];
      i := i + 1;
    end;
    undefine n.writes[n.write_count-1];
    n.write_count := n.write_count - 1;
    n.batch_count := st.batch_count - 1;
    n.write_index := st.write_index - 1;
    n.read_pending := true;
    n.read_slot := cur;
    n.read_mask := st.writes[0].retries;
    n.since_read := 0;
    verified := true;
  elsif read_allowed(st) & st.copy_head & !head_waits(st) & st.copy_return_room & !st.blocked then
    assert n.read_count < READS_IN_FLIGHT "reads in flight overflow";
    n.reads[n.read_count].timer := READ_TO_RETURN;
    n.reads[n.read_count].rid := st.copy_head_rid;
    n.reads[n.read_count].data := st.memory[st.copy_head_line];
    n.read_count := n.read_count + 1;
    n.since_read := 0;
    n.issued_pending := true;
    n.issued_rid := st.copy_head_rid;
    issued := true;
    n.read_skipped := 0;
    if st.turn then
      if st.turn_reads + 1 = TURN_READS then
        n.turn := false;
        n.turn_reads := 0;
      else
        n.turn_reads := st.turn_reads + 1;
      end;
    end;

    -- every queued line and verify read counts the read, a rewrite decided on this edge too
    for j := 0 to QUEUE-1 do
      if j < n.write_count then
        if n.writes[j].passed < FIRST_PASS_LIMIT | n.writes[j].passed < READ_PASS_LIMIT then
          n.writes[j].passed := n.writes[j].passed + 1;
        end;
        if n.writes[j].rewrite & j >= n.write_index then
          other := n.writes[j].slot;
          assert n.since_verify[other] < READ_PASS_LIMIT "more reads passed a line after its verify read than the limit";
          n.since_verify[other] := n.since_verify[other] + 1;
        end;
      end;
    end;
    for j := 0 to VERIFIES_IN_FLIGHT-1 do
      if j < n.verify_count then
        if n.verifies[j].passed < READ_PASS_LIMIT then
          n.verifies[j].passed := n.verifies[j].passed + 1;
        end;
        other := n.verifies[j].slot;
        assert n.since_verify[other] < READ_PASS_LIMIT "more reads passed a line after its verify read than the limit";
        n.since_verify[other] := n.since_verify[other] + 1;
      end;
    end;
  end;

  -- closing rules for the next edge
  n.ready_lines := ready_prefix(st);
  n.limit_reached := pass_limit_hit(st);
  n.blocked := reads_blocked(st);
  n.head_moved := verified;
  if issued | verified then
    n.since_issue := 0;
  elsif IDLE_HOLD & head_waits_on_verify(st) then
    n.since_issue := st.since_issue;
  elsif st.since_issue < IDLE_LIMIT then
    n.since_issue := st.since_issue + 1;
  end;

  -- pulses to clk_fe change only on edges that start a clk_fe cycle
  if fe_edge then
    n.pulse_decision := st.decision_ready;
    if st.decision_ready then
      n.pulse_slot := st.decision_slot;
      n.pulse_retire := st.decision_retire;
      n.pulse_fail := st.decision_fail;
      if !decided then
        n.decision_ready := false;
        undefine n.decision_slot;
        undefine n.decision_retire;
        undefine n.decision_fail;
      end;
    else
      undefine n.pulse_slot;
      undefine n.pulse_retire;
      undefine n.pulse_fail;
    end;
    for t: Slot do
      n.pulse_take[t] := n.take_pending[t];
      n.take_pending[t] := false;
    end;
    n.pulse_issued := n.issued_pending;
    if n.issued_pending then
      n.pulse_rid := n.issued_rid;
    else
      undefine n.pulse_rid;
    end;
    n.issued_pending := false;
    undefine n.issued_rid;
  end;

  st := n;
end;
end;

invariant "a line has at most one live slot"
  forall s: Slot do forall t: Slot do
    (s != t & st.front[s].state != FREE & st.front[t].state != FREE) -> st.front[s].line != st.front[t].line
  endforall endforall;

invariant "a slot the scheduler holds is held by no one else"
  forall t: Slot do
    held(st, t) -> (st.front[t].state = FLAGGED | st.front[t].state = TAKEN | st.front[t].state = MASKED)
  endforall;

invariant "the batch is at the head of the write queue"
  st.write_index <= st.batch_count & st.batch_count <= st.write_count;

liveness "every request completes"
  all_done(st);
