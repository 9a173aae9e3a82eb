// Armed flag of every connection, in two halves by c[0] and clocked in gated groups of 32.
// The two loops update connections of different c[0] in one cycle, so each half takes at
// most one update a cycle, from whichever loop owns it.
module gbn_timer_armed (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       header_valid,
  input  logic [8:0] header_conn,
  input  logic       header_value,
  input  logic       event_valid,
  input  logic [8:0] event_conn,
  input  logic       event_value,
  input  logic [8:0] read_conn,
  output logic       read_value
);

  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 32;

  logic [1:0][GROUPS*GROUP_BITS-1:0] armed;
  logic [GROUPS*GROUP_BITS-1:0] read_half;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic header_owns;
    logic update_valid;
    logic [7:0] update_row;
    logic write_value;
    logic [GROUP_BITS-1:0] bit_select;

    assign header_owns = header_valid && header_conn[0] == 1'(half);
    assign update_valid = header_owns || (event_valid && event_conn[0] == 1'(half));
    assign update_row = header_owns ? header_conn[8:1] : event_conn[8:1];

    // Reset goes through the write path: every gate opens, every bit is selected and
    // written 0. This keeps one select per flop instead of a select and a clear.
    for (genvar index = 0; index < GROUP_BITS; index++) begin : g_select
      assign bit_select[index] = !rst_n || update_row[4:0] == 5'(index);
    end

    assign write_value = rst_n && (header_owns ? header_value : event_value);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic group_write;
      logic group_clk;
      logic [GROUP_BITS-1:0] stored;

      assign group_write = !rst_n || (update_valid && update_row[7:5] == 3'(group));

      gbn_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (group_write),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int index = 0; index < GROUP_BITS; index++) begin
          if (bit_select[index])
            stored[index] <= write_value;
        end
      end

      assign armed[half][group*GROUP_BITS +: GROUP_BITS] = stored;
    end
  end

  assign read_half = armed[read_conn[0]];
  assign read_value = read_half[read_conn[8:1]];

  // Every bit clear in the first cycle after reset
  logic reset_seen;

  always_ff @(posedge core_clk) begin
    reset_seen <= !rst_n;
  end

  assert property (@(posedge core_clk) !(reset_seen && rst_n) || armed == '0)
    else $error("timer armed array: a bit still set after reset");

  // One update a half
  assert property (@(posedge core_clk) disable iff (!rst_n)
      !(header_valid && event_valid && header_conn[0] == event_conn[0]))
    else $error("timer armed array: two updates of one half in a cycle");

endmodule
