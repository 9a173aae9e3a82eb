-- gbn_rx message model of one connection, its go-back-N sender and a lossy channel

const
  PSN_MOD: 4;
  HALF: 2;
  WINDOW: 2;
  TOTAL: 5;
  CHANNEL_SIZE: 2;
  OUTPUT_DEPTH: 2;
  TRACKER_ENTRIES: 1;
  COUNT_SETTING: 2;
  TAG_MOD: 4;
  MSN_MOD: 4;
  COALESCE_TIMER: true;
  DUP_HOLD: true;

type
  psn_t: 0..PSN_MOD-1;
  abs_t: 0..TOTAL;
  packet_t: 0..TOTAL-1;
  tag_t: 0..TAG_MOD-1;
  msn_t: 0..MSN_MOD-1;
  pending_t: 0..COUNT_SETTING-1;
  fill_t: 0..CHANNEL_SIZE;
  entry_t: 0..TRACKER_ENTRIES-1;
  slot_t: 0..OUTPUT_DEPTH-1;
  count_t: 0..OUTPUT_DEPTH;
  owner_t: enum {FREE, OWN, OTHER};

  record_t: record
    nak: boolean;
    abs: abs_t;
    entry: entry_t;
  end;

var
  -- sender
  base: abs_t;
  send_next: abs_t;
  high: abs_t;

  -- channels as a count per packet or record
  wire: array [packet_t] of fill_t;
  back_ack: array [abs_t] of fill_t;
  back_nak: array [abs_t] of fill_t;

  -- receiver state word
  expected: psn_t;
  nak_outstanding: boolean;
  dup_answered: boolean;
  timer_armed: boolean;
  timer_tag: tag_t;
  pending: pending_t;
  msn: msn_t;

  -- timer event queue, one entry per connection
  event_valid: boolean;
  event_nak: boolean;
  event_tag: tag_t;

  -- NAK tracker and record queue
  tracker: array [entry_t] of owner_t;
  out_count: count_t;
  out_queue: array [slot_t] of record_t;

  -- ghost state for the checks
  expected_abs: abs_t;
  event_rearms: 0..TAG_MOD;
  left_abs: abs_t;
  gap_naks: 0..2;

-- Helpers

function wire_fill(): 0..TOTAL*CHANNEL_SIZE;
var n: 0..TOTAL*CHANNEL_SIZE;
begin
  n := 0;
  for a: packet_t do
    n := n + wire[a];
  end;
  return n;
end;

function back_fill(): 0..(TOTAL+1)*CHANNEL_SIZE*2;
var n: 0..(TOTAL+1)*CHANNEL_SIZE*2;
begin
  n := 0;
  for a: abs_t do
    n := n + back_ack[a] + back_nak[a];
  end;
  return n;
end;

function is_last(a: abs_t): boolean;
begin
  return a % 2 = 1 | a = TOTAL-1;
end;

function messages_below(a: abs_t): 0..TOTAL;
var n: 0..TOTAL;
begin
  n := 0;
  for i: packet_t do
    if i < a & is_last(i) then
      n := n + 1;
    end;
  end;
  return n;
end;

function ack_request(a: abs_t): boolean;
begin
  return a = TOTAL-1;
end;

function tracker_full(): boolean;
begin
  return forall e: entry_t do tracker[e] != FREE endforall;
end;

function tracker_hit(): boolean;
begin
  return exists e: entry_t do tracker[e] = OWN endexists;
end;

function lowest_free(): entry_t;
begin
  for e: entry_t do
    if tracker[e] = FREE then
      return e;
    end;
  end;
  error "no free tracker entry";
end;

-- Receiver actions

procedure arm();
begin
  timer_tag := (timer_tag + 1) % TAG_MOD;
  timer_armed := true;
  if event_valid then
    event_rearms := event_rearms + 1;
  end;
end;

procedure build(is_nak: boolean);
var e: entry_t;
begin
  assert msn = messages_below(expected_abs) % MSN_MOD "record MSN disagrees with the accepted messages";
  if is_nak then
    e := lowest_free();
    tracker[e] := OWN;
    out_queue[out_count].entry := e;
  else
    undefine out_queue[out_count].entry;
  end;
  out_queue[out_count].nak := is_nak;
  out_queue[out_count].abs := expected_abs;
  out_count := out_count + 1;
end;

