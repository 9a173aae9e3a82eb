// The loop of the event path judges one timer event a cycle on the forwarded state and
// forms its next state, record and rearm. The state comes from the event read register or
// from either loop register when the operation just ahead on that path had the same
// connection. A stale event passes through without any write, a live coalescing event
// builds its ACK and disarms, and a live NAK event re-sends, suppresses or defers its NAK
// and rearms. Events never change the expected PSN or the MSN.
module gbn_event_loop
  import gbn_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  event_op_t                     read_event,
  input  logic                          event_same_as_loop,
  input  logic                          event_same_as_event,
  input  state_t                        read_state,
  input  logic [MSN_BITS-1:0]           read_msn,
  // verilator lint_off UNUSEDSIGNAL
  input  loop_result_t                  loop_result,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                          tracker_hit,
  input  logic                          tracker_full,

  input  logic [TICK_BITS-1:0]          tick,
  input  logic [7:0]                    nak_retry_ticks,
  input  logic [7:0]                    nak_defer_ticks,

  output loop_result_t                  event_result
);

  state_t state;
  logic [MSN_BITS-1:0] msn;
  logic live_read;
  logic live_loop;
  logic live_event;
  logic live;
  logic coalesce;
  logic send;
  logic defer;
  logic [TAG_BITS-1:0] tag_next;
  logic [TICK_BITS-1:0] retry_deadline;
  logic [TICK_BITS-1:0] defer_deadline;
  loop_result_t next;

  // Forwarded state
  always_comb begin
    if (event_same_as_loop) begin
      state = loop_result.state;
      msn = loop_result.msn;
    end else if (event_same_as_event) begin
      state = event_result.state;
      msn = event_result.msn;
    end else begin
      state = read_state;
      msn = read_msn;
    end
  end

  // Timer match against each source, then select
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic timer_matches(input state_t source);
    return source.open && source.timer_armed && read_event.tag == source.timer_tag
           && read_event.kind == source.nak_outstanding;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  assign live_read = timer_matches(read_state);
  assign live_loop = timer_matches(loop_result.state);
  assign live_event = timer_matches(event_result.state);
  assign live = read_event.valid && (event_same_as_loop ? live_loop : (event_same_as_event ? live_event : live_read));

  // Decision
  assign coalesce = read_event.kind == TIMER_COALESCE;
  assign send = !coalesce && !tracker_hit && !tracker_full;
  assign defer = !coalesce && !tracker_hit && tracker_full;

  assign tag_next = state.timer_tag + 1'b1;
  assign retry_deadline = tick + TICK_BITS'(nak_retry_ticks);
  assign defer_deadline = tick + TICK_BITS'(nak_defer_ticks);

  // Next state, record and rearm
  always_comb begin
    next = '0;
    next.valid = read_event.valid;
    next.kind = OP_EVENT;
    next.conn = read_event.conn;
    next.state = state;
    next.msn = msn;

    if (live && coalesce) begin
      next.state_write = 1'b1;
      next.state.pending = '0;
      next.state.dup_answered = 1'b0;
      next.state.timer_armed = 1'b0;
      next.record_valid = state.pending != '0;
      next.count[COUNTER_ACK] = state.pending != '0;
      next.count[COUNTER_EVENT] = 1'b1;
    end

    if (live && !coalesce) begin
      next.state_write = 1'b1;
      next.state.timer_tag = tag_next;
      next.arm_valid = 1'b1;
      next.arm_kind = TIMER_NAK;
      next.arm_deadline = defer ? defer_deadline : retry_deadline;
      next.record_valid = send;
      next.record_nak = send;
      next.count[COUNTER_NAK] = send;
      next.count[COUNTER_DEFERRED] = defer;
      next.count[COUNTER_EVENT] = 1'b1;
    end
  end

  // Loop register
  always_ff @(posedge core_clk) begin
    event_result <= next;
    if (!rst_n) begin
      event_result.valid <= 1'b0;
      event_result.state_write <= 1'b0;
      event_result.ack_write <= 1'b0;
      event_result.record_valid <= 1'b0;
      event_result.record_nak <= 1'b0;
      event_result.arm_valid <= 1'b0;
      event_result.count <= '0;
    end
  end

  // Expected PSN and MSN pass through
  assert property (@(posedge core_clk) disable iff (!rst_n)
      next.state.expected == state.expected && next.msn == msn)
    else $error("event loop: event of connection %0d changed the expected PSN or MSN", read_event.conn);

  // One NAK per gap
  assert property (@(posedge core_clk) disable iff (!rst_n)
      !(next.record_valid && next.record_nak) || (live && read_event.kind == TIMER_NAK && state.nak_outstanding))
    else $error("event loop: NAK record for connection %0d without a live NAK timer", read_event.conn);

  // Stale events write nothing
  assert property (@(posedge core_clk) disable iff (!rst_n)
      !(read_event.valid && !live) || !(next.state_write || next.arm_valid || next.record_valid))
    else $error("event loop: stale timer event for connection %0d wrote state or timer", read_event.conn);

  // One forwarding source a cycle
  assert property (@(posedge core_clk) disable iff (!rst_n)
      !(read_event.valid && event_same_as_loop && event_same_as_event))
    else $error("event loop: connection %0d forwarded from both loop registers", read_event.conn);

endmodule
