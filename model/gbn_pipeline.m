-- gbn_slice pipeline model with a header path and an event path, one rule per clock edge

const
  CONNS: 3;
  PSN_MOD: 3;
  HALF: 2;
  TAG_MOD: 4;
  MSN_MOD: 2;
  COUNT_SETTING: 2;
  TRACKER_ENTRIES: 2;
  EVENT_DEPTH: 1;
  BUFFER_DEPTH: 1;
  RAMS: 2;
  SCAN_PERIOD: 4;
  WRITE_DISTANCE: 4;
  YIELD_LIMIT: 1;
  AGE_LIMIT: 1;
  WAIT_BOUND: 2;
  RECORD_DEPTH: 8;
  PAIR_EVENT_LIMIT: 1;
  NAK_WAIT_LIMIT: 2;
  HEADER_PATH: 0;
  EVENT_PATH: 1;
  OFFERS: 7;
  FIRST_ON_TIE: HEADER_PATH;

type
  conn_t: 0..CONNS-1;
  path_t: 0..1;
  ram_t: 0..RAMS-1;
  state_macro_t: 0..3;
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
  record_slot_t: 0..RECORD_DEPTH-1;
  record_count_t: 0..RECORD_DEPTH;
  flight_t: 0..8;
  gap_count_t: 0..2;
  mix_t: enum {SHARED_MACROS, COALESCING, BACK_PRESSURE, GAPS, DUPLICATES, NAK_LOAD, EVENT_LOAD, ARM_LOAD};
  stage_t: enum {FROM_RAM, FROM_LOOP, FROM_WRITE1, FROM_WRITE2};
  record_kind_t: enum {NO_RECORD, ACK_RECORD, NAK_RECORD};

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

  -- header path ops carry a PSN, event path ops a kind and tag
  op_t: record
    valid: boolean;
    conn: conn_t;
    psn: psn_t;
    ack_req: boolean;
    in_order: boolean;
    stale: boolean;
    nak: boolean;
    tag: tag_t;
  end;

  -- macro stage and read register
  read_t: record
    op: op_t;
    flag_stage: stage_t;
    flag_path: path_t;
    count_stage: stage_t;
    state: state_t;
    msn: msn_t;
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
    kind: record_kind_t;
    entry: entry_t;
  end;

  buffered_t: record
    row: conn_t;
    nak: boolean;
    tag: tag_t;
  end;

  event_t: record
    conn: conn_t;
    stale: boolean;
    nak: boolean;
    tag: tag_t;
    wait: wait_t;
  end;

  tracker_entry_t: record
    valid: boolean;
    conn: conn_t;
    left: boolean;
  end;

  queued_record_t: record
    nak: boolean;
    entry: entry_t;
  end;

var
  mix: mix_t;

  -- tables
  state_ram: array [conn_t] of state_t;
  ack_ram: array [conn_t] of msn_t;
  timer_ram: array [conn_t] of timer_word_t;
  armed_flop: array [conn_t] of boolean;

  -- both pipelines
  issue_stage: array [path_t] of op_t;
  macro_stage: array [path_t] of read_t;
  read_stage: array [path_t] of read_t;
  loop_stage: array [path_t] of result_t;
  write1: array [path_t] of result_t;
  write2: array [path_t] of result_t;

  -- timer write buffers and scan, one per RAM
  buffer: array [ram_t] of array [buffer_slot_t] of buffered_t;
  buffer_count: array [ram_t] of buffer_count_t;
  yields: array [ram_t] of yield_t;
  scan_row: array [ram_t] of conn_t;
  phase: phase_t;

  -- event queue, NAK tracker and record queue
  events: array [event_slot_t] of event_t;
  event_count: event_count_t;
  tracker: array [entry_t] of tracker_entry_t;
  records: array [record_slot_t] of queued_record_t;
  record_count: record_count_t;

  -- architectural state, updated in issue order at the loop
  shadow: array [conn_t] of state_t;
  shadow_msn: array [conn_t] of msn_t;
  last_arm: array [conn_t] of timer_word_t;

  -- expected PSN after every header issued so far, from the header stream alone
  issued_expected: array [conn_t] of psn_t;

  -- NAK records of the current gap between the loop and the NAK-sent report
  gap_naks: array [conn_t] of gap_count_t;
  old_gap: array [entry_t] of boolean;

-- Traffic mixes
-- Connection 0 (index 0) takes headers in every mix. A connection that stays inside a gap
-- takes no header, so that its NAK timer lapses again and again.
--   SHARED_MACROS  0 and 2 in order, 1 inside a gap
--   COALESCING     0 and 1 in order
--   BACK_PRESSURE  as COALESCING, and the top can refuse the slice's record in any cycle
--   GAPS           0 in order and early, 2 inside a gap
--   DUPLICATES     0 in order and duplicate, 2 inside a gap
--   NAK_LOAD       0 in order with the acknowledge request and early, 1 inside a gap
--   EVENT_LOAD     0 in order with the acknowledge request, 1 and 2 (index 3) inside a gap
--   ARM_LOAD       0 and 2 in order and duplicate, no timer lapses
-- Connections without a role are idle.

function index_of(c: conn_t): 0..3;
begin
  return (c = 2 & mix = EVENT_LOAD ? 3 : c);
end;

function open_gap(c: conn_t): boolean;
begin
  switch mix
    case SHARED_MACROS, NAK_LOAD: return c = 1;
    case GAPS, DUPLICATES: return c = 2;
    case EVENT_LOAD: return c != 0;
  else
    return false;
  end;
