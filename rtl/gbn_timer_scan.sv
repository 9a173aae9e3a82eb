// Timer scan over both RAMs. A free-running cycle counter gives RAM 0 a read slot at
// count 0 and RAM 1 at count 4, and on its slot each RAM's row pointer reads the next
// of its 256 rows, which is connection {row, RAM}. The word is compared with the tick in
// the next cycle and queued as an event when it has lapsed, and the pointer holds while
// the queue is full. A RAM whose write buffer holds a write gives the slot to the buffer,
// for at most 8 slots in a row.
module gbn_timer_scan
  import gbn_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic [15:0]       tick,
  input  logic              sweep_done,

  input  logic [1:0]        buffer_full,
  output logic [1:0]        scan_read,
  output logic [1:0]        scan_yield,
  output logic [1:0][7:0]   scan_row,
  input  timer_word_t [1:0] read_data,

  output logic [8:0]        lookup_conn,
  input  logic              armed_bit,
  input  logic              queued,
  input  logic              queue_full,

  output logic              push_valid,
  output logic [8:0]        push_conn,
  output logic              push_kind,
  output logic [15:0]       push_tag,

  output logic              issue_hold
);

  localparam logic [3:0] YIELD_LIMIT = 4'd8;

  logic [2:0] phase;
  logic [1:0][7:0] row_pointer;
  logic [1:0][3:0] yield_count;
  logic [1:0] slot;
  logic [1:0] forced;
  logic read_valid;
  logic [8:0] read_conn;
  timer_word_t word;
  logic [15:0] elapsed;
  logic due;
  logic candidate;
  logic stall;

  // Slot schedule
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      phase <= '0;
    else
      phase <= phase + 3'd1;
  end

  assign slot[0] = sweep_done && phase == 3'd0;
  assign slot[1] = sweep_done && phase == 3'd4;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign forced[bank] = yield_count[bank] == YIELD_LIMIT;
    assign scan_read[bank] = slot[bank] && (!buffer_full[bank] || forced[bank]);
    assign scan_yield[bank] = slot[bank] && !scan_read[bank];

    always_ff @(posedge core_clk) begin
      if (!rst_n)
        yield_count[bank] <= '0;
      else if (scan_read[bank])
        yield_count[bank] <= '0;
      else if (scan_yield[bank])
        yield_count[bank] <= yield_count[bank] + 4'd1;
    end
  end

  assign scan_row = row_pointer;

  // Read in flight
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_conn <= '0;
    end else begin
      read_valid <= |scan_read;
      read_conn <= scan_read[1] ? {row_pointer[1], 1'b1} : {row_pointer[0], 1'b0};
    end
  end

  assign lookup_conn = read_conn;

  // Lapse compare
  assign word = read_data[read_conn[0]];
  assign elapsed = tick - word.deadline;
  assign due = word.armed && elapsed < 16'h8000;
  assign candidate = read_valid && due && armed_bit && !queued;
  assign stall = candidate && queue_full;

  assign push_valid = candidate && !queue_full;
  assign push_conn = read_conn;
  assign push_kind = word.kind;
  assign push_tag = word.tag;

  // Row pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      row_pointer <= '0;
    else if (read_valid && !stall)
      row_pointer[read_conn[0]] <= row_pointer[read_conn[0]] + 8'd1;
  end

  // An op issued at edge u+1 puts its arm write on the RAM pins in cycle u+4, so
  // hold is high in cycle u when cycle u+4 is a forced slot of either RAM. The flop
  // is loaded in cycle u-1, which puts the compares at counts 3 and 7.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      issue_hold <= 1'b0;
    else
      issue_hold <= (phase == 3'd3 && forced[0]) || (phase == 3'd7 && forced[1]);
  end

  // Checks
  assert property (@(posedge core_clk) disable iff (!rst_n) !(push_valid && !armed_bit))
    else $error("timer event queued for a connection whose armed bit is clear");

  assert property (@(posedge core_clk) disable iff (!rst_n)
    !(scan_yield[0] && yield_count[0] >= YIELD_LIMIT))
    else $error("timer scan of RAM 0 skipped more than 8 slots in a row");

  assert property (@(posedge core_clk) disable iff (!rst_n)
    !(scan_yield[1] && yield_count[1] >= YIELD_LIMIT))
    else $error("timer scan of RAM 1 skipped more than 8 slots in a row");

endmodule
