`timescale 1ns/1ps

// Self-checking top-level testbench of gbn_rx
module gbn_rx_tb;

  import gbn_tb_pkg::*;

  localparam logic [12:0] REG_CONFIG = 13'h0000;
  localparam logic [12:0] REG_CONN = 13'h0800;
  localparam logic [12:0] REG_TICK_PRESCALE = 13'h1000;
  localparam logic [12:0] REG_TIMERS = 13'h1001;
  localparam logic [12:0] REG_ECHO = 13'h1002;
  localparam logic [12:0] REG_TICK = 13'h1003;
  localparam logic [12:0] REG_STATUS = 13'h1100;

  localparam logic [1:0] ACK = 2'b01;
  localparam logic [1:0] NAK = 2'b10;

  localparam int SWEEP_CYCLES = 256;
  localparam int SCAN_PASS = 2048;
  localparam int REG_TIMEOUT = 6000;
  localparam int QUIET_PRESCALE = 16'hFFFF;
  localparam logic [15:0] PRESCALE_AT_RESET = 16'h00FF;

  // Run settings
  string test_name;
  int seed;
  real core_period;
  real reg_period;
  real reg_phase;
  logic clocks_on = 1'b0;

  // Clocks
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
  logic        lane1_valid = 1'b0;
  logic [95:0] lane1_data = '0;
  logic        lane1_ready;
  logic        resp_valid;
  logic [95:0] resp_data;
  logic        resp_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [12:0] reg_addr = '0;
  logic [63:0] reg_wdata = '0;
  logic        reg_ack;
  logic [63:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  gbn_rx dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_valid (lane0_valid),
    .lane0_data  (lane0_data),
    .lane0_ready (lane0_ready),
    .lane1_valid (lane1_valid),
    .lane1_data  (lane1_data),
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Error reporting
  int error_count = 0;
  logic checks_on = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("MISMATCH at core cycle %0d: %s", core_cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // Scoreboard state, one entry per connection
  logic [38:0] config_entry [CONNECTIONS];
  logic        state_open [CONNECTIONS];
  logic [23:0] state_expected [CONNECTIONS];
  logic [23:0] state_msn [CONNECTIONS];
  logic        state_nak [CONNECTIONS];
  logic        state_duplicate [CONNECTIONS];
  logic        state_armed [CONNECTIONS];
  logic        state_nak_timer [CONNECTIONS];
  logic [3:0]  state_pending [CONNECTIONS];
  logic [3:0]  state_count [CONNECTIONS];
  logic [3:0]  state_timer [CONNECTIONS];
  logic        loose [CONNECTIONS];
  logic [23:0] open_psn [CONNECTIONS];
  logic [23:0] last_distance [CONNECTIONS];
  logic [23:0] last_ack_psn [CONNECTIONS];
  logic        resend_valid [CONNECTIONS];
  logic [23:0] resend_psn [CONNECTIONS];
  logic [23:0] resend_msn [CONNECTIONS];
  int unsigned resend_limit [CONNECTIONS];
  int unsigned predicted [CONNECTIONS];
  int unsigned matched [CONNECTIONS];
  int unsigned resend_count [CONNECTIONS];
  int unsigned nak_seen [CONNECTIONS];
  int unsigned ack_seen [CONNECTIONS];
  longint      last_nak_cycle [CONNECTIONS];
  longint      last_record_cycle [CONNECTIONS];
  longint      min_resend_gap [CONNECTIONS];
  logic [23:0] tx_psn [CONNECTIONS];

  typedef logic [95:0] record_queue_t [$];
  record_queue_t expect_q [CONNECTIONS];

  logic [23:0] history_msn [logic [34:0]];
  longint      accept_cycle [logic [34:0]];
  longint      oldest_unacked [CONNECTIONS];
  logic        latency_on = 1'b0;
  int          latency_bound = 4096;
  longint      latency_worst = 0;
  logic        gap_psns [logic [34:0]];
  logic        required_acks [logic [34:0]];

  int unsigned model_count [SLICES][8];
  int unsigned resend_per_slice [SLICES];
  int          outstanding = 0;
  logic        allow_nak_resend = 1'b0;
  logic        replay_mode = 1'b0;

  // Global registers as the model sees them
  logic [15:0] model_prescale;
  logic [7:0]  model_retry;
  logic [7:0]  model_defer;
  logic [7:0]  model_hold;

  function automatic logic [95:0] make_record(logic [1:0] kind, logic [10:0] conn);
    logic [38:0] entry;
    entry = config_entry[conn];
    return {8'd0, entry[26:24], entry[23:0], state_msn[conn], state_expected[conn], conn, kind};
  endfunction

  function automatic void push_expect(logic [10:0] conn, logic [95:0] record);
    expect_q[conn].push_back(record);
    predicted[conn]++;
    outstanding++;
  endfunction

  function automatic void predict(logic [1:0] kind, logic [10:0] conn);
    int slice_index;
    slice_index = slice_of(conn);
    if (kind == ACK) begin
      model_count[slice_index][ACK_RECORDS]++;
    end else begin
      model_count[slice_index][NAK_RECORDS]++;
    end
    if (!loose[conn]) begin
      push_expect(conn, make_record(kind, conn));
    end
  endfunction

  function automatic void model_clear_connection(logic [10:0] conn);
    state_open[conn] = 1'b0;
    state_nak[conn] = 1'b0;
    state_duplicate[conn] = 1'b0;
    state_armed[conn] = 1'b0;
    state_nak_timer[conn] = 1'b0;
    state_pending[conn] = '0;
    resend_valid[conn] = 1'b0;
    outstanding -= expect_q[conn].size();
    expect_q[conn].delete();
    predicted[conn] = 0;
    matched[conn] = 0;
  endfunction

  function automatic void model_core_reset();
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      model_clear_connection(11'(conn));
      loose[conn] = 1'b0;
      oldest_unacked[conn] = 0;
      resend_count[conn] = 0;
      nak_seen[conn] = 0;
      ack_seen[conn] = 0;
    end
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      for (int counter = 0; counter < 8; counter++) begin
        model_count[slice_index][counter] = 0;
      end
      resend_per_slice[slice_index] = 0;
    end
    history_msn.delete();
    accept_cycle.delete();
    gap_psns.delete();
    required_acks.delete();
    outstanding = 0;
    model_prescale = 16'h00FF;
    model_retry = 8'd64;
    model_defer = 8'd2;
    model_hold = 8'd16;
  endfunction

  function automatic void model_config(logic [10:0] conn, logic [38:0] entry);
    config_entry[conn] = {3'b000, entry[35:0]};
    state_count[conn] = entry[30:27];
    state_timer[conn] = entry[34:31];
    if (!entry[35]) begin
      state_open[conn] = 1'b0;
      state_armed[conn] = 1'b0;
    end
  endfunction

  function automatic void model_open(logic [10:0] conn, logic [23:0] psn, logic [23:0] msn);
    model_clear_connection(conn);
    state_open[conn] = 1'b1;
    state_expected[conn] = psn;
    state_msn[conn] = msn;
    state_count[conn] = config_entry[conn][30:27];
    state_timer[conn] = config_entry[conn][34:31];
    open_psn[conn] = psn;
    last_distance[conn] = '0;
    last_ack_psn[conn] = psn;
    tx_psn[conn] = psn;
    last_nak_cycle[conn] = 0;
    min_resend_gap[conn] = 64'h7FFFFFFF;
    history_msn[{conn, psn}] = msn;
  endfunction

  function automatic logic [63:0] model_state_word(logic [10:0] conn);
    return {8'd0, state_pending[conn], state_armed[conn], state_duplicate[conn], state_nak[conn], state_open[conn],
            state_msn[conn], state_expected[conn]};
  endfunction

  // Loop decision of one header, in lane order
  function automatic void model_header(logic [95:0] data);
    logic [10:0] conn;
    logic [23:0] psn;
    logic [7:0] opcode;
    logic [23:0] diff;
    int slice_index;
    int threshold;

    conn = header_conn(data);
    psn = header_psn(data);
    opcode = header_opcode(data);
    slice_index = slice_of(conn);
    if (!state_open[conn]) begin
      model_count[slice_index][CLOSED]++;
      return;
    end

    diff = psn - state_expected[conn];
    threshold = (state_count[conn] == 0) ? 1 : int'(state_count[conn]);
    if (diff == 0) begin
      model_count[slice_index][ACCEPTED]++;
      state_expected[conn] = state_expected[conn] + 24'd1;
      if (opcode[1]) begin
        state_msn[conn] = state_msn[conn] + 24'd1;
      end
      state_duplicate[conn] = 1'b0;
      if (state_nak[conn]) begin
        state_nak[conn] = 1'b0;
        state_armed[conn] = 1'b0;
        resend_limit[conn] = predicted[conn];
      end
      state_pending[conn] = state_pending[conn] + 4'd1;
      history_msn[{conn, state_expected[conn]}] = state_msn[conn];
      if (loose[conn]) begin
        accept_cycle[{conn, psn}] = core_cycle;
        if (oldest_unacked[conn] == 0) begin
          oldest_unacked[conn] = core_cycle;
        end
      end
      if (int'(state_pending[conn]) >= threshold || opcode[7]) begin
        predict(ACK, conn);
        if (loose[conn] && opcode[7]) begin
          required_acks[{conn, state_expected[conn]}] = 1'b1;
        end
        state_pending[conn] = '0;
        state_armed[conn] = 1'b0;
      end else if (state_pending[conn] == 4'd1) begin
        state_armed[conn] = (state_timer[conn] != 0);
        state_nak_timer[conn] = 1'b0;
      end
    end else if (!diff[23]) begin
      model_count[slice_index][EARLY]++;
      if (!state_nak[conn]) begin
        state_nak[conn] = 1'b1;
        state_pending[conn] = '0;
        state_armed[conn] = 1'b1;
        state_nak_timer[conn] = 1'b1;
        gap_psns[{conn, state_expected[conn]}] = 1'b1;
        resend_valid[conn] = 1'b1;
        resend_psn[conn] = state_expected[conn];
        resend_msn[conn] = state_msn[conn];
        resend_limit[conn] = 32'hFFFFFFFF;
        predict(NAK, conn);
      end
    end else begin
      model_count[slice_index][DUPLICATE]++;
      if (!state_nak[conn] && !state_duplicate[conn]) begin
        predict(ACK, conn);
        state_duplicate[conn] = 1'b1;
        state_pending[conn] = '0;
        state_armed[conn] = 1'b1;
        state_nak_timer[conn] = 1'b0;
      end
    end
  endfunction

  // Coalescing timer lapse on a quiet connection
  function automatic void model_coalesce_lapse(logic [10:0] conn);
    if (!(state_open[conn] && state_armed[conn] && !state_nak_timer[conn])) begin
      return;
    end
    model_count[slice_of(conn)][EVENTS]++;
    if (state_pending[conn] != 0) begin
      predict(ACK, conn);
      state_pending[conn] = '0;
    end
    state_duplicate[conn] = 1'b0;
    state_armed[conn] = 1'b0;
  endfunction

  // Record check at the response port
  function automatic void check_record(logic [95:0] record);
    logic [10:0] conn;
    logic [23:0] psn;
    logic [23:0] msn;
    logic [23:0] distance;
    logic [34:0] key;
    logic [38:0] entry;
    longint covered;

    conn = record_conn(record);
    psn = record_psn(record);
    msn = record_msn(record);
    key = {conn, psn};
    entry = config_entry[conn];
    last_record_cycle[conn] = core_cycle;
    if (record_kind(record) == NAK) begin
      nak_seen[conn]++;
    end else begin
      ack_seen[conn]++;
      last_ack_psn[conn] = psn;
    end

    if (replay_mode || !loose[conn]) begin
      if (expect_q[conn].size() != 0 && expect_q[conn][0] == record) begin
        void'(expect_q[conn].pop_front());
        matched[conn]++;
        outstanding--;
        return;
      end
      if (allow_nak_resend && record_kind(record) == NAK && resend_valid[conn]
          && psn == resend_psn[conn] && msn == resend_msn[conn]
          && record[95:61] == {8'd0, entry[26:24], entry[23:0]} && matched[conn] <= resend_limit[conn]) begin
        resend_count[conn]++;
        resend_per_slice[slice_of(conn)]++;
        if (last_nak_cycle[conn] != 0 && core_cycle - last_nak_cycle[conn] < min_resend_gap[conn]) begin
          min_resend_gap[conn] = core_cycle - last_nak_cycle[conn];
        end
        last_nak_cycle[conn] = core_cycle;
        return;
      end
      if (expect_q[conn].size() != 0) begin
        fail($sformatf("record %s, expected %s", record_text(record), record_text(expect_q[conn][0])));
      end else begin
        fail($sformatf("unexpected record %s", record_text(record)));
      end
      return;
    end

    // Timers may move the ACKs of a loose connection, so only its state history is checked
    if (record[95:61] != {8'd0, entry[26:24], entry[23:0]}) begin
      fail($sformatf("record fields from configuration wrong: %s", record_text(record)));
    end
    if (!history_msn.exists(key)) begin
      fail($sformatf("record PSN never reached by the connection: %s", record_text(record)));
    end else if (history_msn[key] != msn) begin
      fail($sformatf("record MSN %06h, the state had %06h: %s", msn, history_msn[key], record_text(record)));
    end
    if (record_kind(record) == NAK && !gap_psns.exists(key)) begin
      fail($sformatf("NAK at a PSN where no gap was opened: %s", record_text(record)));
    end
    distance = psn - open_psn[conn];
    if (distance < last_distance[conn]) begin
      fail($sformatf("record PSN went backwards: %s", record_text(record)));
    end
    last_distance[conn] = distance;
    if (record_kind(record) == ACK && required_acks.exists(key)) begin
      required_acks.delete(key);
    end
    // The wait of the oldest unacknowledged packet ends at the record that covers it
    covered = 0;
    if (psn == state_expected[conn]) begin
      covered = oldest_unacked[conn];
      oldest_unacked[conn] = 0;
    end else if (accept_cycle.exists(key)) begin
      if (accept_cycle[key] != oldest_unacked[conn]) begin
        covered = oldest_unacked[conn];
      end
      oldest_unacked[conn] = accept_cycle[key];
    end
    if (latency_on && covered != 0 && core_cycle - covered > latency_worst) begin
      latency_worst = core_cycle - covered;
    end
    if (record_kind(record) == NAK) begin
      last_nak_cycle[conn] = core_cycle;
    end
  endfunction

  // Core clock edge, sampled before the drive
  longint      core_cycle = 0;
  longint      since_core_release = 0;
  longint      headers_accepted = 0;
  longint      records_seen = 0;
  logic [199:0] beat_q [$];
  logic        driver_on = 1'b0;
  logic        beat_held = 1'b0;
  int          idle_percent = 0;
  int          resp_percent = 100;
  logic        resp_hold = 1'b0;
  int          resp_grants = 0;
  // NAK latency probes, from the early header that opens a gap to its NAK at resp_
  logic        probe_on = 1'b0;
  logic [10:0] probe_conn;
  longint      probe_accept = 0;
  int          probe_naks = 0;
  longint      probe_worst = 0;
  longint      probe_times [$];
  int          probe_others = 0;

  int trace_conn = -1;

  // First ACK of one slice during the timer load, which no count or request can build
  logic        timer_ack_watch = 1'b0;
  int          timer_ack_slice = 0;
  longint      timer_ack_cycle = 0;

  // Records of the workload's peak phase, sorted at resp_. The phase sends no acknowledge
  // request and no duplicate, so an ACK that covers fewer packets than the coalescing count
  // comes from a lapsed timer, and a NAK at the PSN of the connection's previous NAK is a
  // re-send by the NAK timer. A gap opened while the tracker is full would reset the pending
  // count without a record, and is reported as an ACK that covers too many packets.
  logic        peak_on = 1'b0;
  logic        peak_conn [CONNECTIONS];
  logic [23:0] peak_last_psn [CONNECTIONS];
  logic        peak_last_nak [CONNECTIONS];
  int          peak_by_count = 0;
  int          peak_by_timer = 0;
  int          peak_naks = 0;
  int          peak_resends = 0;
  int          peak_acks_of [SLICES];
  int          peak_naks_of [SLICES];

  function automatic void peak_record(logic [95:0] data);
    logic [10:0] conn;
    logic [23:0] covered;
    int count;

    conn = record_conn(data);
    if (!peak_on || !peak_conn[conn]) begin
      return;
    end
    covered = record_psn(data) - peak_last_psn[conn];
    count = (state_count[conn] == 0) ? 1 : int'(state_count[conn]);
    if (record_kind(data) == NAK) begin
      peak_naks_of[slice_of(conn)]++;
      if (peak_last_nak[conn] && covered == 0) begin
        peak_resends++;
      end else begin
        peak_naks++;
      end
    end else begin
      peak_acks_of[slice_of(conn)]++;
      if (int'(covered) == count) begin
        peak_by_count++;
      end else if (covered != 0 && int'(covered) < count) begin
        peak_by_timer++;
      end else begin
        fail($sformatf("peak: ACK covers %0d packets at a coalescing count of %0d: %s", covered, count,
                       record_text(data)));
      end
    end
    peak_last_psn[conn] = record_psn(data);
    peak_last_nak[conn] = (record_kind(data) == NAK);
  endfunction

  function automatic void on_header(logic [95:0] data);
    logic [23:0] ahead;
    headers_accepted++;
    if (int'(header_conn(data)) == trace_conn) begin
      $display("trace cycle %0d: header psn %06h opcode %02h", core_cycle, header_psn(data), header_opcode(data));
    end
    ahead = header_psn(data) - state_expected[header_conn(data)];
    if (probe_on && header_conn(data) == probe_conn && state_open[probe_conn] && !state_nak[probe_conn]
        && ahead != 0 && !ahead[23]) begin
      probe_accept = core_cycle;
      probe_times.push_back(core_cycle);
    end
    if (!replay_mode) begin
      model_header(data);
    end
  endfunction

  function automatic void on_record(logic [95:0] data);
    records_seen++;
    if (int'(record_conn(data)) == trace_conn) begin
      $display("trace cycle %0d: record %s", core_cycle, record_text(data));
    end
    if (probe_on && slice_of(record_conn(data)) != slice_of(probe_conn)) begin
      probe_others++;
    end
    if (probe_on && record_kind(data) == NAK && record_conn(data) == probe_conn) begin
      probe_naks++;
      if (core_cycle - probe_accept - 1 > probe_worst) begin
        probe_worst = core_cycle - probe_accept - 1;
      end
    end
    check_record(data);
    if (timer_ack_watch && timer_ack_cycle == 0 && record_kind(data) == ACK &&
        int'(record_conn(data)) % SLICES == timer_ack_slice) begin
      timer_ack_cycle = core_cycle;
    end
    peak_record(data);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      since_core_release = 0;
    end else begin
      since_core_release++;
    end

    if (checks_on) begin
      if (!core_rst_n && (lane0_ready || lane1_ready)) begin
        fail("lane ready is high while core_rst_n is asserted");
      end
      if (!core_rst_n && resp_valid) begin
        fail("resp_valid is high while core_rst_n is asserted");
      end
      if (lane0_ready !== lane1_ready) begin
        fail("lane0_ready and lane1_ready differ");
      end
      if (core_rst_n && lane0_ready && since_core_release < SWEEP_CYCLES) begin
        fail($sformatf("lane ready %0d cycles after core_rst_n release, before the table sweep", since_core_release));
      end
      if (resp_valid && (resp_data[1:0] == 2'b00 || resp_data[1:0] == 2'b11)) begin
        fail($sformatf("record with undefined kind: %s", record_text(resp_data)));
      end
    end

    if (checks_on && lane0_valid && lane0_ready) begin
      on_header(lane0_data);
    end
    if (checks_on && lane1_valid && lane1_ready) begin
      on_header(lane1_data);
    end
    if ((lane0_valid || lane1_valid) && lane0_ready) begin
      beat_held = 1'b0;
    end
    if (checks_on && resp_valid && resp_ready) begin
      on_record(resp_data);
    end

    #(core_period * 0.2);
    drive_lanes();
    drive_resp_ready();
  end

  // With offer_in_reset set, a beat stays offered while core_rst_n is low
  logic        offer_in_reset = 1'b0;

  function automatic void drive_lanes();
    logic [199:0] beat;
    if ((!core_rst_n && !offer_in_reset) || !driver_on) begin
      lane0_valid = 1'b0;
      lane1_valid = 1'b0;
      beat_held = 1'b0;
      return;
    end
    if (beat_held) begin
      return;
    end
    if (beat_q.size() == 0 || ($urandom_range(99) < idle_percent)) begin
      lane0_valid = 1'b0;
      lane1_valid = 1'b0;
      lane0_data = {$urandom(), $urandom(), $urandom()};
      lane1_data = {$urandom(), $urandom(), $urandom()};
      return;
    end
    beat = beat_q.pop_front();
    lane0_valid = beat[96];
    lane0_data = beat[95:0];
    lane1_valid = beat[196];
    lane1_data = beat[195:100];
    beat_held = beat[96] || beat[196];
  endfunction

  // While the port is held off, each grant lets exactly one record through
  function automatic void drive_resp_ready();
    if (resp_hold) begin
      resp_ready = resp_grants > 0 && resp_valid;
      if (resp_ready) begin
        resp_grants--;
      end
    end else begin
      resp_ready = ($urandom_range(99) < resp_percent);
    end
  endfunction

  // Acknowledgment wait of loose connections. The longest wait is taken at each record, and
  // this sweep fails a packet that is still waiting beyond the bound.
  always @(posedge core_clk) begin
    if (latency_on && core_cycle % 64 == 0) begin
      for (int conn = 0; conn < CONNECTIONS; conn++) begin
        if (loose[conn] && oldest_unacked[conn] != 0 && core_cycle - oldest_unacked[conn] > latency_bound) begin
          fail($sformatf("connection %0d has a packet unacknowledged for %0d cycles", conn,
                         core_cycle - oldest_unacked[conn]));
          oldest_unacked[conn] = 0;
        end
      end
    end
  end

  // Four-phase order at reg_clk edges
  logic        previous_req = 1'b0;
  logic        previous_ack = 1'b0;
  logic [63:0] previous_rdata = '0;
  int          reg_reset_count = 0;
  longint      reg_cycle = 0;

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (checks_on) begin
      if (!reg_rst_n && reg_ack) begin
        fail("reg_ack is high while reg_rst_n is asserted");
      end
      if (reg_rst_n && reg_ack && !previous_ack && !previous_req) begin
        fail("reg_ack rose with no request");
      end
      if (reg_rst_n && !reg_ack && previous_ack && previous_req) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (reg_ack && previous_ack && !reg_write && reg_rdata != previous_rdata) begin
        fail("reg_rdata changed while reg_ack was high after a read");
      end
    end
    previous_req = reg_req;
    previous_ack = reg_ack && reg_rst_n;
    previous_rdata = reg_rdata;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_count++;
    reg_req = 1'b0;
  end

  // Four-phase requester, done stays 0 when reg_rst_n cuts the access short
  logic requester_busy = 1'b0;

  task automatic reg_access(input logic write, input logic [12:0] address, input logic [63:0] data,
                            output logic [63:0] read_data, output logic done);
    while (requester_busy) begin
      @(posedge reg_clk);
    end
    requester_busy = 1'b1;
    reg_handshake(write, address, data, read_data, done);
    requester_busy = 1'b0;
  endtask

  task automatic reg_handshake(input logic write, input logic [12:0] address, input logic [63:0] data,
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
    while (1) begin
      @(posedge reg_clk);
      if (reg_reset_count != resets || !reg_rst_n) begin
        return;
      end
      if (reg_ack) begin
        break;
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
    while (1) begin
      @(posedge reg_clk);
      if (reg_reset_count != resets || !reg_rst_n) begin
        return;
      end
      if (!reg_ack) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after %s of %04h", write ? "write" : "read", address));
        return;
      end
    end
    reg_write = $urandom_range(1);
    reg_addr = 13'($urandom());
    reg_wdata = {$urandom(), $urandom()};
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

  task automatic reg_expect(input logic [12:0] address, input logic [63:0] value, input string what);
    logic [63:0] data;
    reg_read_checked(address, data);
    if (data !== value) begin
      fail($sformatf("%s: read %016h from %04h, expected %016h", what, data, address, value));
    end
  endtask

  // Configuration and connection set-up through the register port
  task automatic write_config(input logic [10:0] conn, input logic [38:0] entry);
    reg_write_checked(REG_CONFIG + 13'(conn), {25'd0, entry});
    model_config(conn, entry);
  endtask

  task automatic open_connection(input logic [10:0] conn, input logic [38:0] entry,
                                 input logic [23:0] psn, input logic [23:0] msn);
    write_config(conn, entry);
    reg_write_checked(REG_CONN + 13'(conn), {16'd0, msn, psn});
    model_open(conn, psn, msn);
  endtask

  task automatic open_simple(input logic [10:0] conn, input int count, input int timer);
    open_connection(conn, config_word(24'($urandom()), 3'($urandom()), 4'(count), 4'(timer), 1'b1),
                    24'($urandom()), 24'($urandom()));
  endtask

  task automatic set_prescale(input logic [15:0] value);
    reg_write_checked(REG_TICK_PRESCALE, {48'd0, value});
    model_prescale = value;
  endtask

  task automatic set_timers(input logic [7:0] retry, input logic [7:0] defer, input logic [7:0] hold);
    reg_write_checked(REG_TIMERS, {40'd0, hold, defer, retry});
    model_retry = retry;
    model_defer = defer;
    model_hold = hold;
  endtask

  function automatic int ticks_to_cycles(logic [7:0] ticks);
    return int'(ticks) * (int'(model_prescale) + 1);
  endfunction

  task automatic check_state(input logic [10:0] conn, input string what);
    reg_expect(REG_CONN + 13'(conn), model_state_word(conn), $sformatf("%s, state of connection %0d", what, conn));
  endtask

  // STATUS counters against the model
  task automatic check_status(input logic [7:0] mask, input string what);
    logic [63:0] data;
    int unsigned want;
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      for (int counter = 0; counter < 8; counter++) begin
        if (mask[counter]) begin
          reg_read_checked(REG_STATUS + 13'(slice_index * 8 + counter), data);
          want = model_count[slice_index][counter];
          if (counter == NAK_RECORDS) begin
            want += resend_per_slice[slice_index];
          end
          if (data !== {32'd0, want}) begin
            fail($sformatf("%s: STATUS slice %0d counter %0d is %0d, expected %0d", what, slice_index, counter,
                           data, want));
          end
        end
      end
    end
  endtask

  // Header stream helpers
  function automatic logic [95:0] make_header(logic [10:0] conn, logic [23:0] psn, logic [1:0] position,
                                              logic ack_req);
    logic [95:0] word;
    word = {$urandom(), $urandom(), $urandom()};
    word[23:0] = psn;
    word[25:24] = position;
    word[31] = ack_req;
    word[42:32] = conn;
    return word;
  endfunction

  function automatic logic [95:0] next_header(logic [10:0] conn, logic ack_req);
    logic [95:0] word;
    word = make_header(conn, tx_psn[conn], 2'($urandom()), ack_req);
    tx_psn[conn] = tx_psn[conn] + 24'd1;
    return word;
  endfunction

  function automatic void push_one(logic [95:0] header);
    if ($urandom_range(1) == 0) begin
      beat_q.push_back({4'b0000, 96'($urandom()), 4'b0001, header});
    end else begin
      beat_q.push_back({4'b0001, header, 4'b0000, 96'($urandom())});
    end
  endfunction

  function automatic void push_lane0(logic [95:0] header);
    beat_q.push_back({4'b0000, 96'($urandom()), 4'b0001, header});
  endfunction

  function automatic void push_two(logic [95:0] header0, logic [95:0] header1);
    beat_q.push_back({4'b0001, header1, 4'b0001, header0});
  endfunction

  // Next packets of two connections on both lanes, evaluated in lane order
  function automatic void push_next_two(logic [10:0] conn0, logic [10:0] conn1);
    logic [95:0] first;
    logic [95:0] second;
    first = next_header(conn0, 1'b0);
    second = next_header(conn1, 1'b0);
    push_two(first, second);
  endfunction

  // In-order packets on one connection, on either lane, paired at random
  function automatic void send_in_order(logic [10:0] conn, int count, logic ack_req_last);
    logic [95:0] first;
    logic [95:0] second;
    int left;
    left = count;
    while (left > 0) begin
      if (left >= 2 && $urandom_range(2) == 0) begin
        first = next_header(conn, 1'b0);
        second = next_header(conn, ack_req_last && left == 2);
        push_two(first, second);
        left -= 2;
      end else begin
        push_one(next_header(conn, ack_req_last && left == 1));
        left -= 1;
      end
    end
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_lanes_idle(input int limit);
    int waited;
    waited = 0;
    while (beat_q.size() != 0 || beat_held) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("lanes still busy after %0d cycles, %0d beats left", limit, beat_q.size()));
        beat_q.delete();
        return;
      end
    end
  endtask

  // Wait for every expected record, listing what never came
  task automatic wait_drained(input int limit, input string what);
    int waited;
    wait_lanes_idle(limit);
    waited = 0;
    while (outstanding != 0 || required_acks.size() != 0) begin
      wait_core(8);
      waited += 8;
      if (waited > limit) begin
        report_missing(what);
        return;
      end
    end
    wait_core(24);
  endtask

  task automatic report_missing(input string what);
    int shown;
    shown = 0;
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      if (expect_q[conn].size() != 0) begin
        if (shown < 8) begin
          fail($sformatf("%s: %0d records of connection %0d never arrived, first %s", what, expect_q[conn].size(),
                         conn, record_text(expect_q[conn][0])));
        end
        shown++;
        outstanding -= expect_q[conn].size();
        expect_q[conn].delete();
      end
    end
    foreach (required_acks[key]) begin
      fail($sformatf("%s: no ACK of connection %0d at PSN %06h after its acknowledge request", what, key[34:24],
                     key[23:0]));
    end
    required_acks.delete();
    outstanding = 0;
  endtask

  task automatic wait_lane_ready(input int limit);
    int waited;
    waited = 0;
    while (!(core_rst_n && lane0_ready)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("lane ready did not rise after reset");
        return;
      end
    end
  endtask

  // Reset of both domains with the time base made quiet
  task automatic start_run();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    resp_hold = 1'b0;
    resp_percent = 100;
    wait_core(6);
    checks_on = 1'b1;
    model_core_reset();
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    #(reg_period * 0.61);
    reg_rst_n = 1'b1;
    driver_on = 1'b1;
    wait_lane_ready(4 * SWEEP_CYCLES);
    set_prescale(QUIET_PRESCALE);
  endtask

  // core_rst_n pulse between edges
  task automatic pulse_core_reset(input real length_ns);
    @(posedge core_clk);
    #(core_period * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
    core_rst_n = 1'b0;
    beat_q.delete();
    model_core_reset();
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length_ns);
    @(posedge reg_clk);
    #(reg_period * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // Connection sets
  logic [10:0] set_a [$];

  function automatic logic [10:0] spread_conn(int index);
    return conn_of(index % SLICES, (index / SLICES) * 37 % 512);
  endfunction

  task automatic open_set(input int count, input int count_low, input int count_high);
    set_a.delete();
    for (int index = 0; index < count; index++) begin
      set_a.push_back(spread_conn(index + 3));
      open_simple(set_a[index], $urandom_range(count_high, count_low), 0);
    end
  endtask

  // Background traffic on set_a, in order, a few beats ahead of the lanes
  logic traffic_on = 1'b0;

  task automatic traffic_process();
    logic [10:0] conn;
    while (1) begin
      @(posedge core_clk);
      if (traffic_on && core_rst_n && beat_q.size() < 8 && set_a.size() != 0) begin
        conn = set_a[$urandom_range(set_a.size() - 1)];
        if (state_open[conn]) begin
          send_in_order(conn, $urandom_range(3, 1), $urandom_range(7) == 0);
        end
      end
    end
  endtask

  // Workload figures. Up to the peak phase the time base runs at the reset prescale and
  // TIMERS keeps its reset value. Each connection has a coalescing timer of 4 to 6 ticks, which
  // cannot lapse while its traffic runs (a header every 24 cycles or so, 8 at most to an ACK by
  // count, at least 768 cycles to a lapse), so only the runs left pending when a phase ends are
  // acknowledged by timer, and every phase waits for those ACKs before it measures.
  task automatic lapse_pending(ref logic [10:0] conns [$]);
    foreach (conns[index]) begin
      model_coalesce_lapse(conns[index]);
    end
  endtask

  task automatic test_workload();
    logic [10:0] slice_conns [SLICES][$];
    logic [10:0] all_conns [$];
    logic [10:0] conn;
    logic [10:0] single;
    longint start_cycle;
    longint start_headers;
    longint start_records;
    real rate;
    real record_rate;
    int naks;

    start_run();
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      for (int index = 0; index < 12; index++) begin
        conn = conn_of(slice_index, index * 41 % 512);
        slice_conns[slice_index].push_back(conn);
        all_conns.push_back(conn);
        open_simple(conn, $urandom_range(8, 4), $urandom_range(6, 4));
      end
    end
    set_prescale(PRESCALE_AT_RESET);

    // Both lanes, spread over the slices
    for (int beat = 0; beat < 2600; beat++) begin
      push_next_two(slice_conns[(2 * beat) % SLICES][$urandom_range(11)],
                    slice_conns[(2 * beat + 1) % SLICES][$urandom_range(11)]);
    end
    wait_core(300);
    start_cycle = core_cycle;
    start_headers = headers_accepted;
    start_records = records_seen;
    wait_core(2000);
    rate = real'(headers_accepted - start_headers) / real'(core_cycle - start_cycle);
    record_rate = real'(records_seen - start_records) / real'(core_cycle - start_cycle);
    $display("FIGURE headers_per_cycle %0.4f", rate);
    $display("workload records per cycle at resp_: %0.4f", record_rate);
    if (rate < 1.98) begin
      fail($sformatf("headers per cycle over both lanes %0.4f, below 1.98", rate));
    end
    if (record_rate >= 1.0) begin
      fail("workload records reached one per cycle");
    end
    wait_lanes_idle(20000);
    lapse_pending(all_conns);
    wait_drained(20000, "workload both lanes");

    // One connection back to back on one slice
    single = slice_conns[1][0];
    for (int beat = 0; beat < 1300; beat++) begin
      push_next_two(single, single);
    end
    wait_core(200);
    start_cycle = core_cycle;
    start_headers = headers_accepted;
    wait_core(1000);
    rate = real'(headers_accepted - start_headers) / real'(core_cycle - start_cycle);
    $display("FIGURE slice_headers_per_cycle %0.4f", rate);
    if (rate < 0.99) begin
      fail($sformatf("headers per cycle of one connection %0.4f, below 0.99", rate));
    end
    wait_lanes_idle(20000);
    lapse_pending(all_conns);
    wait_drained(20000, "workload one connection");

    // NAK latency, one probe per slice with nothing else in flight
    probe_worst = 0;
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      conn = slice_conns[slice_index][5];
      wait_core(40);
      probe_conn = conn;
      naks = probe_naks;
      probe_on = 1'b1;
      push_lane0(make_header(conn, tx_psn[conn] + 24'd3, 2'd3, 1'b0));
      wait_drained(2000, "NAK latency probe");
      probe_on = 1'b0;
      if (probe_naks != naks + 1) begin
        fail($sformatf("NAK latency probe in slice %0d saw %0d NAKs", slice_index, probe_naks - naks));
      end
      send_in_order(conn, 4, 1'b1);
      wait_drained(2000, "NAK latency gap close");
    end
    $display("FIGURE nak_latency_cycles %0d", probe_worst);
    if (probe_worst > 13) begin
      fail($sformatf("NAK latency %0d cycles, above 13", probe_worst));
    end
    check_status(8'hFF, "workload");

    workload_peak();
  endtask

  // Peak activity for power, counted on slice 0. Both lanes carry 2.0 headers per cycle, and
  // each lane goes to slice 0 every other beat and to slices 1 to 3 in turn in between, so
  // that slice 0 takes one header a cycle on 256 connections and both header inputs of every
  // slice are busy. Three connections in four have coalescing counts of 2 to 4, which keep
  // ACKs by count flowing. The fourth has a count of 15, which it never reaches within a scan
  // pass, so its ACKs come by timer. Coalescing timers are one tick at a prescale of 3. One
  // header in 96 loses its packet. The sender then goes on past the missing PSN for 600 to
  // 3000 beats before it goes back, so most gaps see the NAK timer re-send their NAK. The
  // window for power starts once every timer row has been read at least once.
  localparam int PEAK_SLICE0_CONNECTIONS = 256;
  localparam int PEAK_OTHER_CONNECTIONS = 64;
  localparam int PEAK_WARM_UP = 2560;
  localparam int PEAK_WINDOW = 4096;
  localparam int PEAK_BEATS = PEAK_WARM_UP + PEAK_WINDOW + 400;
  localparam logic [15:0] PEAK_PRESCALE = 16'd3;
  localparam int PEAK_LOSS_ODDS = 96;
  localparam int PEAK_LOSS_SHORTEST = 600;
  localparam int PEAK_LOSS_LONGEST = 3000;

  // Lost packets: the beat at which the sender goes back, and how far past the loss it has sent
  int peak_resume [logic [10:0]];
  int peak_ahead [logic [10:0]];
  int peak_losses = 0;

  function automatic logic [95:0] peak_header(logic [10:0] conn, int beat);
    logic [95:0] word;
    if (peak_resume.exists(conn) && beat >= peak_resume[conn]) begin
      peak_resume.delete(conn);
      return next_header(conn, 1'b0);
    end
    if (peak_resume.exists(conn)) begin
      word = make_header(conn, tx_psn[conn] + 24'(peak_ahead[conn]), 2'($urandom()), 1'b0);
      peak_ahead[conn]++;
      return word;
    end
    if ($urandom_range(PEAK_LOSS_ODDS - 1) == 0) begin
      peak_losses++;
      peak_resume[conn] = beat + int'($urandom_range(PEAK_LOSS_LONGEST, PEAK_LOSS_SHORTEST));
      peak_ahead[conn] = 2;
      return make_header(conn, tx_psn[conn] + 24'd1, 2'($urandom()), 1'b0);
    end
    return next_header(conn, 1'b0);
  endfunction

  // Headers taken by one slice, whatever the loop decided
  function automatic int slice_headers(int slice_index);
    return int'(model_count[slice_index][ACCEPTED] + model_count[slice_index][DUPLICATE]
                + model_count[slice_index][EARLY] + model_count[slice_index][CLOSED]);
  endfunction

  task automatic workload_peak();
    logic [10:0] peak_conns [SLICES][$];
    logic [10:0] conn;
    logic [95:0] first;
    logic [95:0] second;
    int slice_size;
    int lane0_slice;
    int lane1_slice;
    int acks_before [SLICES];
    int naks_before [SLICES];
    int events_before [SLICES];
    int value;
    int events;
    longint start_cycle;
    longint start_headers;
    longint start_records;
    int start_slice_headers;
    int start_slice_records;
    int start_by_count;
    int start_by_timer;
    int start_naks;
    int start_resends;
    longint cycles;
    real rate;
    real record_rate;
    int waited;
    int unsettled;

    // Connections spread over the state macros and timer rows
    foreach (peak_conn[index]) begin
      peak_conn[index] = 1'b0;
    end
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      peak_acks_of[slice_index] = 0;
      peak_naks_of[slice_index] = 0;
      slice_size = (slice_index == 0) ? PEAK_SLICE0_CONNECTIONS : PEAK_OTHER_CONNECTIONS;
      for (int index = 0; index < slice_size; index++) begin
        conn = conn_of(slice_index, index * 37 % 512);
        peak_conns[slice_index].push_back(conn);
        open_simple(conn, (index % 4 == 3) ? 15 : $urandom_range(4, 2), 1);
        loose[conn] = 1'b1;
        peak_conn[conn] = 1'b1;
        peak_last_psn[conn] = state_expected[conn];
        peak_last_nak[conn] = 1'b0;
      end
      read_counter(slice_index, ACK_RECORDS, acks_before[slice_index]);
      read_counter(slice_index, NAK_RECORDS, naks_before[slice_index]);
      read_counter(slice_index, EVENTS, events_before[slice_index]);
    end
    set_timers(8'd8, 8'd2, 8'd16);
    set_prescale(PEAK_PRESCALE);
    peak_by_count = 0;
    peak_by_timer = 0;
    peak_naks = 0;
    peak_resends = 0;
    peak_losses = 0;
    peak_resume.delete();
    peak_ahead.delete();
    peak_on = 1'b1;
    latency_on = 1'b1;
    latency_bound = 2 * SCAN_PASS;
    latency_worst = 0;

    for (int beat = 0; beat < PEAK_BEATS; beat++) begin
      lane0_slice = (beat % 2 == 0) ? 0 : 1 + (beat / 2) % 3;
      lane1_slice = (beat % 2 == 1) ? 0 : 1 + (beat / 2 + 1) % 3;
      first = peak_header(peak_conns[lane0_slice][$urandom_range(peak_conns[lane0_slice].size() - 1)], beat);
      second = peak_header(peak_conns[lane1_slice][$urandom_range(peak_conns[lane1_slice].size() - 1)], beat);
      push_two(first, second);
    end

    // Window for power
    wait_core(PEAK_WARM_UP);
    $display("FIGURE power_from_ns %0.1f", $realtime);
    start_cycle = core_cycle;
    start_headers = headers_accepted;
    start_records = records_seen;
    start_slice_headers = slice_headers(0);
    start_slice_records = peak_acks_of[0] + peak_naks_of[0];
    start_by_count = peak_by_count;
    start_by_timer = peak_by_timer;
    start_naks = peak_naks;
    start_resends = peak_resends;
    wait_core(PEAK_WINDOW);
    $display("FIGURE power_to_ns %0.1f", $realtime);
    cycles = core_cycle - start_cycle;
    rate = real'(headers_accepted - start_headers) / real'(cycles);
    record_rate = real'(records_seen - start_records) / real'(cycles);
    $display("peak window: %0d cycles, %0.4f headers per cycle at the lanes, %0.4f records per cycle at resp_", cycles,
             rate, record_rate);
    $display("peak window: %0d ACKs by count, %0d ACKs by timer, %0d NAKs, %0d NAKs re-sent by timer",
             peak_by_count - start_by_count, peak_by_timer - start_by_timer, peak_naks - start_naks,
             peak_resends - start_resends);
    $display("peak window, slice 0: %0.4f headers in and %0.4f records out per cycle",
             real'(slice_headers(0) - start_slice_headers) / real'(cycles),
             real'(peak_acks_of[0] + peak_naks_of[0] - start_slice_records) / real'(cycles));
    if (beat_q.size() == 0) begin
      fail("peak: the offered headers ran out inside the window");
    end
    if (rate < 1.98) begin
      fail($sformatf("peak: %0.4f headers per cycle over both lanes, below 1.98", rate));
    end
    if (record_rate >= 1.0) begin
      fail($sformatf("peak: %0.4f records per cycle at resp_", record_rate));
    end
    if (peak_by_count == start_by_count || peak_by_timer == start_by_timer || peak_naks == start_naks
        || peak_resends == start_resends) begin
      fail("peak: the window lacks ACKs by count, ACKs by timer, NAKs or NAK re-sends");
    end

    // Every sender goes back to its lost packet, and every connection ends acknowledged
    wait_lanes_idle(20000);
    foreach (peak_resume[lost]) begin
      push_one(next_header(lost, 1'b0));
    end
    peak_resume.delete();
    wait_lanes_idle(1000);
    waited = 0;
    do begin
      wait_core(16);
      waited += 16;
      unsettled = 0;
      for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
        foreach (peak_conns[slice_index][index]) begin
          conn = peak_conns[slice_index][index];
          unsettled += int'(state_nak[conn] || last_ack_psn[conn] != state_expected[conn]);
        end
      end
    end while (unsettled != 0 && waited < 3 * SCAN_PASS);
    if (unsettled != 0) begin
      fail($sformatf("peak: %0d connections not acknowledged up to their expected PSN", unsettled));
    end
    wait_core(64);
    peak_on = 1'b0;
    latency_on = 1'b0;
    $display("peak: %0d packets lost, %0d NAKs, %0d re-sent; longest wait for an ACK %0d cycles", peak_losses,
             peak_naks, peak_resends, latency_worst);
    if (peak_naks != peak_losses) begin
      fail($sformatf("peak: %0d NAKs for %0d gaps", peak_naks, peak_losses));
    end

    // STATUS against the records seen at resp_
    check_status(8'h0F, "workload peak");
    events = 0;
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      read_counter(slice_index, ACK_RECORDS, value);
      if (value - acks_before[slice_index] != peak_acks_of[slice_index]) begin
        fail($sformatf("peak: slice %0d counted %0d ACK records, %0d left resp_", slice_index,
                       value - acks_before[slice_index], peak_acks_of[slice_index]));
      end
      read_counter(slice_index, NAK_RECORDS, value);
      if (value - naks_before[slice_index] != peak_naks_of[slice_index]) begin
        fail($sformatf("peak: slice %0d counted %0d NAK records, %0d left resp_", slice_index,
                       value - naks_before[slice_index], peak_naks_of[slice_index]));
      end
      read_counter(slice_index, EVENTS, value);
      events += value - events_before[slice_index];
    end
    $display("peak: %0d live timer events counted", events);
    if (events < peak_resends) begin
      fail($sformatf("peak: %0d live timer events for %0d NAK re-sends", events, peak_resends));
    end
    set_prescale(QUIET_PRESCALE);
  endtask

  // Committed cases from the reference model
  logic [127:0] case_config [0:255];
  logic [199:0] case_beats [0:16383];
  logic [95:0]  case_records [0:8191];
  logic [31:0]  case_counters [0:31];

  task automatic run_case(input string name, input int limit);
    logic [127:0] line;
    logic [10:0] conn;
    int beats;
    int records;

    for (int index = 0; index < 256; index++) begin
      case_config[index] = '0;
    end
    for (int index = 0; index < 16384; index++) begin
      case_beats[index] = '0;
    end
    for (int index = 0; index < 8192; index++) begin
      case_records[index] = '0;
    end
    for (int index = 0; index < 32; index++) begin
      case_counters[index] = 32'hFFFFFFFF;
    end
    $readmemh($sformatf("tests/cases/%s.config.hex", name), case_config);
    $readmemh($sformatf("tests/cases/%s.beats.hex", name), case_beats);
    $readmemh($sformatf("tests/cases/%s.records.hex", name), case_records);
    $readmemh($sformatf("tests/cases/%s.counters.hex", name), case_counters);

    if (!case_config[0][127] || case_beats[0] == '0 || case_records[0] == '0
        || case_counters[31] === 32'hFFFFFFFF) begin
      fail($sformatf("case %s is missing or empty", name));
      return;
    end

    for (int index = 0; index < 256 && case_config[index][127]; index++) begin
      line = case_config[index];
      conn = line[98:88];
      open_connection(conn, line[86:48], line[23:0], line[47:24]);
    end

    replay_mode = 1'b1;
    records = 0;
    for (int index = 0; index < 8192 && case_records[index] != '0; index++) begin
      push_expect(record_conn(case_records[index]), case_records[index]);
      records++;
    end
    beats = 0;
    for (int index = 0; index < 16384 && case_beats[index] != '0; index++) begin
      beat_q.push_back(case_beats[index]);
      beats++;
    end
    $display("case %s: %0d beats, %0d records expected", name, beats, records);
    wait_drained(limit, $sformatf("case %s", name));
    replay_mode = 1'b0;

    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      for (int counter = 0; counter < 6; counter++) begin
        logic [63:0] data;
        reg_read_checked(REG_STATUS + 13'(slice_index * 8 + counter), data);
        if (data[31:0] != case_counters[slice_index * 8 + counter] + model_count[slice_index][counter]) begin
          fail($sformatf("case %s: STATUS slice %0d counter %0d is %0d, expected %0d", name, slice_index, counter,
                         data[31:0], case_counters[slice_index * 8 + counter] + model_count[slice_index][counter]));
        end
      end
      for (int counter = 0; counter < 8; counter++) begin
        model_count[slice_index][counter] += case_counters[slice_index * 8 + counter];
      end
    end
  endtask

  task automatic test_random();
    start_run();
    idle_percent = 15;
    run_case("mixed", 40000);
    idle_percent = 0;
  endtask

  // Random and long stalls on resp_ready
  logic stall_on = 1'b0;

  task automatic stall_process();
    while (1) begin
      @(posedge core_clk);
      if (stall_on && $urandom_range(399) == 0) begin
        resp_hold = 1'b1;
        wait_core($urandom_range(600, 60));
        resp_hold = 1'b0;
      end
    end
  endtask

  // Early headers that open one gap per connection, two a cycle into one slice at a time, so
  // that each slice takes tracker entries in consecutive cycles
  function automatic void push_gap_bursts(ref logic [10:0] gaps [$], input int ahead);
    logic [10:0] first;
    logic [10:0] second;
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      first = 11'h7FF;
      foreach (gaps[index]) begin
        if (slice_of(gaps[index]) == slice_index) begin
          if (first == 11'h7FF) begin
            first = gaps[index];
          end else begin
            second = gaps[index];
            push_two(make_header(first, tx_psn[first] + 24'(ahead), 2'd3, 1'b0),
                     make_header(second, tx_psn[second] + 24'(ahead), 2'd3, 1'b0));
            first = 11'h7FF;
          end
        end
      end
      if (first != 11'h7FF) begin
        push_one(make_header(first, tx_psn[first] + 24'(ahead), 2'd3, 1'b0));
      end
    end
  endfunction

  // Traffic that fills the output path of one slice, one record per header
  function automatic void push_heavy(ref logic [10:0] heavy [$], input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      push_next_two(heavy[$urandom_range(heavy.size() - 1)], heavy[$urandom_range(heavy.size() - 1)]);
    end
  endfunction

  task automatic open_heavy(ref logic [10:0] heavy [$], input int slice_index, input int first_local);
    heavy.delete();
    for (int index = 0; index < 8; index++) begin
      heavy.push_back(conn_of(slice_index, first_local + index * 3));
      open_simple(heavy[index], 1, 0);
    end
  endtask

  function automatic int nak_seen_total(ref logic [10:0] conns [$]);
    int total;
    total = 0;
    foreach (conns[index]) begin
      total += int'(nak_seen[conns[index]]);
    end
    return total;
  endfunction

  // NAK records counted by one slice's STATUS, less those that the model predicted
  task automatic read_nak_count(input int slice_index, output int count, output int events);
    logic [63:0] data;
    reg_read_checked(REG_STATUS + 13'(slice_index * 8 + NAK_RECORDS), data);
    count = int'(data[31:0]) - int'(model_count[slice_index][NAK_RECORDS] + resend_per_slice[slice_index]);
    reg_read_checked(REG_STATUS + 13'(slice_index * 8 + EVENTS), data);
    events = int'(data[31:0]);
  endtask

  task automatic test_backpressure();
    logic [10:0] heavy [$];
    logic [10:0] gaps [$];
    logic [10:0] conn;
    int unsigned nak_before [48];
    int nak_count;
    int event_count;
    logic [63:0] data;
    logic [63:0] naks_before [SLICES];
    logic [63:0] deferred_before [SLICES];
    int naks [SLICES];
    int deferred [SLICES];
    int held;
    int taken;

    start_run();
    test_stale_event_hold();
    test_closed_event();

    // Committed case with random and long stalls
    resp_percent = 55;
    stall_on = 1'b1;
    idle_percent = 10;
    run_case("stall", 60000);
    stall_on = 1'b0;
    resp_percent = 100;
    idle_percent = 0;
    wait_core(50);

    // Gaps held in the output path while their NAK timers lapse. Every NAK is still queued when
    // STATUS is read, so any NAK record beyond the first of each gap is a second NAK of one gap.
    open_heavy(heavy, 0, 100);
    allow_nak_resend = 1'b1;
    for (int index = 0; index < 48; index++) begin
      conn = timer_conn(index % SLICES, (index / SLICES) % 2, ((index / SLICES) * 21) % 256);
      gaps.push_back(conn);
      open_simple(conn, 2, 0);
    end
    for (int round = 0; round < 3; round++) begin
      // Round 0 holds the port for 300 cycles with timers lapsing every scan pass. Rounds 1 and 2
      // hold it for longer than a retry interval plus a pass, with retries too long to fire again
      // during the drain. Round 1 also fills the output path from slice 0, whose STATUS then
      // waits, so slice 0 is checked in round 2 only.
      if (round == 0) begin
        set_prescale(16'd0);
        set_timers(8'd4, 8'd2, 8'd200);
      end else begin
        set_prescale(16'd15);
        set_timers(8'd200, 8'd2, 8'd200);
      end
      resp_hold = 1'b1;
      push_gap_bursts(gaps, 2);
      if (round == 1) begin
        push_heavy(heavy, 400);
      end
      wait_core(round == 0 ? 300 : 200 * 16 + SCAN_PASS + 300);
      for (int slice_index = (round == 1 ? 1 : 0); slice_index < SLICES; slice_index++) begin
        read_nak_count(slice_index, nak_count, event_count);
        $display("NAK stall %0d, slice %0d: %0d NAK records beyond one per gap, %0d live timer events", round,
                 slice_index, nak_count, event_count);
        if (nak_count != 0) begin
          fail($sformatf("NAK stall %0d, slice %0d: %0d NAK records beyond one per gap held in the output path",
                         round, slice_index, nak_count));
        end
      end
      $display("NAK stall %0d: %0d records held", round, outstanding);
      foreach (gaps[index]) begin
        nak_before[index] = nak_seen[gaps[index]];
      end
      resp_hold = 1'b0;
      wait_drained(20000, "NAK stall");
      if (round != 0) begin
        foreach (gaps[index]) begin
          if (nak_seen[gaps[index]] - nak_before[index] != 1 && (round == 2 || slice_of(gaps[index]) != 0)) begin
            fail($sformatf("NAK stall %0d: %0d NAKs of connection %0d in the drain", round,
                           nak_seen[gaps[index]] - nak_before[index], gaps[index]));
          end
        end
      end
      foreach (gaps[index]) begin
        send_in_order(gaps[index], 1, 1'b1);
      end
      wait_drained(20000, "NAK stall gap close");
      wait_core(64);
    end
    allow_nak_resend = 1'b0;
    set_prescale(QUIET_PRESCALE);
    set_timers(8'd64, 8'd2, 8'd16);
    check_status(8'h3F, "after the stalls");

    // Tracker full with 52 gaps in every slice and resp_ready low. All slices have the same
    // number of entries, so each must take the same number of NAKs before it defers.
    gaps.delete();
    for (int index = 0; index < 52 * SLICES; index++) begin
      gaps.push_back(conn_of(index % SLICES, 3 + (index / SLICES) * 9));
      open_simple(gaps[index], 1, 0);
      loose[gaps[index]] = 1'b1;
    end
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      reg_read_checked(REG_STATUS + 13'(slice_index * 8 + NAK_RECORDS), naks_before[slice_index]);
      reg_read_checked(REG_STATUS + 13'(slice_index * 8 + DEFERRED), deferred_before[slice_index]);
    end
    resp_hold = 1'b1;
    taken = int'(records_seen);
    push_gap_bursts(gaps, 1);
    wait_core(400);
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      reg_read_checked(REG_STATUS + 13'(slice_index * 8 + NAK_RECORDS), data);
      naks[slice_index] = int'(data[31:0] - naks_before[slice_index][31:0]);
      reg_read_checked(REG_STATUS + 13'(slice_index * 8 + DEFERRED), data);
      deferred[slice_index] = int'(data[31:0] - deferred_before[slice_index][31:0]);
      $display("tracker, slice %0d: %0d NAK records and %0d deferred NAKs for 52 gaps, %0.1f%% deferred", slice_index,
               naks[slice_index], deferred[slice_index], 100.0 * real'(deferred[slice_index]) / 52.0);
      if (naks[slice_index] + deferred[slice_index] != 52) begin
        fail($sformatf("slice %0d: NAK records %0d plus deferred %0d is not 52", slice_index, naks[slice_index],
                       deferred[slice_index]));
      end
      if (naks[slice_index] < 16 || naks[slice_index] > 48 || naks[slice_index] != naks[0]) begin
        fail($sformatf("slice %0d: tracker took %0d entries, slice 0 took %0d", slice_index, naks[slice_index],
                       naks[0]));
      end
    end
    if (int'(records_seen) != taken) begin
      fail("records left with resp_ready low");
    end

    // Defer timers lapse while the trackers are still full
    set_prescale(16'd15);
    wait_core(ticks_to_cycles(model_defer) + SCAN_PASS + 400);
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      reg_read_checked(REG_STATUS + 13'(slice_index * 8 + NAK_RECORDS), data);
      if (int'(data[31:0] - naks_before[slice_index][31:0]) != naks[slice_index]) begin
        fail($sformatf("slice %0d: NAK records built with the tracker full", slice_index));
      end
      reg_read_checked(REG_STATUS + 13'(slice_index * 8 + DEFERRED), data);
      held = int'(data[31:0] - deferred_before[slice_index][31:0]);
      $display("tracker held full, slice %0d: %0d deferrals counted for %0d deferred gaps", slice_index, held,
               deferred[slice_index]);
      if (held < 2 * deferred[slice_index]) begin
        fail($sformatf("slice %0d: deferrals of lapsed defer timers not counted, %0d in all for %0d gaps",
                       slice_index, held, deferred[slice_index]));
      end
    end
    resp_hold = 1'b0;
    wait_core(500);
    if (nak_seen_total(gaps) < naks[0] * SLICES) begin
      fail($sformatf("%0d NAK records left the port, STATUS counted %0d", nak_seen_total(gaps), naks[0] * SLICES));
    end

    // Deferred NAKs go out once an entry is free
    wait_core(ticks_to_cycles(model_defer) + SCAN_PASS + 400);
    foreach (gaps[index]) begin
      if (nak_seen[gaps[index]] == 0) begin
        fail($sformatf("deferred NAK of connection %0d never sent", gaps[index]));
      end
    end
    foreach (gaps[index]) begin
      send_in_order(gaps[index], 1, 1'b1);
    end
    wait_drained(8000, "tracker gap close");
    set_prescale(QUIET_PRESCALE);
    wait_core(100);
    foreach (gaps[index]) begin
      if (last_ack_psn[gaps[index]] != state_expected[gaps[index]]) begin
        fail($sformatf("connection %0d not acknowledged after its gap closed", gaps[index]));
      end
    end

    test_command_room();
    test_tracker_entries();
    test_tracker_lookup();
  endtask

  // Record queue room with a control command in flight. One connection with a coalescing count
  // of 1 fills the output path of its slice with resp_ready low, until the slice's record queue
  // and input queue are full and the lanes stop with headers still offered. Two records are then
  // let through on consecutive cycles, which makes room for exactly two operations, one cycle
  // apart. Without a command the two headers at the head of the input queue take those cycles,
  // and the lanes restart once their credits are back. With a command waiting, the command takes
  // the first cycle and the headers the next two. The command builds no record, so it holds no
  // room once issued, and the lanes restart exactly one cycle later than without it.
  logic        room_access_busy = 1'b0;
  logic        room_access_done;
  logic [63:0] room_access_data;

  task automatic release_two(output int restart);
    @(posedge core_clk);
    resp_grants = 2;
    restart = 0;
    while (!lane0_ready && restart < 400) begin
      @(posedge core_clk);
      restart++;
    end
    if (!lane0_ready) begin
      fail("command room: the lanes did not restart after two records left");
    end
    wait_core(200);
    if (lane0_ready || resp_grants != 0 || beat_q.size() == 0) begin
      fail("command room: the output path did not stop again");
    end
  endtask

  // Register access of the room test, made beside the main sequence
  logic        room_request = 1'b0;
  logic [10:0] room_conn;
  int          room_kind;

  always begin
    wait (room_request);
    room_access_busy = 1'b1;
    if (room_kind == 0) begin
      reg_access(1'b0, REG_CONN + 13'(room_conn), '0, room_access_data, room_access_done);
    end else begin
      reg_access(1'b1, REG_CONFIG + 13'(room_conn), {25'd0, config_entry[room_conn]}, room_access_data,
                 room_access_done);
    end
    room_access_busy = 1'b0;
    room_request = 1'b0;
  end

  // Stale timer event held over a scan pass (the scan's lookup of queued events). In slice 1,
  // connection held sits in its duplicate hold, a one-tick coalescing-kind timer with nothing
  // pending, while the slice is held off by resp_ready low. When the hold lapses the scan queues
  // its event. Before that event has waited 32 cycles one record is let through, so the slice
  // takes the next header, an in-order packet of held that arms a new coalescing timer, and a
  // record-building header after it takes the room back. The queued event is now stale. The
  // port stays held for a whole scan pass, in which the new timer lapses and its row is read
  // while the stale event is still queued, so that read must queue nothing. After the release
  // the stale event is dropped, and the new timer's ACK comes at the row's next read, one pass
  // later, not right after the release.
  //
  // The row's read times are taken from a lapse in the idle slice, and the slice is quiet but
  // for this test, so the scan keeps that phase. Each round queues three events in the slice
  // (a helper timer's, the stale one and the live one), so the stale events of the eight rounds
  // fall in every entry of the event queue.
  localparam int STALE_SLICE = 1;
  localparam int STALE_ROUNDS = 8;
  localparam int STALE_FILL = 600;
  localparam int STALE_SLACK = 32;

  task automatic wait_records_of(input logic [10:0] conn, input longint deadline, input string what);
    while (expect_q[conn].size() != 0 && core_cycle < deadline) begin
      @(posedge core_clk);
    end
    if (expect_q[conn].size() != 0) begin
      fail($sformatf("%s: %0d records of connection %0d missing at cycle %0d", what, expect_q[conn].size(), conn,
                     core_cycle));
    end
  endtask

  task automatic test_stale_event_hold();
    logic [10:0] held;
    logic [10:0] helper;
    logic [10:0] filler;
    logic [23:0] fill_start;
    longint anchor;
    longint released;
    int processed;
    int waited;
    int helper_phase;

    set_prescale(PRESCALE_AT_RESET);
    set_timers(8'd64, 8'd2, 8'd1);
    held = timer_conn(STALE_SLICE, 0, 100);
    helper = timer_conn(STALE_SLICE, 0, 164);
    filler = timer_conn(STALE_SLICE, 0, 30);
    open_simple(held, 15, 1);
    open_simple(helper, 15, 1);
    open_simple(filler, 1, 0);
    helper_phase = (scan_phase(local_of(helper)) - scan_phase(local_of(held)) + SCAN_PASS) % SCAN_PASS;

    // Read phase of the held connection's row, as the time of an ACK by timer in the idle slice
    send_in_order(held, 1, 1'b0);
    wait_lanes_idle(100);
    model_coalesce_lapse(held);
    wait_records_of(held, core_cycle + 2 * SCAN_PASS + 300, "stale event, read phase");
    anchor = last_record_cycle[held] + SCAN_PASS;

    for (int round = 0; round < STALE_ROUNDS; round++) begin
      // Helper timer, whose row the scan reads a quarter pass after the held row, so that its
      // event has issued before the output path is filled
      wait_until_cycle(anchor - 2000);
      send_in_order(helper, 1, 1'b0);
      wait_lanes_idle(100);
      model_coalesce_lapse(helper);

      // Duplicate hold of the held connection
      wait_until_cycle(anchor - 1800);
      push_one(make_header(held, tx_psn[held] - 24'd1, 2'd3, 1'b0));
      wait_lanes_idle(100);
      wait_records_of(helper, anchor - SCAN_PASS + helper_phase + 40, "stale event, helper ACK");
      wait_records_of(held, anchor - 1400, "stale event, duplicate ACK");

      // The filler fills the output path until the lanes stop. A state read of the filler then
      // tells how many of its headers have issued, and exactly the rest are let through, which
      // leaves the held connection's packet at the head of the input queue with no room to issue.
      wait_until_cycle(anchor - 1400);
      resp_hold = 1'b1;
      resp_grants = 0;
      fill_start = tx_psn[filler];
      for (int beat = 0; beat < STALE_FILL / 2; beat++) begin
        push_next_two(filler, filler);
      end
      push_lane0(next_header(held, 1'b0));
      push_lane0(next_header(filler, 1'b0));
      wait_until_cycle(anchor - 700);
      if (lane0_ready || beat_q.size() == 0) begin
        fail($sformatf("stale event, round %0d: the filler did not stop the lanes", round));
      end
      room_access_done = 1'b0;
      room_conn = filler;
      room_kind = 0;
      room_request = 1'b1;
      wait (reg_req);
      wait_core(30);
      resp_grants = 1;
      waited = 0;
      while (room_request && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (room_request) begin
        fail($sformatf("stale event, round %0d: the filler's state read did not complete", round));
        resp_hold = 1'b0;
        while (room_request) begin
          @(posedge core_clk);
        end
      end
      processed = int'(room_access_data[23:0] - fill_start);
      if (!room_access_done || processed >= STALE_FILL) begin
        fail($sformatf("stale event, round %0d: filler state %016h read with the output path full", round,
                       room_access_data));
        processed = STALE_FILL - 1;
      end
      resp_grants = STALE_FILL - processed - 1;
      while (resp_grants != 0) begin
        @(posedge core_clk);
      end
      wait_lanes_idle(200);
      wait_core(20);
      model_coalesce_lapse(held);

      // The held row is read with the hold lapsed, then the rearm issues
      wait_until_cycle(anchor - 2);
      resp_grants = 1;

      // A pass later the new timer's row is read with the stale event still queued
      wait_until_cycle(anchor + SCAN_PASS + 100);
      released = core_cycle;
      resp_hold = 1'b0;
      wait_records_of(held, anchor + 2 * SCAN_PASS + 300, "stale event, live timer");
      $display("stale event, round %0d: ACK of the live timer %0d cycles after the release, %0d from the row's next read",
               round, last_record_cycle[held] - released, last_record_cycle[held] - (anchor + 2 * SCAN_PASS));
      if (last_record_cycle[held] < anchor + 2 * SCAN_PASS - STALE_SLACK
          || last_record_cycle[held] > anchor + 2 * SCAN_PASS + STALE_SLACK) begin
        fail($sformatf("stale event, round %0d: ACK of the live timer at cycle %0d, the row's next read is at %0d",
                       round, last_record_cycle[held], anchor + 2 * SCAN_PASS));
      end
      anchor += 3 * SCAN_PASS;
    end
    wait_drained(4000, "stale event");
    check_state(held, "after the stale event rounds");

    // Closed again, as the committed case expects of connections it does not open
    write_config(held, config_entry[held] & ~(39'd1 << 35));
    write_config(helper, config_entry[helper] & ~(39'd1 << 35));
    write_config(filler, config_entry[filler] & ~(39'd1 << 35));
    set_prescale(QUIET_PRESCALE);
    set_timers(8'd64, 8'd2, 8'd16);
  endtask

  // Timer event of a closed connection. A stale event still loads its forwarded state into the
  // event loop register, and a header that issues two or three cycles behind it on the same
  // connection reads its state from there, open bit included. Here the event is stale because a
  // SETTINGS with enable 0 closed the connection while the event waited under back-pressure.
  //
  // In each slice the victim arms a 10-tick coalescing timer, and a filler with a coalescing
  // count of 1 on the same timer RAM then fills the output path. The filler's state read and
  // the grants after it leave one filler header and an in-order victim header with an
  // acknowledge request at the head of the input queue. The timer lapses after that and the
  // scan queues its event, which ages while nothing can issue. With the SETTINGS waiting, the
  // port is let go. The SETTINGS issues first, then the event alone (aged, and the filler
  // cannot pair with it), then the filler header and the victim header, so the victim header
  // finds the event's state in its read register. It must be dropped as a header of a closed
  // connection, with no record.
  localparam int CLOSED_FILL = 600;
  localparam logic [15:0] CLOSED_PRESCALE = 16'd127;
  localparam int CLOSED_TIMER = 10;

  task automatic test_closed_event();
    logic [10:0] victim;
    logic [10:0] filler;
    logic [23:0] fill_start;
    longint armed_at;
    longint earliest_lapse;
    int processed;
    int waited;

    set_prescale(CLOSED_PRESCALE);
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      victim = timer_conn(slice_index, 0, 40);
      filler = timer_conn(slice_index, 0, 41);
      open_simple(victim, 15, CLOSED_TIMER);
      open_simple(filler, 1, 0);

      // Victim timer, then the fill. The slice closes the victim before it takes the victim's
      // second header, so the model closes it here.
      resp_hold = 1'b1;
      resp_grants = 0;
      push_lane0(next_header(victim, 1'b0));
      wait_lanes_idle(100);
      armed_at = core_cycle;
      earliest_lapse = armed_at + longint'(CLOSED_TIMER - 1) * longint'(CLOSED_PRESCALE + 1);
      model_config(victim, config_entry[victim] & ~(39'd1 << 35));
      fill_start = tx_psn[filler];
      for (int beat = 0; beat < CLOSED_FILL / 2; beat++) begin
        push_next_two(filler, filler);
      end
      push_lane0(next_header(victim, 1'b1));
      wait_core(700);
      if (lane0_ready || beat_q.size() == 0) begin
        fail($sformatf("closed event, slice %0d: the filler did not stop the lanes", slice_index));
      end

      // Filler headers issued so far, then all but the last one
      room_access_done = 1'b0;
      room_conn = filler;
      room_kind = 0;
      room_request = 1'b1;
      wait (reg_req);
      wait_core(30);
      resp_grants = 1;
      waited = 0;
      while (room_request && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (room_request) begin
        fail($sformatf("closed event, slice %0d: the filler's state read did not complete", slice_index));
        resp_hold = 1'b0;
        while (room_request) begin
          @(posedge core_clk);
        end
      end
      processed = int'(room_access_data[23:0] - fill_start);
      if (!room_access_done || processed > CLOSED_FILL - 2) begin
        fail($sformatf("closed event, slice %0d: filler state %016h read with the output path full", slice_index,
                       room_access_data));
        processed = CLOSED_FILL - 2;
      end
      resp_grants = CLOSED_FILL - processed - 2;
      while (resp_grants != 0) begin
        @(posedge core_clk);
      end
      wait_lanes_idle(200);
      wait_core(20);
      $display("closed event, slice %0d: %0d filler headers issued before the state read, fill done %0d cycles after the arm",
               slice_index, processed, core_cycle - armed_at);
      if (core_cycle >= earliest_lapse) begin
        fail($sformatf("closed event, slice %0d: the fill ended at cycle %0d, after the earliest lapse at %0d",
                       slice_index, core_cycle, earliest_lapse));
      end

      // Event queued and aged, then the SETTINGS waits ahead of it
      wait_until_cycle(armed_at + longint'(CLOSED_TIMER) * longint'(CLOSED_PRESCALE + 1) + SCAN_PASS + 100);
      room_access_done = 1'b0;
      room_conn = victim;
      room_kind = 1;
      room_request = 1'b1;
      wait (reg_req);
      wait_core(100);
      if (room_access_done) begin
        fail($sformatf("closed event, slice %0d: SETTINGS done while the record queue had no room", slice_index));
      end
      resp_hold = 1'b0;
      while (room_request) begin
        @(posedge reg_clk);
      end
      if (!room_access_done) begin
        fail($sformatf("closed event, slice %0d: SETTINGS did not complete", slice_index));
      end
      wait_drained(4000, "closed event");
      check_state(victim, "after the event of a closed connection");
      write_config(filler, config_entry[filler] & ~(39'd1 << 35));
    end
    check_status(8'h3F, "after the events of closed connections");
    set_prescale(QUIET_PRESCALE);
  endtask

  task automatic test_command_room();
    logic [10:0] conn;
    logic [23:0] opened_at;
    logic [95:0] first;
    int plain;
    int with_command;
    string name;

    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      conn = conn_of(slice_index, 200);
      open_simple(conn, 1, 0);
      wait_drained(2000, "command room set-up");
      opened_at = state_expected[conn];

      resp_hold = 1'b1;
      resp_grants = 0;
      for (int beat = 0; beat < 300; beat++) begin
        first = next_header(conn, 1'b0);
        push_two(first, next_header(conn, 1'b0));
      end
      wait_core(1000);
      if (lane0_ready) begin
        fail($sformatf("command room, slice %0d: the lanes did not stop", slice_index));
      end
      release_two(plain);

      for (int kind = 0; kind < 2; kind++) begin
        name = (kind == 0) ? "CONN read" : "CONFIG write";
        room_access_done = 1'b0;
        room_conn = conn;
        room_kind = kind;
        room_request = 1'b1;
        wait_core(400);
        if (room_access_done) begin
          fail($sformatf("command room, slice %0d: %s done while the record queue had no room", slice_index, name));
        end
        release_two(with_command);
        $display("command room, slice %0d: lanes restart %0d cycles after two records leave, %0d with a %s waiting",
                 slice_index, plain, with_command, name);
        if (with_command != plain + 1) begin
          fail($sformatf("command room, slice %0d: lanes restart after %0d cycles with a %s waiting, expected %0d",
                         slice_index, with_command, name, plain + 1));
        end
        while (room_request) begin
          @(posedge reg_clk);
        end
        if (!room_access_done) begin
          fail($sformatf("command room, slice %0d: %s did not complete", slice_index, name));
        end else if (kind == 0 && (!room_access_data[48] || room_access_data[23:0] - opened_at >
                                   state_expected[conn] - opened_at)) begin
          fail($sformatf("command room, slice %0d: state read %016h outside the accepted PSNs", slice_index,
                         room_access_data));
        end
      end

      resp_hold = 1'b0;
      wait_drained(20000, "command room");
      check_state(conn, "after the command room test");
    end
  endtask

  task automatic read_counter(input int slice_index, input int counter, output int value);
    logic [63:0] data;
    reg_read_checked(REG_STATUS + 13'(slice_index * 8 + counter), data);
    value = int'(data[31:0]);
  endtask

  // Slice 0 tracker filled by its own gaps
  task automatic read_slice_naks(output int naks, output int deferred);
    read_counter(0, NAK_RECORDS, naks);
    read_counter(0, DEFERRED, deferred);
  endtask

  // NAK tracker entries of each slice, as the specification sets NAK_TRACKER_ENTRIES
  localparam int TRACKER_ENTRIES = 16;

  task automatic test_tracker_entries();
    logic [10:0] gaps [$];
    logic [10:0] late;
    int unsigned resent [TRACKER_ENTRIES];
    int unsigned late_naks;
    int naks_before;
    int deferred_before;
    int naks;
    int deferred;
    longint records_before;
    longint armed_at;
    longint earliest;
    longint latest;
    int missing;

    wait_drained(20000, "before the slice 0 tracker");
    set_prescale(16'd0);
    set_timers(8'd8, 8'd40, 8'd200);

    // Gap k takes tracker entry k. Every local index has bit 2 clear, so a connection bit
    // stuck at 1 in any entry breaks the lookup of its gap.
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      gaps.push_back(conn_of(0, 8 * index + 1));
      open_simple(gaps[index], 1, 0);
      loose[gaps[index]] = 1'b0;
    end
    late = conn_of(0, 390);
    open_simple(late, 1, 0);
    loose[late] = 1'b0;
    allow_nak_resend = 1'b1;
    read_slice_naks(naks_before, deferred_before);
    records_before = records_seen;
    resp_hold = 1'b1;
    resp_grants = 0;
    foreach (gaps[index]) begin
      push_lane0(make_header(gaps[index], tx_psn[gaps[index]] + 24'd2, 2'd3, 1'b0));
    end
    wait_lanes_idle(1000);

    // Retry lapses with every entry held must all be suppressed, never deferred or re-sent
    wait_core(2 * SCAN_PASS + 300);
    read_slice_naks(naks, deferred);
    $display("slice 0 tracker full of its own gaps: %0d NAK records, %0d deferred", naks - naks_before,
             deferred - deferred_before);
    if (naks - naks_before != TRACKER_ENTRIES || deferred != deferred_before) begin
      fail($sformatf("%0d gaps held in slice 0: %0d NAK records and %0d deferrals, expected %0d and 0",
                     TRACKER_ENTRIES, naks - naks_before, deferred - deferred_before, TRACKER_ENTRIES));
    end

    // One NAK leaves and frees entry 0, so the next lapse of its gap re-sends into entry 0
    resp_grants = 1;
    wait_core(2 * SCAN_PASS + 300);
    read_slice_naks(naks, deferred);
    $display("slice 0 tracker after one NAK left: %0d NAK records, %0d deferred, %0d records out", naks - naks_before,
             deferred - deferred_before, records_seen - records_before);
    if (naks - naks_before != TRACKER_ENTRIES + 1 || deferred != deferred_before || records_seen - records_before != 1) begin
      fail($sformatf("one NAK let out of %0d: %0d NAK records, %0d deferrals and %0d records out, expected %0d, 0 and 1",
                     TRACKER_ENTRIES, naks - naks_before, deferred - deferred_before, records_seen - records_before,
                     TRACKER_ENTRIES + 1));
    end

    // A new gap while the tracker is full is deferred by the defer interval (40 ticks of 128 cycles)
    set_prescale(16'd127);
    late_naks = nak_seen[late];
    push_lane0(make_header(late, tx_psn[late] + 24'd2, 2'd3, 1'b0));
    wait_lanes_idle(1000);
    armed_at = core_cycle;
    wait_core(40);
    read_slice_naks(naks, deferred);
    if (deferred - deferred_before != 1) begin
      fail($sformatf("gap with the slice 0 tracker full: %0d deferrals, expected 1", deferred - deferred_before));
    end
    resp_hold = 1'b0;
    earliest = armed_at + 39 * 128 - 16;
    latest = armed_at + 40 * 128 + SCAN_PASS + 200;
    while (nak_seen[late] == late_naks && core_cycle < latest) begin
      @(posedge core_clk);
    end
    $display("deferred NAK sent %0d cycles after its gap, window %0d to %0d", core_cycle - armed_at,
             earliest - armed_at, latest - armed_at);
    if (nak_seen[late] == late_naks || core_cycle < earliest) begin
      fail($sformatf("deferred NAK at cycle %0d, outside %0d to %0d", core_cycle, earliest, latest));
    end

    // Every entry is freed as its NAK leaves, so every gap is re-sent by its retry timer
    wait_drained(20000, "slice 0 tracker drain");
    foreach (gaps[index]) begin
      resent[index] = resend_count[gaps[index]];
    end
    wait_core(ticks_to_cycles(model_retry) + 2 * SCAN_PASS + 300);
    missing = 0;
    foreach (gaps[index]) begin
      if (resend_count[gaps[index]] == resent[index]) begin
        fail($sformatf("NAK of connection %0d (tracker entry %0d) not re-sent after its entry was freed",
                       gaps[index], index));
        missing++;
      end
    end
    $display("slice 0 tracker drained: %0d of %0d gaps not re-sent", missing, TRACKER_ENTRIES);

    // Close the gaps
    foreach (gaps[index]) begin
      send_in_order(gaps[index], 1, 1'b1);
    end
    send_in_order(late, 1, 1'b1);
    wait_drained(20000, "slice 0 tracker gap close");
    wait_core(64);
    allow_nak_resend = 1'b0;
    set_prescale(QUIET_PRESCALE);
  endtask

  // Tracker lookup in every slice and entry, and an event NAK beside a header with one entry
  // left. Gap k of a slice takes entry k. In the first round, all slices at once, gap k has the
  // local index 8k + 1, and in the second, one slice at a time, the complement 510 - 8k, so
  // each connection bit of each entry is stored once as 0 and once as 1. A stored bit stuck
  // either way makes the lookup of its gap miss, and the retry lapse of that gap is then
  // deferred against the full tracker instead of suppressed.
  //
  // In the second round one NAK is then let out, which frees entry 0, while closed-connection
  // headers of the other c[0] flood the slice. The retry event of gap 0 issues beside such a
  // header with one entry free and must be deferred. Once the flood ends, it issues alone and
  // re-sends the NAK.
  task automatic hold_tracker_gaps(ref logic [10:0] gaps [$], input int first_slice, input int last_slice,
                                   input logic complement, ref int naks_before [SLICES],
                                   ref int deferred_before [SLICES]);
    int local_index;

    gaps.delete();
    for (int slice_index = first_slice; slice_index <= last_slice; slice_index++) begin
      for (int index = 0; index < TRACKER_ENTRIES; index++) begin
        local_index = complement ? 510 - 8 * index : 8 * index + 1;
        gaps.push_back(conn_of(slice_index, local_index));
        open_simple(gaps[gaps.size() - 1], 1, 0);
        loose[gaps[gaps.size() - 1]] = 1'b0;
      end
      read_counter(slice_index, NAK_RECORDS, naks_before[slice_index]);
      read_counter(slice_index, DEFERRED, deferred_before[slice_index]);
    end
    resp_hold = 1'b1;
    resp_grants = 0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      for (int slice_index = 0; slice_index <= last_slice - first_slice; slice_index++) begin
        push_lane0(make_header(gaps[slice_index * TRACKER_ENTRIES + index],
                               tx_psn[gaps[slice_index * TRACKER_ENTRIES + index]] + 24'd2, 2'd3, 1'b0));
      end
    end
    wait_lanes_idle(1000);
  endtask

  task automatic expect_tracker_counts(input int slice_index, input int naks_before, input int deferred_before,
                                       input int naks_due, input int deferred_low, input int deferred_high,
                                       input string what);
    int naks;
    int deferred;
    read_counter(slice_index, NAK_RECORDS, naks);
    read_counter(slice_index, DEFERRED, deferred);
    $display("%s, slice %0d: %0d NAK records, %0d deferred", what, slice_index, naks - naks_before,
             deferred - deferred_before);
    if (naks - naks_before != naks_due || deferred - deferred_before < deferred_low
        || deferred - deferred_before > deferred_high) begin
      fail($sformatf("%s, slice %0d: %0d NAK records and %0d deferrals, expected %0d and %0d to %0d", what,
                     slice_index, naks - naks_before, deferred - deferred_before, naks_due, deferred_low,
                     deferred_high));
    end
  endtask

  task automatic close_tracker_gaps(ref logic [10:0] gaps [$], input string what);
    resp_hold = 1'b0;
    wait_drained(20000, what);
    foreach (gaps[index]) begin
      send_in_order(gaps[index], 1, 1'b1);
    end
    wait_drained(20000, what);
    wait_core(64);
  endtask

  function automatic logic [10:0] closed_conn(int slice_index, logic parity);
    for (int local_index = 0; local_index < 512; local_index++) begin
      if (local_index[0] == parity && !state_open[conn_of(slice_index, local_index)]) begin
        return conn_of(slice_index, local_index);
      end
    end
    fail($sformatf("slice %0d has no closed connection with c[0] = %0d", slice_index, parity));
    return conn_of(slice_index, int'(parity));
  endfunction

  localparam int FLOOD_BEATS = 3000;

  task automatic test_tracker_lookup();
    logic [10:0] gaps [$];
    logic [10:0] flood;
    int naks_before [SLICES];
    int deferred_before [SLICES];
    int unsigned first_naks;

    wait_drained(20000, "before the tracker lookup");
    set_prescale(16'd0);
    set_timers(8'd8, 8'd2, 8'd200);
    allow_nak_resend = 1'b1;

    // First round, every slice
    hold_tracker_gaps(gaps, 0, SLICES - 1, 1'b0, naks_before, deferred_before);
    wait_core(SCAN_PASS + 300);
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      expect_tracker_counts(slice_index, naks_before[slice_index], deferred_before[slice_index], TRACKER_ENTRIES, 0,
                            0, "tracker lookup, local indices 8k + 1");
    end
    close_tracker_gaps(gaps, "tracker lookup, local indices 8k + 1");

    // Second round, one slice at a time
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      hold_tracker_gaps(gaps, slice_index, slice_index, 1'b1, naks_before, deferred_before);
      wait_core(SCAN_PASS + 300);
      expect_tracker_counts(slice_index, naks_before[slice_index], deferred_before[slice_index], TRACKER_ENTRIES, 0,
                            0, "tracker lookup, local indices 510 - 8k");

      // Entry 0 freed under a flood of headers beside the retry event of gap 0
      flood = closed_conn(slice_index, 1'b1);
      for (int beat = 0; beat < FLOOD_BEATS; beat++) begin
        push_two(make_header(flood, 24'($urandom()), 2'd3, 1'b0), make_header(flood, 24'($urandom()), 2'd3, 1'b0));
      end
      wait_core(100);
      first_naks = nak_seen[gaps[0]];
      resp_grants = 1;
      wait_core(2 * SCAN_PASS + 300);
      if (nak_seen[gaps[0]] != first_naks + 1 || resp_grants != 0) begin
        fail($sformatf("tracker beside a header, slice %0d: the NAK let out was not that of gap 0", slice_index));
      end
      if (beat_q.size() == 0) begin
        fail($sformatf("tracker beside a header, slice %0d: the flood ended too early", slice_index));
      end
      expect_tracker_counts(slice_index, naks_before[slice_index], deferred_before[slice_index], TRACKER_ENTRIES, 1,
                            3, "retry event beside a header with one tracker entry free");

      // Alone, the event of gap 0 takes the free entry
      beat_q.delete();
      wait_lanes_idle(100);
      read_counter(slice_index, DEFERRED, deferred_before[slice_index]);
      wait_core(SCAN_PASS + 300);
      expect_tracker_counts(slice_index, naks_before[slice_index], deferred_before[slice_index],
                            TRACKER_ENTRIES + 1, 0, 0, "retry event alone with one tracker entry free");
      close_tracker_gaps(gaps, "tracker beside a header");
    end

    allow_nak_resend = 1'b0;
    set_prescale(QUIET_PRESCALE);
    set_timers(8'd64, 8'd2, 8'd16);
  endtask

  // NAK retry spacing with a deadline that uses bit 11 of the tick
  task automatic test_nak_spacing();
    logic [10:0] conn;
    logic [63:0] data;
    longint sent [3];
    longint armed_at;
    longint earliest;
    longint latest;
    int count;

    conn = conn_of(0, 433);
    open_simple(conn, 1, 0);
    loose[conn] = 1'b0;
    set_timers(8'd200, 8'd40, 8'd200);

    // Run the tick at one per cycle until it sits near 2300 modulo 4096, then slow it to 16 cycles
    set_prescale(16'd0);
    reg_read_checked(REG_TICK, data);
    wait_core(int'((16'd2300 - data[15:0]) % 16'd4096));
    set_prescale(16'd15);
    reg_read_checked(REG_TICK, data);
    $display("NAK spacing: gap opened near tick %0d", data[15:0]);

    allow_nak_resend = 1'b1;
    count = int'(nak_seen[conn]);
    push_lane0(make_header(conn, tx_psn[conn] + 24'd3, 2'd3, 1'b0));
    latest = core_cycle + 3 * (200 * 16 + SCAN_PASS + 200);
    for (int index = 0; index < 3; index++) begin
      while (int'(nak_seen[conn]) == count + index && core_cycle < latest) begin
        @(posedge core_clk);
      end
      sent[index] = core_cycle;
    end
    if (int'(nak_seen[conn]) < count + 3) begin
      fail($sformatf("NAK spacing: %0d NAKs of connection %0d, expected a NAK and two re-sends",
                     int'(nak_seen[conn]) - count, conn));
    end else begin
      earliest = 199 * 16 - 16;
      latest = 200 * 16 + SCAN_PASS + 200;
      for (int index = 1; index < 3; index++) begin
        $display("NAK spacing: re-send %0d after %0d cycles, window %0d to %0d", index, sent[index] - sent[index - 1],
                 earliest, latest);
        if (sent[index] - sent[index - 1] < earliest || sent[index] - sent[index - 1] > latest) begin
          fail($sformatf("NAK re-send %0d of connection %0d after %0d cycles, outside %0d to %0d", index, conn,
                         sent[index] - sent[index - 1], earliest, latest));
        end
      end
    end

    send_in_order(conn, 1, 1'b1);
    wait_drained(4000, "NAK spacing gap close");
    allow_nak_resend = 1'b0;

    // A SETTINGS command with the enable set leaves an armed coalescing timer live
    conn = conn_of(0, 437);
    open_simple(conn, 15, 15);
    loose[conn] = 1'b0;
    set_prescale(16'd63);
    send_in_order(conn, 1, 1'b0);
    wait_lanes_idle(100);
    armed_at = core_cycle;
    write_config(conn, config_entry[conn]);
    model_coalesce_lapse(conn);
    expect_lapse_window(conn, armed_at, 15, "coalescing timer across a SETTINGS command");
    check_state(conn, "after a coalescing timer across a SETTINGS command");

    set_prescale(QUIET_PRESCALE);
    set_timers(8'd64, 8'd2, 8'd16);
  endtask

  // Deadlines of NAK re-sends armed by the event path. At one tick per scan pass and a retry
  // interval of two ticks, each re-send comes two or three passes after the one before, the
  // same number every time for a given row, since the tick steps at a fixed point of the pass.
  // A deadline that has lost a set bit lies in the past and lapses at the row's next read, one
  // pass later. The gaps open with the tick at 28 to 48 modulo 64, so that the first three
  // deadlines that events arm have bit 5 set and at least one of them has bit 1 set.
  localparam int REARM_PRESCALE = 2047;
  localparam int REARM_RESENDS = 4;

  task automatic test_event_rearm();
    logic [10:0] conns [SLICES];
    logic [63:0] data;
    longint sent [SLICES][REARM_RESENDS + 1];
    int unsigned first_nak [SLICES];
    int seen [SLICES];
    longint latest;
    longint spacing;
    int tries;
    logic waiting;

    set_timers(8'd2, 8'd2, 8'd16);
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      conns[slice_index] = conn_of(slice_index, 151);
      open_simple(conns[slice_index], 1, 0);
      loose[conns[slice_index]] = 1'b0;
    end

    // Place the tick with the prescaler at 0, then slow it to one step a pass
    set_prescale(16'(REARM_PRESCALE));
    reg_read_checked(REG_TICK, data);
    tries = 0;
    while (16'(data[15:0] - 16'd28) % 16'd64 > 16'd20 && tries < 8) begin
      set_prescale(16'd0);
      wait_core(int'(16'(16'd6 - data[15:0]) % 16'd64));
      set_prescale(16'(REARM_PRESCALE));
      reg_read_checked(REG_TICK, data);
      tries++;
    end
    $display("event rearm: gaps open at tick %0d, %0d placing steps", data[15:0], tries);
    if (16'(data[15:0] - 16'd28) % 16'd64 > 16'd20) begin
      fail($sformatf("event rearm: tick %0d could not be placed at 28 to 48 modulo 64", data[15:0]));
    end

    allow_nak_resend = 1'b1;
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      first_nak[slice_index] = nak_seen[conns[slice_index]];
      seen[slice_index] = 0;
    end
    for (int slice_index = 0; slice_index < SLICES; slice_index += 2) begin
      push_two(make_header(conns[slice_index], tx_psn[conns[slice_index]] + 24'd3, 2'd3, 1'b0),
               make_header(conns[slice_index + 1], tx_psn[conns[slice_index + 1]] + 24'd3, 2'd3, 1'b0));
    end
    latest = core_cycle + (REARM_RESENDS + 1) * 3 * SCAN_PASS + 400;
    waiting = 1'b1;
    while (waiting && core_cycle < latest) begin
      @(posedge core_clk);
      waiting = 1'b0;
      for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
        if (seen[slice_index] <= REARM_RESENDS && nak_seen[conns[slice_index]] > first_nak[slice_index] + seen[slice_index]) begin
          sent[slice_index][seen[slice_index]] = last_record_cycle[conns[slice_index]];
          seen[slice_index]++;
        end
        waiting |= seen[slice_index] <= REARM_RESENDS;
      end
    end

    // The first re-send was armed by the header loop, the later ones by the event loop
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      if (seen[slice_index] <= REARM_RESENDS) begin
        fail($sformatf("event rearm, slice %0d: %0d NAKs of connection %0d, expected a NAK and %0d re-sends",
                       slice_index, seen[slice_index], conns[slice_index], REARM_RESENDS));
        continue;
      end
      for (int index = 2; index <= REARM_RESENDS; index++) begin
        spacing = sent[slice_index][index] - sent[slice_index][index - 1];
        $display("event rearm, slice %0d: re-send %0d %0d cycles after the one before", slice_index, index, spacing);
        if (spacing < 2 * SCAN_PASS - 64 || spacing > 3 * SCAN_PASS + 64) begin
          fail($sformatf("event rearm, slice %0d: re-send %0d of connection %0d after %0d cycles, outside %0d to %0d",
                         slice_index, index, conns[slice_index], spacing, 2 * SCAN_PASS - 64, 3 * SCAN_PASS + 64));
        end
      end
    end

    foreach (conns[slice_index]) begin
      send_in_order(conns[slice_index], 1, 1'b1);
    end
    wait_drained(4000, "event rearm gap close");
    allow_nak_resend = 1'b0;
    set_prescale(QUIET_PRESCALE);
    set_timers(8'd64, 8'd2, 8'd16);
  endtask

  // Armed flags of row neighbours. Connections 2r and 2r + 1 of a slice share timer row r, one
  // on each timer RAM, and their flags sit at the same place in the two halves of the armed
  // flop array. In every slice, for every group of 32 flags in each half, a connection with a
  // 9-tick coalescing timer gets a row neighbour with a 1-tick timer. At the reset prescale a
  // pass is 8 ticks, so the neighbour's event disarms the neighbour at one read of the row and
  // the long timer lapses by the next, whose ACK must come one pass after the neighbour's.
  //
  // A slice runs four pairs at a time, which leaves at most six other events between a short
  // timer's event and the next read of its row. The idle event path holds the connection of
  // the queue entry it will fill next, and with more events in that time the short timer's
  // own entry would come round again before the read.
  localparam int ARMED_GROUPS = 8;
  localparam int ARMED_PAIRS = 4;
  localparam int ARMED_SLACK = 32;

  task automatic test_armed_neighbours();
    logic [10:0] long_conns [$];
    logic [10:0] short_conns [$];
    longint armed_at;
    longint spacing;
    longint closest;
    longint farthest;
    int row;

    set_prescale(PRESCALE_AT_RESET);
    for (int group = 0; group < ARMED_GROUPS; group++) begin
      for (int half = 0; half < 2; half++) begin
        for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
          row = 32 * group + 3 + 8 * half;
          long_conns.push_back(timer_conn(slice_index, half, row));
          short_conns.push_back(timer_conn(slice_index, 1 - half, row));
          open_simple(long_conns[long_conns.size() - 1], 15, 9);
          open_simple(short_conns[short_conns.size() - 1], 15, 1);
          loose[long_conns[long_conns.size() - 1]] = 1'b0;
          loose[short_conns[short_conns.size() - 1]] = 1'b0;
        end
      end
    end
    wait_drained(2000, "armed neighbours set-up");

    closest = 64'h7FFFFFFF;
    farthest = 0;
    for (int first = 0; first < long_conns.size(); first += ARMED_PAIRS * SLICES) begin
      for (int index = first; index < first + ARMED_PAIRS * SLICES; index++) begin
        push_two(next_header(long_conns[index], 1'b0), next_header(short_conns[index], 1'b0));
      end
      wait_lanes_idle(1000);
      armed_at = core_cycle;
      for (int index = first; index < first + ARMED_PAIRS * SLICES; index++) begin
        model_coalesce_lapse(long_conns[index]);
        model_coalesce_lapse(short_conns[index]);
      end
      while (outstanding != 0 && core_cycle < armed_at + ticks_to_cycles(8'd9) + 2 * SCAN_PASS + 300) begin
        wait_core(4);
      end
      if (outstanding != 0) begin
        report_missing("armed neighbours");
        continue;
      end
      for (int index = first; index < first + ARMED_PAIRS * SLICES; index++) begin
        spacing = last_record_cycle[long_conns[index]] - last_record_cycle[short_conns[index]];
        closest = (spacing < closest) ? spacing : closest;
        farthest = (spacing > farthest) ? spacing : farthest;
        if (spacing < SCAN_PASS - ARMED_SLACK || spacing > SCAN_PASS + ARMED_SLACK) begin
          fail($sformatf("armed neighbours: ACK of connection %0d %0d cycles after that of its row neighbour %0d, expected %0d to %0d",
                         long_conns[index], spacing, short_conns[index], SCAN_PASS - ARMED_SLACK,
                         SCAN_PASS + ARMED_SLACK));
        end
      end
    end
    $display("armed neighbours: %0d pairs, each 9-tick ACK %0d to %0d cycles after its neighbour's 1-tick ACK",
             long_conns.size(), closest, farthest);
    set_prescale(QUIET_PRESCALE);
  endtask

  // Two NAKs from one issue cycle. Connection A of slice 1, on timer RAM 0, holds a gap whose
  // NAK the timer re-sends once a scan pass, since the retry interval is shorter than a pass
  // and the slice is otherwise idle. Once two re-sends give the spacing, the time of the next
  // is known, and a stream of early headers of connections on timer RAM 1 is placed around
  // it, one a cycle, each opening a gap. The event then issues beside a header that builds a
  // NAK, and the tracker gives out two entries in that cycle, the header's first.
  localparam int PAIR_HEADERS = 48;
  localparam int PAIR_LEAD = 36;
  localparam int PAIR_SLACK = 8;

  task automatic test_nak_pair();
    logic [10:0] event_conn;
    logic [10:0] gaps [$];
    logic [10:0] conn;
    longint sent [3];
    longint resend_at;
    longint first_gap;
    longint last_gap;
    longint expected_at;
    longint latest;
    int unsigned event_naks;
    int unsigned gap_naks [PAIR_HEADERS];
    int seen;

    set_prescale(16'd1);
    set_timers(8'd250, 8'd2, 8'd16);
    event_conn = timer_conn(1, 0, 200);
    open_simple(event_conn, 1, 0);
    loose[event_conn] = 1'b0;
    for (int row = 176; row < 256 && gaps.size() < PAIR_HEADERS; row++) begin
      conn = timer_conn(1, 1, row);
      if (!state_open[conn]) begin
        open_simple(conn, 1, 0);
        loose[conn] = 1'b0;
        gaps.push_back(conn);
      end
    end
    if (gaps.size() != PAIR_HEADERS) begin
      fail($sformatf("NAK pair: %0d closed connections on timer RAM 1 of slice 1, %0d needed", gaps.size(),
                     PAIR_HEADERS));
      return;
    end
    wait_drained(2000, "NAK pair set-up");

    // Spacing of the re-sends
    allow_nak_resend = 1'b1;
    event_naks = nak_seen[event_conn];
    push_lane0(make_header(event_conn, tx_psn[event_conn] + 24'd2, 2'd3, 1'b0));
    latest = core_cycle + 3 * SCAN_PASS + 400;
    seen = 0;
    while (seen < 3 && core_cycle < latest) begin
      @(posedge core_clk);
      if (nak_seen[event_conn] > event_naks + seen) begin
        sent[seen] = last_record_cycle[event_conn];
        seen++;
      end
    end
    if (seen < 3) begin
      fail($sformatf("NAK pair: %0d NAKs of connection %0d, expected a NAK and two re-sends", seen, event_conn));
      return;
    end
    if (sent[2] - sent[1] < SCAN_PASS - PAIR_SLACK || sent[2] - sent[1] > SCAN_PASS + PAIR_SLACK) begin
      fail($sformatf("NAK pair: re-sends of connection %0d %0d cycles apart, expected one scan pass",
                     event_conn, sent[2] - sent[1]));
    end

    // Gap headers around the next re-send
    expected_at = sent[2] + (sent[2] - sent[1]);
    wait_until_cycle(expected_at - PAIR_LEAD);
    event_naks = nak_seen[event_conn];
    foreach (gaps[index]) begin
      gap_naks[index] = nak_seen[gaps[index]];
      push_lane0(make_header(gaps[index], tx_psn[gaps[index]] + 24'd1, 2'd3, 1'b0));
    end
    resend_at = 0;
    first_gap = 0;
    last_gap = 0;
    seen = 0;
    latest = expected_at + SCAN_PASS;
    while ((seen < PAIR_HEADERS || resend_at == 0) && core_cycle < latest) begin
      @(posedge core_clk);
      if (resend_at == 0 && nak_seen[event_conn] > event_naks) begin
        resend_at = last_record_cycle[event_conn];
      end
      seen = 0;
      foreach (gaps[index]) begin
        if (nak_seen[gaps[index]] > gap_naks[index]) begin
          seen++;
        end
      end
      if (seen == 1 && first_gap == 0) begin
        first_gap = core_cycle;
      end
      if (seen == PAIR_HEADERS && last_gap == 0) begin
        last_gap = core_cycle;
      end
    end
    $display("NAK pair: re-send of connection %0d at cycle %0d, expected %0d, gap NAKs from %0d to %0d",
             event_conn, resend_at, expected_at, first_gap, last_gap);
    if (seen < PAIR_HEADERS || resend_at == 0) begin
      fail($sformatf("NAK pair: %0d of %0d gap NAKs and %0s re-send of connection %0d", seen, PAIR_HEADERS,
                     resend_at == 0 ? "no" : "a", event_conn));
    end else if (resend_at <= first_gap || resend_at >= last_gap) begin
      fail($sformatf("NAK pair: re-send of connection %0d at cycle %0d, outside the gap NAKs at %0d to %0d",
                     event_conn, resend_at, first_gap, last_gap));
    end

    // Close every gap
    send_in_order(event_conn, 1, 1'b1);
    foreach (gaps[index]) begin
      send_in_order(gaps[index], 1, 1'b1);
    end
    wait_drained(4000, "NAK pair gap close");
    allow_nak_resend = 1'b0;
    check_state(event_conn, "NAK pair");
    foreach (gaps[index]) begin
      check_state(gaps[index], "NAK pair");
    end
    set_prescale(QUIET_PRESCALE);
    set_timers(8'd64, 8'd2, 8'd16);
  endtask

  // One header at a time with at least gap idle cycles before the next, until the lanes have
  // taken nothing for 300 cycles
  task automatic feed_spaced(ref logic [10:0] conns [$], input int gap);
    longint last_count;
    longint last_accept;
    last_count = headers_accepted;
    last_accept = core_cycle;
    while (core_cycle - last_accept < 300) begin
      if (beat_q.size() == 0 && !beat_held) begin
        wait_core(gap);
        push_one(next_header(conns[$urandom_range(conns.size() - 1)], 1'b0));
      end
      @(posedge core_clk);
      if (headers_accepted != last_count) begin
        last_count = headers_accepted;
        last_accept = core_cycle;
      end
    end
  endtask

  // Both lanes on one connection, both lanes into one slice
  task automatic test_lanes();
    logic [63:0] busy_state;
    logic [23:0] before_psn;
    logic [10:0] heavy [$];
    logic [10:0] conn;
    logic [10:0] quiet;
    logic [38:0] entry;
    longint held_headers;
    int accepted_before;
    int accepted_after;
    int packed_built [SLICES];

    start_run();

    // Lane 0 goes first, in both PSN orders
    conn = conn_of(0, 5);
    open_simple(conn, 1, 0);
    for (int beat = 0; beat < 40; beat++) begin
      if ($urandom_range(1) == 0) begin
        push_two(make_header(conn, tx_psn[conn], 2'd3, 1'b0), make_header(conn, tx_psn[conn] + 24'd1, 2'd3, 1'b0));
      end else begin
        push_two(make_header(conn, tx_psn[conn] + 24'd1, 2'd3, 1'b0), make_header(conn, tx_psn[conn], 2'd3, 1'b0));
      end
      tx_psn[conn] = tx_psn[conn] + 24'd2;
    end
    wait_drained(2000, "lane order");
    check_state(conn, "after lane order");

    // Both lanes into one slice with the response port held off, in every slice. Single-lane
    // beats are mixed in, so that each queue entry is written by either lane.
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      open_heavy(heavy, slice_index, 100);
      read_counter(slice_index, ACCEPTED, accepted_before);
      resp_hold = 1'b1;
      for (int beat = 0; beat < 420; beat++) begin
        if ($urandom_range(2) == 0) begin
          push_one(next_header(heavy[$urandom_range(7)], 1'b0));
        end else begin
          push_next_two(heavy[$urandom_range(7)], heavy[$urandom_range(7)]);
        end
      end
      wait_core(1500);
      held_headers = headers_accepted;
      wait_core(200);
      if (headers_accepted != held_headers) begin
        fail("lanes kept accepting with the output path full");
      end
      $display("slice %0d, records held with resp_ready low: %0d", slice_index, outstanding);
      if (outstanding < 512) begin
        fail($sformatf("lanes stopped with %0d records held, less than the 512-word output queue", outstanding));
      end
      read_counter(slice_index, ACCEPTED, accepted_after);
      packed_built[slice_index] = accepted_after - accepted_before;

      // One record at a time leaves, and each lets one more header in, so the write pointer of
      // the full input queue steps through all 16 entries
      for (int step = 0; step < 48; step++) begin
        resp_grants = 1;
        wait_core(24);
      end
      resp_hold = 1'b0;
      wait_drained(20000, "one slice held off");
    end

    // Headers spaced apart must fill the output path as far as back-to-back ones. The arbiter
    // fills the record queue to all 8 entries in either case, because it counts only the
    // headers and events in flight, not an empty issue register.
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      open_heavy(heavy, slice_index, 100);
      read_counter(slice_index, ACCEPTED, accepted_before);
      resp_hold = 1'b1;
      feed_spaced(heavy, 4);
      read_counter(slice_index, ACCEPTED, accepted_after);
      $display("slice %0d, records built with resp_ready low: %0d back to back, %0d spaced", slice_index,
               packed_built[slice_index], accepted_after - accepted_before);
      if (accepted_after - accepted_before != packed_built[slice_index]) begin
        fail($sformatf("slice %0d built %0d records with spaced headers and %0d back to back before the lanes stopped",
                       slice_index, accepted_after - accepted_before, packed_built[slice_index]));
      end
      resp_hold = 1'b0;
      wait_drained(20000, "spaced headers held off");
    end

    // Register commands into a slice that both lanes keep busy
    open_heavy(heavy, 1, 100);
    quiet = conn_of(1, 200);
    open_simple(quiet, 3, 0);
    push_heavy(heavy, 600);
    wait_core(100);
    entry = config_entry[quiet];
    entry[30:27] = 4'd1;
    write_config(quiet, entry);
    send_in_order(quiet, 3, 1'b0);
    wait_core(50);
    conn = conn_of(1, 201);
    open_simple(conn, 2, 0);
    send_in_order(conn, 5, 1'b1);
    // Headers already queued issue after the command, so the read may lag the lanes by a queue
    before_psn = state_expected[heavy[0]] - 24'd32;
    reg_read_checked(REG_CONN + 13'(heavy[0]), busy_state);
    if (!busy_state[48] || busy_state[23:0] - before_psn > state_expected[heavy[0]] - before_psn) begin
      fail($sformatf("read of a busy connection: expected PSN %06h outside %06h to %06h", busy_state[23:0],
                     before_psn, state_expected[heavy[0]]));
    end
    wait_drained(20000, "commands into a busy slice");
    check_state(quiet, "after a settings command into a busy slice");
    check_state(conn, "after an open into a busy slice");
    check_status(8'hBF, "lanes");
  endtask

  // Coalescing, NAK re-send and timer load
  task automatic expect_lapse_window(input logic [10:0] conn, input longint armed_at, input int ticks,
                                     input string what);
    longint earliest;
    longint latest;
    earliest = armed_at + longint'(ticks - 1) * longint'(model_prescale + 1);
    latest = armed_at + longint'(ticks) * longint'(model_prescale + 1) + SCAN_PASS + 200;
    while (outstanding != 0 && core_cycle < latest) begin
      wait_core(4);
    end
    if (outstanding != 0) begin
      report_missing(what);
    end else if (last_record_cycle[conn] < earliest) begin
      fail($sformatf("%s: timer record at cycle %0d, before the deadline at %0d", what, last_record_cycle[conn],
                     earliest));
    end
  endtask

  // Headers go ahead of a timer event until it has waited 32 cycles. Each slice gets eight
  // coalescing timers, on rows 60 to 67 of timer RAM 0, armed twice a whole number of scan
  // passes apart and on the same tick phase. The scan then queues the eight events in the same
  // cycles of its pass both times, eight cycles apart, one in each entry of the event queue,
  // each entry with its own age. The first time they meet an idle slice and issue at once. The
  // second time they meet a flood of headers of a closed connection on the same timer RAM, so
  // that no event can issue beside a header, and each ACK must come 32 cycles later than the
  // first time.
  localparam int EVENT_AGE = 32;
  localparam int AGE_TIMERS = 8;

  task automatic wait_until_cycle(input longint target);
    while (core_cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic arm_age_timers(ref logic [10:0] conns [$], input longint armed_at);
    wait_until_cycle(armed_at);
    for (int index = 0; index < AGE_TIMERS; index += 2) begin
      push_two(next_header(conns[index], 1'b0), next_header(conns[index + 1], 1'b0));
    end
    wait_lanes_idle(100);
    foreach (conns[index]) begin
      model_coalesce_lapse(conns[index]);
    end
  endtask

  task automatic test_event_age();
    logic [10:0] conns [$];
    logic [10:0] closed;
    longint armed_at;
    longint idle_delay [AGE_TIMERS];
    longint busy_delay;
    longint first_idle;
    longint last_idle;
    longint flood_at;
    longint passes;

    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      conns.delete();
      for (int row = 60; row < 68; row++) begin
        conns.push_back(timer_conn(slice_index, 0, row));
      end
      closed = timer_conn(slice_index, 0, 254);
      if (state_open[closed]) begin
        fail($sformatf("event age: connection %0d must be closed for the flood", closed));
      end
      foreach (conns[index]) begin
        open_simple(conns[index], 15, 4);
      end
      wait_drained(2000, "event age set-up");

      // Idle slice
      armed_at = core_cycle + 8;
      arm_age_timers(conns, armed_at);
      while (outstanding != 0 && core_cycle < armed_at + ticks_to_cycles(8'd4) + SCAN_PASS + 200) begin
        @(posedge core_clk);
      end
      if (outstanding != 0) begin
        report_missing("event age, idle slice");
        continue;
      end
      first_idle = 64'h7FFFFFFF;
      last_idle = 0;
      foreach (conns[index]) begin
        idle_delay[index] = last_record_cycle[conns[index]] - armed_at;
        first_idle = (idle_delay[index] < first_idle) ? idle_delay[index] : first_idle;
        last_idle = (idle_delay[index] > last_idle) ? idle_delay[index] : last_idle;
      end

      // Saturated slice, same phase of the scan and of the tick
      passes = (last_idle + 200) / SCAN_PASS + 1;
      armed_at = armed_at + passes * SCAN_PASS;
      arm_age_timers(conns, armed_at);
      flood_at = armed_at + first_idle - 150;
      if (flood_at < armed_at + 12) begin
        flood_at = armed_at + 12;
      end
      wait_until_cycle(flood_at);
      for (int beat = 0; beat < 250; beat++) begin
        push_two(make_header(closed, 24'($urandom()), 2'd3, 1'b0), make_header(closed, 24'($urandom()), 2'd3, 1'b0));
      end
      wait_drained(4000, "event age, saturated slice");
      foreach (conns[index]) begin
        busy_delay = last_record_cycle[conns[index]] - armed_at;
        $display("event age, slice %0d connection %0d: timer ACK %0d cycles after the arm when idle, %0d in a flood",
                 slice_index, conns[index], idle_delay[index], busy_delay);
        if (busy_delay - idle_delay[index] < EVENT_AGE - 1 || busy_delay - idle_delay[index] > EVENT_AGE + 2) begin
          fail($sformatf("event age, slice %0d connection %0d: the event waited %0d cycles in a flood, expected %0d",
                         slice_index, conns[index], busy_delay - idle_delay[index], EVENT_AGE));
        end
      end
    end
  endtask

  task automatic test_timers();
    logic [63:0] events_before;
    logic [63:0] events_after;
    logic [10:0] conn;
    logic [10:0] heavy [$];
    logic [10:0] kept [$];
    int kept_ticks [$];
    longint armed_at;
    longint earliest;
    longint latest;
    longint start_cycle;
    longint start_headers;
    real rate;
    real event_rate;
    int hold;

    start_run();
    set_prescale(16'd15);
    set_timers(8'd4, 8'd2, 8'd3);

    // Count and acknowledge request
    conn = conn_of(2, 17);
    open_simple(conn, 3, 0);
    send_in_order(conn, 7, 1'b0);
    wait_drained(2000, "count coalescing");
    send_in_order(conn, 1, 1'b1);
    wait_drained(2000, "acknowledge request");
    check_state(conn, "after the acknowledge request");

    // Timer, armed by the first pending packet
    conn = conn_of(1, 300);
    open_simple(conn, 8, 3);
    send_in_order(conn, 1, 1'b0);
    wait_lanes_idle(100);
    armed_at = core_cycle;
    send_in_order(conn, 1, 1'b0);
    wait_lanes_idle(100);
    model_coalesce_lapse(conn);
    expect_lapse_window(conn, armed_at, 3, "coalescing timer");
    check_state(conn, "after the coalescing timer");

    // Duplicate hold lapses without a record
    send_in_order(conn, 1, 1'b1);
    wait_drained(2000, "before the duplicate");
    push_one(make_header(conn, tx_psn[conn] - 24'd1, 2'd0, 1'b0));
    wait_drained(2000, "duplicate answered");
    check_state(conn, "with the duplicate answered");
    model_coalesce_lapse(conn);
    wait_core(ticks_to_cycles(model_hold) + SCAN_PASS + 200);
    check_state(conn, "after the duplicate hold");

    // Coalescing timer setting kept through a duplicate ACK. A timer ACK comes up to a scan
    // pass after its deadline, so the tick is made 1024 cycles long, where eight ticks are
    // well over a pass. A setting of 2 or 10 ticks that came back from the duplicate with
    // bit 3 flipped then gives its ACK outside the window.
    set_prescale(16'd1023);
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      kept.push_back(conn_of(slice_index, 321));
      kept_ticks.push_back(2);
      kept.push_back(conn_of(slice_index, 326));
      kept_ticks.push_back(10);
    end
    foreach (kept[index]) begin
      open_simple(kept[index], 8, kept_ticks[index]);
      send_in_order(kept[index], 1, 1'b1);
    end
    wait_drained(2000, "before the duplicates");
    foreach (kept[index]) begin
      push_one(make_header(kept[index], tx_psn[kept[index]] - 24'd1, 2'd0, 1'b0));
    end
    wait_drained(2000, "duplicates answered");
    foreach (kept[index]) begin
      model_coalesce_lapse(kept[index]);
    end
    wait_core(ticks_to_cycles(model_hold) + SCAN_PASS + 200);

    armed_at = core_cycle;
    foreach (kept[index]) begin
      send_in_order(kept[index], 1, 1'b0);
    end
    wait_lanes_idle(100);
    foreach (kept[index]) begin
      model_coalesce_lapse(kept[index]);
    end
    wait_until_cycle(armed_at + longint'(ticks_to_cycles(8'd10)) + SCAN_PASS + 200);
    if (outstanding != 0) begin
      report_missing("coalescing timers after a duplicate");
    end
    foreach (kept[index]) begin
      earliest = armed_at + longint'(ticks_to_cycles(8'(kept_ticks[index] - 1)));
      latest = armed_at + longint'(ticks_to_cycles(8'(kept_ticks[index]))) + SCAN_PASS + 200;
      $display("coalescing timer of %0d ticks after a duplicate, connection %0d: ACK %0d cycles after the arm",
               kept_ticks[index], kept[index], last_record_cycle[kept[index]] - armed_at);
      if (last_record_cycle[kept[index]] < earliest || last_record_cycle[kept[index]] > latest) begin
        fail($sformatf("timer ACK of connection %0d (%0d ticks) after a duplicate at cycle %0d, window %0d to %0d",
                       kept[index], kept_ticks[index], last_record_cycle[kept[index]], earliest, latest));
      end
      check_state(kept[index], "after the timer ACK that followed a duplicate");
    end
    set_prescale(16'd15);

    // NAK re-send by timer, then the gap closes
    allow_nak_resend = 1'b1;
    conn = conn_of(3, 77);
    open_simple(conn, 1, 0);
    push_one(make_header(conn, tx_psn[conn] + 24'd5, 2'd0, 1'b0));
    wait_drained(1000, "first NAK");
    wait_core(3 * (ticks_to_cycles(model_retry) + SCAN_PASS));
    if (resend_count[conn] < 2) begin
      fail($sformatf("NAK re-sent %0d times in three timer periods", resend_count[conn]));
    end
    if (min_resend_gap[conn] < ticks_to_cycles(model_retry - 8'd1) - 4) begin
      fail($sformatf("NAK re-sent after %0d cycles, before its retry time", min_resend_gap[conn]));
    end
    send_in_order(conn, 2, 1'b1);
    wait_drained(2000, "NAK gap close");
    hold = resend_count[conn];
    wait_core(SCAN_PASS + 300);
    if (resend_count[conn] != hold) begin
      fail("NAK re-sent after the gap closed");
    end
    check_state(conn, "after the NAK gap closed");
    allow_nak_resend = 1'b0;
    check_status(8'h7F, "timers");

    test_event_age();
    check_status(8'h7F, "event age");

    // R12 timer-heavy traffic in one slice. Each of 480 connections with a one-tick coalescing
    // timer sees one header in about 480, so nearly every header arms a timer that lapses.
    set_prescale(16'd0);
    set_timers(8'd64, 8'd2, 8'd2);
    for (int index = 0; index < 480; index++) begin
      conn = conn_of(2, 32 + index);
      heavy.push_back(conn);
      open_simple(conn, 15, 1);
      loose[conn] = 1'b1;
    end
    // The event queue holds the scan while it is full, and its head may wait 32 cycles behind
    // headers, so a pass can stretch to about 512 x 33 cycles. Two such passes bound the wait.
    latency_on = 1'b1;
    latency_bound = 2 * 512 * 33;
    latency_worst = 0;
    for (int beat = 0; beat < 3400; beat++) begin
      push_next_two(heavy[(2 * beat) % 480], heavy[(2 * beat + 1) % 480]);
    end
    wait_core(SCAN_PASS);
    reg_read_checked(REG_STATUS + 13'(2 * 8 + EVENTS), events_before);
    start_cycle = core_cycle;
    start_headers = headers_accepted;
    wait_core(2 * SCAN_PASS);
    rate = real'(headers_accepted - start_headers) / real'(core_cycle - start_cycle);
    reg_read_checked(REG_STATUS + 13'(2 * 8 + EVENTS), events_after);
    event_rate = real'(events_after[31:0] - events_before[31:0]) / real'(core_cycle - start_cycle);
    $display("R12 timer-heavy traffic in one slice: %0.4f headers per cycle, %0.4f live timer events per cycle",
             rate, event_rate);

    // The scan reads two timer words in eight cycles, so at most 0.25 events a cycle take
    // slots once aged and at least 0.75 of the slots are left for headers
    if (rate < 0.75) begin
      fail($sformatf("R12: %0.4f headers per cycle in a saturated slice, below 0.75", rate));
    end
    if (event_rate > 0.25) begin
      fail($sformatf("R12: %0.4f live timer events per cycle, above the scan rate of 0.25", event_rate));
    end
    wait_drained(40000, "R12");
    wait_core(SCAN_PASS + 400);
    latency_on = 1'b0;
    $display("R12: longest wait of an accepted packet for its ACK, lane port to resp_: %0d cycles", latency_worst);
    foreach (heavy[index]) begin
      if (last_ack_psn[heavy[index]] != state_expected[heavy[index]]) begin
        fail($sformatf("R12: connection %0d last ACK %06h, state %06h", heavy[index], last_ack_psn[heavy[index]],
                       state_expected[heavy[index]]));
      end
    end
    set_prescale(QUIET_PRESCALE);

    test_timer_load();
    test_nak_spacing();
    test_event_rearm();
    test_armed_neighbours();
    test_nak_pair();
  endtask

  // Timer load as the limits define it. All 512 connections of slice 2 have the largest
  // coalescing count (15) and a one-tick coalescing timer, the prescaler is at its reset
  // value, and one in-order header a cycle is offered, lanes alternating, each to a
  // connection drawn uniformly. A connection then sees about four headers a scan pass, so
  // every ACK comes by timer. The window starts at the slice's first ACK.
  localparam int TIMER_LOAD_SLICE = 2;
  localparam int TIMER_LOAD_WINDOW = 20480;
  localparam int TIMER_LOAD_BEATS = 27000;
  localparam int UNPAIRED_WINDOW = 8192;
  localparam int UNPAIRED_BEATS = 11000;

  // Offered load on a set of open connections of one slice, measured from the slice's first ACK
  task automatic offer_timer_load(ref logic [10:0] load_conns [$], input int window, input int beats,
                                  input string what, output real rate);
    logic [10:0] conn;
    longint start_cycle;
    longint start_headers;
    int waited;

    timer_ack_slice = slice_of(load_conns[0]);
    timer_ack_cycle = 0;
    timer_ack_watch = 1'b1;
    latency_on = 1'b1;
    latency_bound = 4 * 512 * 33;
    latency_worst = 0;
    for (int beat = 0; beat < beats; beat++) begin
      conn = load_conns[$urandom_range(load_conns.size() - 1)];
      if (beat % 2 == 0) begin
        beat_q.push_back({4'b0000, 96'($urandom()), 4'b0001, next_header(conn, 1'b0)});
      end else begin
        beat_q.push_back({4'b0001, next_header(conn, 1'b0), 4'b0000, 96'($urandom())});
      end
    end
    waited = 0;
    while (timer_ack_cycle == 0 && waited < 4 * SCAN_PASS) begin
      wait_core(1);
      waited++;
    end
    if (timer_ack_cycle == 0) begin
      fail($sformatf("%s: no ACK by timer", what));
    end
    start_cycle = core_cycle;
    start_headers = headers_accepted;
    wait_core(window);
    rate = real'(headers_accepted - start_headers) / real'(core_cycle - start_cycle);
    if (beat_q.size() == 0) begin
      fail($sformatf("%s: the offered headers ran out inside the window", what));
    end
    $display("%s: first ACK by timer %0d cycles after the first header, %0d beats left", what, waited,
             beat_q.size());
    timer_ack_watch = 1'b0;

    // Headers still offered after the window are dropped before they reach the lanes
    beat_q.delete();
    wait_lanes_idle(100);
    foreach (load_conns[index]) begin
      tx_psn[load_conns[index]] = state_expected[load_conns[index]];
    end
    wait_drained(60000, what);
    wait_core(SCAN_PASS * 2 + 400);
    latency_on = 1'b0;
    $display("%s: longest wait of an accepted packet for its ACK, lane port to resp_: %0d cycles", what,
             latency_worst);
    foreach (load_conns[index]) begin
      if (last_ack_psn[load_conns[index]] != state_expected[load_conns[index]]) begin
        fail($sformatf("%s: connection %0d last ACK %06h, state %06h", what, load_conns[index],
                       last_ack_psn[load_conns[index]], state_expected[load_conns[index]]));
      end
    end
  endtask

  task automatic test_timer_load();
    logic [10:0] conn;
    logic [10:0] load_conns [$];
    logic [10:0] unpaired [$];
    real rate;

    set_prescale(PRESCALE_AT_RESET);
    for (int index = 0; index < 512; index++) begin
      conn = conn_of(TIMER_LOAD_SLICE, index);
      load_conns.push_back(conn);
      open_simple(conn, 15, 1);
      loose[conn] = 1'b1;
    end
    wait_drained(4000, "timer load set-up");
    offer_timer_load(load_conns, TIMER_LOAD_WINDOW, TIMER_LOAD_BEATS, "timer load", rate);
    $display("FIGURE slice_headers_per_cycle_timers %0.4f", rate);

    // The same load on the 256 connections of timer RAM 0 alone. They also share an
    // acknowledgment macro, so no timer event can issue beside a header, and every event takes
    // an issue slot of its own. The scan finds at most one event in four cycles, which leaves
    // at least 0.75 of the slots to headers.
    foreach (load_conns[index]) begin
      if (timer_ram(local_of(load_conns[index])) == 0) begin
        unpaired.push_back(load_conns[index]);
      end
    end
    foreach (unpaired[index]) begin
      if (can_pair(local_of(unpaired[index]), local_of(unpaired[0]))) begin
        fail($sformatf("timer load, unpaired: connections %0d and %0d can issue together", unpaired[index],
                       unpaired[0]));
      end
    end
    offer_timer_load(unpaired, UNPAIRED_WINDOW, UNPAIRED_BEATS, "timer load, unpaired", rate);
    $display("FIGURE slice_headers_per_cycle_timers_unpaired %0.4f", rate);
    if (rate < 0.75) begin
      fail($sformatf("timer load, unpaired: %0.4f headers per cycle, below 0.75", rate));
    end
    set_prescale(QUIET_PRESCALE);
  endtask

  // Forced scan slot. Sixteen connections on one timer RAM alternate early and expected
  // packets, so that every header arms a timer on a different row of that RAM. Every slot then
  // meets an arm write and every buffered write has waited a slot period by the next slot, so
  // the scan gives up eight slots in a row and takes the ninth, and the arbiter holds one
  // issue cycle for it. In a window of 1440 cycles that is 20 lost cycles, and a scan that took
  // its slot back sooner would lose more.
  localparam int YIELD_SLOTS = 8;
  localparam int SLOT_PERIOD = 8;
  localparam int YIELD_WINDOW = 1440;

  task automatic test_yield_limit();
    logic [10:0] conns [$];
    longint start_cycle;
    longint start_headers;
    int lost;
    int allowed;

    allowed = YIELD_WINDOW / ((YIELD_SLOTS + 1) * SLOT_PERIOD) + 3;
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      for (int bank = 0; bank < 2; bank++) begin
        conns.delete();
        for (int index = 0; index < 16; index++) begin
          conns.push_back(timer_conn(slice_index, bank, 180 + 4 * index));
          open_simple(conns[index], 2, 15);
        end
        wait_drained(2000, "forced slot set-up");

        for (int round = 0; round < 56; round++) begin
          for (int index = 0; index < 16; index += 2) begin
            push_two(make_header(conns[index], tx_psn[conns[index]] + 24'd1, 2'd3, 1'b0),
                     make_header(conns[index + 1], tx_psn[conns[index + 1]] + 24'd1, 2'd3, 1'b0));
          end
          for (int index = 0; index < 16; index += 2) begin
            push_two(make_header(conns[index], tx_psn[conns[index]], 2'd3, 1'b0),
                     make_header(conns[index + 1], tx_psn[conns[index + 1]], 2'd3, 1'b0));
            tx_psn[conns[index]] = tx_psn[conns[index]] + 24'd1;
            tx_psn[conns[index + 1]] = tx_psn[conns[index + 1]] + 24'd1;
          end
        end
        wait_core(150);
        start_cycle = core_cycle;
        start_headers = headers_accepted;
        wait_core(YIELD_WINDOW);
        lost = YIELD_WINDOW - int'(headers_accepted - start_headers);
        $display("forced slot, slice %0d RAM %0d: %0d of %0d issue cycles lost with every slot claimed",
                 slice_index, bank, lost, YIELD_WINDOW);
        if (beat_q.size() == 0) begin
          fail("forced slot: the header stream ended inside the window");
        end
        if (lost > allowed) begin
          fail($sformatf("forced slot, slice %0d RAM %0d: %0d issue cycles lost in %0d, at most %0d allowed",
                         slice_index, bank, lost, YIELD_WINDOW, allowed));
        end
        wait_lanes_idle(4000);
        foreach (conns[index]) begin
          send_in_order(conns[index], 1, 1'b1);
        end
        wait_drained(4000, "forced slot");
      end
    end
  endtask

  // Saturating traffic in slice 2 in which timer events of the stress connections meet rearms
  task automatic stale_event_traffic(ref logic [10:0] filler [$], ref logic [10:0] stress [$], input int steps,
                                     input string what);
    logic [10:0] conn;
    foreach (filler[index]) begin
      open_simple(filler[index], 6, 0);
    end
    foreach (stress[index]) begin
      open_simple(stress[index], (index / 2) % 2 == 0 ? 2 : 15, 1);
      loose[stress[index]] = 1'b1;
    end
    latency_on = 1'b1;
    latency_bound = 2 * 512 * 33;
    latency_worst = 0;
    for (int step = 0; step < steps; step++) begin
      push_next_two(filler[$urandom_range(5)], filler[$urandom_range(5)]);
      conn = stress[$urandom_range(15)];
      case ($urandom_range(7))
        0, 1: push_next_two(conn, filler[$urandom_range(5)]);
        2: begin
          push_two(make_header(conn, tx_psn[conn] + 24'd1, 2'd3, 1'b0), make_header(conn, tx_psn[conn], 2'd3, 1'b0));
          tx_psn[conn] = tx_psn[conn] + 24'd1;
        end
        3: begin
          push_one(make_header(conn, tx_psn[conn] + 24'd1, 2'd3, 1'b0));
          push_one(next_header(conn, 1'b0));
        end
        default: begin
        end
      endcase
    end
    foreach (stress[index]) begin
      push_one(next_header(stress[index], 1'b0));
    end
    wait_drained(40000, what);
    wait_core(SCAN_PASS + 400);
    latency_on = 1'b0;
    $display("%s: longest wait of an accepted packet for its ACK, lane port to resp_: %0d cycles", what,
             latency_worst);
    foreach (stress[index]) begin
      conn = stress[index];
      if (last_ack_psn[conn] != state_expected[conn]) begin
        fail($sformatf("%s: connection %0d last ACK at %06h, state at %06h; a live timer was lost", what, conn,
                       last_ack_psn[conn], state_expected[conn]));
      end
      reg_expect(REG_CONN + 13'(conn), {8'd0, 4'd0, 1'b0, 1'b0, 1'b0, 1'b1, state_msn[conn], state_expected[conn]},
                 $sformatf("%s, state after the last timer", what));
    end
  endtask

  // NAK latency beside timer events (review finding V1), at the end of test=connections, when
  // every connection of slice 0 is open with a coalescing count of 2 and a timer of 2 ticks.
  // One packet on each of them leaves a pending packet under a coalescing timer, so once the
  // time base runs the scan finds a lapsed word every four cycles for a whole pass, and each
  // event builds an ACK. Meanwhile two connections with a coalescing count of 1, one on each
  // timer RAM, alternate on lane 0 at one header a cycle, so every header builds a record and
  // every event has a header of the other RAM to issue beside. Each burst of 12 to 24 headers
  // ends with an early header of the probe connection, then 12 idle cycles in which the events
  // left over issue. No event waits 32 cycles inside a burst, so none takes a header's slot,
  // the probe never waits in the input queue, and it meets the record queue at its fullest.
  //
  // The requirement allows 13 cycles, but with the merge taking a record every cycle from
  // slice 0 the pairing limit keeps the NAK within edge 12, so we hold this traffic to 12.
  // That needs resp_ready high and the other slices silent while the probes run.
  localparam int NAK_BURSTS = 80;
  localparam int NAK_IDLE = 12;
  localparam int NAK_PAIRED_BOUND = 12;

  task automatic test_nak_beside_events();
    logic [10:0] first;
    logic [10:0] second;
    logic [10:0] probe;
    logic [10:0] conn;
    logic [10:0] block [$];
    longint stream_end;
    longint first_ack;
    longint last_ack;
    int loaded;

    set_prescale(QUIET_PRESCALE);
    set_timers(8'd200, 8'd2, 8'd16);
    first = timer_conn(0, 0, 220);
    second = timer_conn(0, 1, 220);
    probe = timer_conn(0, 1, 221);
    open_simple(first, 1, 0);
    open_simple(second, 1, 0);
    open_simple(probe, 1, 0);
    for (int local_index = 0; local_index < 512; local_index++) begin
      conn = conn_of(0, local_index);
      if (conn != first && conn != second && conn != probe && state_open[conn] && !state_nak[conn]
          && state_pending[conn] == 0 && state_count[conn] == 4'd2 && state_timer[conn] == 4'd2) begin
        block.push_back(conn);
      end
    end
    for (int index = 0; index + 1 < block.size(); index += 2) begin
      push_next_two(block[index], block[index + 1]);
    end
    if (block.size() % 2 != 0) begin
      push_one(next_header(block[block.size() - 1], 1'b0));
    end
    wait_drained(4000, "NAK beside events, set-up");
    foreach (block[index]) begin
      model_coalesce_lapse(block[index]);
    end

    for (int burst = 0; burst < NAK_BURSTS; burst++) begin
      for (int index = $urandom_range(24, 12); index > 0; index--) begin
        push_lane0(next_header(index % 2 == 0 ? first : second, 1'b0));
      end
      push_lane0(make_header(probe, tx_psn[probe] + 24'd3, 2'd3, 1'b0));
      repeat (NAK_IDLE) begin
        beat_q.push_back('0);
      end
      push_lane0(next_header(probe, 1'b0));
    end
    probe_conn = probe;
    probe_naks = 0;
    probe_worst = 0;
    probe_others = 0;
    probe_times.delete();
    probe_on = 1'b1;
    set_prescale(16'd0);
    wait_lanes_idle(20000);
    stream_end = core_cycle;
    wait_drained(20000, "NAK beside events");
    probe_on = 1'b0;

    first_ack = 64'h7FFFFFFF;
    last_ack = 0;
    foreach (block[index]) begin
      first_ack = (last_record_cycle[block[index]] < first_ack) ? last_record_cycle[block[index]] : first_ack;
      last_ack = (last_record_cycle[block[index]] > last_ack) ? last_record_cycle[block[index]] : last_ack;
    end
    loaded = 0;
    foreach (probe_times[index]) begin
      loaded += int'(probe_times[index] > first_ack && probe_times[index] < last_ack);
    end
    $display("NAK beside events: %0d probes, %0d of them while the %0d timer ACKs left (cycles %0d to %0d)",
             probe_naks, loaded, block.size(), first_ack, last_ack);
    if (probe_naks != NAK_BURSTS || probe_times.size() != NAK_BURSTS) begin
      fail($sformatf("NAK beside events: %0d probes and %0d NAKs, expected %0d", probe_times.size(), probe_naks,
                     NAK_BURSTS));
    end
    if (last_ack > stream_end) begin
      fail("NAK beside events: timer ACKs still left after the header stream ended");
    end
    $display("FIGURE nak_latency_cycles %0d", probe_worst);
    if (probe_others != 0) begin
      fail($sformatf("NAK beside events: %0d records of other slices while the probes ran", probe_others));
    end
    if (probe_worst > NAK_PAIRED_BOUND) begin
      fail($sformatf("NAK beside events: NAK latency %0d cycles, above the %0d of a header beside paired events",
                     probe_worst, NAK_PAIRED_BOUND));
    end
    set_prescale(QUIET_PRESCALE);
    set_timers(8'd64, 8'd2, 8'd16);
    check_status(8'h3F, "NAK beside events");
  endtask

  // R2, a stale coalescing event. In slice 3 a one-packet run of a connection with a
  // coalescing count of 2 arms a 12-tick timer, and the time of its ACK in the idle slice gives
  // the read phase of its row. Two passes later the same arm is made on the same tick phase,
  // and a flood of closed-connection headers on the same timer RAM reaches the slice just
  // before the row is read, so the event waits 32 cycles. While it waits, the next packet
  // reaches the count and builds the ACK, and the one after it arms a new timer with a new tag.
  // The event then issues stale and must build nothing, and the new timer's ACK must come at
  // the row's next read, one pass later. The connection is not loose, so an ACK that the model
  // has not predicted by then is a mismatch.
  localparam int STALE_TIMER = 12;
  localparam int STALE_RECORD_DELAY = 8;
  localparam int STALE_FLOOD_LEAD = 100;
  localparam int STALE_FLOOD_AFTER = 40;
  localparam int STALE_COUNT_AIM = 12;
  localparam int STALE_COUNT_LATEST = 20;

  task automatic stale_coalesce_case(input int ram);
    logic [10:0] conn;
    logic [10:0] closed;
    longint armed_at;
    longint anchor;
    longint event_ready;
    longint count_issue;
    longint live_ack;
    int unsigned records_before;

    conn = timer_conn(3, ram, 100);
    closed = timer_conn(3, ram, 250);
    open_simple(conn, 2, STALE_TIMER);

    // Read phase of the row
    armed_at = core_cycle + 8;
    wait_until_cycle(armed_at);
    push_one(next_header(conn, 1'b0));
    wait_lanes_idle(100);
    model_coalesce_lapse(conn);
    wait_records_of(conn, armed_at + ticks_to_cycles(8'(STALE_TIMER)) + SCAN_PASS + 200, "R2, idle lapse");
    anchor = last_record_cycle[conn] + 2 * SCAN_PASS;
    event_ready = anchor - STALE_RECORD_DELAY;

    // Same arm, then the flood with the count packet and the new arm inside it. The flood
    // issues one header a cycle, starting about 4 cycles after its push, so the count packet
    // issues about STALE_COUNT_AIM cycles after the event is queued, and the new arm a cycle
    // later. Both must issue well inside the event's 32-cycle wait.
    wait_until_cycle(armed_at + 2 * SCAN_PASS);
    push_one(next_header(conn, 1'b0));
    wait_lanes_idle(100);
    records_before = ack_seen[conn] + nak_seen[conn];
    wait_until_cycle(event_ready + STALE_COUNT_AIM - STALE_FLOOD_LEAD - 4);
    for (int beat = 0; beat < STALE_FLOOD_LEAD / 2; beat++) begin
      push_two(make_header(closed, 24'($urandom()), 2'd3, 1'b0), make_header(closed, 24'($urandom()), 2'd3, 1'b0));
    end
    push_next_two(conn, conn);
    for (int beat = 0; beat < STALE_FLOOD_AFTER; beat++) begin
      push_two(make_header(closed, 24'($urandom()), 2'd3, 1'b0), make_header(closed, 24'($urandom()), 2'd3, 1'b0));
    end
    while (ack_seen[conn] + nak_seen[conn] == records_before && core_cycle < event_ready + 400) begin
      @(posedge core_clk);
    end
    count_issue = last_record_cycle[conn] - STALE_RECORD_DELAY;
    $display("R2, timer RAM %0d: count packet issued %0d cycles after the event could first issue", ram,
             count_issue - event_ready);
    if (count_issue < event_ready || count_issue > event_ready + STALE_COUNT_LATEST) begin
      fail($sformatf("R2, timer RAM %0d: count packet issued at cycle %0d, outside %0d to %0d while the event waits",
                     ram, count_issue, event_ready, event_ready + STALE_COUNT_LATEST));
    end

    // The new timer lapses long before the row's next read
    wait_lanes_idle(400);
    wait_until_cycle(anchor + SCAN_PASS - 64);
    if (ack_seen[conn] + nak_seen[conn] != records_before + 1) begin
      fail($sformatf("R2, timer RAM %0d: %0d records of connection %0d between the ACK by count and the live timer",
                     ram, ack_seen[conn] + nak_seen[conn] - records_before - 1, conn));
    end
    model_coalesce_lapse(conn);
    wait_records_of(conn, anchor + SCAN_PASS + 200, "R2, live timer");
    live_ack = last_record_cycle[conn];
    $display("R2, timer RAM %0d: ACK of the live timer %0d cycles from the row's next read", ram,
             live_ack - (anchor + SCAN_PASS));
    if (live_ack < anchor + SCAN_PASS - 4 || live_ack > anchor + SCAN_PASS + 4) begin
      fail($sformatf("R2, timer RAM %0d: ACK of the live timer at cycle %0d, the row's next read gives %0d", ram,
                     live_ack, anchor + SCAN_PASS));
    end
    check_state(conn, "R2, after the live timer");
  endtask

  // Directed cases of the design review
  task automatic test_review();
    logic [10:0] conn;
    logic [10:0] stress [$];
    logic [10:0] filler [$];
    logic [10:0] mixed_stress [$];
    logic [10:0] mixed_filler [$];
    logic [10:0] pairs [$];
    longint base_cycle;
    longint start_cycle;
    longint start_headers;
    real rate;

    start_run();

    // R1 back to back at count 2
    conn = conn_of(2, 9);
    open_simple(conn, 2, 15);
    for (int beat = 0; beat < 900; beat++) begin
      push_next_two(conn, conn);
    end
    wait_core(150);
    start_cycle = core_cycle;
    start_headers = headers_accepted;
    wait_core(1200);
    rate = real'(headers_accepted - start_headers) / real'(core_cycle - start_cycle);
    $display("R1 count 2 back to back: %0.4f headers per cycle", rate);
    if (rate < 0.99) begin
      fail($sformatf("R1: %0.4f headers per cycle with coalescing count 2, below 0.99", rate));
    end
    wait_drained(10000, "R1 back to back");

    // R1 alternating early and expected packets
    conn = conn_of(3, 33);
    open_simple(conn, 2, 15);
    for (int beat = 0; beat < 600; beat++) begin
      push_two(make_header(conn, tx_psn[conn] + 24'd1, 2'd3, 1'b0), make_header(conn, tx_psn[conn], 2'd3, 1'b0));
      tx_psn[conn] = tx_psn[conn] + 24'd1;
    end
    wait_core(100);
    start_cycle = core_cycle;
    start_headers = headers_accepted;
    wait_core(800);
    rate = real'(headers_accepted - start_headers) / real'(core_cycle - start_cycle);
    $display("R1 alternating early and expected: %0.4f headers per cycle", rate);
    send_in_order(conn, 1, 1'b1);
    wait_drained(10000, "R1 alternating");

    test_yield_limit();

    // R9 resend of 64 accepted packets
    conn = conn_of(1, 64);
    open_simple(conn, 15, 0);
    send_in_order(conn, 64, 1'b1);
    wait_drained(2000, "R9 first pass");
    tx_psn[conn] = tx_psn[conn] - 24'd64;
    send_in_order(conn, 64, 1'b0);
    wait_drained(2000, "R9 resend");
    if (ack_seen[conn] != 2 + 64 / 15) begin
      fail($sformatf("R9: %0d ACKs for 64 packets and their resend", ack_seen[conn]));
    end
    check_status(8'h7F, "R1 and R9");

    set_prescale(16'd15);
    set_timers(8'd4, 8'd2, 8'd3);
    allow_nak_resend = 1'b1;

    // S1 duplicate ACK lost twice
    conn = conn_of(0, 401);
    open_simple(conn, 1, 0);
    send_in_order(conn, 6, 1'b0);
    wait_drained(2000, "S1 set-up");
    for (int round = 0; round < 3; round++) begin
      push_one(make_header(conn, tx_psn[conn] - 24'd3, 2'd1, 1'b0));
      push_one(make_header(conn, tx_psn[conn] - 24'd2, 2'd1, 1'b0));
      wait_drained(2000, "S1 duplicate answered");
      model_coalesce_lapse(conn);
      wait_core(ticks_to_cycles(model_hold) + SCAN_PASS + 200);
    end
    check_state(conn, "S1 after the duplicate holds");

    // S2 coalescing arm and NAK arm in consecutive cycles. Pair starts 41 cycles apart walk
    // through all eight residues of the scan slot counter, for each timer RAM.
    for (int index = 0; index < 16; index++) begin
      conn = timer_conn(1, index / 8, 3 + index * 5);
      pairs.push_back(conn);
      open_simple(conn, 4, 8);
    end
    wait_lanes_idle(100);
    base_cycle = core_cycle + 8;
    foreach (pairs[index]) begin
      while (core_cycle < base_cycle + 41 * index) begin
        @(posedge core_clk);
      end
      push_lane0(make_header(pairs[index], tx_psn[pairs[index]], 2'd1, 1'b0));
      push_lane0(make_header(pairs[index], tx_psn[pairs[index]] + 24'd2, 2'd1, 1'b0));
      tx_psn[pairs[index]] = tx_psn[pairs[index]] + 24'd1;
    end
    wait_drained(2000, "S2 arm pairs");
    wait_core(ticks_to_cycles(model_retry) + SCAN_PASS + 300);
    foreach (pairs[index]) begin
      if (resend_count[pairs[index]] == 0) begin
        fail($sformatf("S2: NAK of connection %0d never re-sent after a coalescing arm one cycle ahead",
                       pairs[index]));
      end
      send_in_order(pairs[index], 1, 1'b1);
    end
    wait_drained(4000, "S2 gap close");

    // R2 stale coalescing event, on each timer RAM
    stale_coalesce_case(0);
    stale_coalesce_case(1);

    // R2 and R3 stale and late events. The slice is kept saturated, so events wait behind
    // headers and meet rearms of their own connection. In the first half every connection is on
    // timer RAM 0, so no event can issue beside a header and each waits up to 32 cycles. In the
    // second half the connections are on both timer RAMs, and an event can also issue beside a
    // header of the other RAM one cycle after a rearm of its own connection.
    set_prescale(16'd0);
    set_timers(8'd3, 8'd2, 8'd2);
    for (int index = 0; index < 6; index++) begin
      filler.push_back(timer_conn(2, 0, 20 + index));
      mixed_filler.push_back(timer_conn(2, index % 2, 30 + index));
    end
    for (int index = 0; index < 16; index++) begin
      stress.push_back(timer_conn(2, 0, 50 + 12 * index));
      mixed_stress.push_back(timer_conn(2, index % 2, 56 + 12 * index));
    end
    stale_event_traffic(filler, stress, 700, "R2 and R3, one timer RAM");
    stale_event_traffic(mixed_filler, mixed_stress, 700, "R2 and R3, both timer RAMs");
    allow_nak_resend = 1'b0;
    set_prescale(QUIET_PRESCALE);
  endtask

  // Every connection once through its state, acknowledgment, timer and configuration words
  task automatic test_connections();
    logic [10:0] conn;
    logic [10:0] other;
    int missing;
    longint start_cycle;
    longint start_headers;
    longint taken;
    longint armed_at;
    logic [10:0] timed [$];
    int armed;
    int waiting;

    start_run();
    for (int index = 0; index < CONNECTIONS; index++) begin
      open_simple(11'(index), 2, 2);
    end

    // A coalescing timer ACK on every connection, armed while the time base stands still. One
    // slice and one timer RAM at a time take an arm in every cycle, so the write buffer fills.
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      for (int ram = 0; ram < 2; ram++) begin
        for (int row = 0; row < 256; row += 2) begin
          push_next_two(timer_conn(slice_index, ram, row), timer_conn(slice_index, ram, row + 1));
        end
      end
    end
    wait_lanes_idle(10000);
    wait_core(20);
    for (int index = 0; index < CONNECTIONS; index++) begin
      model_coalesce_lapse(11'(index));
    end
    set_prescale(16'd3);
    wait_drained(6 * SCAN_PASS, "coalescing timer of every connection");

    // A NAK and its timer re-send on every connection
    set_prescale(QUIET_PRESCALE);
    set_timers(8'd8, 8'd2, 8'd2);
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      for (int local_index = 0; local_index < 512; local_index += 2) begin
        conn = conn_of(slice_index, local_index);
        other = conn_of(slice_index, local_index + 1);
        push_two(make_header(conn, tx_psn[conn] + 24'd1, 2'($urandom()), 1'b0),
                 make_header(other, tx_psn[other] + 24'd1, 2'($urandom()), 1'b0));
      end
    end
    wait_drained(20000, "NAK of every connection");
    allow_nak_resend = 1'b1;
    set_prescale(16'd3);
    wait_core(3 * SCAN_PASS);
    missing = 0;
    for (int index = 0; index < CONNECTIONS; index++) begin
      if (resend_count[index] == 0) begin
        if (missing < 8) begin
          fail($sformatf("NAK of connection %0d never re-sent", index));
        end
        missing++;
      end
    end
    for (int index = 0; index < CONNECTIONS; index += 2) begin
      push_two(make_header(11'(index), tx_psn[index], 2'd3, 1'b1), make_header(11'(index + 1), tx_psn[index + 1], 2'd3,
                                                                                 1'b1));
      tx_psn[index] = tx_psn[index] + 24'd1;
      tx_psn[index + 1] = tx_psn[index + 1] + 24'd1;
    end
    wait_drained(20000, "gap close on every connection");
    allow_nak_resend = 1'b0;
    set_prescale(QUIET_PRESCALE);

    // The gap close disarmed every timer and left a lapsed word in every timer RAM row. Such a
    // word must raise no event, so the slice takes one header a cycle over four scan passes,
    // with no issue slot lost to an event. The headers come from one connection on timer RAM 0
    // for two passes, then from one on timer RAM 1 for two more. An event of the other RAM
    // could issue beside a header and cost no slot, so each RAM's words are read twice while
    // the headers are on that RAM.
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      conn = timer_conn(slice_index, 0, 254);
      other = timer_conn(slice_index, 1, 254);
      open_connection(conn, config_word(24'($urandom()), 3'($urandom()), 4'd15, 4'd0, 1'b1), 24'($urandom()),
                      24'($urandom()));
      open_connection(other, config_word(24'($urandom()), 3'($urandom()), 4'd15, 4'd0, 1'b1), 24'($urandom()),
                      24'($urandom()));
      timed.delete();
      for (int row = 200; row < 212; row++) begin
        timed.push_back(timer_conn(slice_index, 1, row));
      end
      foreach (timed[index]) begin
        open_connection(timed[index], config_word(24'($urandom()), 3'($urandom()), 4'd15, 4'd1, 1'b1),
                        24'($urandom()), 24'($urandom()));
      end
      for (int beat = 0; beat < SCAN_PASS + 100; beat++) begin
        push_next_two(conn, conn);
      end
      for (int beat = 0; beat < SCAN_PASS + 150; beat++) begin
        push_next_two(other, other);
      end
      for (int index = 0; index < 12; index += 2) begin
        push_next_two(timed[index], timed[index + 1]);
      end
      for (int beat = 0; beat < SCAN_PASS + 600; beat++) begin
        push_next_two(other, other);
      end
      wait_core(200);
      start_cycle = core_cycle;
      start_headers = headers_accepted;
      wait_core(4 * SCAN_PASS);
      taken = headers_accepted - start_headers;
      $display("slice %0d over disarmed timer words: %0d headers in %0d cycles", slice_index, taken,
               core_cycle - start_cycle);
      if (taken < core_cycle - start_cycle - 1) begin
        fail($sformatf("slice %0d took %0d headers in %0d cycles over disarmed timer words", slice_index, taken,
                       core_cycle - start_cycle));
      end

      // Then twelve coalescing timers of one tick in neighbouring rows of timer RAM 1 lapse
      // together, and their events queue up behind the headers of the same RAM, beside which
      // none can issue. Each must still take its slot once it has waited 32 cycles, so every
      // ACK comes within a pass and the queue wait of the twelve, long before the headers stop.
      set_prescale(16'd0);
      armed = 0;
      while (armed < 12 && core_cycle - start_cycle < 8 * SCAN_PASS) begin
        @(posedge core_clk);
        armed = 0;
        foreach (timed[index]) begin
          armed += int'(state_pending[timed[index]] != 0);
        end
      end
      armed_at = core_cycle;
      foreach (timed[index]) begin
        model_coalesce_lapse(timed[index]);
      end
      waiting = 12;
      while (waiting != 0 && core_cycle - armed_at < SCAN_PASS + 640) begin
        @(posedge core_clk);
        waiting = 0;
        foreach (timed[index]) begin
          waiting += expect_q[timed[index]].size();
        end
      end
      $display("slice %0d, timers behind saturating headers: %0d ACKs missing after %0d cycles, %0d beats left",
               slice_index, waiting, core_cycle - armed_at, beat_q.size());
      if (armed != 12 || waiting != 0 || beat_q.size() == 0) begin
        fail($sformatf("slice %0d: %0d of 12 coalescing timers armed, %0d ACKs missing after %0d cycles", slice_index,
                       armed, waiting, core_cycle - armed_at));
      end
      set_prescale(QUIET_PRESCALE);
      wait_drained(20000, "timers behind saturating headers");
    end
    check_status(8'h3F, "every connection");
    test_nak_beside_events();
  endtask

  // Register map, connection open and configuration in mid-traffic
  task automatic test_registers();
    logic [63:0] data;
    logic [63:0] value;
    logic [63:0] first_tick;
    logic [63:0] second_tick;
    longint first_cycle;
    longint second_cycle;
    logic [10:0] conn;
    logic [10:0] late [$];
    logic [38:0] entry;
    int expected_ticks;

    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_core(6);
    checks_on = 1'b1;
    model_core_reset();
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    driver_on = 1'b1;
    wait_lane_ready(4 * SWEEP_CYCLES);

    // Values after reset
    reg_read_checked(REG_TICK, data);
    if (data > 64'((since_core_release + 255) / 256)) begin
      fail($sformatf("TICK %0d, %0d cycles after reset at prescale 255", data, since_core_release));
    end
    reg_expect(REG_TICK_PRESCALE, 64'h00FF, "TICK_PRESCALE after reset");
    reg_expect(REG_TIMERS, 64'h100240, "TIMERS after reset");
    reg_expect(REG_ECHO, 64'h0, "ECHO_THRESHOLD");
    check_status(8'hFF, "STATUS after reset");

    // Global registers read back
    value = {$urandom(), $urandom()};
    reg_write_checked(REG_TIMERS, value);
    reg_expect(REG_TIMERS, {40'd0, value[23:0]}, "TIMERS read back");
    reg_write_checked(REG_ECHO, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_expect(REG_ECHO, 64'h0, "ECHO_THRESHOLD after a write");
    value = {$urandom(), $urandom()};
    reg_write_checked(REG_TICK_PRESCALE, value);
    reg_expect(REG_TICK_PRESCALE, {48'd0, value[15:0]}, "TICK_PRESCALE read back");
    set_timers(8'd64, 8'd2, 8'd16);

    // Time base
    set_prescale(16'd3);
    reg_read_checked(REG_TICK, first_tick);
    first_cycle = core_cycle;
    wait_core(800);
    reg_read_checked(REG_TICK, second_tick);
    second_cycle = core_cycle;
    expected_ticks = int'((second_cycle - first_cycle) / 4);
    if (first_tick[63:16] != 0 || int'(16'(second_tick[15:0] - first_tick[15:0])) < expected_ticks - 16
        || int'(16'(second_tick[15:0] - first_tick[15:0])) > expected_ticks + 16) begin
      fail($sformatf("TICK moved by %0d in %0d cycles at prescale 3", 16'(second_tick[15:0] - first_tick[15:0]),
                     second_cycle - first_cycle));
    end
    set_prescale(QUIET_PRESCALE);

    // Writes to read-only registers
    // The tick steps once in 65536 cycles here, so a read after the write may see one step.
    reg_read_checked(REG_ECHO, value);
    reg_read_checked(REG_TICK, first_tick);
    reg_write_checked(REG_TICK, {48'd0, ~first_tick[15:0]});
    reg_read_checked(REG_TICK, second_tick);
    if (second_tick[63:16] != 0 || 16'(second_tick[15:0] - first_tick[15:0]) > 16'd1) begin
      fail($sformatf("TICK read %0d after a write of %0d, %0d before it", second_tick, 16'(~first_tick[15:0]),
                     first_tick));
    end
    reg_write_checked(REG_STATUS + 13'(8 + ACCEPTED), 64'hFFFF_FFFF_FFFF_FFFF);
    reg_write_checked(REG_STATUS + 13'(3 * 8 + NAK_RECORDS), 64'h0000_0000_0000_0005);
    reg_expect(REG_TICK_PRESCALE, 64'(QUIET_PRESCALE), "TICK_PRESCALE after writes to TICK and STATUS");
    reg_expect(REG_TIMERS, 64'h100240, "TIMERS after writes to TICK and STATUS");
    reg_expect(REG_ECHO, value, "ECHO_THRESHOLD after writes to TICK and STATUS");
    check_status(8'hFF, "STATUS after writes to TICK and STATUS");

    // Unmapped addresses
    reg_write_checked(13'h1004, 64'hDEAD_BEEF_0000_0001);
    reg_expect(13'h1004, 64'h0, "unmapped 1004");
    reg_expect(13'h10FF, 64'h0, "unmapped 10ff");
    reg_expect(13'h1120, 64'h0, "unmapped 1120");
    reg_write_checked(13'h1FFF, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_expect(13'h1FFF, 64'h0, "unmapped 1fff");
    reg_expect(REG_TIMERS, 64'h100240, "TIMERS after unmapped writes");

    // CONFIG read back
    for (int index = 0; index < 12; index++) begin
      conn = 11'($urandom());
      value = {$urandom(), $urandom()};
      reg_write_checked(REG_CONFIG + 13'(conn), value);
      model_config(conn, value[38:0]);
      reg_expect(REG_CONFIG + 13'(conn), {28'd0, value[35:0]}, $sformatf("CONFIG %0d read back", conn));
      reg_expect(REG_CONN + 13'(conn), 64'h0, $sformatf("state of closed connection %0d", conn));
    end

    // Traffic on a set while more connections open
    open_set(16, 1, 6);
    traffic_on = 1'b1;
    for (int index = 0; index < 8; index++) begin
      conn = conn_of(index % SLICES, 480 + index);
      open_simple(conn, $urandom_range(5, 1), 0);
      late.push_back(conn);
      set_a.push_back(conn);
    end
    wait_core(2000);
    traffic_on = 1'b0;
    wait_drained(10000, "open in mid-traffic");
    foreach (set_a[index]) begin
      check_state(set_a[index], "after traffic");
    end
    check_status(8'hFF, "after traffic");

    // Peer queue and class follow a configuration write
    conn = late[2];
    entry = config_entry[conn];
    entry[26:0] = {3'($urandom()), 24'($urandom())};
    write_config(conn, entry);
    send_in_order(conn, 1, 1'b1);
    wait_drained(2000, "configuration rewrite");

    // New coalescing count takes effect on an open connection
    entry[30:27] = 4'd1;
    write_config(conn, entry);
    send_in_order(conn, 3, 1'b0);
    wait_drained(2000, "coalescing count rewrite");
    check_state(conn, "after a coalescing count rewrite");

    // Enable 0 closes the connection
    entry[35] = 1'b0;
    write_config(conn, entry);
    send_in_order(conn, 4, 1'b1);
    wait_drained(2000, "disabled connection");
    check_state(conn, "after disable");
    entry[35] = 1'b1;
    open_connection(conn, entry, 24'hFFFFFE, 24'h0);
    send_in_order(conn, 4, 1'b1);
    wait_drained(2000, "reopened connection");

    // An open does not look at the enable bit
    conn = late[5];
    entry = config_entry[conn];
    entry[35] = 1'b0;
    write_config(conn, entry);
    reg_write_checked(REG_CONN + 13'(conn), {16'd0, 24'h000777, 24'h123456});
    model_open(conn, 24'h123456, 24'h000777);
    check_state(conn, "open with enable 0");
    send_in_order(conn, 2, 1'b1);
    wait_drained(2000, "traffic after an open with enable 0");
    check_status(8'hFF, "after disable and reopen");
  endtask

  // PSN wrap and the modular compare boundary
  task automatic test_wrap();
    logic [10:0] conn;
    logic [23:0] base;

    start_run();

    // Wrap of PSN and MSN
    conn = conn_of(0, 12);
    open_connection(conn, config_word(24'h00ABCD, 3'd5, 4'd1, 4'd0, 1'b1), 24'hFFFFFC, 24'hFFFFFE);
    for (int index = 0; index < 10; index++) begin
      push_one(next_header(conn, 1'b0));
    end
    wait_drained(2000, "PSN wrap");
    check_state(conn, "after the wrap");

    // 2^23 - 1 ahead is early, 2^23 ahead is a duplicate, at several expected values
    for (int index = 0; index < 4; index++) begin
      case (index)
        0: base = 24'h000010;
        1: base = 24'h7FFFF8;
        2: base = 24'hFFFFF0;
        default: base = 24'($urandom());
      endcase
      conn = conn_of(index, 300 + index);
      open_connection(conn, config_word(24'($urandom()), 3'd1, 4'd1, 4'd0, 1'b1), base, 24'($urandom()));
      push_one(make_header(conn, base + 24'h7FFFFF, 2'd3, 1'b0));
      wait_drained(500, "diff 2^23-1");
      push_one(make_header(conn, base, 2'd3, 1'b0));
      tx_psn[conn] = base + 24'd1;
      wait_drained(500, "gap close");
      push_one(make_header(conn, base + 24'd1 + 24'h800000, 2'd3, 1'b0));
      push_one(make_header(conn, base + 24'd1 + 24'h800001, 2'd3, 1'b0));
      push_one(make_header(conn, base + 24'd1 + 24'hFFFFFF, 2'd3, 1'b0));
      wait_drained(500, "diff 2^23");
      push_one(make_header(conn, base + 24'd1 + 24'h7FFFFF, 2'd3, 1'b0));
      push_one(make_header(conn, base + 24'd1 + 24'h800000, 2'd3, 1'b0));
      push_one(make_header(conn, base + 24'd1, 2'd3, 1'b0));
      tx_psn[conn] = base + 24'd2;
      send_in_order(conn, 3, 1'b1);
      wait_drained(1000, "boundary");
      check_state(conn, "after the boundary");

      // The same boundaries one, two and three cycles behind an accept, each from a closed
      // gap. 2^23 - 1 ahead opens a gap with a NAK, and 2^23 ahead gets the duplicate ACK.
      for (int distance = 1; distance <= 3; distance++) begin
        push_boundary_pair(conn, conn_of(index, 450), distance, 24'h7FFFFF);
        wait_drained(500, $sformatf("diff 2^23-1 at distance %0d", distance));
        push_one(next_header(conn, 1'b0));
        wait_drained(500, "gap close");
        push_boundary_pair(conn, conn_of(index, 450), distance, 24'h800000);
        wait_drained(500, $sformatf("diff 2^23 at distance %0d", distance));
      end
      send_in_order(conn, 1, 1'b1);
      wait_drained(1000, "boundary pairs");
      check_state(conn, "after the boundary pairs");
    end
    check_status(8'h3F, "wrap");
  endtask

  // Boundary header right behind an in-order packet of its connection, with distance - 1
  // closed-connection headers of the same slice between them. The slice issues them in
  // consecutive cycles, so the boundary header takes the expected PSN from the loop register
  // at distance 1, and from a result folded into its read register at 2 and 3.
  function automatic void push_boundary_pair(logic [10:0] conn, logic [10:0] closed, int distance,
                                             logic [23:0] ahead);
    logic [95:0] headers [$];
    headers.push_back(next_header(conn, 1'b0));
    for (int index = 1; index < distance; index++) begin
      headers.push_back(make_header(closed, 24'($urandom()), 2'd3, 1'b0));
    end
    headers.push_back(make_header(conn, tx_psn[conn] + ahead, 2'd3, 1'b0));
    for (int index = 0; index + 1 < headers.size(); index += 2) begin
      push_two(headers[index], headers[index + 1]);
    end
    if (headers.size() % 2 != 0) begin
      push_lane0(headers[headers.size() - 1]);
    end
  endfunction

  // Background register accesses on a scratch CONFIG entry
  logic        background_on = 1'b0;
  logic        background_busy = 1'b0;
  logic [10:0] scratch_conn = 11'd2047;
  logic [38:0] scratch_value;
  logic [38:0] scratch_older;
  logic        scratch_unsure = 1'b0;

  task automatic background_process();
    logic [63:0] data;
    logic done;
    logic [38:0] value;
    while (1) begin
      @(posedge reg_clk);
      if (background_on && reg_rst_n) begin
        background_busy = 1'b1;
        if ($urandom_range(1) == 0) begin
          value = {3'b000, 36'({$urandom(), $urandom()})};
          scratch_older = scratch_value;
          reg_access(1'b1, REG_CONFIG + 13'(scratch_conn), {25'd0, value}, data, done);
          scratch_value = value;
          scratch_unsure = !done;
        end else begin
          reg_access(1'b0, REG_CONFIG + 13'(scratch_conn), '0, data, done);
          if (done && scratch_unsure && (data[38:0] == scratch_value || data[38:0] == scratch_older)) begin
            scratch_value = data[38:0];
            scratch_unsure = 1'b0;
          end else if (done && data[38:0] != scratch_value) begin
            fail($sformatf("CONFIG read %010h, the last write was %010h", data[38:0], scratch_value));
          end
        end
        background_busy = 1'b0;
      end
    end
  endtask

  task automatic pause_background();
    background_on = 1'b0;
    while (background_busy) begin
      @(posedge reg_clk);
    end
  endtask

  // Scratch entry read back, either of the last two writes after a cut access
  task automatic check_scratch(input string what);
    logic [63:0] data;
    logic done;
    reg_access(1'b0, REG_CONFIG + 13'(scratch_conn), '0, data, done);
    if (!done) begin
      fail($sformatf("%s: read did not complete", what));
    end else if (data[38:0] == scratch_value || (scratch_unsure && data[38:0] == scratch_older)) begin
      scratch_value = data[38:0];
      scratch_unsure = 1'b0;
    end else begin
      fail($sformatf("%s: CONFIG read %010h, expected %010h", what, data[38:0], scratch_value));
    end
  endtask

  task automatic reopen_set();
    foreach (set_a[index]) begin
      reg_write_checked(REG_CONN + 13'(set_a[index]), {16'd0, tx_psn[set_a[index]], tx_psn[set_a[index]]});
      model_open(set_a[index], tx_psn[set_a[index]], tx_psn[set_a[index]]);
    end
    set_prescale(QUIET_PRESCALE);
  endtask

  // Resets in each cycle of a register handshake
  logic [63:0] async_data;
  logic        async_done;
  logic        async_finished = 1'b1;

  task automatic start_access(input logic write, input logic [12:0] address, input logic [63:0] data);
    async_finished = 1'b0;
    fork
      begin
        logic [63:0] read_data;
        logic done;
        reg_access(write, address, data, read_data, done);
        async_data = read_data;
        async_done = done;
        async_finished = 1'b1;
      end
    join_none
  endtask

  // Length of a plain CONFIG read, from the rise of reg_req to the fall of reg_ack
  task automatic measure_handshake(output int core_length, output int reg_length);
    longint core_start;
    longint reg_start;
    start_access(1'b0, REG_CONFIG + 13'(scratch_conn), '0);
    wait (reg_req);
    core_start = core_cycle;
    reg_start = reg_cycle;
    wait (async_finished);
    core_length = int'(core_cycle - core_start);
    reg_length = int'(reg_cycle - reg_start);
  endtask

  // Traffic and register accesses running, ready for a reset
  task automatic start_reset_run();
    start_run();
    scratch_value = config_word(24'h5A5A5A, 3'd2, 4'd3, 4'd0, 1'b0);
    scratch_unsure = 1'b0;
    reg_write_checked(REG_CONFIG + 13'(scratch_conn), {25'd0, scratch_value});
    open_set(16, 1, 6);
    traffic_on = 1'b1;
    background_on = 1'b1;
    wait_core(400);
  endtask

  task automatic recover_from_core_reset();
    wait_lane_ready(4 * SWEEP_CYCLES);
    pause_background();
    reopen_set();
    background_on = 1'b1;
    traffic_on = 1'b1;
  endtask

  task automatic finish_reset_run(input string what);
    traffic_on = 1'b0;
    pause_background();
    wait_drained(10000, what);
    foreach (set_a[index]) begin
      check_state(set_a[index], what);
    end
    check_status(8'h3F, what);
  endtask

  // Headers offered through a core reset. Every offered beat must stay untaken until lane
  // ready rises after the sweep, the first one must be taken at that edge, and all of them
  // in the order offered.
  logic         offer_watch = 1'b0;
  logic [199:0] offered_q [$];
  longint       offer_first = -1;
  longint       offer_ready = -1;

  always @(posedge core_clk) begin
    logic [199:0] beat;
    if (offer_watch && offer_ready < 0 && lane0_ready) begin
      offer_ready = since_core_release;
    end
    if (offer_watch && offered_q.size() != 0 && (lane0_valid || lane1_valid) && lane0_ready) begin
      beat = offered_q.pop_front();
      if (!core_rst_n) begin
        fail("headers offered through the core reset: a beat was taken while core_rst_n is low");
      end else if (offer_first < 0) begin
        offer_first = since_core_release;
      end
      if (lane0_valid !== beat[96] || lane1_valid !== beat[196] || (beat[96] && lane0_data !== beat[95:0])
          || (beat[196] && lane1_data !== beat[195:100])) begin
        fail("headers offered through the core reset: a beat was taken out of order");
      end
    end
  end

  // Beats of closed-connection headers for every slice, some on one lane, some with both lanes
  // on one slice. The reset has closed every connection, so each is dropped and counted.
  localparam int OFFERED_BEATS = 24;

  task automatic offer_through_reset(input real length_ns, input string what);
    logic [199:0] beat;
    logic [95:0] header0;
    logic [95:0] header1;
    int held;

    traffic_on = 1'b0;
    offer_in_reset = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.5);
    core_rst_n = 1'b0;
    offered_q.delete();
    held = int'(beat_held);
    if (beat_held) begin
      offered_q.push_back({4'(lane1_valid), lane1_data, 4'(lane0_valid), lane0_data});
    end
    beat_q.delete();
    model_core_reset();
    for (int index = 0; index < OFFERED_BEATS; index++) begin
      header0 = make_header(spread_conn($urandom_range(63)), 24'($urandom()), 2'($urandom()), 1'($urandom()));
      header1 = make_header(index % 5 == 0 ? header_conn(header0) : spread_conn($urandom_range(63)), 24'($urandom()),
                            2'($urandom()), 1'($urandom()));
      case (index % 4)
        0: beat = {4'b0000, 96'($urandom()), 4'b0001, header0};
        1: beat = {4'b0001, header1, 4'b0000, 96'($urandom())};
        default: beat = {4'b0001, header1, 4'b0001, header0};
      endcase
      beat_q.push_back(beat);
      offered_q.push_back(beat);
    end
    offer_first = -1;
    offer_ready = -1;
    offer_watch = 1'b1;
    #(length_ns);
    core_rst_n = 1'b1;

    wait_lane_ready(4 * SWEEP_CYCLES);
    wait_lanes_idle(400);
    offer_watch = 1'b0;
    offer_in_reset = 1'b0;
    $display("%s: %0d beats offered, the first taken %0d cycles after the release", what, OFFERED_BEATS + held,
             offer_first);
    if (offered_q.size() != 0) begin
      fail($sformatf("%s: %0d offered beats never taken", what, offered_q.size()));
    end
    if (offer_first < SWEEP_CYCLES) begin
      fail($sformatf("%s: first offered beat taken %0d cycles after the release, before the sweep", what,
                     offer_first));
    end else if (offer_first != offer_ready) begin
      fail($sformatf("%s: lane ready rose %0d cycles after the release, the first offered beat was taken at %0d",
                     what, offer_ready, offer_first));
    end
    wait_core(40);
    check_status(8'h3F, what);
  endtask

  // core_rst_n alone
  task automatic test_reset_core();
    logic [63:0] value;
    real core_minimum;
    int core_length;
    int reg_length;

    start_reset_run();
    core_minimum = 2.0 * core_period;

    for (int round = 0; round < 3; round++) begin
      traffic_on = 1'b0;
      pulse_core_reset(round == 0 ? core_minimum : core_period * real'($urandom_range(12, 3)));
      recover_from_core_reset();
      wait_core(300);
    end

    // Headers offered through the reset and the sweep, at the minimum length and longer
    for (int round = 0; round < 2; round++) begin
      offer_through_reset(round == 0 ? core_minimum : core_period * real'($urandom_range(12, 3)),
                          $sformatf("headers offered through core_rst_n, round %0d", round));
      recover_from_core_reset();
      wait_core(300);
    end

    // An access in the first reg_clk cycle after the release
    pause_background();
    traffic_on = 1'b0;
    pulse_core_reset(core_minimum);
    check_scratch("access right after core_rst_n");
    recover_from_core_reset();
    wait_core(300);

    // In each core cycle of a read and of a write, from the rise of reg_req to the fall of reg_ack
    traffic_on = 1'b0;
    pause_background();
    measure_handshake(core_length, reg_length);
    $display("register handshake: %0d core_clk cycles, %0d reg_clk cycles", core_length, reg_length);
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset <= core_length + 2; offset++) begin
        value = {25'd0, 3'b000, 36'({$urandom(), $urandom()})};
        start_access(write[0], REG_CONFIG + 13'(scratch_conn), value);
        wait (reg_req);
        wait_core(offset);
        #(core_period * 0.5);
        core_rst_n = 1'b0;
        beat_q.delete();
        model_core_reset();
        #(core_minimum);
        core_rst_n = 1'b1;
        wait (async_finished);
        if (!async_done) begin
          fail($sformatf("access cut by core_rst_n at offset %0d never completed", offset));
        end else if (write == 0 && async_data[38:0] != scratch_value) begin
          fail($sformatf("read with core_rst_n at offset %0d returned %010h, expected %010h", offset,
                         async_data[38:0], scratch_value));
        end
        if (write == 1) begin
          scratch_value = value[38:0];
        end
        check_scratch($sformatf("after core_rst_n at offset %0d", offset));
      end
    end
    recover_from_core_reset();
    wait_core(300);
    finish_reset_run("after core_rst_n");
  endtask

  // reg_rst_n alone
  // Earliest reg_ack after reg_rst_n. The release passes the two-flop reset synchroniser, the
  // acknowledgment then passes its own two-flop synchroniser and reg_ack is a flop behind it,
  // so reg_ack can be seen no sooner than after the fifth reg_clk edge following the release.
  // The request rises right after the release and reads a global register, so that the core
  // has acknowledged well before the register side can see it.
  localparam int RESET_SYNC_EDGES = 2;
  localparam int ACK_SYNC_EDGES = 2;

  task automatic test_ack_after_reg_reset();
    int edges;
    int earliest;

    earliest = 1000;
    while (requester_busy) begin
      @(posedge reg_clk);
    end
    requester_busy = 1'b1;
    for (int trial = 0; trial < 8; trial++) begin
      @(posedge reg_clk);
      #(reg_period * 0.1);
      reg_rst_n = 1'b0;
      repeat (2) @(posedge reg_clk);
      #(reg_period * (0.05 + 0.1 * real'(trial)));
      reg_rst_n = 1'b1;
      #(reg_period * 0.02);
      reg_write = 1'b0;
      reg_addr = REG_TICK_PRESCALE;
      reg_req = 1'b1;
      edges = 0;
      while (1) begin
        @(posedge reg_clk);
        edges++;
        #(reg_period * 0.1);
        if (reg_ack) begin
          break;
        end
        if (edges > REG_TIMEOUT) begin
          fail("no reg_ack for a read right after reg_rst_n");
          break;
        end
      end
      if (edges < earliest) begin
        earliest = edges;
      end
      if (edges < RESET_SYNC_EDGES + ACK_SYNC_EDGES + 1) begin
        fail($sformatf("reg_ack after %0d reg_clk edges from the release of reg_rst_n, the synchronisers need %0d",
                       edges, RESET_SYNC_EDGES + ACK_SYNC_EDGES + 1));
      end
      if (reg_rdata[15:0] !== model_prescale) begin
        fail($sformatf("TICK_PRESCALE read %04h right after reg_rst_n, expected %04h", reg_rdata[15:0],
                       model_prescale));
      end
      reg_req = 1'b0;
      edges = 0;
      while (reg_ack && edges <= REG_TIMEOUT) begin
        @(posedge reg_clk);
        edges++;
        #(reg_period * 0.1);
      end
    end
    requester_busy = 1'b0;
    $display("earliest reg_ack after the release of reg_rst_n: %0d reg_clk edges", earliest);
  endtask

  task automatic test_reset_reg();
    logic [63:0] value;
    int core_length;
    int reg_length;
    logic [10:0] other;
    logic [10:0] late;
    logic [10:0] heavy [$];
    real reg_minimum;

    start_reset_run();
    reg_minimum = 2.0 * reg_period;
    other = 11'd2046;
    reg_write_checked(REG_CONFIG + 13'(other), 64'h0_0000_0777_1234);

    for (int round = 0; round < 3; round++) begin
      pulse_reg_reset(round == 0 ? reg_minimum : reg_period * real'($urandom_range(6, 2)));
      wait_core(200);
    end

    // An access in the first reg_clk cycle after the release
    pause_background();
    pulse_reg_reset(reg_minimum);
    check_scratch("access right after reg_rst_n");
    test_ack_after_reg_reset();

    // In each reg_clk cycle of a read and of a write, with the lanes busy
    measure_handshake(core_length, reg_length);
    $display("register handshake: %0d core_clk cycles, %0d reg_clk cycles", core_length, reg_length);
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset <= reg_length + 1; offset++) begin
        value = {25'd0, 3'b000, 36'({$urandom(), $urandom()})};
        scratch_older = scratch_value;
        start_access(write[0], REG_CONFIG + 13'(scratch_conn), value);
        wait (reg_req);
        repeat (offset) @(posedge reg_clk);
        #(reg_period * 0.3);
        reg_rst_n = 1'b0;
        #(reg_minimum);
        reg_rst_n = 1'b1;
        wait (async_finished);
        if (write == 1) begin
          scratch_value = value[38:0];
          scratch_unsure = !async_done;
        end
        reg_expect(REG_CONFIG + 13'(other), 64'h0_0000_0777_1234,
                   $sformatf("access after reg_rst_n at offset %0d", offset));
        check_scratch($sformatf("after reg_rst_n at offset %0d", offset));
      end
    end
    finish_reset_run("after reg_rst_n");

    // S3 reg_rst_n while a sampled open waits behind back-pressure
    open_heavy(heavy, 1, 60);
    late = conn_of(1, 77);
    write_config(late, config_word(24'h000042, 3'd3, 4'd1, 4'd0, 1'b1));
    resp_hold = 1'b1;
    push_heavy(heavy, 400);
    wait_core(1200);
    start_access(1'b1, REG_CONN + 13'(late), {16'd0, 24'h000100, 24'h000500});
    wait (reg_req);
    wait_core(40);
    pulse_reg_reset(reg_minimum);
    wait (async_finished);
    start_access(1'b0, REG_CONFIG + 13'(other), '0);
    wait_core(300);
    if (async_finished) begin
      fail("S3: an access completed while the abandoned open still waited");
    end
    resp_hold = 1'b0;
    wait (async_finished);
    if (!async_done || async_data !== 64'h0_0000_0777_1234) begin
      fail($sformatf("S3: access after an abandoned open returned %016h (done %0d)", async_data, async_done));
    end
    model_open(late, 24'h000500, 24'h000100);
    wait_drained(20000, "S3 abandoned open");
    check_state(late, "S3 after the abandoned open");
    send_in_order(late, 2, 1'b1);
    wait_drained(2000, "S3 traffic on the abandoned open");
  endtask

  // Both resets at minimum length, alone and overlapping, from random points in traffic
  task automatic test_reset_min();
    real core_minimum;
    real reg_minimum;
    int choice;

    start_reset_run();
    core_minimum = 2.0 * core_period;
    reg_minimum = 2.0 * reg_period;

    for (int round = 0; round < 9; round++) begin
      wait_core($urandom_range(300));
      choice = round % 3;
      if (choice == 0) begin
        pulse_reg_reset(reg_minimum);
        pause_background();
        check_scratch("after reg_rst_n at minimum length");
        background_on = 1'b1;
      end else begin
        traffic_on = 1'b0;
        if (choice == 1) begin
          pulse_core_reset(core_minimum);
        end else begin
          fork
            begin
              #(real'($urandom_range(2000)) / 1000.0 * reg_period);
              pulse_core_reset(core_minimum);
            end
            begin
              #(real'($urandom_range(2000)) / 1000.0 * reg_period);
              pulse_reg_reset(reg_minimum);
            end
          join
        end
        wait_lane_ready(4 * SWEEP_CYCLES);
        pause_background();
        check_scratch("after the resets");
        reopen_set();
        background_on = 1'b1;
        traffic_on = 1'b1;
      end
      wait_core(200);
    end
    finish_reset_run("after minimum-length resets");
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    if (!$value$plusargs("trace_conn=%d", trace_conn)) begin
      trace_conn = -1;
    end
    if (!$value$plusargs("reg_period_ns=%f", reg_period)) begin
      reg_period = 5.0;
    end
    void'($urandom(seed));
    reg_phase = reg_period * real'($urandom_range(999)) / 1000.0;
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      config_entry[conn] = '0;
      tx_psn[conn] = '0;
      last_record_cycle[conn] = 0;
    end
    model_core_reset();
    $display("test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, core_period, reg_period);

    // Both resets fall after time 0, so that the synchronisers see an asserting edge from
    // whatever state the flops start in. The retimed resets reach the registers at the
    // third core_clk edge, so from a random start the assertions are judged only from the
    // fourth.
    $assertoff;
    #(1.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clocks_on = 1'b1;

    fork
      begin
        repeat (4) @(posedge core_clk);
        $asserton;
      end
      traffic_process();
      stall_process();
      background_process();
    join_none

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "backpressure": test_backpressure();
      "timers": test_timers();
      "registers": test_registers();
      "wrap": test_wrap();
      "review": test_review();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "lanes": test_lanes();
      "connections": test_connections();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait (clocks_on);
    #(core_period * 400000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
