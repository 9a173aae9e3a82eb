// Post-reset sweep of the state and acknowledgment tables to closed
module gbn_table_sweep (
  input  logic       core_clk,
  input  logic       rst_n,
  output logic       active,
  output logic [6:0] row
);

  logic done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row <= '0;
      done <= 1'b0;
    end else if (!done) begin
      row <= row + 1'b1;
      done <= row == 7'd127;
    end
  end

  assign active = !done;

endmodule
