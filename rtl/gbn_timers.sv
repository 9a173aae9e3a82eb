// Timer unit of the slice. Arm writes from the two loops go to two single-port timer RAMs
// (RAM c[0], row c[8:1]), through a one-entry write buffer when they meet the scan's read
// slot. The loops arm connections of different c[0] in one cycle, so each RAM takes at most
// one arm a cycle. The scan reads every row in turn and queues an event for each lapsed
// word whose armed flag is still set, and the head of that queue is offered to the issue
// arbiter.
module gbn_timers
  import gbn_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] tick,

  input  logic        header_arm_valid,
  input  logic [8:0]  header_loop_conn,
  input  logic        header_arm_kind,
  input  logic [15:0] header_arm_deadline,
  input  logic [15:0] header_arm_tag,
  input  logic        header_update_valid,
  input  logic        header_update_value,

  input  logic        event_arm_valid,
  input  logic [8:0]  event_loop_conn,
  input  logic        event_arm_kind,
  input  logic [15:0] event_arm_deadline,
  input  logic [15:0] event_arm_tag,
  input  logic        event_update_valid,
  input  logic        event_update_value,

  output logic        event_valid,
  output logic [8:0]  event_conn,
  output logic        event_kind,
  output logic [15:0] event_tag,
  output logic        event_aged,
  input  logic        event_pop,

  output logic        issue_hold,
  output logic        sweep_done
);

  logic sweep_active;
  logic [7:0] sweep_row;
  logic [1:0] buffer_full;
  logic [1:0] arm_valid;
  logic [1:0][7:0] arm_row;
  logic [1:0] arm_kind;
  logic [1:0][15:0] arm_deadline;
  logic [1:0][15:0] arm_tag;
  logic [1:0] scan_read;
  logic [1:0] scan_yield;
  logic [1:0][7:0] scan_row;
  timer_word_t [1:0] read_data;
  logic [1:0] ram_enable;
  logic [1:0] ram_write;
  logic [1:0][7:0] ram_addr;
  timer_word_t [1:0] ram_write_data;
  logic [8:0] lookup_conn;
  logic armed_bit;
  logic queued;
  logic queue_full;
  logic push_valid;
  logic [8:0] push_conn;
  logic push_kind;
  logic [15:0] push_tag;

  gbn_timer_sweep u_sweep (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .sweep_active (sweep_active),
    .sweep_row    (sweep_row),
    .sweep_done   (sweep_done)
  );

  gbn_timer_scan u_scan (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .tick           (tick),
    .sweep_done     (sweep_done),
    .buffer_full    (buffer_full),
    .scan_read      (scan_read),
    .scan_yield     (scan_yield),
    .scan_row       (scan_row),
    .read_data      (read_data),
    .lookup_conn    (lookup_conn),
    .armed_bit      (armed_bit),
    .queued         (queued),
    .queue_full     (queue_full),
    .push_valid     (push_valid),
    .push_conn      (push_conn),
    .push_kind      (push_kind),
    .push_tag       (push_tag),
    .issue_hold     (issue_hold)
  );

  // Arm writes by RAM
  for (genvar bank = 0; bank < 2; bank++) begin : g_arm
    logic header_owns;

    assign header_owns = header_arm_valid && header_loop_conn[0] == 1'(bank);
    assign arm_valid[bank] = header_owns || (event_arm_valid && event_loop_conn[0] == 1'(bank));
    assign arm_row[bank] = header_owns ? header_loop_conn[8:1] : event_loop_conn[8:1];
    assign arm_kind[bank] = header_owns ? header_arm_kind : event_arm_kind;
    assign arm_deadline[bank] = header_owns ? header_arm_deadline : event_arm_deadline;
    assign arm_tag[bank] = header_owns ? header_arm_tag : event_arm_tag;
  end

  // RAM 0, connections with c[0] = 0
  gbn_timer_buffer u_buffer0 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sweep_active   (sweep_active),
    .sweep_row      (sweep_row),
    .scan_read      (scan_read[0]),
    .scan_yield     (scan_yield[0]),
    .scan_row       (scan_row[0]),
    .arm_valid      (arm_valid[0]),
    .arm_row        (arm_row[0]),
    .arm_kind       (arm_kind[0]),
    .arm_deadline   (arm_deadline[0]),
    .arm_tag        (arm_tag[0]),
    .full           (buffer_full[0]),
    .ram_enable     (ram_enable[0]),
    .ram_write      (ram_write[0]),
    .ram_addr       (ram_addr[0]),
    .ram_write_data (ram_write_data[0])
  );

  gbn_ram_256x34 u_timer_bank0 (
    .clk        (core_clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .addr       (ram_addr[0]),
    .write_data (ram_write_data[0]),
    .read_data  (read_data[0])
  );

  // RAM 1, connections with c[0] = 1
  gbn_timer_buffer u_buffer1 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sweep_active   (sweep_active),
    .sweep_row      (sweep_row),
    .scan_read      (scan_read[1]),
    .scan_yield     (scan_yield[1]),
    .scan_row       (scan_row[1]),
    .arm_valid      (arm_valid[1]),
    .arm_row        (arm_row[1]),
    .arm_kind       (arm_kind[1]),
    .arm_deadline   (arm_deadline[1]),
    .arm_tag        (arm_tag[1]),
    .full           (buffer_full[1]),
    .ram_enable     (ram_enable[1]),
    .ram_write      (ram_write[1]),
    .ram_addr       (ram_addr[1]),
    .ram_write_data (ram_write_data[1])
  );

  gbn_ram_256x34 u_timer_bank1 (
    .clk        (core_clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .addr       (ram_addr[1]),
    .write_data (ram_write_data[1]),
    .read_data  (read_data[1])
  );

  gbn_timer_armed u_armed (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .header_valid (header_update_valid),
    .header_conn  (header_loop_conn),
    .header_value (header_update_value),
    .event_valid  (event_update_valid),
    .event_conn   (event_loop_conn),
    .event_value  (event_update_value),
    .read_conn    (lookup_conn),
    .read_value   (armed_bit)
  );

  gbn_timer_queue u_queue (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_conn   (push_conn),
    .push_kind   (push_kind),
    .push_tag    (push_tag),
    .full        (queue_full),
    .lookup_conn (lookup_conn),
    .lookup_hit  (queued),
    .event_valid (event_valid),
    .event_conn  (event_conn),
    .event_kind  (event_kind),
    .event_tag   (event_tag),
    .event_aged  (event_aged),
    .event_pop   (event_pop)
  );

  // One arm a RAM
  assert property (@(posedge core_clk) disable iff (!rst_n)
      !(header_arm_valid && event_arm_valid && header_loop_conn[0] == event_loop_conn[0]))
    else $error("timers: two arm writes to one timer RAM in a cycle");

endmodule
