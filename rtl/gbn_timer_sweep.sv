// Zero-word sweep of both timer RAMs after reset, one row per cycle
module gbn_timer_sweep (
  input  logic       core_clk,
  input  logic       rst_n,
  output logic       sweep_active,
  output logic [7:0] sweep_row,
  output logic       sweep_done
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hff)
        sweep_done <= 1'b1;
    end
  end

  assign sweep_active = !sweep_done;

endmodule
