`timescale 1ns/1ps

// Register reset in the cycle where the register map samples an access
module reset_split_tb;

  import gbn_tb_pkg::*;

  localparam logic [12:0] REG_CONFIG = 13'h0000;
  localparam logic [12:0] REG_CONN = 13'h0800;
  localparam logic [12:0] REG_TICK = 13'h1003;
  localparam logic [12:0] REG_STATUS = 13'h1100;

  localparam logic [1:0] ACK = 2'b01;

  localparam logic [10:0] CONN = 11'd5;
  localparam logic [23:0] OPEN_PSN = 24'd100;
  localparam logic [23:0] OPEN_MSN = 24'h000200;
  localparam int IN_ORDER = 10;
  localparam int SWEEP_CYCLES = 256;
  localparam int REG_TIMEOUT = 6000;

  // The register reset asserts this long before the edge that ends the sampling cycle
  localparam real RESET_LEAD = 0.1;

  // Access state codes of the register map
  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_DECODE = 3'd1;

  // Clocks
  real  core_period = 1.25;
  real  reg_period = 5.0;
  real  reg_phase = 1.7;
  logic clocks_on = 1'b0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Device under test
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        lane0_valid = 1'b0;
  logic [95:0] lane0_data = '0;
  logic        lane0_ready;
  logic        lane1_ready;
  logic        resp_valid;
  logic [95:0] resp_data;
  logic        resp_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [12:0] reg_addr = '0;
  logic [63:0] reg_wdata = '0;
  logic        reg_ack;
  logic [63:0] reg_rdata;
  logic [8:0]  scan_out;

  gbn_rx dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_valid (lane0_valid),
    .lane0_data  (lane0_data),
    .lane0_ready (lane0_ready),
    .lane1_valid (1'b0),
    .lane1_data  (96'd0),
    .lane1_ready (lane1_ready),
    .resp_valid  (resp_valid),
    .resp_data   (resp_data),
    .resp_ready  (resp_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // Error reporting
  string failures [$];

  function automatic void fail(string message);
    failures.push_back(message);
    $display("MISMATCH: %s", message);
  endfunction

  // Records at the response port
  logic [95:0] records [$];

  always @(posedge core_clk) begin
    if (resp_valid && resp_ready) begin
      records.push_back(resp_data);
    end
  end

  function automatic string records_text(logic [95:0] list [$]);
    string text;
    if (list.size() == 0) begin
      return "none";
    end
    text = "";
    foreach (list[index]) begin
      text = {text, index == 0 ? "" : ", ", record_text(list[index])};
    end
    return text;
  endfunction

  function automatic logic same_records(logic [95:0] left [$], logic [95:0] right [$]);
    if (left.size() != right.size()) begin
      return 1'b0;
    end
    foreach (left[index]) begin
      if (left[index] !== right[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_records(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (records.size() < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d records after %0d cycles", what, records.size(), count, limit));
        return;
      end
    end
  endtask

  // Lane 0 headers of the connection under test
  task automatic send_header(input logic [23:0] psn);
    logic [95:0] word;
    word = '0;
    word[23:0] = psn;
    word[25:24] = 2'd3;
    word[42:32] = CONN;
    @(posedge core_clk);
    #(core_period * 0.2);
    lane0_data = word;
    lane0_valid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!lane0_ready);
    #(core_period * 0.2);
    lane0_valid = 1'b0;
  endtask

  // Four-phase requester, done stays 0 when reg_rst_n cuts the access short
  int reg_reset_count = 0;

  always @(negedge reg_rst_n) begin
    reg_reset_count++;
    reg_req = 1'b0;
  end

  task automatic reg_access(input logic write, input logic [12:0] address, input logic [63:0] data,
                            output logic [63:0] read_data, output logic done);
    int waited;
    int resets;
    done = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    #(reg_period * 0.2);
    if (!reg_rst_n) begin
      return;
    end
    resets = reg_reset_count;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    while (!reg_ack) begin
      @(posedge reg_clk);
      if (reg_reset_count != resets || !reg_rst_n) begin
        return;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    #(reg_period * 0.2);
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack) begin
      @(posedge reg_clk);
      if (reg_reset_count != resets || !reg_rst_n) begin
        return;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after %s of %04h", write ? "write" : "read", address));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_write_checked(input logic [12:0] address, input logic [63:0] data);
    logic [63:0] unused;
    logic done;
    reg_access(1'b1, address, data, unused, done);
    if (!done) begin
      fail($sformatf("write of %04h did not complete", address));
    end
  endtask

  task automatic reg_read_checked(input logic [12:0] address, output logic [63:0] data);
    logic done;
    reg_access(1'b0, address, '0, data, done);
    if (!done) begin
      fail($sformatf("read of %04h did not complete", address));
    end
  endtask

  // TICK read in the background, to be cut by the register reset
  logic tick_done;
  logic tick_finished = 1'b1;

  task automatic start_tick_read();
    tick_finished = 1'b0;
    fork
      begin
        logic [63:0] unused;
        reg_access(1'b0, REG_TICK, '0, unused, tick_done);
        tick_finished = 1'b1;
      end
    join_none
  endtask

  // Both resets, then the sweep
  task automatic reset_both();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_core(6);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    #(reg_period * 0.61);
    reg_rst_n = 1'b1;
    for (int waited = 0; !(core_rst_n && lane0_ready); waited++) begin
      @(posedge core_clk);
      if (waited > 4 * SWEEP_CYCLES) begin
        fail("lane ready did not rise after reset");
        return;
      end
    end
  endtask

  // Endpoint choices, 1 for the value after the reset asserted, 0 for the one before
  logic take_new_gate;
  logic take_new_state;
  logic take_new_reset;
  logic take_new_request;

  function automatic logic choice_of(string name);
    string value;
    if (!$value$plusargs({name, "=%s"}, value)) begin
      value = "new";
    end
    if (value != "old" && value != "new") begin
      $display("RESET SPLIT FAIL: +%s=%s, expected old or new", name, value);
      $fatal(1, "bad plusarg");
    end
    return value == "new";
  endfunction

  function automatic string taken_text(logic take_new, logic old_value, logic new_value);
    return $sformatf("%s(%0d)", take_new ? "new" : "old", take_new ? new_value : old_value);
  endfunction

  // Register reset inside the sampling cycle
  // We sample the D of every core_clk endpoint that can change inside the cycle once before
  // the reset asserts and once just before the edge, then make each endpoint take the chosen
  // value at that edge. The endpoints are the access gate enable and the access state, both
  // fed by start, the first retiming flop of the crossing reset (fed by its synchroniser,
  // which reg_rst_n clears at once) and the first stage of the request synchroniser
  // (reg_req, which the requester drops with the reset). The ICG latch is transparent while core_clk is low, so its enable is forced
  // across the edge. The flops are forced just after the edge and released before the clock
  // falls, and a released variable keeps its value until the flop is clocked again.
  string split_text;

  task automatic split_reset();
    logic start_old;
    logic start_new;
    logic reset_old;
    logic reset_new;
    logic request_old;
    logic request_new;
    logic gate_taken;
    logic state_taken;

    do begin
      @(posedge core_clk);
      #(core_period * 0.1);
    end while (!dut.u_reg_map.start);

    #(core_period * 0.9 - RESET_LEAD - 0.01);
    start_old = dut.u_reg_map.start;
    reset_old = dut.crossing_reset_async_n;
    request_old = reg_req;
    #(0.01);
    reg_rst_n = 1'b0;
    #(RESET_LEAD - 0.02);
    start_new = dut.u_reg_map.start;
    reset_new = dut.crossing_reset_async_n;
    request_new = reg_req;

    gate_taken = take_new_gate ? start_new : start_old;
    state_taken = take_new_state ? start_new : start_old;
    force dut.u_reg_map.u_access_gate.enable = gate_taken;

    @(posedge core_clk);
    #(core_period * 0.1);
    if (state_taken) begin
      force dut.u_reg_map.state = type(dut.u_reg_map.state)'(S_DECODE);
    end else begin
      force dut.u_reg_map.state = type(dut.u_reg_map.state)'(S_IDLE);
    end
    force dut.u_crossing_reset_retime.stage1 = take_new_reset ? reset_new : reset_old;
    force dut.u_reg_crossing.u_request_sync.stage1 = take_new_request ? request_new : request_old;
    #(core_period * 0.1);
    release dut.u_reg_map.u_access_gate.enable;
    release dut.u_reg_map.state;
    release dut.u_crossing_reset_retime.stage1;
    release dut.u_reg_crossing.u_request_sync.stage1;

    split_text = {$sformatf("gate %s state %s reset %s request %s", taken_text(take_new_gate, start_old, start_new),
                            taken_text(take_new_state, start_old, start_new),
                            taken_text(take_new_reset, reset_old, reset_new),
                            taken_text(take_new_request, request_old, request_new)),
                  $sformatf(", after the edge access %04h state %0d reset stage %0d request stage %0d",
                            dut.u_reg_map.access_addr, dut.u_reg_map.state, dut.u_crossing_reset_retime.stage1,
                            dut.u_reg_crossing.u_request_sync.stage1)};

    #(2.0 * reg_period - RESET_LEAD - core_period * 0.2);
    reg_rst_n = 1'b1;
  endtask

  // One pass of the sequence, with or without the register reset
  typedef struct {
    logic [63:0] state_before;
    logic [63:0] state_after;
    logic [63:0] early;
    logic [95:0] records [$];
  } pass_result_t;

  task automatic run_pass(input logic split, output pass_result_t result);
    reset_both();
    reg_write_checked(REG_CONFIG + 13'(CONN), {25'd0, config_word(24'h00A5A5, 3'd1, 4'd0, 4'd0, 1'b1)});
    reg_write_checked(REG_CONN + 13'(CONN), {16'd0, OPEN_MSN, OPEN_PSN});

    // In-order headers, one ACK each
    records.delete();
    for (int index = 0; index < IN_ORDER; index++) begin
      send_header(OPEN_PSN + 24'(index));
    end
    wait_records(IN_ORDER, 400, "in-order headers");
    wait_core(20);
    records.delete();

    // The access under test
    start_tick_read();
    if (split) begin
      split_reset();
    end
    wait (tick_finished);
    if (!split && !tick_done) begin
      fail("reference TICK read did not complete");
    end
    wait_core(100);
    reg_read_checked(REG_CONN + 13'(CONN), result.state_before);

    // Next in-order header
    send_header(OPEN_PSN + 24'(IN_ORDER));
    wait_core(300);
    result.records = records;
    reg_read_checked(REG_CONN + 13'(CONN), result.state_after);
    reg_read_checked(REG_STATUS + 13'(slice_of(CONN) * 8 + EARLY), result.early);
  endtask

  function automatic string result_text(pass_result_t result);
    return $sformatf("CONN[%0d] %016h, after PSN %0d %016h, early %0d, records: %s", CONN, result.state_before,
                     OPEN_PSN + 24'(IN_ORDER), result.state_after, result.early, records_text(result.records));
  endfunction

  // Run
  pass_result_t reference;
  pass_result_t trial;

  initial begin
    take_new_gate = choice_of("gate");
    take_new_state = choice_of("state");
    take_new_reset = choice_of("reset");
    take_new_request = choice_of("request");

    #(1.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clocks_on = 1'b1;

    run_pass(1'b0, reference);
    $display("reference: %s", result_text(reference));
    if (reference.state_before[23:0] !== OPEN_PSN + 24'(IN_ORDER)
        || reference.state_after[23:0] !== OPEN_PSN + 24'(IN_ORDER + 1) || reference.records.size() != 1
        || record_kind(reference.records[0]) !== ACK || reference.early !== 64'd0) begin
      fail($sformatf("reference run: expected PSN %0d, then %0d with one ACK and no early packet",
                     OPEN_PSN + 24'(IN_ORDER), OPEN_PSN + 24'(IN_ORDER + 1)));
    end

    run_pass(1'b1, trial);
    $display("%s: %s", split_text, result_text(trial));
    if (trial.state_before !== reference.state_before) begin
      fail($sformatf("CONN[%0d] holds expected PSN %0d after the register reset, read %016h, reference %016h", CONN,
                     trial.state_before[23:0], trial.state_before, reference.state_before));
    end
    if (!same_records(trial.records, reference.records)) begin
      fail($sformatf("records after PSN %0d differ from the reference", OPEN_PSN + 24'(IN_ORDER)));
    end
    foreach (trial.records[index]) begin
      if (record_kind(trial.records[index]) !== ACK) begin
        fail($sformatf("record after PSN %0d is not an ACK: %s", OPEN_PSN + 24'(IN_ORDER),
                       record_text(trial.records[index])));
      end
    end
    if (trial.state_after[23:0] !== OPEN_PSN + 24'(IN_ORDER + 1) || trial.state_after !== reference.state_after) begin
      fail($sformatf("CONN[%0d] read %016h after PSN %0d, reference %016h", CONN, trial.state_after,
                     OPEN_PSN + 24'(IN_ORDER), reference.state_after));
    end
    if (trial.early !== reference.early) begin
      fail($sformatf("early packets counter %0d, reference %0d", trial.early, reference.early));
    end

    if (failures.size() == 0) begin
      $display("RESET SPLIT PASS");
      $finish;
    end else begin
      $display("RESET SPLIT FAIL %s", failures[0]);
      $fatal(1, "%0d mismatches", failures.size());
    end
  end

  // Watchdog
  initial begin
    wait (clocks_on);
    #(core_period * 40000.0);
    $display("RESET SPLIT FAIL watchdog: the run did not finish");
    $fatal(1, "watchdog");
  end

endmodule
