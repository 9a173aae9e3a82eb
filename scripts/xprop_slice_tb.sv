// Four-state reset check of gbn_slice: control outputs must be known after reset
`timescale 1ns/1ps
module xprop_slice_tb;

  localparam real HALF_NS = 0.625;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  wire  [1:0]  scan_out;
  logic        hdr0_valid = 1'b0;
  logic [8:0]  hdr0_conn = '0;
  logic [23:0] hdr0_psn = '0;
  logic        hdr0_last = 1'b0;
  logic        hdr0_ack_req = 1'b0;
  logic        hdr0_mark = 1'b0;
  logic        hdr1_valid = 1'b0;
  logic [8:0]  hdr1_conn = '0;
  logic [23:0] hdr1_psn = '0;
  logic        hdr1_last = 1'b0;
  logic        hdr1_ack_req = 1'b0;
  logic        hdr1_mark = 1'b0;
  wire         hdr_dequeue;
  wire         slice_ready;
  wire         rec_valid;
  wire  [1:0]  rec_kind;
  wire  [8:0]  rec_conn;
  wire  [23:0] rec_psn;
  wire  [23:0] rec_msn;
  wire  [7:0]  rec_echo;
  wire  [5:0]  rec_tag;
  logic        rec_credit = 1'b0;
  logic        nak_sent_valid = 1'b0;
  logic [5:0]  nak_sent_tag = '0;
  logic        ctl_valid = 1'b0;
  logic [1:0]  ctl_op = '0;
  logic [8:0]  ctl_conn = '0;
  logic [55:0] ctl_data = '0;
  wire         ctl_done;
  wire  [63:0] ctl_rdata;
  logic [15:0] tick = '0;
  logic [7:0]  nak_retry_ticks = 8'd64;
  logic [7:0]  nak_defer_ticks = 8'd2;
  logic [7:0]  dup_hold_ticks = 8'd16;
  logic [7:0]  echo_threshold = '0;

  gbn_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr0_valid(hdr0_valid),
    .hdr0_conn(hdr0_conn),
    .hdr0_psn(hdr0_psn),
    .hdr0_last(hdr0_last),
    .hdr0_ack_req(hdr0_ack_req),
    .hdr0_mark(hdr0_mark),
    .hdr1_valid(hdr1_valid),
    .hdr1_conn(hdr1_conn),
    .hdr1_psn(hdr1_psn),
    .hdr1_last(hdr1_last),
    .hdr1_ack_req(hdr1_ack_req),
    .hdr1_mark(hdr1_mark),
    .hdr_dequeue(hdr_dequeue),
    .slice_ready(slice_ready),
    .rec_valid(rec_valid),
    .rec_kind(rec_kind),
    .rec_conn(rec_conn),
    .rec_psn(rec_psn),
    .rec_msn(rec_msn),
    .rec_echo(rec_echo),
    .rec_tag(rec_tag),
    .rec_credit(rec_credit),
    .nak_sent_valid(nak_sent_valid),
    .nak_sent_tag(nak_sent_tag),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_conn(ctl_conn),
    .ctl_data(ctl_data),
    .ctl_done(ctl_done),
    .ctl_rdata(ctl_rdata),
    .tick(tick),
    .nak_retry_ticks(nak_retry_ticks),
    .nak_defer_ticks(nak_defer_ticks),
    .dup_hold_ticks(dup_hold_ticks),
    .echo_threshold(echo_threshold)
  );

  always #(HALF_NS) core_clk = ~core_clk;

  int unknown = 0;
  int checked = 0;
  int ready_seen = 0;

  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 20)
        $display("UNKNOWN %s = %b at %0t ps", name, value, $time);
      unknown++;
    end
  endtask

  // The slice reset is synchronous, so outputs are judged from two edges after it asserts.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (2) @(posedge core_clk);
    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      judge("rec_valid", rec_valid);
      judge("hdr_dequeue", hdr_dequeue);
      judge("slice_ready", slice_ready);
      judge("ctl_done", ctl_done);
      checked++;
      if (slice_ready === 1'b1)
        ready_seen++;
    end
    $display("XPROP gbn_slice: %0d cycles judged, %0d unknown values, slice_ready high in %0d cycles", checked, unknown, ready_seen);
    if (unknown == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
