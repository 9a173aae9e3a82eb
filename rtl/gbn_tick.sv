// Tick prescaler: the time base of the slice timers
module gbn_tick (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [15:0] prescale,
  output logic [15:0] tick
);

  logic [15:0] count;

  // Restart on any count at or above the prescale value, so that lowering
  // TICK_PRESCALE below the running count does not cost a 65536-cycle wrap.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= 16'd0;
      tick <= 16'd0;
    end else if (count >= prescale) begin
      count <= 16'd0;
      tick <= tick + 16'd1;
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
