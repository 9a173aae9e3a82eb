// The control register holds the top's one outstanding command until it is done. OPEN,
// SETTINGS and READ_STATE go through the pipeline and complete from the loop register,
// and READ_COUNTER is answered here from the status counters.
module gbn_control
  import gbn_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          ctl_valid,
  input  logic [1:0]                    ctl_op,
  input  logic [SLICE_CONN_BITS-1:0]    ctl_conn,
  input  logic [CTL_DATA_BITS-1:0]      ctl_data,

  output logic                          pending,
  output op_kind_t                      kind,
  output logic [SLICE_CONN_BITS-1:0]    conn,
  output logic [CTL_DATA_BITS-1:0]      data,
  input  logic                          take,

  output logic [2:0]                    counter_index,
  input  logic [COUNTER_BITS-1:0]       counter_value,

  // verilator lint_off UNUSEDSIGNAL
  input  loop_result_t                  loop_result,
  // verilator lint_on UNUSEDSIGNAL

  output logic                          ctl_done,
  output logic [63:0]                   ctl_rdata
);

  logic command_clk;
  logic held;
  logic [1:0] op;
  logic counter_read;
  logic loop_done;
  logic [63:0] state_view;

  // Command register
  gbn_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (ctl_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    op <= ctl_op;
    conn <= ctl_conn;
    data <= ctl_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (ctl_valid) begin
      held <= 1'b1;
    end else if (take || counter_read) begin
      held <= 1'b0;
    end
  end

  assign counter_read = held && op == CTL_READ_COUNTER;
  assign pending = held && op != CTL_READ_COUNTER;
  assign counter_index = conn[2:0];

  always_comb begin
    unique case (op)
      CTL_OPEN: kind = OP_OPEN;
      CTL_SETTINGS: kind = OP_SETTINGS;
      default: kind = OP_READ_STATE;
    endcase
  end

  // Completion
  assign loop_done = loop_result.valid && (loop_result.kind == OP_OPEN || loop_result.kind == OP_SETTINGS || loop_result.kind == OP_READ_STATE);

  assign state_view = {
    loop_result.state.spare,
    loop_result.state.pending,
    loop_result.state.timer_armed,
    loop_result.state.dup_answered,
    loop_result.state.nak_outstanding,
    loop_result.state.open,
    loop_result.msn,
    loop_result.state.expected
  };

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctl_done <= 1'b0;
      ctl_rdata <= '0;
    end else begin
      ctl_done <= counter_read || loop_done;
      if (counter_read) begin
        ctl_rdata <= 64'(counter_value);
      end else if (loop_done && loop_result.kind == OP_READ_STATE) begin
        ctl_rdata <= state_view;
      end else begin
        ctl_rdata <= '0;
      end
    end
  end

  // One command at a time
  assert property (@(posedge core_clk) disable iff (!rst_n) !(ctl_valid && held))
    else $error("control: command received while the previous one is held");

endmodule
