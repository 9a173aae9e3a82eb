// The issue arbiter loads the header path and the event path each cycle. The header path
// takes a control command, else a header, and the event path takes the head of the timer
// event queue beside that header when their c[0] differ, so that the two operations use
// different macros. An event issues alone when no header is ready or once it has waited
// 32 cycles without a partner. Nothing after issue can stall, so an operation is issued
// only when the record queue has room for a record from it and from every operation
// already in flight.
module gbn_issue_arbiter
  import gbn_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,

  input  logic                         enable,
  input  logic                         issue_hold,

  input  logic                         ctl_pending,
  input  op_kind_t                     ctl_kind,
  input  logic [SLICE_CONN_BITS-1:0]   ctl_conn,
  output logic                         ctl_take,

  input  logic                         event_valid,
  input  logic [SLICE_CONN_BITS-1:0]   event_conn,
  input  logic                         event_kind,
  input  logic [TAG_BITS-1:0]          event_tag,
  input  logic                         event_aged,
  output logic                         event_pop,

  input  logic                         header_valid,
  input  header_t                      header,
  output logic                         header_take,

  input  logic                         access_may_record,
  input  logic                         read_may_record,
  input  logic                         loop_record,
  input  logic                         event_access_valid,
  input  logic                         event_read_valid,
  input  logic                         event_loop_record,
  input  logic [3:0]                   record_queue_count,

  output slice_op_t                    issue_op,
  output event_op_t                    issue_event
);

  logic issue_may_record;
  logic [2:0] header_records;
  logic [2:0] events_in_flight;
  logic [4:0] records_owed;
  logic room_one;
  logic room_two;
  logic issue;
  logic pairable;
  logic pick_ctl;
  logic pick_header;
  logic pick_event;
  slice_op_t next_op;
  event_op_t next_event;

  // Record queue room
  assign issue_may_record = issue_op.valid && issue_op.kind == OP_HEADER;
  assign header_records = 3'(issue_may_record) + 3'(access_may_record) + 3'(read_may_record) + 3'(loop_record);
  assign events_in_flight = 3'(issue_event.valid) + 3'(event_access_valid) + 3'(event_read_valid) + 3'(event_loop_record);
  assign records_owed = 5'(record_queue_count) + 5'(header_records) + 5'(events_in_flight);
  assign room_one = records_owed < 5'(RECORD_QUEUE_DEPTH);
  assign room_two = records_owed < 5'(RECORD_QUEUE_DEPTH - 1);

  // An event beside a header adds a record to a queue that drains one a cycle. It pairs
  // only into an empty record queue with at most one other event in flight, so that a
  // header's NAK never waits behind more than two event records.
  assign pairable = event_valid && header_valid && event_conn[0] != header.conn[0]
                    && record_queue_count == '0 && events_in_flight <= 3'd1 && room_two;

  // Priority
  assign issue = enable && room_one && !issue_hold;
  assign pick_ctl = issue && ctl_pending;
  assign pick_header = issue && !ctl_pending && header_valid && (!event_aged || pairable);
  assign pick_event = issue && !ctl_pending && event_valid && (event_aged || !header_valid || pairable);

  assign ctl_take = pick_ctl;
  assign header_take = pick_header;
  assign event_pop = pick_event;

  // Issue registers
  always_comb begin
    next_op = '0;
    next_op.valid = pick_ctl || pick_header;
    next_op.psn = header.psn;
    next_op.last = header.last;
    next_op.ack_req = header.ack_req;
    if (pick_ctl) begin
      next_op.kind = ctl_kind;
      next_op.conn = ctl_conn;
    end else begin
      next_op.kind = OP_HEADER;
      next_op.conn = header.conn;
    end
  end

  assign next_event.valid = pick_event;
  assign next_event.conn = event_conn;
  assign next_event.kind = event_kind;
  assign next_event.tag = event_tag;

  always_ff @(posedge core_clk) begin
    issue_op <= next_op;
    issue_event <= next_event;
    if (!rst_n) begin
      issue_op.valid <= 1'b0;
      issue_event.valid <= 1'b0;
    end
  end

  // Records owed within the queue
  assert property (@(posedge core_clk) disable iff (!rst_n) records_owed <= 5'(RECORD_QUEUE_DEPTH))
    else $error("issue arbiter: more records owed than the record queue holds");

  // A pair never shares a macro
  assert property (@(posedge core_clk) disable iff (!rst_n)
      !(issue_op.valid && issue_event.valid && issue_op.conn[0] == issue_event.conn[0]))
    else $error("issue arbiter: header path and event path issued on one c[0]");

endmodule