procedure take_header(a: packet_t);
var diff: psn_t;
begin
  diff := (a % PSN_MOD + PSN_MOD - expected) % PSN_MOD;

  if diff = 0 then
    -- accept
    assert a = expected_abs "accepted a packet out of order";
    expected := (expected + 1) % PSN_MOD;
    expected_abs := expected_abs + 1;
    if is_last(a) then
      msn := (msn + 1) % MSN_MOD;
    end;
    dup_answered := false;
    if nak_outstanding then
      nak_outstanding := false;
      timer_armed := false;
      gap_naks := 0;
    end;
    if pending + 1 >= COUNT_SETTING | ack_request(a) then
      pending := 0;
      timer_armed := false;
      build(false);
    elsif pending = 0 then
      pending := pending + 1;
      if COALESCE_TIMER then
        arm();
      else
        timer_armed := false;
      end;
    else
      pending := pending + 1;
    end;

  elsif diff < HALF then
    -- early
    assert a > expected_abs "early packet misjudged";
    if !nak_outstanding then
      nak_outstanding := true;
      pending := 0;
      gap_naks := gap_naks + 1;
      assert gap_naks <= 1 "second NAK for one gap built by a header";
      arm();
      if !tracker_full() then
        build(true);
      else
        cover "NAK deferred by a full tracker" true;
      end;
    end;

  else
    -- duplicate
    assert a < expected_abs "duplicate packet misjudged";
    if !nak_outstanding & !dup_answered then
      dup_answered := true;
      pending := 0;
      if DUP_HOLD then
        arm();
      end;
      build(false);
    end;
  end;
end;

procedure take_event();
begin
  if !(timer_armed & timer_tag = event_tag & nak_outstanding = event_nak) then
    cover "stale timer event dropped" true;
    event_valid := false;
    undefine event_nak;
    undefine event_tag;
    event_rearms := 0;
    return;
  end;

  assert event_rearms = 0 "live event carries an old tag";
  event_valid := false;
  undefine event_nak;
  undefine event_tag;

  if !nak_outstanding then
    if pending > 0 then
      build(false);
    elsif dup_answered then
      cover "duplicate hold lapsed" true;
    end;
    pending := 0;
    dup_answered := false;
    timer_armed := false;
  else
    if tracker_hit() then
      cover "NAK retry suppressed by the tracker" true;
    elsif tracker_full() then
      cover "NAK retry deferred" true;
    else
      build(true);
    end;
    arm();
  end;
end;

-- Initial state

startstate "open"
begin
  base := 0;
  send_next := 0;
  high := 0;
  for a: packet_t do
    wire[a] := 0;
  end;
  for a: abs_t do
    back_ack[a] := 0;
    back_nak[a] := 0;
  end;

  expected := 0;
  nak_outstanding := false;
  dup_answered := false;
  timer_armed := false;
  timer_tag := 0;
  pending := 0;
  msn := 0;

  event_valid := false;
  undefine event_nak;
  undefine event_tag;

  for e: entry_t do
    tracker[e] := FREE;
  end;
  out_count := 0;
  undefine out_queue;

  expected_abs := 0;
  event_rearms := 0;
  left_abs := 0;
  gap_naks := 0;
end;

-- Sender

rule "sender sends"
  send_next < TOTAL & send_next < base + WINDOW & wire_fill() < CHANNEL_SIZE
==>
begin
  wire[send_next] := wire[send_next] + 1;
  send_next := send_next + 1;
  if send_next > high then
    high := send_next;
  end;
end;

rule "sender times out"
  base < high
==>
begin
  send_next := base;
end;

ruleset is_nak: boolean; a: abs_t do
  rule "sender takes a record"
    (is_nak & back_nak[a] > 0) | (!is_nak & back_ack[a] > 0)
  ==>
  var d: psn_t;
  begin
    if is_nak then
      back_nak[a] := back_nak[a] - 1;
    else
      back_ack[a] := back_ack[a] - 1;
    end;

    d := (a % PSN_MOD + PSN_MOD - base % PSN_MOD) % PSN_MOD;
    if d <= high - base then
      assert a = base + d "record PSN misjudged by the sender";
      base := base + d;
      if is_nak | send_next < base then
        send_next := base;
      end;
    elsif d > WINDOW then
      assert a < base "old record misjudged by the sender";
    else
      error "record for a PSN that was never sent";
    end;
  end;

  rule "channel drops a record"
    (is_nak & back_nak[a] > 0) | (!is_nak & back_ack[a] > 0)
  ==>
  begin
    if is_nak then
      back_nak[a] := back_nak[a] - 1;
    else
      back_ack[a] := back_ack[a] - 1;
    end;
  end;

  rule "channel duplicates a record"
    ((is_nak & back_nak[a] > 0) | (!is_nak & back_ack[a] > 0)) & back_fill() < CHANNEL_SIZE
  ==>
  begin
    if is_nak then
      back_nak[a] := back_nak[a] + 1;
    else
      back_ack[a] := back_ack[a] + 1;
    end;
  end;