end;

function idle(c: conn_t): boolean;
begin
  switch mix
    case GAPS, DUPLICATES, ARM_LOAD: return c = 1;
    case COALESCING, BACK_PRESSURE, NAK_LOAD: return c = 2;
  else
    return false;
  end;
end;

-- Macro interleave

function timer_ram_of(c: conn_t): ram_t;
begin
  return index_of(c) % 2;
end;

function ack_macro_of(c: conn_t): ram_t;
begin
  return index_of(c) % 2;
end;

function state_macro_of(c: conn_t): state_macro_t;
begin
  return index_of(c) % 4;
end;

function pairs(header: conn_t; event: conn_t): boolean;
begin
  return index_of(header) % 2 != index_of(event) % 2;
end;

-- Results of path q are seen by the flag select of path p
function forwards(q: path_t; p: path_t): boolean;
begin
  return true;
end;

function slot_of(r: ram_t): phase_t;
begin
  return r * (SCAN_PERIOD / RAMS);
end;

-- The scan walks only the rows of connections that carry traffic.

function scanned(c: conn_t; r: ram_t): boolean;
begin
  return timer_ram_of(c) = r & !idle(c);
end;

function ram_in_use(r: ram_t): boolean;
begin
  return exists c: conn_t do scanned(c, r) endexists;
end;

function first_row(r: ram_t): conn_t;
var row: conn_t;
begin
  row := 0;
  for c: conn_t do
    if scanned(CONNS - 1 - c, r) then
      row := CONNS - 1 - c;
    end;
  end;
  return row;
end;

function next_row(r: ram_t; row: conn_t): conn_t;
var next: conn_t;
    found: boolean;
begin
  next := first_row(r);
  found := false;
  for c: conn_t do
    if !found & c > row & scanned(c, r) then
      next := c;
      found := true;
    end;
  end;
  return next;
end;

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

function queued_event(c: conn_t): boolean;
begin
  return exists i: event_slot_t do i < event_count & events[i].conn = c endexists;
end;

function buffered(c: conn_t): boolean;
var r: ram_t;
begin
  r := timer_ram_of(c);
  return exists i: buffer_slot_t do i < buffer_count[r] & buffer[r][i].row = c endexists;
end;

function scanning(r: ram_t): boolean;
begin
  return phase = slot_of(r) & ram_in_use(r) & !(buffer_count[r] = BUFFER_DEPTH & yields[r] < YIELD_LIMIT);
end;

function lapsed_candidate(): boolean;
begin
  return exists r: ram_t do
      scanning(r)
      & timer_ram[scan_row[r]].armed
      & armed_flop[scan_row[r]]
      & !queued_event(scan_row[r])
    endexists;
end;

function in_flight(c: conn_t): boolean;
begin
  return exists p: path_t do
      (issue_stage[p].valid & issue_stage[p].conn = c)
      | (macro_stage[p].op.valid & macro_stage[p].op.conn = c)
      | (read_stage[p].op.valid & read_stage[p].op.conn = c)
      | (loop_stage[p].valid & loop_stage[p].conn = c)
    endexists;
end;

function word_matches(c: conn_t): boolean;
var w: timer_word_t;
    r: ram_t;
begin
  w := timer_ram[c];
  r := timer_ram_of(c);
  for i: buffer_slot_t do
    if i < buffer_count[r] & buffer[r][i].row = c then
      w.armed := true;
      w.nak := buffer[r][i].nak;
      w.tag := buffer[r][i].tag;
    end;
  end;
  return w.armed & w.nak = shadow[c].nak & w.tag = shadow[c].tag;
end;

procedure buffer_remove(r: ram_t; i: buffer_slot_t);
begin
  for j: buffer_slot_t do
    if j >= i & j + 1 < buffer_count[r] then
      buffer[r][j] := buffer[r][j + 1];
    end;
  end;
  buffer_count[r] := buffer_count[r] - 1;
  undefine buffer[r][buffer_count[r]];
end;

procedure buffer_drain(r: ram_t);
var row: conn_t;
begin
  row := buffer[r][0].row;
  timer_ram[row].armed := true;
  timer_ram[row].nak := buffer[r][0].nak;
  timer_ram[row].tag := buffer[r][0].tag;
  buffer_remove(r, 0);
end;

procedure buffer_arm(r: ram_t; result: result_t);
var placed: boolean;
begin
  placed := false;
  for i: buffer_slot_t do
    if i < buffer_count[r] & buffer[r][i].row = result.conn then
      buffer[r][i].nak := result.state.nak;
      buffer[r][i].tag := result.state.tag;
      placed := true;
    end;
  end;
  if !placed then
    assert buffer_count[r] < BUFFER_DEPTH "arm write lost on a full buffer";
    buffer[r][buffer_count[r]].row := result.conn;
    buffer[r][buffer_count[r]].nak := result.state.nak;
    buffer[r][buffer_count[r]].tag := result.state.tag;
    buffer_count[r] := buffer_count[r] + 1;
  end;
end;

procedure direct_arm(r: ram_t; result: result_t);
begin
  timer_ram[result.conn].armed := true;
  timer_ram[result.conn].nak := result.state.nak;
  timer_ram[result.conn].tag := result.state.tag;
  for i: buffer_slot_t do
    if i < buffer_count[r] & buffer[r][i].row = result.conn then
      cover "buffered arm cancelled by a direct arm" true;
      buffer_remove(r, i);
    end;
  end;
end;

