// Behavioural model of fakeram7_2048x39 with its LEF and Liberty pins.
// A write cycle (ce_in and we_in) leaves rd_out unchanged; rd_out holds while ce_in is low.
module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input      [10:0] addr_in,
  input             we_in,
  input      [38:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [38:0] mem [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
