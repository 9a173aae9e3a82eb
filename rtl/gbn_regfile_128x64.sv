// Two-port 128 x 64 register file: read port and masked write port on one clock
module gbn_regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .wclk      (clk)
  );

endmodule
