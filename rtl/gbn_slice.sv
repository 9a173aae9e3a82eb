// Hardened slice of 512 connections with their tables, timers and Go-back-N loop
module gbn_slice
  import gbn_pkg::*;
#(
  parameter int NAK_TRACKER_ENTRIES = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        hdr0_valid,
  input  logic [8:0]  hdr0_conn,
  input  logic [23:0] hdr0_psn,
  input  logic        hdr0_last,
  input  logic        hdr0_ack_req,
  input  logic        hdr0_mark,
  input  logic        hdr1_valid,
  input  logic [8:0]  hdr1_conn,
  input  logic [23:0] hdr1_psn,
  input  logic        hdr1_last,
  input  logic        hdr1_ack_req,
  input  logic        hdr1_mark,
  output logic        hdr_dequeue,
  output logic        slice_ready,

  output logic        rec_valid,
  output logic [1:0]  rec_kind,
  output logic [8:0]  rec_conn,
  output logic [23:0] rec_psn,
  output logic [23:0] rec_msn,
  output logic [7:0]  rec_echo,
  output logic [5:0]  rec_tag,
  input  logic        rec_credit,

  input  logic        nak_sent_valid,
  input  logic [5:0]  nak_sent_tag,

  input  logic        ctl_valid,
  input  logic [1:0]  ctl_op,
  input  logic [8:0]  ctl_conn,
  input  logic [55:0] ctl_data,
  output logic        ctl_done,
  output logic [63:0] ctl_rdata,

  input  logic [15:0] tick,
  input  logic [7:0]  nak_retry_ticks,
  input  logic [7:0]  nak_defer_ticks,
  input  logic [7:0]  dup_hold_ticks,
  input  logic [7:0]  echo_threshold
);

  // Slice-local signals
  header_t lane0_header;
  header_t lane1_header;
  logic header_valid;
  header_t header;
  logic header_take;

  logic sweep_active;
  logic [6:0] sweep_row;
  logic timers_swept;

  logic [TICK_BITS-1:0] tick_held;
  logic [7:0] retry_held;
  logic [7:0] defer_held;
  logic [7:0] hold_held;

  logic ctl_pending;
  op_kind_t ctl_kind;
  logic [SLICE_CONN_BITS-1:0] ctl_conn_held;
  logic [CTL_DATA_BITS-1:0] ctl_data_held;
  logic ctl_take;
  logic [2:0] counter_index;
  logic [COUNTER_BITS-1:0] counter_value;

  logic event_valid;
  logic [SLICE_CONN_BITS-1:0] event_conn;
  logic event_kind;
  logic [TAG_BITS-1:0] event_tag;
  logic event_aged;
  logic event_pop;
  logic issue_hold;

  slice_op_t issue_op;
  // verilator lint_off UNUSEDSIGNAL
  slice_op_t access_op;
  // verilator lint_on UNUSEDSIGNAL
  slice_op_t read_op;
  logic read_same_as_loop;
  logic read_same_as_event;
  state_t read_state;
  logic [MSN_BITS-1:0] read_msn;

  event_op_t issue_event;
  // verilator lint_off UNUSEDSIGNAL
  event_op_t access_event;
  // verilator lint_on UNUSEDSIGNAL
  event_op_t read_event;
  logic event_same_as_loop;
  logic event_same_as_event;
  state_t event_state;
  logic [MSN_BITS-1:0] event_msn;

  logic tracker_hit;
  logic header_tracker_full;
  logic event_tracker_full;
  logic header_nak;
  logic event_nak;
  logic [TRACKER_TAG_BITS-1:0] header_tag;
  logic [TRACKER_TAG_BITS-1:0] event_tag_taken;

  loop_result_t loop_result;
  loop_result_t event_result;
  record_t loop_record_word;
  record_t event_record_word;
  record_t out_record;
  logic [3:0] record_queue_count;

  logic unused_inputs;

  // Inputs unread in A0
  assign unused_inputs = ^{hdr0_mark, hdr1_mark, echo_threshold, scan_in};
  assign scan_out = '0;

  // Global settings
  always_ff @(posedge core_clk) begin
    tick_held <= tick;
    retry_held <= nak_retry_ticks;
    defer_held <= nak_defer_ticks;
    hold_held <= dup_hold_ticks;
  end

  // Sweep and ready
  gbn_table_sweep u_sweep (
    .core_clk (core_clk),
    .rst_n    (core_rst_n),
    .active   (sweep_active),
    .row      (sweep_row)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= !sweep_active && timers_swept;
    end
  end

  // Headers
  assign lane0_header.conn = hdr0_conn;
  assign lane0_header.psn = hdr0_psn;
  assign lane0_header.last = hdr0_last;
  assign lane0_header.ack_req = hdr0_ack_req;

  assign lane1_header.conn = hdr1_conn;
  assign lane1_header.psn = hdr1_psn;
  assign lane1_header.last = hdr1_last;
  assign lane1_header.ack_req = hdr1_ack_req;

  gbn_input_queue u_input_queue (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lane0_valid  (hdr0_valid),
    .lane0_header (lane0_header),
    .lane1_valid  (hdr1_valid),
    .lane1_header (lane1_header),
    .head_valid   (header_valid),
    .head         (header),
    .take         (header_take),
    .hdr_dequeue  (hdr_dequeue)
  );

  // Control commands
  gbn_control u_control (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ctl_valid     (ctl_valid),
    .ctl_op        (ctl_op),
    .ctl_conn      (ctl_conn),
    .ctl_data      (ctl_data),
    .pending       (ctl_pending),
    .kind          (ctl_kind),
    .conn          (ctl_conn_held),
    .data          (ctl_data_held),
    .take          (ctl_take),
    .counter_index (counter_index),
    .counter_value (counter_value),
    .loop_result   (loop_result),
    .ctl_done      (ctl_done),
    .ctl_rdata     (ctl_rdata)
  );

  // Issue
  gbn_issue_arbiter u_arbiter (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n),
    .enable             (slice_ready),
    .issue_hold         (issue_hold),
    .ctl_pending        (ctl_pending),
    .ctl_kind           (ctl_kind),
    .ctl_conn           (ctl_conn_held),
    .ctl_take           (ctl_take),
    .event_valid        (event_valid),
    .event_conn         (event_conn),
    .event_kind         (event_kind),
    .event_tag          (event_tag),
    .event_aged         (event_aged),
    .event_pop          (event_pop),
    .header_valid       (header_valid),
    .header             (header),
    .header_take        (header_take),
    .access_may_record  (access_op.valid && access_op.kind == OP_HEADER),
    .read_may_record    (read_op.valid && read_op.kind == OP_HEADER),
    .loop_record        (loop_result.record_valid),
    .event_access_valid (access_event.valid),
    .event_read_valid   (read_event.valid),
    .event_loop_record  (event_result.record_valid),
    .record_queue_count (record_queue_count),
    .issue_op           (issue_op),
    .issue_event        (issue_event)
  );

  // Tables and forwarding
  gbn_tables u_tables (
    .core_clk             (core_clk),
    .rst_n                (core_rst_n),
    .issue_op             (issue_op),
    .issue_event          (issue_event),
    .loop_result          (loop_result),
    .event_result         (event_result),
    .sweep_active         (sweep_active),
    .sweep_row            (sweep_row),
    .access_op            (access_op),
    .read_op              (read_op),
    .read_same_as_loop    (read_same_as_loop),
    .read_same_as_event   (read_same_as_event),
    .read_register_state  (read_state),
    .read_register_msn    (read_msn),
    .access_event         (access_event),
    .read_event           (read_event),
    .event_same_as_loop   (event_same_as_loop),
    .event_same_as_event  (event_same_as_event),
    .event_register_state (event_state),
    .event_register_msn   (event_msn)
  );

  // NAK tracker
  assign header_nak = loop_result.record_valid && loop_result.record_nak;
  assign event_nak = event_result.record_valid && event_result.record_nak;

  gbn_nak_tracker #(
    .ENTRIES (NAK_TRACKER_ENTRIES)
  ) u_tracker (
    .core_clk            (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lookup_conn         (access_event.conn),
    .event_same_as_loop  (event_same_as_loop),
    .event_same_as_event (event_same_as_event),
    .event_beside_header (read_op.valid && read_op.kind == OP_HEADER),
    .event_hit           (tracker_hit),
    .event_full          (event_tracker_full),
    .header_full         (header_tracker_full),
    .header_take         (header_nak),
    .header_conn         (loop_result.conn),
    .header_tag          (header_tag),
    .event_take          (event_nak),
    .event_conn          (event_result.conn),
    .event_tag           (event_tag_taken),
    .nak_sent_valid      (nak_sent_valid),
    .nak_sent_tag        (nak_sent_tag)
  );

  // Header loop
  gbn_state_loop u_loop (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n),
    .read_op            (read_op),
    .read_same_as_loop  (read_same_as_loop),
    .read_same_as_event (read_same_as_event),
    .read_state         (read_state),
    .read_msn           (read_msn),
    .event_result       (event_result),
    .tracker_full       (header_tracker_full),
    .tick               (tick_held),
    .nak_retry_ticks    (retry_held),
    .nak_defer_ticks    (defer_held),
    .dup_hold_ticks     (hold_held),
    .ctl_data           (ctl_data_held),
    .loop_result        (loop_result)
  );

  // Event loop
  gbn_event_loop u_event_loop (
    .core_clk            (core_clk),
    .rst_n               (core_rst_n),
    .read_event          (read_event),
    .event_same_as_loop  (event_same_as_loop),
    .event_same_as_event (event_same_as_event),
    .read_state          (event_state),
    .read_msn            (event_msn),
    .loop_result         (loop_result),
    .tracker_hit         (tracker_hit),
    .tracker_full        (event_tracker_full),
    .tick                (tick_held),
    .nak_retry_ticks     (retry_held),
    .nak_defer_ticks     (defer_held),
    .event_result        (event_result)
  );

  // Timers
  gbn_timers u_timers (
    .core_clk            (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .tick                (tick_held),
    .header_arm_valid    (loop_result.arm_valid),
    .header_loop_conn    (loop_result.conn),
    .header_arm_kind     (loop_result.arm_kind),
    .header_arm_deadline (loop_result.arm_deadline),
    .header_arm_tag      (loop_result.state.timer_tag),
    .header_update_valid (loop_result.state_write),
    .header_update_value (loop_result.state.timer_armed),
    .event_arm_valid     (event_result.arm_valid),
    .event_loop_conn     (event_result.conn),
    .event_arm_kind      (event_result.arm_kind),
    .event_arm_deadline  (event_result.arm_deadline),
    .event_arm_tag       (event_result.state.timer_tag),
    .event_update_valid  (event_result.state_write),
    .event_update_value  (event_result.state.timer_armed),
    .event_valid         (event_valid),
    .event_conn          (event_conn),
    .event_kind          (event_kind),
    .event_tag           (event_tag),
    .event_aged          (event_aged),
    .event_pop           (event_pop),
    .issue_hold          (issue_hold),
    .sweep_done          (timers_swept)
  );

  // Records
  assign loop_record_word.kind = loop_result.record_nak ? KIND_NAK : KIND_ACK;
  assign loop_record_word.conn = loop_result.conn;
  assign loop_record_word.psn = loop_result.state.expected;
  assign loop_record_word.msn = loop_result.msn;
  assign loop_record_word.tag = loop_result.record_nak ? header_tag : '0;

  assign event_record_word.kind = event_result.record_nak ? KIND_NAK : KIND_ACK;
  assign event_record_word.conn = event_result.conn;
  assign event_record_word.psn = event_result.state.expected;
  assign event_record_word.msn = event_result.msn;
  assign event_record_word.tag = event_result.record_nak ? event_tag_taken : '0;

  gbn_record_queue u_records (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .header_valid  (loop_result.record_valid),
    .header_record (loop_record_word),
    .event_valid   (event_result.record_valid),
    .event_record  (event_record_word),
    .rec_credit    (rec_credit),
    .out_valid     (rec_valid),
    .out_record    (out_record),
    .count         (record_queue_count)
  );

  assign rec_kind = out_record.kind;
  assign rec_conn = out_record.conn;
  assign rec_psn = out_record.psn;
  assign rec_msn = out_record.msn;
  assign rec_tag = out_record.tag;
  assign rec_echo = '0;

  // Status counters
  gbn_status_counters u_counters (
    .core_clk         (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .header_increment (loop_result.count),
    .event_increment  (event_result.count),
    .read_index       (counter_index),
    .read_value       (counter_value)
  );

  // Invariant checker, assertions only
  gbn_invariant_check u_invariant_check (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .issue_op      (issue_op),
    .issue_event   (issue_event),
    .command_data  (ctl_data_held),
    .header_result (loop_result),
    .event_result  (event_result)
  );

endmodule
