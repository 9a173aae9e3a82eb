// Port control of one timer RAM and its one-entry arm write buffer. The sweep, the scan's
// slot read and a slot that the scan gives to the buffer keep an arm write off the port,
// and it then waits in the buffer. In every other cycle the arm write goes straight to the
// RAM, and a cycle without one, like a slot given up by the scan, drains the buffered
// write. While a write waits, the scan gives its next slot to the buffer.
module gbn_timer_buffer
  import gbn_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sweep_active,
  input  logic [7:0]  sweep_row,
  input  logic        scan_read,
  input  logic        scan_yield,
  input  logic [7:0]  scan_row,

  input  logic        arm_valid,
  input  logic [7:0]  arm_row,
  input  logic        arm_kind,
  input  logic [15:0] arm_deadline,
  input  logic [15:0] arm_tag,

  output logic        full,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output timer_word_t ram_write_data
);

  typedef struct packed {
    logic [7:0]  row;
    logic        kind;
    logic [15:0] deadline;
    logic [15:0] tag;
  } pending_t;

  localparam logic [4:0] WAIT_LIMIT = 5'd16;

  pending_t entry;
  logic entry_valid;
  logic entry_clk;
  logic match;
  pending_t arm_entry;
  pending_t write_source;
  timer_word_t source_word;
  logic port_busy;
  logic arm_direct;
  logic arm_buffered;
  logic drain;
  logic lost;
  logic [4:0] age;

  assign arm_entry.row = arm_row;
  assign arm_entry.kind = arm_kind;
  assign arm_entry.deadline = arm_deadline;
  assign arm_entry.tag = arm_tag;

  // Port owner
  assign port_busy = sweep_active || scan_read || scan_yield;
  assign arm_direct = arm_valid && !port_busy;
  assign arm_buffered = arm_valid && port_busy;
  assign drain = !sweep_active && !scan_read && (scan_yield || !arm_valid) && entry_valid;
  assign match = entry_valid && entry.row == arm_row;
  assign full = entry_valid;

  // An arm meets a busy port only in a slot. The slot after a buffered arm is given to
  // the buffer and drains it, and no arm is issued into a slot that the scan takes back
  // by force, so the buffer is always free or draining when the next arm is buffered.
  assign lost = arm_buffered && entry_valid && !drain;

  // Entry storage
  gbn_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (!rst_n || arm_buffered),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n)
      entry <= '0;
    else
      entry <= arm_entry;
  end

  // A direct arm write also cancels a waiting write of its row, which would
  // otherwise drain later and put the older word back over it.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else if (arm_buffered)
      entry_valid <= 1'b1;
    else if (arm_direct && match)
      entry_valid <= 1'b0;
    else if (drain)
      entry_valid <= 1'b0;
  end

  // Entry age, for the wait bound below
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      age <= '0;
    else if (arm_buffered)
      age <= 5'd1;
    else if (age != 5'd31)
      age <= age + 5'd1;
  end

  // RAM port
  assign ram_enable = sweep_active || scan_read || arm_direct || drain;
  assign ram_write = sweep_active || arm_direct || drain;

  assign write_source = arm_direct ? arm_entry : entry;
  assign ram_addr = sweep_active ? sweep_row : (scan_read ? scan_row : write_source.row);
  assign source_word = {write_source.tag, write_source.deadline, write_source.kind, 1'b1};
  assign ram_write_data = sweep_active ? '0 : source_word;

  // Checks
  assert property (@(posedge core_clk) disable iff (!rst_n) !lost)
    else $error("timer arm write lost: RAM busy and write buffer held");

  // The next slot comes 8 cycles after the arm and is given to the buffer, unless the scan
  // takes it by force, and forced slots never follow each other, so the entry drains
  // within 16 cycles of its arm write.
  assert property (@(posedge core_clk) disable iff (!rst_n)
    !(entry_valid && age > WAIT_LIMIT))
    else $error("timer write buffer entry waited more than 16 cycles");

endmodule
