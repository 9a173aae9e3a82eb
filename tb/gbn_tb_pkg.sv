// Field helpers for the gbn_rx testbench
package gbn_tb_pkg;

  localparam int CONNECTIONS = 2048;
  localparam int SLICES = 4;

  // Counter indices as in the STATUS map
  localparam int ACCEPTED = 0;
  localparam int DUPLICATE = 1;
  localparam int EARLY = 2;
  localparam int CLOSED = 3;
  localparam int ACK_RECORDS = 4;
  localparam int NAK_RECORDS = 5;
  localparam int DEFERRED = 6;
  localparam int EVENTS = 7;

  // Header fields
  function automatic logic [10:0] header_conn(logic [95:0] data);
    return data[42:32];
  endfunction

  function automatic logic [23:0] header_psn(logic [95:0] data);
    return data[23:0];
  endfunction

  function automatic logic [7:0] header_opcode(logic [95:0] data);
    return data[31:24];
  endfunction

  // Record fields
  function automatic logic [1:0] record_kind(logic [95:0] data);
    return data[1:0];
  endfunction

  function automatic logic [10:0] record_conn(logic [95:0] data);
    return data[12:2];
  endfunction

  function automatic logic [23:0] record_psn(logic [95:0] data);
    return data[36:13];
  endfunction

  function automatic logic [23:0] record_msn(logic [95:0] data);
    return data[60:37];
  endfunction

  function automatic string record_text(logic [95:0] data);
    string kind;
    case (data[1:0])
      2'b01: kind = "ACK";
      2'b10: kind = "NAK";
      default: kind = "BAD";
    endcase
    return $sformatf("%s conn %0d psn %06h msn %06h peer %06h class %0d echo %0d", kind, data[12:2],
                     data[36:13], data[60:37], data[84:61], data[87:85], data[95:88]);
  endfunction

  // Configuration entry
  function automatic logic [38:0] config_word(logic [23:0] peer, logic [2:0] traffic_class,
                                              logic [3:0] count, logic [3:0] timer, logic enable);
    return {3'b000, enable, timer, count, traffic_class, peer};
  endfunction

  function automatic int slice_of(logic [10:0] conn);
    return int'(conn[1:0]);
  endfunction

  // Global connection index from slice and slice-local index
  function automatic logic [10:0] conn_of(int slice_index, int local_index);
    return {local_index[8:0], slice_index[1:0]};
  endfunction

  function automatic logic [8:0] local_of(logic [10:0] conn);
    return conn[10:2];
  endfunction

  // Macro interleave of the slice tables, by slice-local index
  function automatic int timer_ram(logic [8:0] local_index);
    return int'(local_index[0]);
  endfunction

  function automatic int timer_row(logic [8:0] local_index);
    return int'(local_index[8:1]);
  endfunction

  function automatic int state_macro(logic [8:0] local_index);
    return int'(local_index[1:0]);
  endfunction

  function automatic int ack_macro(logic [8:0] local_index);
    return int'(local_index[0]);
  endfunction

  // Slice-local index of a timer RAM row
  function automatic logic [8:0] timer_local(int ram, int row);
    return {row[7:0], ram[0]};
  endfunction

  function automatic logic [10:0] timer_conn(int slice_index, int ram, int row);
    return conn_of(slice_index, int'(timer_local(ram, row)));
  endfunction

  // Cycle of a scan pass in which the scan reads the timer word, counted from row 0 of RAM 0
  function automatic int scan_phase(logic [8:0] local_index);
    return 8 * timer_row(local_index) + 4 * timer_ram(local_index);
  endfunction

  // A header and a timer event issue together only when they share none of the three macros
  function automatic logic can_pair(logic [8:0] first, logic [8:0] second);
    return state_macro(first) != state_macro(second) && ack_macro(first) != ack_macro(second)
           && timer_ram(first) != timer_ram(second);
  endfunction

endpackage
