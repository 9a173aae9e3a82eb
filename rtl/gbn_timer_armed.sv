// Armed flag of every connection, clocked in gated groups of 32
module gbn_timer_armed (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       update_valid,
  input  logic [8:0] update_conn,
  input  logic       update_value,
  input  logic [8:0] read_conn,
  output logic       read_value
);

  localparam int GROUPS = 16;
  localparam int GROUP_BITS = 32;

  logic [GROUPS*GROUP_BITS-1:0] armed;
  logic [GROUPS-1:0] group_clk;
  logic [GROUP_BITS-1:0] bit_select;
  logic write_value;

  // Reset goes through the write path: every gate opens, every bit is selected and
  // written 0. This keeps one select per flop instead of a select and a clear.
  for (genvar index = 0; index < GROUP_BITS; index++) begin : g_select
    assign bit_select[index] = !rst_n || update_conn[4:0] == 5'(index);
  end

  assign write_value = rst_n && update_value;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_write;
    logic [GROUP_BITS-1:0] stored;

    assign group_write = !rst_n || (update_valid && update_conn[8:5] == 4'(group));

    gbn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (group_write),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );

    always_ff @(posedge group_clk[group]) begin
      for (int index = 0; index < GROUP_BITS; index++) begin
        if (bit_select[index])
          stored[index] <= write_value;
      end
    end

    assign armed[group*GROUP_BITS +: GROUP_BITS] = stored;
  end

  assign read_value = armed[read_conn];

endmodule