end;

-- The finished transfer has nothing left to do, and the checker is run with stuck
-- deadlock detection, so this rule only marks the end as intended.
rule "transfer done"
  base = TOTAL
==>
begin
end;

-- Forward channel and receiver

ruleset a: packet_t do
  rule "channel drops a packet"
    wire[a] > 0
  ==>
  begin
    wire[a] := wire[a] - 1;
  end;

  rule "channel duplicates a packet"
    wire[a] > 0 & wire_fill() < CHANNEL_SIZE
  ==>
  begin
    wire[a] := wire[a] + 1;
  end;

  rule "receiver takes a packet"
    wire[a] > 0 & out_count < OUTPUT_DEPTH
  ==>
  begin
    wire[a] := wire[a] - 1;
    take_header(a);
  end;
end;

-- Other connections of the slice

ruleset e: entry_t do
  rule "another connection takes a tracker entry"
    tracker[e] = FREE
  ==>
  begin
    tracker[e] := OTHER;
  end;

  rule "another connection's NAK is sent"
    tracker[e] = OTHER
  ==>
  begin
    tracker[e] := FREE;
  end;
end;

rule "timer lapses"
  timer_armed & !event_valid
==>
begin
  event_valid := true;
  event_nak := nak_outstanding;
  event_tag := timer_tag;
  event_rearms := 0;
end;

rule "receiver takes a timer event"
  event_valid & out_count < OUTPUT_DEPTH
==>
begin
  take_event();
end;

rule "record leaves"
  out_count > 0 & back_fill() < CHANNEL_SIZE
==>
begin
  assert out_queue[0].abs >= left_abs "records left out of order";
  left_abs := out_queue[0].abs;
  if out_queue[0].nak then
    assert tracker[out_queue[0].entry] = OWN "NAK sent report for an entry this connection does not hold";
    tracker[out_queue[0].entry] := FREE;
    back_nak[out_queue[0].abs] := back_nak[out_queue[0].abs] + 1;
  else
    back_ack[out_queue[0].abs] := back_ack[out_queue[0].abs] + 1;
  end;
  for i: slot_t do
    if i + 1 < out_count then
      out_queue[i] := out_queue[i + 1];
    end;
  end;
  out_count := out_count - 1;
  undefine out_queue[out_count];
end;

-- Network lifetime
-- A packet or record that has fallen more than half the PSN space behind is taken as
-- lost, because the modular compare relies on a bounded lifetime.

assume "packet lifetime"
  forall a: packet_t do wire[a] > 0 -> a + HALF >= expected_abs endforall;

assume "record lifetime"
  forall a: abs_t do
    (back_ack[a] > 0 | back_nak[a] > 0) -> a + PSN_MOD - WINDOW - 1 >= base
  endforall;

assume "timer tag does not wrap under a queued event"
  event_rearms < TAG_MOD;

-- Properties

invariant "expected PSN tracks the in-order count"
  expected = expected_abs % PSN_MOD;

invariant "sender never runs ahead of the receiver"
  base <= expected_abs & expected_abs <= high;

invariant "one NAK per gap in the record queue"
  forall i: slot_t do forall j: slot_t do
    (i < j & j < out_count & out_queue[i].nak & out_queue[j].nak) -> out_queue[i].abs != out_queue[j].abs
  endforall endforall;

invariant "tracker entries match NAKs in the record queue"
  forall e: entry_t do
    (tracker[e] = OWN) = exists i: slot_t do i < out_count & out_queue[i].nak & out_queue[i].entry = e endexists
  endforall;

liveness "sender completes"
  base = TOTAL;

cover "transfer complete" base = TOTAL;
