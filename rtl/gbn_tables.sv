// The state and acknowledgment tables, read from the two issue registers and written back
// from the two loop registers. The macros are interleaved on the low connection bits, and
// the two operations of a pair differ in c[0], so each macro sees at most one read and one
// write a cycle. A read misses the results of the three issue cycles ahead of it, because
// the macros take a write one edge after the loop registers. The older two are folded into
// each read register here by connection match, and the loops take the newest themselves.
module gbn_tables
  import gbn_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  slice_op_t             issue_op,
  input  event_op_t             issue_event,
  // verilator lint_off UNUSEDSIGNAL
  input  loop_result_t          loop_result,
  input  loop_result_t          event_result,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                  sweep_active,
  input  logic [6:0]            sweep_row,

  output slice_op_t             access_op,
  output slice_op_t             read_op,
  output logic                  read_same_as_loop,
  output logic                  read_same_as_event,
  output state_t                read_register_state,
  output logic [MSN_BITS-1:0]   read_register_msn,

  output event_op_t             access_event,
  output event_op_t             read_event,
  output logic                  event_same_as_loop,
  output logic                  event_same_as_event,
  output state_t                event_register_state,
  output logic [MSN_BITS-1:0]   event_register_msn
);

  // Forwarding source of a read register, one-hot
  typedef struct packed {
    logic loop;
    logic event_loop;
    logic history;
    logic event_history;
  } fold_t;

  logic [1:0] header_in_column;
  logic [1:0] event_in_column;
  logic [1:0] header_writes_column;
  logic [1:0] event_writes_column;

  logic [3:0] state_read_enable;
  logic [3:0] state_write_enable;
  logic [3:0][63:0] state_read_data;
  logic [1:0][6:0] state_read_addr;
  logic [1:0][6:0] state_write_addr;
  logic [1:0][63:0] state_write_data;

  logic [1:0] ack_read_enable;
  logic [1:0] ack_write_enable;
  logic [1:0][63:0] ack_read_data;
  logic [1:0][6:0] ack_read_addr;
  logic [6:0] ack_write_addr;
  logic [63:0] ack_write_data;
  logic [63:0] ack_write_mask;

  fold_t issue_fold;
  fold_t event_fold;
  fold_t access_fold;
  fold_t access_event_fold;
  logic access_matches_read;
  logic access_matches_read_event;
  logic event_matches_read;
  logic event_matches_read_event;

  state_t history_state;
  logic [MSN_BITS-1:0] history_msn;
  state_t event_history_state;
  logic [MSN_BITS-1:0] event_history_msn;

  state_t header_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] header_ack_row;
  logic [63:0] event_ack_row;
  // verilator lint_on UNUSEDSIGNAL
  logic [MSN_BITS-1:0] header_table_msn;
  state_t event_word;
  logic [MSN_BITS-1:0] event_table_msn;
  state_t read_state;
  logic [MSN_BITS-1:0] read_msn;
  state_t event_state;
  logic [MSN_BITS-1:0] event_msn;

  // Column owners. Macro columns follow c[0], so at most one operation a stage uses each.
  for (genvar column = 0; column < 2; column++) begin : g_column
    assign header_in_column[column] = issue_op.valid && issue_op.conn[0] == 1'(column);
    assign event_in_column[column] = issue_event.valid && issue_event.conn[0] == 1'(column);
    assign header_writes_column[column] = loop_result.state_write && loop_result.conn[0] == 1'(column);
    assign event_writes_column[column] = event_result.state_write && event_result.conn[0] == 1'(column);

    assign state_read_addr[column] = header_in_column[column] ? issue_op.conn[8:2] : issue_event.conn[8:2];
    assign ack_read_addr[column] = state_read_addr[column];

    assign state_write_addr[column] = sweep_active ? sweep_row
                                    : (header_writes_column[column] ? loop_result.conn[8:2] : event_result.conn[8:2]);
    assign state_write_data[column] = sweep_active ? 64'd0
                                    : (header_writes_column[column] ? loop_result.state : event_result.state);
  end

  // State bank b holds c[1:0] = {b[0], b[1]}: banks 0 and 1 in the c[0] = 0 column
  for (genvar bank = 0; bank < 4; bank++) begin : g_state_enable
    localparam int COLUMN = bank / 2;
    localparam logic HALF = 1'(bank % 2);
    assign state_read_enable[bank] = (header_in_column[COLUMN] && issue_op.conn[1] == HALF)
                                   || (event_in_column[COLUMN] && issue_event.conn[1] == HALF);
    assign state_write_enable[bank] = sweep_active
                                    || (header_writes_column[COLUMN] && loop_result.conn[1] == HALF)
                                    || (event_writes_column[COLUMN] && event_result.conn[1] == HALF);
  end

  // Acknowledgment banks, written by the header path only
  for (genvar bank = 0; bank < 2; bank++) begin : g_ack_enable
    assign ack_read_enable[bank] = header_in_column[bank] || event_in_column[bank];
    assign ack_write_enable[bank] = sweep_active || (loop_result.ack_write && loop_result.conn[0] == 1'(bank));
  end

  assign ack_write_addr = sweep_active ? sweep_row : loop_result.conn[8:2];
  assign ack_write_data = sweep_active ? 64'd0 : {2{8'd0, loop_result.msn}};
  assign ack_write_mask = sweep_active ? {64{1'b1}} : {{32{loop_result.conn[1]}}, {32{!loop_result.conn[1]}}};

  // State banks, row c[8:2]
  gbn_regfile_128x64 u_state_bank0 (
    .clk          (core_clk),
    .read_enable  (state_read_enable[0]),
    .read_addr    (state_read_addr[0]),
    .read_data    (state_read_data[0]),
    .write_enable (state_write_enable[0]),
    .write_addr   (state_write_addr[0]),
    .write_data   (state_write_data[0]),
    .write_mask   ({64{1'b1}})
  );

  gbn_regfile_128x64 u_state_bank1 (
    .clk          (core_clk),
    .read_enable  (state_read_enable[1]),
    .read_addr    (state_read_addr[0]),
    .read_data    (state_read_data[1]),
    .write_enable (state_write_enable[1]),
    .write_addr   (state_write_addr[0]),
    .write_data   (state_write_data[0]),
    .write_mask   ({64{1'b1}})
  );

  gbn_regfile_128x64 u_state_bank2 (
    .clk          (core_clk),
    .read_enable  (state_read_enable[2]),
    .read_addr    (state_read_addr[1]),
    .read_data    (state_read_data[2]),
    .write_enable (state_write_enable[2]),
    .write_addr   (state_write_addr[1]),
    .write_data   (state_write_data[1]),
    .write_mask   ({64{1'b1}})
  );

  gbn_regfile_128x64 u_state_bank3 (
    .clk          (core_clk),
    .read_enable  (state_read_enable[3]),
    .read_addr    (state_read_addr[1]),
    .read_data    (state_read_data[3]),
    .write_enable (state_write_enable[3]),
    .write_addr   (state_write_addr[1]),
    .write_data   (state_write_data[1]),
    .write_mask   ({64{1'b1}})
  );

  // Acknowledgment banks, macro c[0], row c[8:2], half c[1]
  gbn_regfile_128x64 u_ack_bank0 (
    .clk          (core_clk),
    .read_enable  (ack_read_enable[0]),
    .read_addr    (ack_read_addr[0]),
    .read_data    (ack_read_data[0]),
    .write_enable (ack_write_enable[0]),
    .write_addr   (ack_write_addr),
    .write_data   (ack_write_data),
    .write_mask   (ack_write_mask)
  );

  gbn_regfile_128x64 u_ack_bank1 (
    .clk          (core_clk),
    .read_enable  (ack_read_enable[1]),
    .read_addr    (ack_read_addr[1]),
    .read_data    (ack_read_data[1]),
    .write_enable (ack_write_enable[1]),
    .write_addr   (ack_write_addr),
    .write_data   (ack_write_data),
    .write_mask   (ack_write_mask)
  );

  // Forwarding selects for the read registers. The two operations of one stage differ in
  // c[0], so at most one of them matches, and the younger stage wins.
  function automatic fold_t fold_select(input logic [SLICE_CONN_BITS-1:0] conn);
    fold_t select;
    logic younger;
    select.loop = read_op.valid && read_op.conn == conn;
    select.event_loop = read_event.valid && read_event.conn == conn;
    younger = select.loop || select.event_loop;
    select.history = !younger && loop_result.valid && loop_result.conn == conn;
    select.event_history = !younger && event_result.valid && event_result.conn == conn;
    return select;
  endfunction

  assign issue_fold = fold_select(issue_op.conn);
  assign event_fold = fold_select(issue_event.conn);

  always_ff @(posedge core_clk) begin
    access_op <= issue_op;
    access_event <= issue_event;
    access_fold <= issue_fold;
    access_event_fold <= event_fold;
    if (!rst_n) begin
      access_op.valid <= 1'b0;
      access_event.valid <= 1'b0;
    end
  end

  // Forwarding selects for the loop inputs
  assign access_matches_read = read_op.valid && read_op.conn == access_op.conn;
  assign access_matches_read_event = read_event.valid && read_event.conn == access_op.conn;
  assign event_matches_read = read_op.valid && read_op.conn == access_event.conn;
  assign event_matches_read_event = read_event.valid && read_event.conn == access_event.conn;

  // Results two and three ahead
  always_ff @(posedge core_clk) begin
    history_state <= loop_result.state;
    history_msn <= loop_result.msn;
    event_history_state <= event_result.state;
    event_history_msn <= event_result.msn;
  end

  // Table words
  assign header_word = state_read_data[{access_op.conn[0], access_op.conn[1]}];
  assign header_ack_row = ack_read_data[access_op.conn[0]];
  assign header_table_msn = access_op.conn[1] ? header_ack_row[32 +: MSN_BITS] : header_ack_row[0 +: MSN_BITS];
  assign event_word = state_read_data[{access_event.conn[0], access_event.conn[1]}];
  assign event_ack_row = ack_read_data[access_event.conn[0]];
  assign event_table_msn = access_event.conn[1] ? event_ack_row[32 +: MSN_BITS] : event_ack_row[0 +: MSN_BITS];

  // Read registers. The fold selects are one-hot once reset, which the assertion below
  // checks. The cases are parallel rather than unique, because a unique case stops a
  // simulation in which the selects start from random values before reset.
  always_comb begin
    (* parallel_case *)
    case (1'b1)
      access_fold.loop: begin
        read_state = loop_result.state;
        read_msn = loop_result.msn;
      end
      access_fold.event_loop: begin
        read_state = event_result.state;
        read_msn = event_result.msn;
      end
      access_fold.history: begin
        read_state = history_state;
        read_msn = history_msn;
      end
      access_fold.event_history: begin
        read_state = event_history_state;
        read_msn = event_history_msn;
      end
      default: begin
        read_state = header_word;
        read_msn = header_table_msn;
      end
    endcase

    (* parallel_case *)
    case (1'b1)
      access_event_fold.loop: begin
        event_state = loop_result.state;
        event_msn = loop_result.msn;
      end
      access_event_fold.event_loop: begin
        event_state = event_result.state;
        event_msn = event_result.msn;
      end
      access_event_fold.history: begin
        event_state = history_state;
        event_msn = history_msn;
      end
      access_event_fold.event_history: begin
        event_state = event_history_state;
        event_msn = event_history_msn;
      end
      default: begin
        event_state = event_word;
        event_msn = event_table_msn;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    read_op <= access_op;
    read_same_as_loop <= access_matches_read;
    read_same_as_event <= access_matches_read_event;
    read_register_state <= read_state;
    read_register_msn <= read_msn;

    read_event <= access_event;
    event_same_as_loop <= event_matches_read;
    event_same_as_event <= event_matches_read_event;
    event_register_state <= event_state;
    event_register_msn <= event_msn;

    if (!rst_n) begin
      read_op.valid <= 1'b0;
      read_event.valid <= 1'b0;
    end
  end

  // One fold select at most
  assert property (@(posedge core_clk) disable iff (!rst_n)
      $onehot0(access_fold) && $onehot0(access_event_fold))
    else $error("tables: more than one fold select of a read register is set");

  // One write a cycle on every macro
  assert property (@(posedge core_clk) disable iff (!rst_n)
      !(loop_result.state_write && event_result.state_write && loop_result.conn[0] == event_result.conn[0]))
    else $error("tables: header and event write one macro column in one cycle");

endmodule
