// Two-flop synchroniser without reset, whose output changes only on clock edges
module gbn_edge_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
