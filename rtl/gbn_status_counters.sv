// Eight wrapping 32-bit status counters of the slice
module gbn_status_counters
  import gbn_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [COUNTERS-1:0]        header_increment,
  input  logic [COUNTERS-1:0]        event_increment,

  input  logic [2:0]                 read_index,
  output logic [COUNTER_BITS-1:0]    read_value
);

  logic [COUNTER_BITS-1:0] counters [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;
    logic [COUNTER_BITS-1:0] value;
    logic [1:0] step;

    // Both loops can bump one counter in a cycle
    assign step = 2'(header_increment[i]) + 2'(event_increment[i]);

    // Reset opens the gate so that the synchronous clear reaches the register
    gbn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (step != '0 || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + COUNTER_BITS'(step);
      end
    end

    assign counters[i] = value;
  end

  assign read_value = counters[read_index];

endmodule
