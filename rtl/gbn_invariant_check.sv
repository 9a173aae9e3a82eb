// Shadow check of the state table. It keeps its own expected PSN, open, NAK-outstanding
// and timer bits for every connection, updated only from the OPEN and SETTINGS commands
// and the state-table writes, and delays each issued operation by the pipeline depth to
// judge its write and NAK record against the shadow. It reads none of the loop's
// forwarding or decision signals, and it drives nothing but assertions.
module gbn_invariant_check
  import gbn_pkg::*;
#(
  parameter int PATHS = 1,
  parameter int DEPTH = 3
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  slice_op_t [PATHS-1:0]                 issue_op,
  input  logic [CTL_DATA_BITS-1:0]              command_data,
  input  state_t [PATHS-1:0]                    write_state,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [PATHS-1:0]                      write_valid,
  input  logic [PATHS-1:0][SLICE_CONN_BITS-1:0] write_conn,

  input  logic [PATHS-1:0]                      nak_valid,
  input  logic [PATHS-1:0][SLICE_CONN_BITS-1:0] nak_conn
);

  localparam int CONNECTIONS = 1 << SLICE_CONN_BITS;

  typedef struct packed {
    logic [PSN_BITS-1:0] expected;
    logic open;
    logic nak_outstanding;
    logic timer_armed;
    logic [TAG_BITS-1:0] timer_tag;
  } shadow_t;

  shadow_t shadow [CONNECTIONS];
  shadow_t shadow_next [PATHS];

  logic [PATHS-1:0] delayed_valid [DEPTH];
  slice_op_t [PATHS-1:0] delayed_op [DEPTH];
  logic [PSN_BITS-1:0] delayed_psn [DEPTH];
  logic delayed_enable [DEPTH];

  // Operations from issue to the loop register
  always_ff @(posedge core_clk) begin
    for (int path = 0; path < PATHS; path++) begin
      delayed_valid[0][path] <= issue_op[path].valid;
    end
    delayed_op[0] <= issue_op;
    delayed_psn[0] <= command_data[CTL_PSN_LSB +: PSN_BITS];
    delayed_enable[0] <= command_data[CTL_ENABLE_BIT];
    for (int stage = 1; stage < DEPTH; stage++) begin
      delayed_valid[stage] <= delayed_valid[stage - 1];
      delayed_op[stage] <= delayed_op[stage - 1];
      delayed_psn[stage] <= delayed_psn[stage - 1];
      delayed_enable[stage] <= delayed_enable[stage - 1];
    end
    if (!rst_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        delayed_valid[stage] <= '0;
      end
    end
  end

  // Expected outcome of each path
  for (genvar path = 0; path < PATHS; path++) begin : g_path
    // verilator lint_off UNUSEDSIGNAL
    slice_op_t op;
    // verilator lint_on UNUSEDSIGNAL
    logic valid;
    shadow_t entry;
    logic [PSN_BITS-1:0] difference;
    logic header;
    logic in_order;
    logic gap_opens;
    logic nak_live;
    logic opening;
    logic closing;
    logic [PSN_BITS-1:0] expected_next;
    logic nak_next;

    assign op = delayed_op[DEPTH-1][path];
    assign valid = delayed_valid[DEPTH-1][path];
    assign entry = shadow[op.conn];
    assign difference = op.psn - entry.expected;
    assign header = valid && op.kind == OP_HEADER && entry.open;
    assign in_order = header && difference == '0;
    assign gap_opens = header && difference != '0 && !difference[PSN_BITS-1] && !entry.nak_outstanding;
    assign nak_live = valid && op.kind == OP_EVENT && op.timer_kind == TIMER_NAK && entry.open
                   && entry.timer_armed && entry.nak_outstanding && op.timer_tag == entry.timer_tag;
    assign opening = valid && op.kind == OP_OPEN;
    assign closing = valid && op.kind == OP_SETTINGS && !delayed_enable[DEPTH-1];

    assign expected_next = opening ? delayed_psn[DEPTH-1] : entry.expected + PSN_BITS'(in_order);
    assign nak_next = !opening && !in_order && (entry.nak_outstanding || gap_opens);

    assign shadow_next[path].expected = write_state[path].expected;
    assign shadow_next[path].open = opening || (entry.open && !closing);
    assign shadow_next[path].nak_outstanding = write_state[path].nak_outstanding;
    assign shadow_next[path].timer_armed = write_state[path].timer_armed;
    assign shadow_next[path].timer_tag = write_state[path].timer_tag;

    // Expected PSN moves by exactly one on an in-order accept, and an OPEN sets it
    expected_psn: assert property (@(posedge core_clk) disable iff (!rst_n)
        !write_valid[path]
        || (valid && write_conn[path] == op.conn && write_state[path].expected == expected_next))
      else $error("invariant check: connection %0d written with expected PSN %06h, shadow gives %06h",
                  write_conn[path], write_state[path].expected, expected_next);

    in_order_write: assert property (@(posedge core_clk) disable iff (!rst_n)
        !(in_order || opening) || write_valid[path])
      else $error("invariant check: in-order header or OPEN of connection %0d wrote no state", op.conn);

    // A gap opens once, on the first early header, and only an in-order accept closes it
    gap_state: assert property (@(posedge core_clk) disable iff (!rst_n)
        (write_valid[path] || !gap_opens)
        && (!write_valid[path] || write_state[path].nak_outstanding == nak_next))
      else $error("invariant check: NAK outstanding of connection %0d differs from the shadow's %0d after its operation",
                  op.conn, nak_next);

    // One NAK per gap from headers, then only on live NAK timer events
    nak_record: assert property (@(posedge core_clk) disable iff (!rst_n)
        !nak_valid[path] || (nak_conn[path] == op.conn && (gap_opens || nak_live)))
      else $error("invariant check: NAK record for connection %0d without a new gap or a live NAK timer",
                  nak_conn[path]);
  end

  // Shadow, closed by the reset sweep
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int conn = 0; conn < CONNECTIONS; conn++) begin
        shadow[conn] <= '0;
      end
    end else begin
      for (int path = 0; path < PATHS; path++) begin
        if (write_valid[path]) begin
          shadow[write_conn[path]] <= shadow_next[path];
        end
      end
    end
  end

endmodule
