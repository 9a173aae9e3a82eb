module gbn_rx
  import gbn_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane0_valid,
  input  logic [95:0] lane0_data,
  output logic        lane0_ready,
  input  logic        lane1_valid,
  input  logic [95:0] lane1_data,
  output logic        lane1_ready,

  output logic        resp_valid,
  output logic [95:0] resp_data,
  input  logic        resp_ready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [12:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // body to be written

endmodule
