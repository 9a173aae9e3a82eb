// The Go-back-N loop of the header path decides one header or control command a cycle and
// forms its next state, record and timer arm. The state comes from the read register or,
// when the operation just ahead had the same connection, from the loop register itself.
// An event just ahead on the event path can only have changed the pending count, the
// duplicate-answered bit and the timer, so only those fields take the event loop register.
// The outcomes of an accept, an early packet and a duplicate are formed beside the 24-bit
// PSN compare, which only picks one.
module gbn_state_loop
  import gbn_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  slice_op_t                     read_op,
  input  logic                          read_same_as_loop,
  input  logic                          read_same_as_event,
  input  state_t                        read_state,
  input  logic [MSN_BITS-1:0]           read_msn,
  // verilator lint_off UNUSEDSIGNAL
  input  loop_result_t                  event_result,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                          tracker_full,

  input  logic [TICK_BITS-1:0]          tick,
  input  logic [7:0]                    nak_retry_ticks,
  input  logic [7:0]                    nak_defer_ticks,
  input  logic [7:0]                    dup_hold_ticks,
  input  logic [CTL_DATA_BITS-1:0]      ctl_data,

  output loop_result_t                  loop_result
);

  typedef enum logic [4:0] {
    DECISION_IDLE,
    DECISION_CLOSED,
    DECISION_ACCEPT_ACK,
    DECISION_ACCEPT_HOLD,
    DECISION_ACCEPT_ARM,
    DECISION_ACCEPT_DISARM,
    DECISION_EARLY_NAK,
    DECISION_EARLY_DEFER,
    DECISION_EARLY_DROP,
    DECISION_DUPLICATE_ACK,
    DECISION_DUPLICATE_DROP,
    DECISION_OPEN,
    DECISION_SETTINGS,
    DECISION_READ_STATE,
    DECISION_INVALID
  } decision_t;

  typedef struct packed {
    logic undefined;
    loop_result_t result;
  } outcome_t;

  state_t header_state;
  state_t state;
  logic [MSN_BITS-1:0] msn;
  logic [PSN_BITS-1:0] difference_read;
  logic [PSN_BITS-1:0] difference_loop;
  logic in_order;
  logic behind;
  logic header_open;
  logic [COUNT_BITS:0] pending_next;
  logic [COUNT_BITS-1:0] threshold;
  logic ack_due;

  logic [PSN_BITS-1:0] expected_next;
  logic [MSN_BITS-1:0] msn_next;
  logic [TAG_BITS-1:0] tag_next;
  logic [TICK_BITS-1:0] coalesce_deadline;
  logic [TICK_BITS-1:0] retry_deadline;
  logic [TICK_BITS-1:0] defer_deadline;
  logic [TICK_BITS-1:0] hold_deadline;

  decision_t accept_decision;
  decision_t early_decision;
  decision_t duplicate_decision;
  decision_t other_decision;
  outcome_t accept_outcome;
  outcome_t early_outcome;
  outcome_t duplicate_outcome;
  outcome_t other_outcome;
  outcome_t chosen;
  loop_result_t next;

  // Forwarded state
  assign header_state = read_same_as_loop ? loop_result.state : read_state;
  assign msn = read_same_as_loop ? loop_result.msn : read_msn;

  always_comb begin
    state = header_state;
    if (read_same_as_event) begin
      state.pending = event_result.state.pending;
      state.dup_answered = event_result.state.dup_answered;
      state.timer_armed = event_result.state.timer_armed;
      state.timer_tag = event_result.state.timer_tag;
    end
  end

  // Compare against both sources, then select
  assign difference_read = read_op.psn - read_state.expected;
  assign difference_loop = read_op.psn - loop_result.state.expected;
  assign in_order = read_same_as_loop ? read_op.psn == loop_result.state.expected : read_op.psn == read_state.expected;
  assign behind = read_same_as_loop ? difference_loop[PSN_BITS-1] : difference_read[PSN_BITS-1];
  assign header_open = read_op.valid && read_op.kind == OP_HEADER && state.open;

  // Increments
  assign expected_next = state.expected + 1'b1;
  assign msn_next = msn + 1'b1;
  assign tag_next = state.timer_tag + 1'b1;
  assign pending_next = {1'b0, state.pending} + 1'b1;

  // A coalescing count of 0 acknowledges every packet, as 1 does
  assign threshold = state.coalesce_count == '0 ? COUNT_BITS'(1) : state.coalesce_count;
  assign ack_due = read_op.ack_req || pending_next >= {1'b0, threshold};

  // Deadlines
  assign coalesce_deadline = tick + TICK_BITS'(state.coalesce_timer);
  assign retry_deadline = tick + TICK_BITS'(nak_retry_ticks);
  assign defer_deadline = tick + TICK_BITS'(nak_defer_ticks);
  assign hold_deadline = tick + TICK_BITS'(dup_hold_ticks);

  // Decision for each outcome of the compare
  always_comb begin
    if (ack_due) begin
      accept_decision = DECISION_ACCEPT_ACK;
    end else if (state.pending != '0) begin
      accept_decision = DECISION_ACCEPT_HOLD;
    end else if (state.coalesce_timer != '0) begin
      accept_decision = DECISION_ACCEPT_ARM;
    end else begin
      accept_decision = DECISION_ACCEPT_DISARM;
    end

    if (state.nak_outstanding) begin
      early_decision = DECISION_EARLY_DROP;
    end else if (tracker_full) begin
      early_decision = DECISION_EARLY_DEFER;
    end else begin
      early_decision = DECISION_EARLY_NAK;
    end

    if (state.nak_outstanding || state.dup_answered) begin
      duplicate_decision = DECISION_DUPLICATE_DROP;
    end else begin
      duplicate_decision = DECISION_DUPLICATE_ACK;
    end
  end

  // Decision for every other operation
  always_comb begin
    other_decision = DECISION_INVALID;
    if (!read_op.valid) begin
      other_decision = DECISION_IDLE;
    end else begin
      unique case (read_op.kind)
        OP_HEADER: begin
          other_decision = DECISION_CLOSED;
        end
        OP_OPEN: other_decision = DECISION_OPEN;
        OP_SETTINGS: other_decision = DECISION_SETTINGS;
        OP_READ_STATE: other_decision = DECISION_READ_STATE;
        default: other_decision = DECISION_INVALID;
      endcase
    end
  end

  // Next state, record and timer arm of one decision
  function automatic outcome_t outcome(input decision_t choice);
    loop_result_t result;
    logic undefined;
    undefined = 1'b0;
    result = '0;
    result.valid = read_op.valid;
    result.kind = read_op.kind;
    result.conn = read_op.conn;
    result.state = state;
    result.msn = msn;

    unique case (choice)
      DECISION_IDLE,
      DECISION_READ_STATE: begin
      end

      DECISION_CLOSED: begin
        result.count[COUNTER_CLOSED] = 1'b1;
      end

      DECISION_ACCEPT_ACK,
      DECISION_ACCEPT_HOLD,
      DECISION_ACCEPT_ARM,
      DECISION_ACCEPT_DISARM: begin
        result.state_write = 1'b1;
        result.ack_write = read_op.last;
        result.state.expected = expected_next;
        result.msn = read_op.last ? msn_next : msn;
        result.state.dup_answered = 1'b0;
        result.state.nak_outstanding = 1'b0;
        result.state.pending = pending_next[COUNT_BITS-1:0];
        result.count[COUNTER_ACCEPTED] = 1'b1;
        if (choice == DECISION_ACCEPT_ACK) begin
          result.state.pending = '0;
          result.state.timer_armed = 1'b0;
          result.record_valid = 1'b1;
          result.count[COUNTER_ACK] = 1'b1;
        end else if (choice == DECISION_ACCEPT_HOLD) begin
          result.state.timer_armed = state.timer_armed && !state.nak_outstanding;
        end else if (choice == DECISION_ACCEPT_ARM) begin
          result.state.timer_armed = 1'b1;
          result.state.timer_tag = tag_next;
          result.arm_valid = 1'b1;
          result.arm_kind = TIMER_COALESCE;
          result.arm_deadline = coalesce_deadline;
        end else begin
          result.state.timer_armed = 1'b0;
        end
      end

      DECISION_EARLY_NAK,
      DECISION_EARLY_DEFER: begin
        result.state_write = 1'b1;
        result.state.nak_outstanding = 1'b1;
        result.state.pending = '0;
        result.state.timer_armed = 1'b1;
        result.state.timer_tag = tag_next;
        result.arm_valid = 1'b1;
        result.arm_kind = TIMER_NAK;
        result.count[COUNTER_EARLY] = 1'b1;
        if (choice == DECISION_EARLY_NAK) begin
          result.arm_deadline = retry_deadline;
          result.record_valid = 1'b1;
          result.record_nak = 1'b1;
          result.count[COUNTER_NAK] = 1'b1;
        end else begin
          result.arm_deadline = defer_deadline;
          result.count[COUNTER_DEFERRED] = 1'b1;
        end
      end

      DECISION_EARLY_DROP: begin
        result.count[COUNTER_EARLY] = 1'b1;
      end

      DECISION_DUPLICATE_ACK: begin
        result.state_write = 1'b1;
        result.state.dup_answered = 1'b1;
        result.state.pending = '0;
        result.state.timer_armed = 1'b1;
        result.state.timer_tag = tag_next;
        result.arm_valid = 1'b1;
        result.arm_kind = TIMER_COALESCE;
        result.arm_deadline = hold_deadline;
        result.record_valid = 1'b1;
        result.count[COUNTER_DUPLICATE] = 1'b1;
        result.count[COUNTER_ACK] = 1'b1;
      end

      DECISION_DUPLICATE_DROP: begin
        result.count[COUNTER_DUPLICATE] = 1'b1;
      end

      // The timer tag survives an OPEN, so that an event queued before it stays stale
      DECISION_OPEN: begin
        result.state_write = 1'b1;
        result.ack_write = 1'b1;
        result.state = '0;
        result.state.expected = ctl_data[CTL_PSN_LSB +: PSN_BITS];
        result.state.open = 1'b1;
        result.state.timer_tag = state.timer_tag;
        result.state.coalesce_count = ctl_data[CTL_COUNT_LSB +: COUNT_BITS];
        result.state.coalesce_timer = ctl_data[CTL_TIMER_LSB +: COUNT_BITS];
        result.msn = ctl_data[CTL_MSN_LSB +: MSN_BITS];
      end

      DECISION_SETTINGS: begin
        result.state_write = 1'b1;
        result.state.coalesce_count = ctl_data[CTL_COUNT_LSB +: COUNT_BITS];
        result.state.coalesce_timer = ctl_data[CTL_TIMER_LSB +: COUNT_BITS];
        if (!ctl_data[CTL_ENABLE_BIT]) begin
          result.state.open = 1'b0;
          result.state.timer_armed = 1'b0;
        end
      end

      default: begin
        undefined = 1'b1;
      end
    endcase

    return {undefined, result};
  endfunction

  assign accept_outcome = outcome(accept_decision);
  assign early_outcome = outcome(early_decision);
  assign duplicate_outcome = outcome(duplicate_decision);
  assign other_outcome = outcome(other_decision);

  // Compare picks the outcome
  always_comb begin
    if (!header_open) begin
      chosen = other_outcome;
    end else if (in_order) begin
      chosen = accept_outcome;
    end else if (!behind) begin
      chosen = early_outcome;
    end else begin
      chosen = duplicate_outcome;
    end
  end

  assign next = chosen.result;

  // Loop register
  always_ff @(posedge core_clk) begin
    loop_result <= next;
    if (!rst_n) begin
      loop_result.valid <= 1'b0;
      loop_result.state_write <= 1'b0;
      loop_result.ack_write <= 1'b0;
      loop_result.record_valid <= 1'b0;
      loop_result.record_nak <= 1'b0;
      loop_result.arm_valid <= 1'b0;
      loop_result.count <= '0;
    end
  end

  // Defined decision
  assert property (@(posedge core_clk) disable iff (!rst_n) !chosen.undefined)
    else $error("state loop: operation kind %0d has no defined decision", read_op.kind);

  // Expected PSN moves only on an in-order accept or an OPEN
  assert property (@(posedge core_clk) disable iff (!rst_n)
      next.state.expected == state.expected
      || (read_op.valid && read_op.kind == OP_HEADER && state.open && in_order)
      || (read_op.valid && read_op.kind == OP_OPEN))
    else $error("state loop: expected PSN of connection %0d changed without an accept", read_op.conn);

  // One NAK per gap
  assert property (@(posedge core_clk) disable iff (!rst_n)
      !(next.record_valid && next.record_nak)
      || (read_op.kind == OP_HEADER && !state.nak_outstanding && next.state.nak_outstanding))
    else $error("state loop: NAK record for connection %0d without a new gap", read_op.conn);

  // One forwarding source a cycle
  assert property (@(posedge core_clk) disable iff (!rst_n)
      !(read_op.valid && read_same_as_loop && read_same_as_event))
    else $error("state loop: connection %0d forwarded from both loop registers", read_op.conn);

endmodule
