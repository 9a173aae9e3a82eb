// Single-port 256 x 34 RAM (timer words)
module gbn_ram_256x34 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  fakeram7_256x34 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
