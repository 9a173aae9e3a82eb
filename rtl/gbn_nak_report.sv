// Report of NAK records sent on the response port, back to their slices
module gbn_nak_report
  import gbn_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        record_sent,
  input  logic [1:0]  sent_kind,
  input  logic [1:0]  sent_slice,
  input  logic [5:0]  sent_tag,

  output logic [3:0]  nak_sent_valid,
  output logic [5:0]  nak_sent_tag
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      nak_sent_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        nak_sent_valid[k] <= record_sent && sent_kind == KIND_NAK && sent_slice == 2'(k);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    nak_sent_tag <= sent_tag;
  end

endmodule
