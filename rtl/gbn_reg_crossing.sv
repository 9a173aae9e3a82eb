// Four-phase register handshake between reg_clk and core_clk.
// The request is synchronised into core_clk, and the core end raises its
// acknowledge flop, with the read data already registered, once the access is
// done. The acknowledge is synchronised back into reg_clk, where its rising
// edge loads reg_rdata and raises reg_ack at the same edge.
module gbn_reg_crossing (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        crossing_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,

  output logic        request,
  output logic        acknowledge,
  input  logic        done,
  input  logic [63:0] done_data
);

  logic        request_synced;
  logic        acknowledge_sync;
  logic [63:0] core_rdata;
  logic        core_rdata_clk;
  logic        reg_rdata_clk;

  // Core end, reset by reg_rst_n only
  // The request synchroniser has no reset, and the requester keeps reg_req low while
  // reg_rst_n is asserted. Gating it with the crossing reset, which changes only on
  // core_clk edges, keeps every core_clk endpoint of the request in step.
  gbn_edge_sync u_request_sync (
    .clk (core_clk),
    .d   (reg_req),
    .q   (request_synced)
  );

  assign request = request_synced && crossing_rst_n;

  always_ff @(posedge core_clk) begin
    if (!crossing_rst_n) begin
      acknowledge <= 1'b0;
    end else if (done) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  gbn_clock_gate u_core_rdata_gate (
    .clk         (core_clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata <= done_data;
  end

  // Register end
  gbn_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge_sync;
    end
  end

  // core_rdata is held from before the acknowledge rises until the next access.
  gbn_clock_gate u_reg_rdata_gate (
    .clk         (reg_clk),
    .enable      (acknowledge_sync && !reg_ack),
    .test_enable (scan_en),
    .gated_clk   (reg_rdata_clk)
  );

  always_ff @(posedge reg_rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