-- Forwarding selects
-- The flag select takes the youngest result of the connection on either path. The
-- expected PSN and the MSN come from the header path only, because events never change
-- them. Older stages are matched first, so that a younger match overrides.

procedure select_sources(var next: read_t; p: path_t; c: conn_t);
begin
  next.flag_stage := FROM_RAM;
  undefine next.flag_path;
  next.count_stage := FROM_RAM;
  for q: path_t do
    if loop_stage[q].valid & loop_stage[q].conn = c then
      if forwards(q, p) then
        next.flag_stage := FROM_WRITE2;
        next.flag_path := q;
      end;
      if q = HEADER_PATH then
        next.count_stage := FROM_WRITE2;
      end;
    end;
  end;
  for q: path_t do
    if read_stage[q].op.valid & read_stage[q].op.conn = c then
      if forwards(q, p) then
        next.flag_stage := FROM_WRITE1;
        next.flag_path := q;
      end;
      if q = HEADER_PATH then
        next.count_stage := FROM_WRITE1;
      end;
    end;
  end;
  for q: path_t do
    if macro_stage[q].op.valid & macro_stage[q].op.conn = c then
      if forwards(q, p) then
        next.flag_stage := FROM_LOOP;
        next.flag_path := q;
      end;
      if q = HEADER_PATH then
        next.count_stage := FROM_LOOP;
      end;
    end;
  end;
end;

function selects(stage: read_t; which: stage_t; q: path_t): boolean;
begin
  return stage.op.valid
       & ((stage.flag_stage = which & stage.flag_path = q)
          | (q = HEADER_PATH & stage.count_stage = which));
end;

-- Staleness against the architectural state

function timer_live(c: conn_t; nak: boolean; tag: tag_t): boolean;
begin
  return shadow[c].armed & shadow[c].nak = nak & shadow[c].tag = tag;
end;

procedure mark_stale(var op: op_t);
begin
  if !op.stale & !timer_live(op.conn, op.nak, op.tag) then
    op.stale := true;
    undefine op.nak;
    undefine op.tag;
  end;
end;

function nak_event(op: op_t): boolean;
begin
  return !op.stale & op.nak;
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

procedure rotate_op(var op: op_t; p: path_t; dp: psn_t; dt: tag_t);
begin
  if p = EVENT_PATH then
    if !op.stale then
      op.tag := (op.tag + TAG_MOD - dt) % TAG_MOD;
    end;
  else
    op.psn := (op.psn + PSN_MOD - dp) % PSN_MOD;
  end;
end;

procedure rotate_read(var stage: read_t; p: path_t; dp: psn_t; dt: tag_t; dm: msn_t);
begin
  rotate_op(stage.op, p, dp, dt);
  if stage.count_stage = FROM_RAM then
    stage.state.expected := (stage.state.expected + PSN_MOD - dp) % PSN_MOD;
    stage.msn := (stage.msn + MSN_MOD - dm) % MSN_MOD;
  end;
  if stage.flag_stage = FROM_RAM then
    stage.state.tag := (stage.state.tag + TAG_MOD - dt) % TAG_MOD;
  end;
end;

procedure rotate_result(var result: result_t; p: path_t; dp: psn_t; dt: tag_t; dm: msn_t);
begin
  rotate_state(result.state, dp, dt);
  if p = HEADER_PATH then
    result.msn := (result.msn + MSN_MOD - dm) % MSN_MOD;
  end;
end;

procedure normalise();
var dp: array [conn_t] of psn_t;
    dt: array [conn_t] of tag_t;
    dm: array [conn_t] of msn_t;
    c: conn_t;
begin
  for k: conn_t do
    dp[k] := shadow[k].expected;
    dt[k] := shadow[k].tag;
    dm[k] := shadow_msn[k];
  end;

  -- tables and ghosts
  for k: conn_t do
    rotate_state(state_ram[k], dp[k], dt[k]);
    ack_ram[k] := (ack_ram[k] + MSN_MOD - dm[k]) % MSN_MOD;

    -- A word left behind by a disarm is read by the scan again only if the next arm
    -- waits in the buffer at a scan slot, and the event it raises then is stale. The word
    -- is cleared, so that stale event is not modelled.
    if !shadow[k].armed & !in_flight(k) & !buffered(k) then
      undefine timer_ram[k];
      timer_ram[k].armed := false;
    end;
    if timer_ram[k].armed then
      timer_ram[k].tag := (timer_ram[k].tag + TAG_MOD - dt[k]) % TAG_MOD;
    end;
    if last_arm[k].armed then
      last_arm[k].tag := (last_arm[k].tag + TAG_MOD - dt[k]) % TAG_MOD;
    end;

    issued_expected[k] := (issued_expected[k] + PSN_MOD - dp[k]) % PSN_MOD;
    rotate_state(shadow[k], dp[k], dt[k]);
    shadow_msn[k] := 0;
  end;

  -- pipelines
  for p: path_t do
    if issue_stage[p].valid then
      c := issue_stage[p].conn;
      rotate_op(issue_stage[p], p, dp[c], dt[c]);
    end;
    if macro_stage[p].op.valid then
      c := macro_stage[p].op.conn;
      rotate_read(macro_stage[p], p, dp[c], dt[c], dm[c]);
    end;
    if read_stage[p].op.valid then
      c := read_stage[p].op.conn;
      rotate_read(read_stage[p], p, dp[c], dt[c], dm[c]);
    end;
    if loop_stage[p].valid then
      c := loop_stage[p].conn;
      rotate_result(loop_stage[p], p, dp[c], dt[c], dm[c]);
    end;
    if write1[p].valid then
      c := write1[p].conn;
      rotate_result(write1[p], p, dp[c], dt[c], dm[c]);
    end;
    if write2[p].valid then
      c := write2[p].conn;
      rotate_result(write2[p], p, dp[c], dt[c], dm[c]);
    end;
  end;

  -- buffers and event queue
  for r: ram_t do
    for i: buffer_slot_t do
      if i < buffer_count[r] then
        c := buffer[r][i].row;
        buffer[r][i].tag := (buffer[r][i].tag + TAG_MOD - dt[c]) % TAG_MOD;
      end;
    end;
  end;
  for i: event_slot_t do
    if i < event_count & !events[i].stale then
      c := events[i].conn;
      events[i].tag := (events[i].tag + TAG_MOD - dt[c]) % TAG_MOD;
    end;
  end;

  -- Tags only move on, so an event whose timer is no longer the armed one never becomes
  -- live again. Its kind and tag are dropped, which also keeps the small tag range of the
  -- model from wrapping round to a live tag.
  for i: event_slot_t do
    if i < event_count then
      if !events[i].stale & !timer_live(events[i].conn, events[i].nak, events[i].tag) then
        events[i].stale := true;
        undefine events[i].nak;
        undefine events[i].tag;
      end;
    end;
  end;
  if issue_stage[EVENT_PATH].valid then
    mark_stale(issue_stage[EVENT_PATH]);
  end;
  if macro_stage[EVENT_PATH].op.valid then
    mark_stale(macro_stage[EVENT_PATH].op);
  end;
  if read_stage[EVENT_PATH].op.valid then
    mark_stale(read_stage[EVENT_PATH].op);
  end;
