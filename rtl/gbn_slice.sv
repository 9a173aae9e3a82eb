module gbn_slice
  import gbn_pkg::*;
#(
  parameter int NAK_TRACKER_ENTRIES = 32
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

  // body to be written

endmodule
