// Four-state reset check of gbn_rx: control outputs must be known after reset
`timescale 1ns/1ps
module xprop_rx_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real REG_HALF_NS = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane0_valid = 1'b0;
  logic [95:0] lane0_data = '0;
  wire         lane0_ready;
  logic        lane1_valid = 1'b0;
  logic [95:0] lane1_data = '0;
  wire         lane1_ready;
  wire         resp_valid;
  wire  [95:0] resp_data;
  logic        resp_ready = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [12:0] reg_addr = '0;
  logic [63:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [63:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  gbn_rx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_valid(lane0_valid),
    .lane0_data(lane0_data),
    .lane0_ready(lane0_ready),
    .lane1_valid(lane1_valid),
    .lane1_data(lane1_data),
    .lane1_ready(lane1_ready),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .resp_ready(resp_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(REG_HALF_NS) reg_clk = ~reg_clk;

  int unknown = 0;
  int checked = 0;
  int ready_seen = 0;

  // Both resets are asserted from time 0, so every output is judged from the first
  // falling core_clk edge after the reset has had two edges to act.
  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 20)
        $display("UNKNOWN %s = %b at %0t ps", name, value, $time);
      unknown++;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  initial begin
    repeat (2) @(posedge core_clk);
    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      judge("lane0_ready", lane0_ready);
      judge("lane1_ready", lane1_ready);
      judge("resp_valid", resp_valid);
      judge("reg_ack", reg_ack);
      checked++;
      if (lane0_ready === 1'b1)
        ready_seen++;
    end
    $display("XPROP gbn_rx: %0d cycles judged, %0d unknown values, lane ready high in %0d cycles", checked, unknown, ready_seen);
    if (unknown == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
