// Shadow check of the state table. We keep our own expected PSN, open, NAK-outstanding and
// timer bits for every connection, and its MSN from the acknowledgment table, updated only
// from the OPEN and SETTINGS commands and the table writes of both issue paths. Each
// operation issued on the header path or the event path is delayed by the pipeline depth
// and its writes, timer arm and records are judged against the shadow. Nothing here reads
// the loops' forwarding or decision signals, and nothing is driven but assertions.
module gbn_invariant_check
  import gbn_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                     core_clk,
  input  logic                     rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  slice_op_t                issue_op,
  input  event_op_t                issue_event,
  input  logic [CTL_DATA_BITS-1:0] command_data,
  input  loop_result_t             header_result,
  input  loop_result_t             event_result
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int CONNECTIONS = 1 << SLICE_CONN_BITS;
  localparam int PATHS = 2;
  localparam int HEADER_PATH = 0;
  localparam int EVENT_PATH = 1;

  // Operation of either path
  typedef struct packed {
    op_kind_t kind;
    logic [SLICE_CONN_BITS-1:0] conn;
    logic [PSN_BITS-1:0] psn;
    logic last;
    logic timer_kind;
    logic [TAG_BITS-1:0] timer_tag;
  } checked_op_t;

  typedef struct packed {
    logic [PSN_BITS-1:0] expected;
    logic open;
    logic nak_outstanding;
    logic timer_armed;
    logic [TAG_BITS-1:0] timer_tag;
  } shadow_t;

  shadow_t shadow [CONNECTIONS];
  logic [MSN_BITS-1:0] shadow_msn [CONNECTIONS];
  shadow_t [PATHS-1:0] shadow_next;

  checked_op_t [PATHS-1:0] issued;
  logic [PATHS-1:0] issued_valid;
  logic [PATHS-1:0] write_valid;
  logic [PATHS-1:0][SLICE_CONN_BITS-1:0] result_conn;
  state_t [PATHS-1:0] write_state;
  logic [PATHS-1:0] ack_valid;
  logic [PATHS-1:0] record_valid;
  logic [PATHS-1:0][MSN_BITS-1:0] result_msn;
  logic [PATHS-1:0] arm_valid;
  logic [PATHS-1:0] nak_valid;
  logic [PATHS-1:0] nak_deferred;

  logic [PATHS-1:0] delayed_valid [DEPTH];
  checked_op_t [PATHS-1:0] delayed_op [DEPTH];
  logic [PSN_BITS-1:0] delayed_psn [DEPTH];
  logic [MSN_BITS-1:0] delayed_msn [DEPTH];
  logic delayed_enable [DEPTH];

  // Issue taps
  assign issued_valid[HEADER_PATH] = issue_op.valid;
  assign issued[HEADER_PATH].kind = issue_op.kind;
  assign issued[HEADER_PATH].conn = issue_op.conn;
  assign issued[HEADER_PATH].psn = issue_op.psn;
  assign issued[HEADER_PATH].last = issue_op.last;
  assign issued[HEADER_PATH].timer_kind = 1'b0;
  assign issued[HEADER_PATH].timer_tag = '0;

  assign issued_valid[EVENT_PATH] = issue_event.valid;
  assign issued[EVENT_PATH].kind = OP_EVENT;
  assign issued[EVENT_PATH].conn = issue_event.conn;
  assign issued[EVENT_PATH].psn = '0;
  assign issued[EVENT_PATH].last = 1'b0;
  assign issued[EVENT_PATH].timer_kind = issue_event.kind;
  assign issued[EVENT_PATH].timer_tag = issue_event.tag;

  // Loop register taps
  assign write_valid[HEADER_PATH] = header_result.state_write;
  assign result_conn[HEADER_PATH] = header_result.conn;
  assign write_state[HEADER_PATH] = header_result.state;
  assign ack_valid[HEADER_PATH] = header_result.ack_write;
  assign record_valid[HEADER_PATH] = header_result.record_valid;
  assign result_msn[HEADER_PATH] = header_result.msn;
  assign arm_valid[HEADER_PATH] = header_result.arm_valid;
  assign nak_valid[HEADER_PATH] = header_result.record_valid && header_result.record_nak;
  assign nak_deferred[HEADER_PATH] = header_result.count[COUNTER_DEFERRED] && header_result.arm_valid
                                  && header_result.arm_kind == TIMER_NAK;

  assign write_valid[EVENT_PATH] = event_result.state_write;
  assign result_conn[EVENT_PATH] = event_result.conn;
  assign write_state[EVENT_PATH] = event_result.state;
  assign ack_valid[EVENT_PATH] = event_result.ack_write;
  assign record_valid[EVENT_PATH] = event_result.record_valid;
  assign result_msn[EVENT_PATH] = event_result.msn;
  assign arm_valid[EVENT_PATH] = event_result.arm_valid;
  assign nak_valid[EVENT_PATH] = event_result.record_valid && event_result.record_nak;
  assign nak_deferred[EVENT_PATH] = event_result.count[COUNTER_DEFERRED] && event_result.arm_valid
                                 && event_result.arm_kind == TIMER_NAK;

  // Operations from issue to the loop registers
  always_ff @(posedge core_clk) begin
    delayed_valid[0] <= issued_valid;
    delayed_op[0] <= issued;
    delayed_psn[0] <= command_data[CTL_PSN_LSB +: PSN_BITS];
    delayed_msn[0] <= command_data[CTL_MSN_LSB +: MSN_BITS];
    delayed_enable[0] <= command_data[CTL_ENABLE_BIT];
    for (int stage = 1; stage < DEPTH; stage++) begin
      delayed_valid[stage] <= delayed_valid[stage - 1];
      delayed_op[stage] <= delayed_op[stage - 1];
      delayed_psn[stage] <= delayed_psn[stage - 1];
      delayed_msn[stage] <= delayed_msn[stage - 1];
      delayed_enable[stage] <= delayed_enable[stage - 1];
    end
    if (!rst_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        delayed_valid[stage] <= '0;
      end
    end
  end

  // Expected outcome on each path
  for (genvar path = 0; path < PATHS; path++) begin : g_path
    checked_op_t op;
    logic valid;
    shadow_t entry;
    logic [PSN_BITS-1:0] difference;
    logic header;
    logic in_order;
    logic gap_opens;
    logic timer_event;
    logic event_live;
    logic nak_live;
    logic opening;
    logic closing;
    logic [PSN_BITS-1:0] expected_next;
    logic [MSN_BITS-1:0] msn_next;
    logic nak_next;
    logic [TAG_BITS-1:0] tag_next;
    shadow_t written;

    assign op = delayed_op[DEPTH-1][path];
    assign valid = delayed_valid[DEPTH-1][path];
    assign entry = shadow[op.conn];
    assign difference = op.psn - entry.expected;
    assign header = valid && op.kind == OP_HEADER && entry.open;
    assign in_order = header && difference == '0;
    assign gap_opens = header && difference != '0 && !difference[PSN_BITS-1] && !entry.nak_outstanding;
    assign timer_event = valid && op.kind == OP_EVENT;
    assign event_live = timer_event && entry.open && entry.timer_armed && op.timer_tag == entry.timer_tag
                     && op.timer_kind == entry.nak_outstanding;
    assign nak_live = valid && op.kind == OP_EVENT && op.timer_kind == TIMER_NAK && entry.open
                   && entry.timer_armed && entry.nak_outstanding && op.timer_tag == entry.timer_tag;
    assign opening = valid && op.kind == OP_OPEN;
    assign closing = valid && op.kind == OP_SETTINGS && !delayed_enable[DEPTH-1];

    assign expected_next = opening ? delayed_psn[DEPTH-1] : entry.expected + PSN_BITS'(in_order);
    assign msn_next = opening ? delayed_msn[DEPTH-1] : shadow_msn[op.conn] + MSN_BITS'(in_order && op.last);
    assign nak_next = !opening && !in_order && (entry.nak_outstanding || gap_opens);
    assign tag_next = entry.timer_tag + TAG_BITS'(arm_valid[path]);

    assign written.expected = write_state[path].expected;
    assign written.open = opening || (entry.open && !closing);
    assign written.nak_outstanding = write_state[path].nak_outstanding;
    assign written.timer_armed = write_state[path].timer_armed;
    assign written.timer_tag = write_state[path].timer_tag;
    assign shadow_next[path] = written;

    // Expected PSN moves by exactly one on an in-order accept, and an OPEN sets it
    expected_psn: assert property (@(posedge core_clk) disable iff (!rst_n)
        !write_valid[path]
        || (valid && result_conn[path] == op.conn && write_state[path].expected == expected_next))
      else $error("invariant check: connection %0d written with expected PSN %06h, shadow gives %06h",
                  result_conn[path], write_state[path].expected, expected_next);

    // The MSN moves by one on the in-order last packet of a message, and an OPEN sets it.
    // Every record carries it, so a wrong forward shows on an event's ACK or NAK too.
    expected_msn: assert property (@(posedge core_clk) disable iff (!rst_n)
        !(ack_valid[path] || record_valid[path])
        || (valid && result_conn[path] == op.conn && result_msn[path] == msn_next))
      else $error("invariant check: connection %0d written or recorded with MSN %06h, shadow gives %06h",
                  result_conn[path], result_msn[path], msn_next);

    in_order_write: assert property (@(posedge core_clk) disable iff (!rst_n)
        !(in_order || opening) || write_valid[path])
      else $error("invariant check: in-order header or OPEN of connection %0d wrote no state", op.conn);

    // A gap opens once, on the first early header, and only an in-order accept closes it
    gap_state: assert property (@(posedge core_clk) disable iff (!rst_n)
        (write_valid[path] || !gap_opens)
        && (!write_valid[path] || write_state[path].nak_outstanding == nak_next))
      else $error("invariant check: NAK outstanding of connection %0d differs from the shadow's %0d after its operation",
                  op.conn, nak_next);

    // One NAK per gap from headers, then only on live NAK timer events
    nak_record: assert property (@(posedge core_clk) disable iff (!rst_n)
        !nak_valid[path] || (result_conn[path] == op.conn && (gap_opens || nak_live)))
      else $error("invariant check: NAK record for connection %0d without a new gap or a live NAK timer",
                  op.conn);

    // An event writes, arms or records exactly when the copy shows its timer live
    event_live_write: assert property (@(posedge core_clk) disable iff (!rst_n)
        !timer_event
        || ((write_valid[path] || arm_valid[path] || record_valid[path]) ? event_live : (!event_live || write_valid[path])))
      else $error("invariant check: event of connection %0d wrote %0d armed %0d recorded %0d, the copy shows it live %0d",
                  op.conn, write_valid[path], arm_valid[path], record_valid[path], event_live);

    // A new gap gets its NAK at once, or a deferral that arms the NAK timer for it
    gap_nak: assert property (@(posedge core_clk) disable iff (!rst_n)
        !gap_opens || (result_conn[path] == op.conn && (nak_valid[path] || nak_deferred[path])))
      else $error("invariant check: gap of connection %0d opened with neither a NAK record nor a deferred NAK",
                  op.conn);

    // The tag moves by one on each arm, and only an arm sets the armed bit. A stale state
    // taken by one path shows here, because the other path's disarm or rearm is in the shadow.
    timer_state: assert property (@(posedge core_clk) disable iff (!rst_n)
        !(write_valid[path] || arm_valid[path])
        || (write_valid[path] && write_state[path].timer_tag == tag_next
            && (arm_valid[path] ? write_state[path].timer_armed
                                : (!write_state[path].timer_armed || entry.timer_armed))))
      else $error("invariant check: connection %0d written with timer armed %0d tag %04h, shadow gives armed %0d tag %04h and arm %0d",
                  op.conn, write_state[path].timer_armed, write_state[path].timer_tag,
                  entry.timer_armed, entry.timer_tag, arm_valid[path]);
  end

  // The two paths never write one connection in a cycle, so the shadow takes both writes
  one_writer: assert property (@(posedge core_clk) disable iff (!rst_n)
      !(write_valid[HEADER_PATH] && write_valid[EVENT_PATH]
        && result_conn[HEADER_PATH] == result_conn[EVENT_PATH]))
    else $error("invariant check: both paths wrote connection %0d in one cycle", result_conn[HEADER_PATH]);

  // Shadow, closed by the reset sweep
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int conn = 0; conn < CONNECTIONS; conn++) begin
        shadow[conn] <= '0;
        shadow_msn[conn] <= '0;
      end
    end else begin
      for (int path = 0; path < PATHS; path++) begin
        if (write_valid[path]) begin
          shadow[result_conn[path]] <= shadow_next[path];
        end
        if (ack_valid[path]) begin
          shadow_msn[result_conn[path]] <= result_msn[path];
        end
      end
    end
  end

endmodule