end;

-- Initial state

ruleset start_mix: mix_t do
startstate "all connections open"
begin
  mix := start_mix;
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
    gap_naks[c] := 0;
    issued_expected[c] := 0;
  end;

  -- A connection that stays inside a gap starts with its NAK deferred and its NAK timer
  -- armed.
  for c: conn_t do
    if open_gap(c) then
      state_ram[c].nak := true;
      state_ram[c].armed := true;
      shadow[c] := state_ram[c];
      timer_ram[c].armed := true;
      timer_ram[c].nak := true;
      timer_ram[c].tag := 0;
      last_arm[c] := timer_ram[c];
      armed_flop[c] := true;
    end;
  end;

  for p: path_t do
    clear_op(issue_stage[p]);
    clear_read(macro_stage[p]);
    clear_read(read_stage[p]);
    clear_result(loop_stage[p]);
    clear_result(write1[p]);
    clear_result(write2[p]);
  end;

  undefine buffer;
  for r: ram_t do
    buffer_count[r] := 0;
    yields[r] := 0;
    scan_row[r] := first_row(r);
  end;
  phase := 0;

  undefine events;
  event_count := 0;
  undefine records;
  record_count := 0;

  for e: entry_t do
    undefine tracker[e];
    tracker[e].valid := false;
    undefine old_gap[e];
  end;
end;
end;

-- Clock edge
-- Offer 0 is no header. Offers 1 to 4 are headers for connection 0, taken against the
-- headers already issued: in order, in order with the acknowledge request, early by one,
-- and a duplicate. Offers 5 and 6 are an in-order header and a duplicate for connection 2,
-- and offer 7 an in-order header for connection 1. A nonzero sent is the top's NAK-sent
-- report for tracker entry sent - 1, whose record has left the slice. When hold is true,
-- the top takes no record from the slice in this cycle.

function offered(offer: 0..OFFERS): boolean;
begin
  switch offer
    case 0: return true;
    case 1: return mix != NAK_LOAD & mix != EVENT_LOAD;
    case 2: return mix = NAK_LOAD | mix = EVENT_LOAD;
    case 3: return mix = GAPS | mix = NAK_LOAD;
    case 4: return mix = DUPLICATES | mix = ARM_LOAD;
    case 5: return mix = SHARED_MACROS | mix = ARM_LOAD;
    case 6: return mix = ARM_LOAD;
    case 7: return mix = COALESCING | mix = BACK_PRESSURE;
  else
    return false;
  end;
end;

ruleset offer: 0..OFFERS; lapse: boolean; sent: 0..TRACKER_ENTRIES; hold: boolean do
rule "clock"
  offered(offer)
  & (!hold | mix = BACK_PRESSURE)
  & (!lapse | (mix != ARM_LOAD & lapsed_candidate()))
  & (sent = 0 | (tracker[sent - 1].valid & tracker[sent - 1].left))
==>
var
  old_loop: array [path_t] of result_t;
  old_tracker: array [entry_t] of tracker_entry_t;
  old_state_ram: array [conn_t] of state_t;
  old_ack_ram: array [conn_t] of msn_t;
  old_timer_ram: array [conn_t] of timer_word_t;
  old_record_count: record_count_t;
  next_macro: array [path_t] of read_t;
  next_read: array [path_t] of read_t;
  result: array [path_t] of result_t;
  source: result_t;
  s: state_t;
  m: msn_t;
  c: conn_t;
  diff: psn_t;
  live: boolean;
  accept: boolean;
  hit: boolean;
  taken: array [entry_t] of boolean;
  free: boolean;
  chosen: entry_t;
  build_nak: boolean;
  r: ram_t;
  arms: 0..2;
  raise: boolean;
  raised_row: conn_t;
  position: record_count_t;
  positions: array [path_t] of record_count_t;
  p: path_t;
  stall: boolean;
  header_valid: boolean;
  header: op_t;
  aged: boolean;
  header_flight: flight_t;
  event_flight: flight_t;
  owed: 0..RECORD_DEPTH + 8;
  pairable: boolean;
  pick_header: boolean;
  pick_event: boolean;
