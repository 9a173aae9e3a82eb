// Timer unit of the slice. Arm writes from the loop go to two single-port timer RAMs
// (RAM c[8], row c[7:0]), through a small write buffer when they meet the scan's read
// slot. The scan reads every row in turn and queues an event for each lapsed word whose
// armed flag is still set, and the head of that queue is offered to the issue arbiter.
module gbn_timers
  import gbn_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] tick,

  input  logic        arm_valid,
  input  logic [8:0]  arm_conn,
  input  logic        arm_kind,
  input  logic [15:0] arm_deadline,
  input  logic [15:0] arm_tag,

  input  logic        armed_update_valid,
  input  logic [8:0]  armed_update_conn,
  input  logic        armed_update_value,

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
  logic [1:0] buffer_overdue;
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
    .buffer_overdue (buffer_overdue),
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

  // RAM 0, connections 0 to 255
  gbn_timer_buffer u_buffer0 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sweep_active   (sweep_active),
    .sweep_row      (sweep_row),
    .scan_read      (scan_read[0]),
    .scan_yield     (scan_yield[0]),
    .scan_row       (scan_row[0]),
    .arm_valid      (arm_valid && !arm_conn[8]),
    .arm_row        (arm_conn[7:0]),
    .arm_kind       (arm_kind),
    .arm_deadline   (arm_deadline),
    .arm_tag        (arm_tag),
    .full           (buffer_full[0]),
    .overdue        (buffer_overdue[0]),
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

  // RAM 1, connections 256 to 511
  gbn_timer_buffer u_buffer1 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sweep_active   (sweep_active),
    .sweep_row      (sweep_row),
    .scan_read      (scan_read[1]),
    .scan_yield     (scan_yield[1]),
    .scan_row       (scan_row[1]),
    .arm_valid      (arm_valid && arm_conn[8]),
    .arm_row        (arm_conn[7:0]),
    .arm_kind       (arm_kind),
    .arm_deadline   (arm_deadline),
    .arm_tag        (arm_tag),
    .full           (buffer_full[1]),
    .overdue        (buffer_overdue[1]),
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
    .update_valid (armed_update_valid),
    .update_conn  (armed_update_conn),
    .update_value (armed_update_value),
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

endmodule
