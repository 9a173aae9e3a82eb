// Eight-entry queue of lapsed timers waiting for an issue slot. Entries are written
// in a ring through their own clock gates and leave from the head when the arbiter
// pops them. A lookup port tells the scan whether a connection is already waiting,
// and each entry's age counter flags an event that has waited 32 cycles since it was
// queued, so that the arbiter lets it ahead of headers.
module gbn_timer_queue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [8:0]  push_conn,
  input  logic        push_kind,
  input  logic [15:0] push_tag,
  output logic        full,

  input  logic [8:0]  lookup_conn,
  output logic        lookup_hit,

  output logic        event_valid,
  output logic [8:0]  event_conn,
  output logic        event_kind,
  output logic [15:0] event_tag,
  output logic        event_aged,
  input  logic        event_pop
);

  localparam int ENTRIES = 8;

  typedef struct packed {
    logic [8:0]  conn;
    logic        kind;
    logic [15:0] tag;
  } event_t;

  event_t [ENTRIES-1:0] entry;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] entry_hit;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [ENTRIES-1:0][5:0] entry_age;
  logic [5:0] head_age;
  event_t push_entry;

  assign push_entry.conn = push_conn;
  assign push_entry.kind = push_kind;
  assign push_entry.tag = push_tag;

  // Entry storage
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_write;
    event_t stored;

    assign entry_write = !rst_n || (push_valid && write_pointer == 3'(index));

    gbn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= push_entry;
    end

    assign entry[index] = stored;

    assign entry_hit[index] = entry_valid[index] && entry[index].conn == lookup_conn;
  end

  // Ring pointers and valid flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push_valid) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 3'd1;
      end
      if (event_pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  assign full = entry_valid[write_pointer];
  assign lookup_hit = |entry_hit;

  // Head
  assign event_valid = entry_valid[read_pointer];
  assign event_conn = entry[read_pointer].conn;
  assign event_kind = entry[read_pointer].kind;
  assign event_tag = entry[read_pointer].tag;

  // Entry ages, saturating at 32
  for (genvar index = 0; index < ENTRIES; index++) begin : g_age
    always_ff @(posedge core_clk) begin
      if (!rst_n || (push_valid && write_pointer == 3'(index)))
        entry_age[index] <= '0;
      else if (entry_valid[index] && !entry_age[index][5])
        entry_age[index] <= entry_age[index] + 6'd1;
    end
  end

  // Icarus accepts no bit select after a variable index in a continuous assignment.
  assign head_age = entry_age[read_pointer];
  assign event_aged = event_valid && head_age[5];

  // Checks
  assert property (@(posedge core_clk) disable iff (!rst_n) !(push_valid && full))
    else $error("timer event queue overflow");

  assert property (@(posedge core_clk) disable iff (!rst_n) !(event_pop && !event_valid))
    else $error("timer event popped from an empty queue");

endmodule
