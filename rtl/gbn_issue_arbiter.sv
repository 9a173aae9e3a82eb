// The issue arbiter loads one operation a cycle into the issue register, in the order
// control command, timer event that has waited 32 cycles, header, timer event. Nothing
// after issue can stall, so an operation is issued only when the record queue has room
// for a record from it and from every header or event already in flight.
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
  input  logic [3:0]                   record_queue_count,

  output slice_op_t                    issue_op
);

  logic issue_may_record;
  logic [3:0] records_in_flight;
  logic room;
  logic issue;
  logic pick_ctl;
  logic pick_aged_event;
  logic pick_header;
  logic pick_event;
  slice_op_t next_op;

  // Record queue room
  assign issue_may_record = issue_op.valid && (issue_op.kind == OP_HEADER || issue_op.kind == OP_EVENT);
  assign records_in_flight = 4'(issue_may_record) + 4'(access_may_record) + 4'(read_may_record) + 4'(loop_record);
  assign room = record_queue_count + records_in_flight < 4'(RECORD_QUEUE_DEPTH);

  // Priority
  assign issue = enable && room && !issue_hold;
  assign pick_ctl = issue && ctl_pending;
  assign pick_aged_event = issue && !ctl_pending && event_valid && event_aged;
  assign pick_header = issue && !ctl_pending && !(event_valid && event_aged) && header_valid;
  assign pick_event = issue && !ctl_pending && !header_valid && event_valid;

  assign ctl_take = pick_ctl;
  assign event_pop = pick_aged_event || pick_event;
  assign header_take = pick_header;

  // Issue register
  always_comb begin
    next_op = '0;
    next_op.valid = pick_ctl || event_pop || pick_header;
    next_op.psn = header.psn;
    next_op.last = header.last;
    next_op.ack_req = header.ack_req;
    next_op.timer_kind = event_kind;
    next_op.timer_tag = event_tag;
    if (pick_ctl) begin
      next_op.kind = ctl_kind;
      next_op.conn = ctl_conn;
    end else if (event_pop) begin
      next_op.kind = OP_EVENT;
      next_op.conn = event_conn;
    end else begin
      next_op.kind = OP_HEADER;
      next_op.conn = header.conn;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_op <= next_op;
    if (!rst_n) begin
      issue_op.valid <= 1'b0;
    end
  end

  // Records owed within the queue
  assert property (@(posedge core_clk) disable iff (!rst_n) record_queue_count + records_in_flight <= 4'(RECORD_QUEUE_DEPTH))
    else $error("issue arbiter: more records owed than the record queue holds");

endmodule
