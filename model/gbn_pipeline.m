-- gbn_slice pipeline model, one rule per clock edge
--
-- The model is cut down to finish within five minutes. It leaves out control commands,
-- closed connections, the acknowledge-request flag, the input queue and its credits,
-- and the record queue with its room rule, so every record is taken at once. Deadlines
-- are not modelled, and a scan read of an armed word lapses or not by free choice.
-- Connection 1 sends only the PSN it expects, so it never opens a gap or takes a
-- tracker entry. The tracker, the event queue and the timer write buffer have one
-- entry each, the scan slot comes every 4 cycles, the scan yields at most 1 slot in a
-- row, and an event has priority over headers after waiting 1 cycle.

const
  CONNS: 2;
  PSN_MOD: 3;
  HALF: 2;
  TAG_MOD: 4;
  MSN_MOD: 2;
  COUNT_SETTING: 2;
  TRACKER_ENTRIES: 1;
  EVENT_DEPTH: 1;
  BUFFER_DEPTH: 1;
  SCAN_PERIOD: 4;
  WRITE_DISTANCE: 4;
  YIELD_LIMIT: 1;
  AGE_LIMIT: 1;
  WAIT_BOUND: 4;
  OFFERED_PSNS: 2;
  OFFERS: OFFERED_PSNS + 1;

type
  conn_t: 0..CONNS-1;
  psn_t: 0..PSN_MOD-1;
  tag_t: 0..TAG_MOD-1;
  msn_t: 0..MSN_MOD-1;
  pending_t: 0..COUNT_SETTING-1;
  entry_t: 0..TRACKER_ENTRIES-1;
  phase_t: 0..SCAN_PERIOD-1;
  yield_t: 0..YIELD_LIMIT;
  wait_t: 0..WAIT_BOUND;
  event_slot_t: 0..EVENT_DEPTH-1;
  event_count_t: 0..EVENT_DEPTH;
  buffer_slot_t: 0..BUFFER_DEPTH-1;
  buffer_count_t: 0..BUFFER_DEPTH;
  source_t: enum {FROM_RAM, FROM_LOOP, FROM_WRITE1, FROM_WRITE2};

  state_t: record
    expected: psn_t;
    nak: boolean;
    dup: boolean;
    armed: boolean;
    tag: tag_t;
    pending: pending_t;
  end;

  timer_word_t: record
    armed: boolean;
    nak: boolean;
    tag: tag_t;
  end;

  op_t: record
    valid: boolean;
    conn: conn_t;
    event: boolean;
    psn: psn_t;
    nak: boolean;
    tag: tag_t;
  end;

  -- macro stage and read register
  read_t: record
    op: op_t;
    state: state_t;
    msn: msn_t;
    source: source_t;
    hit: boolean;
    taken: array [entry_t] of boolean;
  end;

  -- loop register and the two results behind it
  result_t: record
    valid: boolean;
    conn: conn_t;
    state: state_t;
    msn: msn_t;
    write: boolean;
    arm: boolean;
    took: boolean;
    entry: entry_t;
  end;

  buffered_t: record
    row: conn_t;
    nak: boolean;
    tag: tag_t;
  end;

  event_t: record
    conn: conn_t;
    nak: boolean;
    tag: tag_t;
    wait: wait_t;
  end;

  tracker_entry_t: record
    valid: boolean;
    conn: conn_t;
  end;

var
  -- tables
  state_ram: array [conn_t] of state_t;
  ack_ram: array [conn_t] of msn_t;
  timer_ram: array [conn_t] of timer_word_t;
  armed_flop: array [conn_t] of boolean;

  -- pipeline
  issue_stage: op_t;
  macro_stage: read_t;
  read_stage: read_t;
  loop_stage: result_t;
  write1: result_t;
  write2: result_t;

  -- timer write buffer and scan
  buffer: array [buffer_slot_t] of buffered_t;
  buffer_count: buffer_count_t;
  phase: phase_t;
  yields: yield_t;
  scan_row: conn_t;

  -- event queue and NAK tracker
  events: array [event_slot_t] of event_t;
  event_count: event_count_t;
  tracker: array [entry_t] of tracker_entry_t;

  -- architectural state, updated in issue order at the loop
  shadow: array [conn_t] of state_t;
  shadow_msn: array [conn_t] of msn_t;
  last_arm: array [conn_t] of timer_word_t;

