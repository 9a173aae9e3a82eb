// The state and acknowledgment tables, read from the issue register and written back
// from the loop register. A read misses the results of the three operations ahead of it,
// because the macros take a write one edge after the loop register. The two older results
// are forwarded into the read register here by connection match, and the state loop
// takes the newest from its own register.
module gbn_tables
  import gbn_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  slice_op_t             issue_op,
  // verilator lint_off UNUSEDSIGNAL
  input  loop_result_t          loop_result,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                  sweep_active,
  input  logic [6:0]            sweep_row,

  output slice_op_t             access_op,
  output slice_op_t             read_op,
  output logic                  read_same_as_loop,
  output state_t                read_register_state,
  output logic [MSN_BITS-1:0]   read_register_msn
);

  logic [3:0] state_read_enable;
  logic [3:0] state_write_enable;
  logic [3:0][63:0] state_read_data;
  logic [6:0] state_write_addr;
  logic [63:0] state_write_data;

  logic [1:0] ack_read_enable;
  logic [1:0] ack_write_enable;
  logic [1:0][63:0] ack_read_data;
  logic [6:0] ack_write_addr;
  logic [63:0] ack_write_data;
  logic [63:0] ack_write_mask;

  logic issue_matches_read;
  logic issue_matches_loop;
  logic access_from_loop;
  logic access_from_history;
  logic access_matches_read;

  state_t history_state;
  logic [MSN_BITS-1:0] history_msn;

  logic [63:0] bank_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] ack_row;
  // verilator lint_on UNUSEDSIGNAL
  state_t read_state;
  logic [MSN_BITS-1:0] read_msn;

  // Write port, shared with the sweep
  for (genvar b = 0; b < 4; b++) begin : g_state_enable
    assign state_read_enable[b] = issue_op.valid && issue_op.conn[8:7] == 2'(b);
    assign state_write_enable[b] = sweep_active || (loop_result.state_write && loop_result.conn[8:7] == 2'(b));
  end

  for (genvar b = 0; b < 2; b++) begin : g_ack_enable
    assign ack_read_enable[b] = issue_op.valid && issue_op.conn[8] == 1'(b);
    assign ack_write_enable[b] = sweep_active || (loop_result.ack_write && loop_result.conn[8] == 1'(b));
  end

  assign state_write_addr = sweep_active ? sweep_row : loop_result.conn[6:0];
  assign state_write_data = sweep_active ? 64'd0 : loop_result.state;

  assign ack_write_addr = sweep_active ? sweep_row : loop_result.conn[7:1];
  assign ack_write_data = sweep_active ? 64'd0 : {2{8'd0, loop_result.msn}};
  assign ack_write_mask = sweep_active ? {64{1'b1}} : {{32{loop_result.conn[0]}}, {32{!loop_result.conn[0]}}};

  // State banks, macro c[8:7], row c[6:0]
  gbn_regfile_128x64 u_state_bank0 (
    .clk          (core_clk),
    .read_enable  (state_read_enable[0]),
    .read_addr    (issue_op.conn[6:0]),
    .read_data    (state_read_data[0]),
    .write_enable (state_write_enable[0]),
    .write_addr   (state_write_addr),
    .write_data   (state_write_data),
    .write_mask   ({64{1'b1}})
  );

  gbn_regfile_128x64 u_state_bank1 (
    .clk          (core_clk),
    .read_enable  (state_read_enable[1]),
    .read_addr    (issue_op.conn[6:0]),
    .read_data    (state_read_data[1]),
    .write_enable (state_write_enable[1]),
    .write_addr   (state_write_addr),
    .write_data   (state_write_data),
    .write_mask   ({64{1'b1}})
  );

  gbn_regfile_128x64 u_state_bank2 (
    .clk          (core_clk),
    .read_enable  (state_read_enable[2]),
    .read_addr    (issue_op.conn[6:0]),
    .read_data    (state_read_data[2]),
    .write_enable (state_write_enable[2]),
    .write_addr   (state_write_addr),
    .write_data   (state_write_data),
    .write_mask   ({64{1'b1}})
  );

  gbn_regfile_128x64 u_state_bank3 (
    .clk          (core_clk),
    .read_enable  (state_read_enable[3]),
    .read_addr    (issue_op.conn[6:0]),
    .read_data    (state_read_data[3]),
    .write_enable (state_write_enable[3]),
    .write_addr   (state_write_addr),
    .write_data   (state_write_data),
    .write_mask   ({64{1'b1}})
  );

  // Acknowledgment banks, macro c[8], row c[7:1], half c[0]
  gbn_regfile_128x64 u_ack_bank0 (
    .clk          (core_clk),
    .read_enable  (ack_read_enable[0]),
    .read_addr    (issue_op.conn[7:1]),
    .read_data    (ack_read_data[0]),
    .write_enable (ack_write_enable[0]),
    .write_addr   (ack_write_addr),
    .write_data   (ack_write_data),
    .write_mask   (ack_write_mask)
  );

  gbn_regfile_128x64 u_ack_bank1 (
    .clk          (core_clk),
    .read_enable  (ack_read_enable[1]),
    .read_addr    (issue_op.conn[7:1]),
    .read_data    (ack_read_data[1]),
    .write_enable (ack_write_enable[1]),
    .write_addr   (ack_write_addr),
    .write_data   (ack_write_data),
    .write_mask   (ack_write_mask)
  );

  // Forwarding selects for the read register
  assign issue_matches_read = read_op.valid && read_op.conn == issue_op.conn;
  assign issue_matches_loop = loop_result.valid && loop_result.conn == issue_op.conn;

  always_ff @(posedge core_clk) begin
    access_op <= issue_op;
    access_from_loop <= issue_matches_read;
    access_from_history <= !issue_matches_read && issue_matches_loop;
    if (!rst_n) begin
      access_op.valid <= 1'b0;
    end
  end

  // Forwarding select for the loop input
  assign access_matches_read = read_op.valid && read_op.conn == access_op.conn;

  // Results two and three ahead
  always_ff @(posedge core_clk) begin
    history_state <= loop_result.state;
    history_msn <= loop_result.msn;
  end

  // Read register
  assign bank_word = state_read_data[access_op.conn[8:7]];
  assign ack_row = ack_read_data[access_op.conn[8]];

  always_comb begin
    if (access_from_loop) begin
      read_state = loop_result.state;
      read_msn = loop_result.msn;
    end else if (access_from_history) begin
      read_state = history_state;
      read_msn = history_msn;
    end else begin
      read_state = bank_word;
      read_msn = access_op.conn[0] ? ack_row[32 +: MSN_BITS] : ack_row[0 +: MSN_BITS];
    end
  end

  always_ff @(posedge core_clk) begin
    read_op <= access_op;
    read_same_as_loop <= access_matches_read;
    read_register_state <= read_state;
    read_register_msn <= read_msn;
    if (!rst_n) begin
      read_op.valid <= 1'b0;
    end
  end

endmodule
