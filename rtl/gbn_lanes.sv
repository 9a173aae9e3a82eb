// Lane registers, header steering and the per-slice input credits.
// Each lane register keeps one header with its slice decoded one-hot, and the
// header fields are shared by all four slices. A credit counter per slice tracks
// the free entries of that slice's input queue. The shared ready is loaded when
// all four slices keep at least two credits after the headers taken at this edge.
module gbn_lanes
  import gbn_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // Reserved header bits are not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        lane0_valid,
  input  logic [95:0] lane0_data,
  input  logic        lane1_valid,
  input  logic [95:0] lane1_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        ready,

  input  logic [3:0]  hdr_dequeue,
  input  logic [3:0]  slice_ready,

  output logic [3:0]  hdr0_valid,
  output logic [8:0]  hdr0_conn,
  output logic [23:0] hdr0_psn,
  output logic        hdr0_last,
  output logic        hdr0_ack_req,
  output logic        hdr0_mark,
  output logic [3:0]  hdr1_valid,
  output logic [8:0]  hdr1_conn,
  output logic [23:0] hdr1_psn,
  output logic        hdr1_last,
  output logic        hdr1_ack_req,
  output logic        hdr1_mark
);

  localparam logic [4:0] CREDIT_RESET = 5'd16;

  logic [1:0] lane0_slice;
  logic [1:0] lane1_slice;
  logic [3:0] accept0;
  logic [3:0] accept1;
  logic [4:0] credit [4];
  logic [5:0] credit_sum [4];
  logic       ready_next;

  assign lane0_slice = lane0_data[HDR_CONN_LSB +: 2];
  assign lane1_slice = lane1_data[HDR_CONN_LSB +: 2];

  // Slice decode
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      accept0[k] = lane0_valid && ready && lane0_slice == 2'(k);
      accept1[k] = lane1_valid && ready && lane1_slice == 2'(k);
    end
  end

  // Credits after this edge
  always_comb begin
    ready_next = &slice_ready;
    for (int k = 0; k < 4; k++) begin
      credit_sum[k] = {1'b0, credit[k]} + {5'd0, hdr_dequeue[k]} - {5'd0, accept0[k]} - {5'd0, accept1[k]};
      ready_next = ready_next && credit_sum[k] >= 6'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      hdr0_valid <= '0;
      hdr1_valid <= '0;
      for (int k = 0; k < 4; k++) begin
        credit[k] <= CREDIT_RESET;
      end
    end else begin
      ready <= ready_next;
      hdr0_valid <= accept0;
      hdr1_valid <= accept1;
      for (int k = 0; k < 4; k++) begin
        credit[k] <= credit_sum[k][4:0];
      end
    end
  end

  // Header fields
  // Positions last (2) and only (3) both have opcode bit 1 set, and both advance the MSN.
  always_ff @(posedge core_clk) begin
    hdr0_conn <= lane0_data[HDR_CONN_LSB + 2 +: SLICE_CONN_BITS];
    hdr0_psn <= lane0_data[HDR_PSN_LSB +: PSN_BITS];
    hdr0_last <= lane0_data[HDR_OPCODE_LSB + 1];
    hdr0_ack_req <= lane0_data[HDR_OPCODE_LSB + OPCODE_ACK_REQ_BIT];
    hdr0_mark <= lane0_data[HDR_MARK_BIT];
    hdr1_conn <= lane1_data[HDR_CONN_LSB + 2 +: SLICE_CONN_BITS];
    hdr1_psn <= lane1_data[HDR_PSN_LSB +: PSN_BITS];
    hdr1_last <= lane1_data[HDR_OPCODE_LSB + 1];
    hdr1_ack_req <= lane1_data[HDR_OPCODE_LSB + OPCODE_ACK_REQ_BIT];
    hdr1_mark <= lane1_data[HDR_MARK_BIT];
  end

  // Credit range
  for (genvar k = 0; k < 4; k++) begin : g_credit_check
    credit_range: assert property (@(posedge core_clk) disable iff (!rst_n)
      credit_sum[k] <= 6'(CREDIT_RESET))
      else $error("slice %0d input credits left the range 0 to 16", k);
  end

endmodule