-- Helpers

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_read(var stage: read_t);
begin
  undefine stage;
  stage.op.valid := false;
end;

procedure clear_result(var result: result_t);
begin
  undefine result;
  result.valid := false;
end;

function lapsed_candidate(): boolean;
begin
  return phase = 0
       & !(buffer_count = BUFFER_DEPTH & yields < YIELD_LIMIT)
       & timer_ram[scan_row].armed
       & armed_flop[scan_row]
       & !(exists i: event_slot_t do i < event_count & events[i].conn = scan_row endexists);
end;

function in_flight(c: conn_t): boolean;
begin
  return (issue_stage.valid & issue_stage.conn = c)
       | (macro_stage.op.valid & macro_stage.op.conn = c)
       | (read_stage.op.valid & read_stage.op.conn = c)
       | (loop_stage.valid & loop_stage.conn = c);
end;

function word_matches(c: conn_t): boolean;
var w: timer_word_t;
begin
  w := timer_ram[c];
  for i: buffer_slot_t do
    if i < buffer_count & buffer[i].row = c then
      w.armed := true;
      w.nak := buffer[i].nak;
      w.tag := buffer[i].tag;
    end;
  end;
  return w.armed & w.nak = shadow[c].nak & w.tag = shadow[c].tag;
end;

procedure buffer_remove(i: buffer_slot_t);
begin
  for j: buffer_slot_t do
    if j >= i & j + 1 < buffer_count then
      buffer[j] := buffer[j + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

procedure buffer_drain();
begin
  timer_ram[buffer[0].row].armed := true;
  timer_ram[buffer[0].row].nak := buffer[0].nak;
  timer_ram[buffer[0].row].tag := buffer[0].tag;
  buffer_remove(0);
end;

-- Rotation of a connection's values
-- Decisions depend only on PSN differences, tag equality and MSN increments, so every
-- value of a connection is rotated to make its architectural PSN, tag and MSN zero.
-- States that differ only by such a rotation are then stored once.

procedure rotate_state(var st: state_t; dp: psn_t; dt: tag_t);
begin
  st.expected := (st.expected + PSN_MOD - dp) % PSN_MOD;
  st.tag := (st.tag + TAG_MOD - dt) % TAG_MOD;
end;

procedure rotate_op(var op: op_t; dp: psn_t; dt: tag_t);
begin
  if op.event then
    op.tag := (op.tag + TAG_MOD - dt) % TAG_MOD;
  else
    op.psn := (op.psn + PSN_MOD - dp) % PSN_MOD;
  end;
end;

procedure rotate_read(var stage: read_t; dp: psn_t; dt: tag_t; dm: msn_t);
begin
  rotate_op(stage.op, dp, dt);
  if stage.source = FROM_RAM then
    rotate_state(stage.state, dp, dt);
    stage.msn := (stage.msn + MSN_MOD - dm) % MSN_MOD;
  end;
end;

procedure rotate_result(var result: result_t; dp: psn_t; dt: tag_t; dm: msn_t);
begin
  rotate_state(result.state, dp, dt);
  result.msn := (result.msn + MSN_MOD - dm) % MSN_MOD;
end;

procedure normalise();
var dp: psn_t;
    dt: tag_t;
    dm: msn_t;
begin
  for c: conn_t do
    dp := shadow[c].expected;
    dt := shadow[c].tag;
    dm := shadow_msn[c];

    rotate_state(state_ram[c], dp, dt);
    ack_ram[c] := (ack_ram[c] + MSN_MOD - dm) % MSN_MOD;
    if timer_ram[c].armed then
      timer_ram[c].tag := (timer_ram[c].tag + TAG_MOD - dt) % TAG_MOD;
    end;
    if last_arm[c].armed then
      last_arm[c].tag := (last_arm[c].tag + TAG_MOD - dt) % TAG_MOD;
    end;

    if issue_stage.valid & issue_stage.conn = c then
      rotate_op(issue_stage, dp, dt);
    end;
    if macro_stage.op.valid & macro_stage.op.conn = c then
      rotate_read(macro_stage, dp, dt, dm);
    end;
    if read_stage.op.valid & read_stage.op.conn = c then
      rotate_read(read_stage, dp, dt, dm);
    end;
    if loop_stage.valid & loop_stage.conn = c then
      rotate_result(loop_stage, dp, dt, dm);
    end;
    if write1.valid & write1.conn = c then
      rotate_result(write1, dp, dt, dm);
    end;
    if write2.valid & write2.conn = c then
      rotate_result(write2, dp, dt, dm);
    end;

    for i: buffer_slot_t do
      if i < buffer_count & buffer[i].row = c then
        buffer[i].tag := (buffer[i].tag + TAG_MOD - dt) % TAG_MOD;
      end;
    end;
    for i: event_slot_t do
      if i < event_count & events[i].conn = c then
        events[i].tag := (events[i].tag + TAG_MOD - dt) % TAG_MOD;
      end;
    end;

    rotate_state(shadow[c], dp, dt);
    shadow_msn[c] := 0;
  end;
end;

-- Initial state

startstate "all connections open and idle"
begin
  for c: conn_t do
    state_ram[c].expected := 0;
    state_ram[c].nak := false;
    state_ram[c].dup := false;
    state_ram[c].armed := false;
    state_ram[c].tag := 0;
    state_ram[c].pending := 0;
    ack_ram[c] := 0;
    undefine timer_ram[c];
    timer_ram[c].armed := false;
    armed_flop[c] := false;
    shadow[c] := state_ram[c];
    shadow_msn[c] := 0;
    undefine last_arm[c];
    last_arm[c].armed := false;
  end;

  clear_op(issue_stage);
  clear_read(macro_stage);
  clear_read(read_stage);
  clear_result(loop_stage);
  clear_result(write1);
  clear_result(write2);

  undefine buffer;
  buffer_count := 0;
  phase := 0;
  yields := 0;
  scan_row := 0;

  undefine events;
  event_count := 0;

  for e: entry_t do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
end;

-- Clock edge
-- Offer 0 is no header. Offers 1 and 2 are headers for connection 0 with the expected
-- PSN or the one after it, and offer 3 is a header for connection 1 with the expected
-- PSN, all taken relative to the architectural state at the start of the edge.
-- Duplicates come from headers sent back to back. A nonzero sent is the top's NAK-sent
-- report for tracker entry sent - 1.

ruleset offer: 0..OFFERS; lapse: boolean; sent: 0..TRACKER_ENTRIES do
rule "clock"
  (!lapse | lapsed_candidate())
  & (sent = 0 | tracker[sent - 1].valid)
==>
var
  old_loop: result_t;
  old_write1: result_t;
  old_tracker: array [entry_t] of tracker_entry_t;
  old_state_ram: array [conn_t] of state_t;
  old_ack_ram: array [conn_t] of msn_t;
  old_timer_ram: array [conn_t] of timer_word_t;
  old_flop: array [conn_t] of boolean;
  next_macro: read_t;
  next_read: read_t;
  result: result_t;
  s: state_t;
  m: msn_t;
  c: conn_t;
  diff: psn_t;
  live: boolean;
  hit: boolean;
  taken: array [entry_t] of boolean;
  free: boolean;
  chosen: entry_t;
  build_nak: boolean;
  row: conn_t;
  placed: boolean;
  slot_taken: boolean;
  raise: boolean;
  stall: boolean;
  issued: op_t;
  dequeued: boolean;
begin
  old_loop := loop_stage;
  old_write1 := write1;
  old_tracker := tracker;
  old_state_ram := state_ram;
  old_ack_ram := ack_ram;
  old_timer_ram := timer_ram;
  old_flop := armed_flop;

  -- Macro read for the issued op
  -- A read latched at this edge sees only writes of earlier edges. The forwarding select
  -- that the read register stage registers is formed here already, from the same ops one
  -- stage earlier, so that read data that will not be used can be dropped.
  clear_read(next_macro);
  if issue_stage.valid then
    c := issue_stage.conn;
    next_macro.op := issue_stage;
    if macro_stage.op.valid & macro_stage.op.conn = c then
      next_macro.source := FROM_LOOP;
    elsif read_stage.op.valid & read_stage.op.conn = c then
      next_macro.source := FROM_WRITE1;
    elsif loop_stage.valid & loop_stage.conn = c then
      next_macro.source := FROM_WRITE2;
    else
      next_macro.source := FROM_RAM;
      next_macro.state := old_state_ram[c];
      next_macro.msn := old_ack_ram[c];
    end;
  end;

  -- Read register tracker lookup
  clear_read(next_read);
  if macro_stage.op.valid then
    next_read := macro_stage;
    c := macro_stage.op.conn;
    next_read.hit := exists e: entry_t do old_tracker[e].valid & old_tracker[e].conn = c endexists;
    for e: entry_t do
      next_read.taken[e] := old_tracker[e].valid;
    end;
  end;

  -- State loop
  clear_result(result);
  if read_stage.op.valid then
    c := read_stage.op.conn;
    switch read_stage.source
      case FROM_LOOP:
        s := loop_stage.state;
        m := loop_stage.msn;
        cover "forwarded from the loop register" true;
      case FROM_WRITE1:
        s := write1.state;
        m := write1.msn;
        cover "forwarded from the first write register" true;
      case FROM_WRITE2:
        s := write2.state;
        m := write2.msn;
        cover "forwarded from the second write register" true;
      else
        s := read_stage.state;
        m := read_stage.msn;
    end;
    assert s = shadow[c] & m = shadow_msn[c] "loop did not see the latest state";

    -- tracker lookup, forwarded for the entry taken by the op just ahead
    hit := read_stage.hit | (loop_stage.valid & loop_stage.took & loop_stage.conn = c);
    for e: entry_t do
      taken[e] := read_stage.taken[e] | (loop_stage.valid & loop_stage.took & loop_stage.entry = e);
    end;
    assert (exists e: entry_t do old_tracker[e].valid & old_tracker[e].conn = c endexists) -> hit
      "tracker lookup missed a NAK in the output path";
    free := exists e: entry_t do !taken[e] endexists;
    chosen := 0;
    for e: entry_t do
      if taken[chosen] & !taken[e] then
        chosen := e;
      end;
    end;

    result.valid := true;
    result.conn := c;
    result.write := true;
    result.arm := false;
    result.took := false;
    undefine result.entry;
    build_nak := false;

    if !read_stage.op.event then
      diff := (read_stage.op.psn + PSN_MOD - s.expected) % PSN_MOD;
      if diff = 0 then
        -- accept
        s.expected := (s.expected + 1) % PSN_MOD;
        m := (m + 1) % MSN_MOD;
        s.dup := false;
        if s.nak then
          s.nak := false;
          s.armed := false;
        end;
        if s.pending + 1 >= COUNT_SETTING then
          s.pending := 0;
          s.armed := false;
        elsif s.pending = 0 then
          s.pending := 1;
          s.tag := (s.tag + 1) % TAG_MOD;
          s.armed := true;
          result.arm := true;
        else
          s.pending := s.pending + 1;
        end;
      elsif diff < HALF then
        -- early
        if !s.nak then
          s.nak := true;
          s.pending := 0;
          s.tag := (s.tag + 1) % TAG_MOD;
          s.armed := true;
          result.arm := true;
          build_nak := free;
          if !free then
            cover "NAK deferred by a full tracker" true;
          end;
        end;
      else
        -- duplicate
        if !s.nak & !s.dup then
          s.dup := true;
          s.pending := 0;
          s.tag := (s.tag + 1) % TAG_MOD;
          s.armed := true;
          result.arm := true;
        end;
      end;
    else
      live := s.armed & s.tag = read_stage.op.tag & s.nak = read_stage.op.nak;
      assert live = (shadow[c].armed & shadow[c].tag = read_stage.op.tag & shadow[c].nak = read_stage.op.nak)
        "event judged against an old state";
      if !live then
        -- A stale event keeps the forwarded state in the loop register, so the ops behind
        -- it still forward the latest state, but no table, timer or flop is written.
        cover "stale event dropped" true;
        result.write := false;
      elsif !s.nak then
        s.pending := 0;
        s.dup := false;
        s.armed := false;
      else
        if hit then
          cover "NAK retry suppressed" true;
        else
          build_nak := free;
        end;
        s.tag := (s.tag + 1) % TAG_MOD;
        s.armed := true;
        result.arm := true;
      end;
    end;

    if build_nak then
      assert !old_tracker[chosen].valid "tracker entry taken twice";
      result.took := true;
      result.entry := chosen;
      tracker[chosen].valid := true;
      tracker[chosen].conn := c;
    end;

    result.state := s;
    result.msn := m;
    if read_stage.op.event then
      if !live then
        assert !result.write & !result.arm & !result.took & s = shadow[c] "stale event wrote a table";
      end;
    end;
    if result.write then
      shadow[c] := s;
      shadow_msn[c] := m;
    end;
  end;

  -- Table writes for the op in the loop register
  slot_taken := false;
  if old_loop.valid & old_loop.write then
    row := old_loop.conn;
    state_ram[row] := old_loop.state;
    ack_ram[row] := old_loop.msn;
    armed_flop[row] := old_loop.state.armed;
  end;

  -- Timer RAM port
  raise := false;
  if phase = 0 then
    if buffer_count = BUFFER_DEPTH & yields < YIELD_LIMIT then
      buffer_drain();
      yields := yields + 1;
      cover "scan slot given to the buffer" true;
    else
      yields := 0;
      cover "scan read a row whose newest arm is still buffered"
        exists i: buffer_slot_t do i < buffer_count & buffer[i].row = scan_row endexists;
      if lapse then
        raise := event_count < EVENT_DEPTH;
      end;
      if raise | !lapse then
        scan_row := (scan_row + 1) % CONNS;
      end;
    end;

    if old_loop.valid & old_loop.arm then
      row := old_loop.conn;
      placed := false;
      for i: buffer_slot_t do
        if i < buffer_count & buffer[i].row = row then
          buffer[i].nak := old_loop.state.nak;
          buffer[i].tag := old_loop.state.tag;
          placed := true;
        end;
      end;
      if !placed then
        assert buffer_count < BUFFER_DEPTH "arm write lost on a full buffer";
        buffer[buffer_count].row := row;
        buffer[buffer_count].nak := old_loop.state.nak;
        buffer[buffer_count].tag := old_loop.state.tag;
        buffer_count := buffer_count + 1;
      end;
    end;
  else
    if old_loop.valid & old_loop.arm then
      row := old_loop.conn;
      timer_ram[row].armed := true;
      timer_ram[row].nak := old_loop.state.nak;
      timer_ram[row].tag := old_loop.state.tag;
      for i: buffer_slot_t do
        if i < buffer_count & buffer[i].row = row then
          cover "buffered arm cancelled by a direct arm" true;
          buffer_remove(i);
        end;
      end;
    elsif buffer_count > 0 then
      buffer_drain();
    end;
  end;
  if old_loop.valid & old_loop.arm then
    last_arm[old_loop.conn].armed := true;
    last_arm[old_loop.conn].nak := old_loop.state.nak;
    last_arm[old_loop.conn].tag := old_loop.state.tag;
  elsif old_loop.valid & old_loop.write & !old_loop.state.armed then
    undefine last_arm[old_loop.conn];
    last_arm[old_loop.conn].armed := false;
  end;

  -- NAK sent report from the top
  if sent > 0 then
    tracker[sent - 1].valid := false;
    undefine tracker[sent - 1].conn;
  end;

  -- Issue arbiter
  -- The op issued now writes WRITE_DISTANCE edges later. If that edge is a scan slot
  -- that the scan must take while the buffer is full, an arm write there would be lost,
  -- so nothing is issued.
  stall := (phase + WRITE_DISTANCE) % SCAN_PERIOD = 0
         & yields = YIELD_LIMIT
         & buffer_count = BUFFER_DEPTH;
  clear_op(issued);
  dequeued := false;
  if stall then
    cover "issue held for the scan slot" true;
  elsif event_count > 0 & events[0].wait >= AGE_LIMIT then
    dequeued := true;
    cover "aged event issued ahead of a header" offer > 0;
  elsif offer > 0 then
    issued.valid := true;
    issued.event := false;
    if offer <= OFFERED_PSNS then
      issued.conn := 0;
      issued.psn := offer - 1;
    else
      issued.conn := 1;
      issued.psn := 0;
    end;
  elsif event_count > 0 then
    dequeued := true;
  end;
  if dequeued then
    issued.valid := true;
    issued.conn := events[0].conn;
    issued.event := true;
    issued.nak := events[0].nak;
    issued.tag := events[0].tag;
    for i: event_slot_t do
      if i + 1 < event_count then
        events[i] := events[i + 1];
      end;
    end;
    event_count := event_count - 1;
    undefine events[event_count];
  end;

  -- Event queue ageing and entry
  for i: event_slot_t do
    if i < event_count & events[i].wait < WAIT_BOUND then
      events[i].wait := events[i].wait + 1;
    end;
  end;
  if raise then
    row := (scan_row + CONNS - 1) % CONNS;
    events[event_count].conn := row;
    events[event_count].nak := old_timer_ram[row].nak;
    events[event_count].tag := old_timer_ram[row].tag;
    events[event_count].wait := 0;
    event_count := event_count + 1;
  end;

  -- Pipeline advance
  -- A result behind the loop register is kept only while an op can still select it,
  -- which keeps the state space small.
  write2 := old_write1;
  write1 := old_loop;
  if write1.valid then
    undefine write1.write;
    undefine write1.arm;
    undefine write1.took;
    undefine write1.entry;
  end;
  if !(next_read.op.valid & next_read.source = FROM_WRITE2) then
    clear_result(write2);
  end;
  if write1.valid
     & !(next_read.op.valid & next_read.source = FROM_WRITE1)
     & !(next_macro.op.valid & next_macro.op.conn = write1.conn) then
    clear_result(write1);
  end;
  loop_stage := result;
  read_stage := next_read;
  macro_stage := next_macro;
  issue_stage := issued;
  phase := (phase + 1) % SCAN_PERIOD;

  normalise();
end;
end;

-- Properties

invariant "scan period covers the issue-to-write distance"
  SCAN_PERIOD >= WRITE_DISTANCE;

invariant "one buffered write per row"
  forall i: buffer_slot_t do forall j: buffer_slot_t do
    (i < j & j < buffer_count) -> buffer[i].row != buffer[j].row
  endforall endforall;

invariant "one queued event per connection"
  forall i: event_slot_t do forall j: event_slot_t do
    (i < j & j < event_count) -> events[i].conn != events[j].conn
  endforall endforall;

invariant "tables hold the latest state once a connection has nothing in flight"
  forall c: conn_t do
    !in_flight(c) -> (state_ram[c] = shadow[c] & ack_ram[c] = shadow_msn[c] & armed_flop[c] = shadow[c].armed)
  endforall;

invariant "armed timer word matches the last arm"
  forall c: conn_t do
    (!in_flight(c) & shadow[c].armed) ->
      (word_matches(c) & last_arm[c].nak = shadow[c].nak & last_arm[c].tag = shadow[c].tag)
  endforall;

invariant "timer RAM ends at the last arm"
  forall c: conn_t do
    (!in_flight(c) & shadow[c].armed & !(exists i: buffer_slot_t do i < buffer_count & buffer[i].row = c endexists))
      -> (timer_ram[c].nak = last_arm[c].nak & timer_ram[c].tag = last_arm[c].tag)
  endforall;

invariant "event wait is bounded"
  forall i: event_slot_t do i < event_count -> events[i].wait < WAIT_BOUND endforall;

liveness "pipeline drains"
  !issue_stage.valid & !macro_stage.op.valid & !read_stage.op.valid & !loop_stage.valid
  & event_count = 0 & buffer_count = 0;
