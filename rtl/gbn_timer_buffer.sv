// Port control of one timer RAM and its two-entry arm write buffer. The sweep, the
// scan's slot read and a slot that the scan gives to the buffer keep an arm write off
// the port, and it then waits in the buffer, replacing a waiting write of the same row.
// In every other cycle the arm write goes straight to the RAM, and a cycle without one,
// like a slot given up by the scan, drains the older buffered write. The buffer asks
// for the next slot when it is full or an entry has waited a whole slot period.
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
  output logic        overdue,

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

  localparam logic [4:0] WAIT_CLAIM = 5'd8;
  localparam logic [4:0] WAIT_LIMIT = 5'd16;

  pending_t [1:0] entry;
  logic [1:0] entry_valid;
  logic [1:0] entry_clk;
  logic [1:0] match;
  logic [1:0] drained;
  logic [1:0] free;
  logic [1:0] load;
  logic [1:0] kept;
  logic oldest;
  pending_t arm_entry;
  pending_t drain_entry;
  pending_t write_source;
  timer_word_t source_word;
  logic port_busy;
  logic arm_direct;
  logic arm_buffered;
  logic drain;
  logic drain_index;
  logic lost;
  logic [1:0][4:0] age;
  logic [1:0] waited;

  assign arm_entry.row = arm_row;
  assign arm_entry.kind = arm_kind;
  assign arm_entry.deadline = arm_deadline;
  assign arm_entry.tag = arm_tag;

  // Port owner
  assign port_busy = sweep_active || scan_read || scan_yield;
  assign arm_direct = arm_valid && !port_busy;
  assign arm_buffered = arm_valid && port_busy;
  assign drain = !sweep_active && !scan_read && (scan_yield || !arm_valid) && (|entry_valid);
  assign drain_index = full ? oldest : !entry_valid[0];
  assign drain_entry = entry[drain_index];

  // An entry drained in this cycle can take the arm write in the same cycle
  assign drained[0] = drain && !drain_index;
  assign drained[1] = drain && drain_index;
  assign free = ~entry_valid | drained;

  // Replace a same-row entry, else take the lowest free one
  assign match[0] = entry_valid[0] && entry[0].row == arm_row;
  assign match[1] = entry_valid[1] && entry[1].row == arm_row;
  assign load[0] = arm_buffered && (match[0] || (!match[1] && free[0]));
  assign load[1] = arm_buffered && (match[1] || (!match[0] && !free[0] && free[1]));
  assign lost = arm_buffered && !match[0] && !match[1] && !free[0] && !free[1];
  assign full = &entry_valid;

  // Entry storage
  for (genvar index = 0; index < 2; index++) begin : g_entry
    pending_t stored;

    gbn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!rst_n || load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= arm_entry;
    end

    assign entry[index] = stored;
  end

  // A direct arm write also cancels a waiting write of its row, which would
  // otherwise drain later and put the older word back over it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (load[index])
          entry_valid[index] <= 1'b1;
        else if (arm_direct && match[index])
          entry_valid[index] <= 1'b0;
        else if (drained[index])
          entry_valid[index] <= 1'b0;
      end
    end
  end

  // Entry age
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (load[index])
          age[index] <= 5'd1;
        else if (age[index] != 5'd31)
          age[index] <= age[index] + 5'd1;
      end
    end
  end

  // A write that meets its slot would otherwise wait for a free cycle, which steady
  // direct arms to other rows can withhold for as long as they last. So an entry that
  // has waited 8 cycles, one slot period, claims the next slot as a full buffer does.
  assign waited[0] = entry_valid[0] && age[0] >= WAIT_CLAIM;
  assign waited[1] = entry_valid[1] && age[1] >= WAIT_CLAIM;
  assign overdue = |waited;

  // Drain order
  assign kept = entry_valid & ~drained;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      oldest <= 1'b0;
    else if (load[0] && kept[1])
      oldest <= 1'b1;
    else if (load[1] && kept[0])
      oldest <= 1'b0;
  end

  // RAM port
  assign ram_enable = sweep_active || scan_read || arm_direct || drain;
  assign ram_write = sweep_active || arm_direct || drain;

  assign write_source = arm_direct ? arm_entry : drain_entry;
  assign ram_addr = sweep_active ? sweep_row : (scan_read ? scan_row : write_source.row);
  assign source_word = {write_source.tag, write_source.deadline, write_source.kind, 1'b1};
  assign ram_write_data = sweep_active ? '0 : source_word;

  // Checks
  assert property (@(posedge core_clk) disable iff (!rst_n)
    !(entry_valid[0] && entry_valid[1] && entry[0].row == entry[1].row))
    else $error("timer write buffer holds two writes of one row");

  assert property (@(posedge core_clk) disable iff (!rst_n) !lost)
    else $error("timer arm write lost: RAM busy and write buffer full");

  // Arms enter only in a slot, none meets a forced slot, and a waiting entry claims every
  // later slot, so after the sweep the buffer holds at most one entry. Its next slot
  // comes 8 cycles on and can be a forced scan read at most, and forced slots never
  // follow each other, so the entry drains within 16 cycles of its arm write.
  assert property (@(posedge core_clk) disable iff (!rst_n)
    !(entry_valid[0] && age[0] > WAIT_LIMIT))
    else $error("timer write buffer entry 0 waited more than 16 cycles");

  assert property (@(posedge core_clk) disable iff (!rst_n)
    !(entry_valid[1] && age[1] > WAIT_LIMIT))
    else $error("timer write buffer entry 1 waited more than 16 cycles");

endmodule