begin
  old_loop := loop_stage;
  old_tracker := tracker;
  old_state_ram := state_ram;
  old_ack_ram := ack_ram;
  old_timer_ram := timer_ram;
  old_record_count := record_count;

  -- Macro reads for the issued pair
  -- A read latched at this edge sees only writes of earlier edges. The forwarding
  -- selects that the read register stage registers are formed here already, from the
  -- same ops one stage earlier, so that read data that will not be used can be dropped.
  for p: path_t do
    clear_read(next_macro[p]);
    if issue_stage[p].valid then
      c := issue_stage[p].conn;
      next_macro[p].op := issue_stage[p];
      select_sources(next_macro[p], p, c);
      if next_macro[p].count_stage = FROM_RAM then
        next_macro[p].state.expected := old_state_ram[c].expected;
        next_macro[p].msn := old_ack_ram[c];
      end;
      if next_macro[p].flag_stage = FROM_RAM then
        next_macro[p].state.nak := old_state_ram[c].nak;
        next_macro[p].state.dup := old_state_ram[c].dup;
        next_macro[p].state.armed := old_state_ram[c].armed;
        next_macro[p].state.tag := old_state_ram[c].tag;
        next_macro[p].state.pending := old_state_ram[c].pending;
      end;
    end;
  end;
  if issue_stage[HEADER_PATH].valid & issue_stage[EVENT_PATH].valid then
    assert state_macro_of(issue_stage[HEADER_PATH].conn) != state_macro_of(issue_stage[EVENT_PATH].conn)
      "pair read one state macro twice";
    assert ack_macro_of(issue_stage[HEADER_PATH].conn) != ack_macro_of(issue_stage[EVENT_PATH].conn)
      "pair read one acknowledgment macro twice";
  end;

  -- Read register tracker lookup
  for p: path_t do
    clear_read(next_read[p]);
    if macro_stage[p].op.valid then
      next_read[p] := macro_stage[p];
      c := macro_stage[p].op.conn;
      if p = EVENT_PATH & nak_event(macro_stage[p].op) then
        next_read[p].hit := exists e: entry_t do old_tracker[e].valid & old_tracker[e].conn = c endexists;
      end;
      if p = HEADER_PATH | nak_event(macro_stage[p].op) then
        for e: entry_t do
          next_read[p].taken[e] := old_tracker[e].valid;
        end;
      end;
    end;
  end;

  -- State loops, header path first
  for p: path_t do
    clear_result(result[p]);
    if read_stage[p].op.valid then
      c := read_stage[p].op.conn;

      -- forwarded state
      undefine s;
      undefine m;
      if read_stage[p].count_stage = FROM_RAM then
        s.expected := read_stage[p].state.expected;
        m := read_stage[p].msn;
      end;
      if read_stage[p].flag_stage = FROM_RAM then
        s.nak := read_stage[p].state.nak;
        s.dup := read_stage[p].state.dup;
        s.armed := read_stage[p].state.armed;
        s.tag := read_stage[p].state.tag;
        s.pending := read_stage[p].state.pending;
      else
        switch read_stage[p].flag_stage
          case FROM_LOOP:
            source := loop_stage[read_stage[p].flag_path];
          case FROM_WRITE1:
            source := write1[read_stage[p].flag_path];
          else
            source := write2[read_stage[p].flag_path];
        end;
        s.nak := source.state.nak;
        s.dup := source.state.dup;
        s.armed := source.state.armed;
        s.tag := source.state.tag;
        s.pending := source.state.pending;
        cover "event path result forwarded to a header" p = HEADER_PATH & read_stage[p].flag_path = EVENT_PATH;
        cover "header path result forwarded to an event" p = EVENT_PATH & read_stage[p].flag_path = HEADER_PATH;
      end;
      if read_stage[p].count_stage != FROM_RAM then
        switch read_stage[p].count_stage
          case FROM_LOOP:
            source := loop_stage[HEADER_PATH];
            cover "forwarded from the loop register" true;
          case FROM_WRITE1:
            source := write1[HEADER_PATH];
            cover "forwarded from the first write register" true;
          else
            source := write2[HEADER_PATH];
            cover "forwarded from the second write register" true;
        end;
        s.expected := source.state.expected;
        m := source.msn;
      end;
      assert s = shadow[c] & m = shadow_msn[c] "loop did not see the latest state";

      -- tracker lookup, forwarded for the entries taken by the ops just ahead and, on the
      -- event path, by the header beside it
      hit := false;
      free := false;
      chosen := 0;
      if p = HEADER_PATH | nak_event(read_stage[p].op) then
        for e: entry_t do
          taken[e] := read_stage[p].taken[e];
        end;
        if p = EVENT_PATH then
          hit := read_stage[p].hit;
        end;
        for q: path_t do
          if loop_stage[q].valid & loop_stage[q].kind = NAK_RECORD then
            hit := hit | loop_stage[q].conn = c;
            taken[loop_stage[q].entry] := true;
          end;
        end;
        if p = EVENT_PATH & result[HEADER_PATH].valid & result[HEADER_PATH].kind = NAK_RECORD then
          taken[result[HEADER_PATH].entry] := true;
        end;
        if p = EVENT_PATH then
          assert (exists e: entry_t do tracker[e].valid & tracker[e].conn = c endexists) -> hit
            "tracker lookup missed a NAK in the output path";
        end;
        free := exists e: entry_t do !taken[e] endexists;
        for e: entry_t do
          if taken[chosen] & !taken[e] then
            chosen := e;
          end;
        end;
      end;

      result[p].valid := true;
      result[p].conn := c;
      result[p].write := true;
      result[p].arm := false;
      result[p].kind := NO_RECORD;
      build_nak := false;
      accept := false;

      if p = HEADER_PATH then
        diff := (read_stage[p].op.psn + PSN_MOD - s.expected) % PSN_MOD;
        if diff = 0 then
          -- accept
          accept := true;
          s.expected := (s.expected + 1) % PSN_MOD;
          m := (m + 1) % MSN_MOD;
          s.dup := false;
          if s.nak then
            s.nak := false;
            s.armed := false;
          end;
          if s.pending + 1 >= COUNT_SETTING | read_stage[p].op.ack_req then
            s.pending := 0;
            s.armed := false;
            result[p].kind := ACK_RECORD;
          elsif s.pending = 0 then
            s.pending := 1;
            s.tag := (s.tag + 1) % TAG_MOD;
            s.armed := true;
            result[p].arm := true;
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
            result[p].arm := true;
            build_nak := free;
            cover "NAK deferred by a full tracker" !free;
          end;
        else
          -- duplicate
          if !s.nak & !s.dup then
            s.dup := true;
            s.pending := 0;
            s.tag := (s.tag + 1) % TAG_MOD;
            s.armed := true;
            result[p].arm := true;
            result[p].kind := ACK_RECORD;
          end;
        end;
      else
        live := !read_stage[p].op.stale
              & s.armed & s.tag = read_stage[p].op.tag & s.nak = read_stage[p].op.nak;
        if !live then
          -- A stale event keeps the forwarded state in the loop register, so the ops behind
          -- it still forward the latest state, but no table, timer or flop is written.
          cover "stale event dropped" true;
          result[p].write := false;
        elsif !s.nak then
          if s.pending > 0 then
            result[p].kind := ACK_RECORD;
          end;
          cover "duplicate-hold timer lapsed without a record" s.pending = 0;
          s.pending := 0;
          s.dup := false;
          s.armed := false;
        else
          if hit then
            cover "NAK retry suppressed" true;
          else
            build_nak := free;
            cover "NAK retry deferred by a full tracker" !free;
          end;
          s.tag := (s.tag + 1) % TAG_MOD;
          s.armed := true;
          result[p].arm := true;
        end;
      end;

      if build_nak then
        assert !tracker[chosen].valid "tracker entry taken twice";
        result[p].kind := NAK_RECORD;
        result[p].entry := chosen;
        tracker[chosen].valid := true;
        tracker[chosen].conn := c;
        tracker[chosen].left := false;
        old_gap[chosen] := false;
      end;

      -- invariants against the architectural state
      assert accept = (p = HEADER_PATH & read_stage[p].op.in_order)
        & s.expected = (accept ? (shadow[c].expected + 1) % PSN_MOD : shadow[c].expected)
        "expected PSN moved other than by one on an in-order accept";
      if result[p].kind = NAK_RECORD then
        assert (p = HEADER_PATH & !shadow[c].nak & (read_stage[p].op.psn + PSN_MOD - shadow[c].expected) % PSN_MOD = 1)
             | (p = EVENT_PATH & nak_event(read_stage[p].op) & timer_live(c, true, read_stage[p].op.tag))
          "NAK record built with a NAK outstanding and no lapsed NAK timer";
        assert gap_naks[c] = 0 "second NAK of one gap in the output path";
        gap_naks[c] := gap_naks[c] + 1;
      end;
      if p = EVENT_PATH & !live then
        assert !result[p].write & !result[p].arm & result[p].kind = NO_RECORD & s = shadow[c]
          "stale event wrote a table";
      end;

      result[p].state := s;
      if p = HEADER_PATH then
        result[p].msn := m;
      end;
      if result[p].kind != NAK_RECORD then
        undefine result[p].entry;
      end;

      -- gap closed
      if shadow[c].nak & !s.nak then
        gap_naks[c] := 0;
        for e: entry_t do
          if tracker[e].valid & tracker[e].conn = c then
            old_gap[e] := true;
          end;
        end;
      end;
      if result[p].write then
        shadow[c] := s;
        shadow_msn[c] := m;
      end;
    end;
  end;
  cover "two NAK records built in one cycle"
    result[HEADER_PATH].valid & result[HEADER_PATH].kind = NAK_RECORD
    & result[EVENT_PATH].valid & result[EVENT_PATH].kind = NAK_RECORD;

  -- Table and armed array writes for the ops in the loop registers
  if old_loop[HEADER_PATH].valid & old_loop[HEADER_PATH].write
     & old_loop[EVENT_PATH].valid & old_loop[EVENT_PATH].write then
    assert state_macro_of(old_loop[HEADER_PATH].conn) != state_macro_of(old_loop[EVENT_PATH].conn)
      "pair wrote one state macro twice";
    cover "armed array updated twice in one cycle" true;
    cover "paired event disarmed while the header beside it armed"
      old_loop[HEADER_PATH].arm & !old_loop[EVENT_PATH].state.armed;
  end;
  for p: path_t do
    if old_loop[p].valid & old_loop[p].write then
      c := old_loop[p].conn;
      state_ram[c] := old_loop[p].state;
      armed_flop[c] := old_loop[p].state.armed;
      if p = HEADER_PATH then
        ack_ram[c] := old_loop[p].msn;
      end;
    end;
  end;

  -- Timer RAM ports
  raise := false;
  undefine raised_row;
  for ram: ram_t do
    arms := 0;
    for p: path_t do
      if old_loop[p].valid & old_loop[p].arm & timer_ram_of(old_loop[p].conn) = ram then
        arms := arms + 1;
      end;
    end;
    assert arms <= 1 "pair armed one timer RAM twice";

    if phase = slot_of(ram) then
      if buffer_count[ram] = BUFFER_DEPTH & yields[ram] < YIELD_LIMIT then
        buffer_drain(ram);
        yields[ram] := yields[ram] + 1;
        cover "scan slot given to the buffer" true;
      else
        yields[ram] := 0;
        cover "scan read a row whose newest arm is still buffered" ram_in_use(ram) & buffered(scan_row[ram]);
        if lapse then
          raise := event_count < EVENT_DEPTH;
          if raise then
            raised_row := scan_row[ram];
          end;
        end;
        if raise | !lapse then
          scan_row[ram] := next_row(ram, scan_row[ram]);
        end;
      end;
      for p: path_t do
        if old_loop[p].valid & old_loop[p].arm & timer_ram_of(old_loop[p].conn) = ram then
          buffer_arm(ram, old_loop[p]);
        end;
      end;
    else
      if arms > 0 then
        for p: path_t do
          if old_loop[p].valid & old_loop[p].arm & timer_ram_of(old_loop[p].conn) = ram then
            direct_arm(ram, old_loop[p]);
          end;
        end;
      elsif buffer_count[ram] > 0 then
        buffer_drain(ram);
      end;
    end;
  end;
  cover "pair armed both timer RAMs"
    old_loop[HEADER_PATH].valid & old_loop[HEADER_PATH].arm & old_loop[EVENT_PATH].valid & old_loop[EVENT_PATH].arm;

  for p: path_t do
    if old_loop[p].valid & old_loop[p].arm then
      c := old_loop[p].conn;
      last_arm[c].armed := true;
      last_arm[c].nak := old_loop[p].state.nak;
      last_arm[c].tag := old_loop[p].state.tag;
    elsif old_loop[p].valid & old_loop[p].write & !old_loop[p].state.armed then
      c := old_loop[p].conn;
      undefine last_arm[c];
      last_arm[c].armed := false;
    end;
  end;

  -- Record queue
  -- The records of the loop registers enter, the header's first, and the head leaves to
  -- the slice output register. A record that finds the queue empty bypasses it.
  for i: path_t do
    p := (i + FIRST_ON_TIE) % 2;
    if old_loop[p].valid & old_loop[p].kind != NO_RECORD then
      assert record_count < RECORD_DEPTH "record queue overflow";
      position := record_count;
      positions[p] := position;
      records[position].nak := old_loop[p].kind = NAK_RECORD;
      if old_loop[p].kind = NAK_RECORD then
        records[position].entry := old_loop[p].entry;
        assert position <= NAK_WAIT_LIMIT "NAK record waited more than two cycles behind other records";
        cover "header NAK record waited one cycle" p = HEADER_PATH & position = 1;
        cover "event NAK record waited two cycles" p = EVENT_PATH & position = 2;
      end;
      assert position <= NAK_WAIT_LIMIT | mix = BACK_PRESSURE "record waited more than two cycles";
      cover "header record waited two cycles" p = HEADER_PATH & position = 2 & mix != BACK_PRESSURE;
      record_count := record_count + 1;
    end;
  end;
  if old_loop[HEADER_PATH].valid & old_loop[HEADER_PATH].kind != NO_RECORD
     & old_loop[EVENT_PATH].valid & old_loop[EVENT_PATH].kind != NO_RECORD then
    cover "two records entered the record queue in one cycle" true;
    assert positions[HEADER_PATH] < positions[EVENT_PATH] "event record ahead of the header record of its cycle";
  end;
  cover "record queue full" record_count = RECORD_DEPTH;
  if record_count > 0 & !hold then
    if records[0].nak then
      tracker[records[0].entry].left := true;
    end;
    for i: record_slot_t do
      if i + 1 < record_count then
        records[i] := records[i + 1];
      end;
    end;
    record_count := record_count - 1;
    undefine records[record_count];
  end;

  -- NAK sent report from the top
  if sent > 0 then
    if !old_gap[sent - 1] then
      gap_naks[tracker[sent - 1].conn] := gap_naks[tracker[sent - 1].conn] - 1;
    end;
    undefine tracker[sent - 1];
    tracker[sent - 1].valid := false;
    undefine old_gap[sent - 1];
  end;

  -- Issue arbiter
  -- An op issued now writes WRITE_DISTANCE edges later. If that edge is a scan slot that
  -- the scan must take while the buffer is full, an arm write there would be lost, so
  -- nothing is issued.
  stall := exists ram: ram_t do
      (phase + WRITE_DISTANCE) % SCAN_PERIOD = slot_of(ram)
      & yields[ram] = YIELD_LIMIT
      & buffer_count[ram] = BUFFER_DEPTH
    endexists;

  clear_op(header);
  header_valid := offer > 0;
  if header_valid then
    header.valid := true;
    header.ack_req := offer = 2;
    switch offer
      case 3:
        header.conn := 0;
        header.psn := (issued_expected[0] + 1) % PSN_MOD;
      case 4:
        header.conn := 0;
        header.psn := (issued_expected[0] + PSN_MOD - 1) % PSN_MOD;
      case 5:
        header.conn := 2;
        header.psn := issued_expected[2];
      case 6:
        header.conn := 2;
        header.psn := (issued_expected[2] + PSN_MOD - 1) % PSN_MOD;
      case 7:
        header.conn := 1;
        header.psn := issued_expected[1];
      else
        header.conn := 0;
        header.psn := issued_expected[0];
    end;
    header.in_order := header.psn = issued_expected[header.conn];
  end;
  aged := event_count > 0 & events[0].wait >= AGE_LIMIT;

  -- records owed, counting every op that may still build one
  header_flight := 0;
  event_flight := 0;
  for p: path_t do
    if issue_stage[p].valid then
      if p = HEADER_PATH then header_flight := header_flight + 1; else event_flight := event_flight + 1; end;
    end;
    if macro_stage[p].op.valid then
      if p = HEADER_PATH then header_flight := header_flight + 1; else event_flight := event_flight + 1; end;
    end;
    if read_stage[p].op.valid then
      if p = HEADER_PATH then header_flight := header_flight + 1; else event_flight := event_flight + 1; end;
    end;
    if old_loop[p].valid & old_loop[p].kind != NO_RECORD then
      if p = HEADER_PATH then header_flight := header_flight + 1; else event_flight := event_flight + 1; end;
    end;
  end;
  owed := old_record_count + header_flight + event_flight;

  -- An event beside a header adds a record to a queue that drains one a cycle, so it
  -- pairs only into an empty record queue with at most one other event in flight.
  pairable := header_valid & event_count > 0
            & pairs(header.conn, events[0].conn)
            & old_record_count = 0 & event_flight <= PAIR_EVENT_LIMIT
            & owed + 2 <= RECORD_DEPTH;
  pick_header := !stall & owed + 1 <= RECORD_DEPTH & header_valid & (!aged | pairable);
  pick_event := !stall & owed + 1 <= RECORD_DEPTH & event_count > 0 & (aged | !header_valid | pairable);

  cover "issue held for the scan slot" stall;
  cover "header and event issued together" pick_header & pick_event;
  cover "pairing refused on a shared acknowledgment macro and timer RAM"
    header_valid & event_count > 0 & !aged & !pairs(header.conn, events[0].conn) & pick_header;
  cover "pairing refused behind a queued record"
    header_valid & event_count > 0 & !aged & pairs(header.conn, events[0].conn) & old_record_count > 0 & pick_header;
  cover "aged event issued alone ahead of a header" aged & pick_event & !pick_header & header_valid;

  clear_op(issue_stage[HEADER_PATH]);
  clear_op(issue_stage[EVENT_PATH]);
  if pick_header then
    issue_stage[HEADER_PATH] := header;
    if header.in_order then
      issued_expected[header.conn] := (header.psn + 1) % PSN_MOD;
    end;
  end;
  if pick_event then
    issue_stage[EVENT_PATH].valid := true;
    issue_stage[EVENT_PATH].conn := events[0].conn;
    issue_stage[EVENT_PATH].stale := events[0].stale;
    if !events[0].stale then
      issue_stage[EVENT_PATH].nak := events[0].nak;
      issue_stage[EVENT_PATH].tag := events[0].tag;
    end;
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
    events[event_count].conn := raised_row;
    events[event_count].stale := false;
    events[event_count].nak := old_timer_ram[raised_row].nak;
    events[event_count].tag := old_timer_ram[raised_row].tag;
    events[event_count].wait := 0;
    event_count := event_count + 1;
  end;

  -- Pipeline advance
  -- A result behind the loop register is kept only while an op can still select it,
  -- which keeps the state space small.
  for p: path_t do
    write2[p] := write1[p];
    write1[p] := old_loop[p];
    if write1[p].valid then
      undefine write1[p].write;
      undefine write1[p].arm;
      undefine write1[p].kind;
      undefine write1[p].entry;
    end;
  end;
  for p: path_t do
    if write2[p].valid
       & !(exists q: path_t do selects(next_read[q], FROM_WRITE2, p) endexists) then
      clear_result(write2[p]);
    end;
    if write1[p].valid
       & !(exists q: path_t do selects(next_read[q], FROM_WRITE1, p) | selects(next_macro[q], FROM_WRITE2, p) endexists) then
      clear_result(write1[p]);
    end;
  end;
  for p: path_t do
    loop_stage[p] := result[p];
    read_stage[p] := next_read[p];
    macro_stage[p] := next_macro[p];
  end;
  phase := (phase + 1) % SCAN_PERIOD;

  normalise();
end;
end;

-- Properties

invariant "scan period covers the issue-to-write distance"
  SCAN_PERIOD / RAMS * RAMS = SCAN_PERIOD & SCAN_PERIOD >= WRITE_DISTANCE;

invariant "one buffered write per row"
  forall r: ram_t do forall i: buffer_slot_t do forall j: buffer_slot_t do
    (i < j & j < buffer_count[r]) -> buffer[r][i].row != buffer[r][j].row
  endforall endforall endforall;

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
    (!in_flight(c) & shadow[c].armed & !buffered(c))
      -> (timer_ram[c].nak = last_arm[c].nak & timer_ram[c].tag = last_arm[c].tag)
  endforall;

-- Back-pressure can hold the arbiter for as long as the top refuses records.
invariant "event wait is bounded"
  mix != BACK_PRESSURE -> forall i: event_slot_t do i < event_count -> events[i].wait < WAIT_BOUND endforall;
