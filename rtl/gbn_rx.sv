module gbn_rx
  import gbn_pkg::*;
(
  input  logic        core_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        core_rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic        lane0_valid,
  input  logic [95:0] lane0_data,
  output logic        lane0_ready,
  input  logic        lane1_valid,
  input  logic [95:0] lane1_data,
  output logic        lane1_ready,

  output logic        resp_valid,
  output logic [95:0] resp_data,
  input  logic        resp_ready,

  input  logic        reg_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        reg_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [12:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,

  input  logic        scan_en,
  // Chain 8 holds only top reg_clk flops and is stitched by the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  // The synchronised register resets clear both synchroniser flops
  // (asynchronously) and ordinary flops (synchronously).
  // verilator lint_off SYNCASYNCNET
  logic                  core_reset_n;
  logic                  reg_reset_n;
  logic                  crossing_reset_n;
  logic                  core_reset_async_n;
  logic                  crossing_reset_async_n;
  // verilator lint_on SYNCASYNCNET

  logic                  lane_ready;
  logic [3:0]            hdr0_valid;
  logic [8:0]            hdr0_conn;
  logic [23:0]           hdr0_psn;
  logic                  hdr0_last;
  logic                  hdr0_ack_req;
  logic                  hdr0_mark;
  logic [3:0]            hdr1_valid;
  logic [8:0]            hdr1_conn;
  logic [23:0]           hdr1_psn;
  logic                  hdr1_last;
  logic                  hdr1_ack_req;
  logic                  hdr1_mark;
  logic [3:0]            hdr_dequeue;
  logic [3:0]            slice_ready;

  logic [3:0]            rec_valid;
  landing_record_t [3:0] rec;
  logic [3:0]            rec_credit;
  logic [3:0]            nak_sent_valid;
  logic [5:0]            nak_sent_tag;

  logic [3:0]            ctl_valid;
  logic [1:0]            ctl_op;
  logic [8:0]            ctl_conn;
  logic [55:0]           ctl_data;
  logic [3:0]            ctl_done;
  logic [3:0][63:0]      ctl_rdata;

  logic [15:0]           tick;
  logic [15:0]           tick_prescale;
  logic [7:0]            nak_retry_ticks;
  logic [7:0]            nak_defer_ticks;
  logic [7:0]            dup_hold_ticks;

  logic                  merge_valid;
  logic [1:0]            merge_slice;
  landing_record_t       merge_record;
  logic                  config_request;
  logic                  config_grant;
  logic                  config_write;
  logic [10:0]           config_addr;
  logic [38:0]           config_wdata;
  logic                  config_ram_enable;
  logic                  config_ram_write;
  logic [10:0]           config_ram_addr;
  logic [38:0]           config_ram_write_data;
  config_t               config_ram_read_data;

  logic                  record_valid;
  queue_word_t           record_word;
  logic                  resp_valid_reg;
  queue_word_t           resp_word;
  logic                  record_sent;
  logic [1:0]            bank_enable;
  logic [1:0]            bank_write;
  logic [1:0][7:0]       bank_addr;
  logic [1:0][127:0]     bank_write_data;
  logic [1:0][127:0]     bank_read_data;

  logic                  reg_ack_reg;
  logic                  access_request;
  logic                  access_acknowledge;
  logic                  access_done;
  logic [63:0]           access_data;

  // Reset synchronisers
  // In core_clk each synchronised reset passes two more flops, so that it asserts on an
  // edge and every register behind it takes the assertion at the same edge.
  gbn_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_reset_async_n)
  );

  gbn_edge_sync u_core_reset_retime (
    .clk (core_clk),
    .d   (core_reset_async_n),
    .q   (core_reset_n)
  );

  gbn_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .sync_rst_n (reg_reset_n)
  );

  // The core end of the register crossing follows reg_rst_n, not core_rst_n.
  gbn_reset_sync u_crossing_reset_sync (
    .clk        (core_clk),
    .rst_n      (reg_rst_n),
    .sync_rst_n (crossing_reset_async_n)
  );

  gbn_edge_sync u_crossing_reset_retime (
    .clk (core_clk),
    .d   (crossing_reset_async_n),
    .q   (crossing_reset_n)
  );

  // Lanes and steering
  gbn_lanes u_lanes (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .lane0_valid  (lane0_valid),
    .lane0_data   (lane0_data),
    .lane1_valid  (lane1_valid),
    .lane1_data   (lane1_data),
    .ready        (lane_ready),
    .hdr_dequeue  (hdr_dequeue),
    .slice_ready  (slice_ready),
    .hdr0_valid   (hdr0_valid),
    .hdr0_conn    (hdr0_conn),
    .hdr0_psn     (hdr0_psn),
    .hdr0_last    (hdr0_last),
    .hdr0_ack_req (hdr0_ack_req),
    .hdr0_mark    (hdr0_mark),
    .hdr1_valid   (hdr1_valid),
    .hdr1_conn    (hdr1_conn),
    .hdr1_psn     (hdr1_psn),
    .hdr1_last    (hdr1_last),
    .hdr1_ack_req (hdr1_ack_req),
    .hdr1_mark    (hdr1_mark)
  );

  // The raw reset stops a transfer at the edge where reset asserts, and the synchronised
  // resets keep the ports shut until the registers behind them have been reset.
  assign lane0_ready = lane_ready && core_rst_n && core_reset_async_n && core_reset_n;
  assign lane1_ready = lane_ready && core_rst_n && core_reset_async_n && core_reset_n;

  // Slices
  gbn_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .hdr0_valid      (hdr0_valid[0]),
    .hdr0_conn       (hdr0_conn),
    .hdr0_psn        (hdr0_psn),
    .hdr0_last       (hdr0_last),
    .hdr0_ack_req    (hdr0_ack_req),
    .hdr0_mark       (hdr0_mark),
    .hdr1_valid      (hdr1_valid[0]),
    .hdr1_conn       (hdr1_conn),
    .hdr1_psn        (hdr1_psn),
    .hdr1_last       (hdr1_last),
    .hdr1_ack_req    (hdr1_ack_req),
    .hdr1_mark       (hdr1_mark),
    .hdr_dequeue     (hdr_dequeue[0]),
    .slice_ready     (slice_ready[0]),
    .rec_valid       (rec_valid[0]),
    .rec_kind        (rec[0].kind),
    .rec_conn        (rec[0].conn),
    .rec_psn         (rec[0].psn),
    .rec_msn         (rec[0].msn),
    .rec_echo        (rec[0].echo),
    .rec_tag         (rec[0].tag),
    .rec_credit      (rec_credit[0]),
    .nak_sent_valid  (nak_sent_valid[0]),
    .nak_sent_tag    (nak_sent_tag),
    .ctl_valid       (ctl_valid[0]),
    .ctl_op          (ctl_op),
    .ctl_conn        (ctl_conn),
    .ctl_data        (ctl_data),
    .ctl_done        (ctl_done[0]),
    .ctl_rdata       (ctl_rdata[0]),
    .tick            (tick),
    .nak_retry_ticks (nak_retry_ticks),
    .nak_defer_ticks (nak_defer_ticks),
    .dup_hold_ticks  (dup_hold_ticks),
    .echo_threshold  (8'd0)
  );

  gbn_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .hdr0_valid      (hdr0_valid[1]),
    .hdr0_conn       (hdr0_conn),
    .hdr0_psn        (hdr0_psn),
    .hdr0_last       (hdr0_last),
    .hdr0_ack_req    (hdr0_ack_req),
    .hdr0_mark       (hdr0_mark),
    .hdr1_valid      (hdr1_valid[1]),
    .hdr1_conn       (hdr1_conn),
    .hdr1_psn        (hdr1_psn),
    .hdr1_last       (hdr1_last),
    .hdr1_ack_req    (hdr1_ack_req),
    .hdr1_mark       (hdr1_mark),
    .hdr_dequeue     (hdr_dequeue[1]),
    .slice_ready     (slice_ready[1]),
    .rec_valid       (rec_valid[1]),
    .rec_kind        (rec[1].kind),
    .rec_conn        (rec[1].conn),
    .rec_psn         (rec[1].psn),
    .rec_msn         (rec[1].msn),
    .rec_echo        (rec[1].echo),
    .rec_tag         (rec[1].tag),
    .rec_credit      (rec_credit[1]),
    .nak_sent_valid  (nak_sent_valid[1]),
    .nak_sent_tag    (nak_sent_tag),
    .ctl_valid       (ctl_valid[1]),
    .ctl_op          (ctl_op),
    .ctl_conn        (ctl_conn),
    .ctl_data        (ctl_data),
    .ctl_done        (ctl_done[1]),
    .ctl_rdata       (ctl_rdata[1]),
    .tick            (tick),
    .nak_retry_ticks (nak_retry_ticks),
    .nak_defer_ticks (nak_defer_ticks),
    .dup_hold_ticks  (dup_hold_ticks),
    .echo_threshold  (8'd0)
  );

  gbn_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .hdr0_valid      (hdr0_valid[2]),
    .hdr0_conn       (hdr0_conn),
    .hdr0_psn        (hdr0_psn),
    .hdr0_last       (hdr0_last),
    .hdr0_ack_req    (hdr0_ack_req),
    .hdr0_mark       (hdr0_mark),
    .hdr1_valid      (hdr1_valid[2]),
    .hdr1_conn       (hdr1_conn),
    .hdr1_psn        (hdr1_psn),
    .hdr1_last       (hdr1_last),
    .hdr1_ack_req    (hdr1_ack_req),
    .hdr1_mark       (hdr1_mark),
    .hdr_dequeue     (hdr_dequeue[2]),
    .slice_ready     (slice_ready[2]),
    .rec_valid       (rec_valid[2]),
    .rec_kind        (rec[2].kind),
    .rec_conn        (rec[2].conn),
    .rec_psn         (rec[2].psn),
    .rec_msn         (rec[2].msn),
    .rec_echo        (rec[2].echo),
    .rec_tag         (rec[2].tag),
    .rec_credit      (rec_credit[2]),
    .nak_sent_valid  (nak_sent_valid[2]),
    .nak_sent_tag    (nak_sent_tag),
    .ctl_valid       (ctl_valid[2]),
    .ctl_op          (ctl_op),
    .ctl_conn        (ctl_conn),
    .ctl_data        (ctl_data),
    .ctl_done        (ctl_done[2]),
    .ctl_rdata       (ctl_rdata[2]),
    .tick            (tick),
    .nak_retry_ticks (nak_retry_ticks),
    .nak_defer_ticks (nak_defer_ticks),
    .dup_hold_ticks  (dup_hold_ticks),
    .echo_threshold  (8'd0)
  );

  gbn_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .hdr0_valid      (hdr0_valid[3]),
    .hdr0_conn       (hdr0_conn),
    .hdr0_psn        (hdr0_psn),
    .hdr0_last       (hdr0_last),
    .hdr0_ack_req    (hdr0_ack_req),
    .hdr0_mark       (hdr0_mark),
    .hdr1_valid      (hdr1_valid[3]),
    .hdr1_conn       (hdr1_conn),
    .hdr1_psn        (hdr1_psn),
    .hdr1_last       (hdr1_last),
    .hdr1_ack_req    (hdr1_ack_req),
    .hdr1_mark       (hdr1_mark),
    .hdr_dequeue     (hdr_dequeue[3]),
    .slice_ready     (slice_ready[3]),
    .rec_valid       (rec_valid[3]),
    .rec_kind        (rec[3].kind),
    .rec_conn        (rec[3].conn),
    .rec_psn         (rec[3].psn),
    .rec_msn         (rec[3].msn),
    .rec_echo        (rec[3].echo),
    .rec_tag         (rec[3].tag),
    .rec_credit      (rec_credit[3]),
    .nak_sent_valid  (nak_sent_valid[3]),
    .nak_sent_tag    (nak_sent_tag),
    .ctl_valid       (ctl_valid[3]),
    .ctl_op          (ctl_op),
    .ctl_conn        (ctl_conn),
    .ctl_data        (ctl_data),
    .ctl_done        (ctl_done[3]),
    .ctl_rdata       (ctl_rdata[3]),
    .tick            (tick),
    .nak_retry_ticks (nak_retry_ticks),
    .nak_defer_ticks (nak_defer_ticks),
    .dup_hold_ticks  (dup_hold_ticks),
    .echo_threshold  (8'd0)
  );

  assign scan_out[8] = 1'b0;

  // Merge
  gbn_merge u_merge (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec            (rec),
    .rec_credit     (rec_credit),
    .record_sent    (record_sent),
    .config_request (config_request),
    .config_grant   (config_grant),
    .merge_valid    (merge_valid),
    .merge_slice    (merge_slice),
    .merge_record   (merge_record)
  );

  // Configuration read and record build
  gbn_record_build u_record_build (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .merge_valid    (merge_valid),
    .merge_slice    (merge_slice),
    .merge_record   (merge_record),
    .config_grant   (config_grant),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .ram_enable     (config_ram_enable),
    .ram_write      (config_ram_write),
    .ram_addr       (config_ram_addr),
    .ram_write_data (config_ram_write_data),
    .ram_read_data  (config_ram_read_data),
    .record_valid   (record_valid),
    .record_word    (record_word)
  );

  gbn_ram_2048x39 u_config_ram (
    .clk        (core_clk),
    .enable     (config_ram_enable),
    .write      (config_ram_write),
    .addr       (config_ram_addr),
    .write_data (config_ram_write_data),
    .read_data  (config_ram_read_data)
  );

  // Output queue and response
  gbn_out_queue u_out_queue (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_word     (record_word),
    .resp_valid      (resp_valid_reg),
    .resp_word       (resp_word),
    .resp_ready      (resp_ready),
    .record_sent     (record_sent),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_addr       (bank_addr),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  gbn_ram_256x128 u_queue_bank0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  gbn_ram_256x128 u_queue_bank1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  assign resp_valid = resp_valid_reg && core_rst_n && core_reset_async_n && core_reset_n;
  assign resp_data = resp_word.record;

  gbn_nak_report u_nak_report (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .record_sent    (record_sent),
    .sent_kind      (resp_word.record[REC_KIND_LSB +: 2]),
    .sent_slice     (resp_word.record[REC_CONN_LSB +: 2]),
    .sent_tag       (resp_word.tag),
    .nak_sent_valid (nak_sent_valid),
    .nak_sent_tag   (nak_sent_tag)
  );

  // Register port
  gbn_reg_crossing u_reg_crossing (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_reset_n),
    .core_clk       (core_clk),
    .crossing_rst_n (crossing_reset_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack_reg),
    .reg_rdata      (reg_rdata),
    .request        (access_request),
    .acknowledge    (access_acknowledge),
    .done           (access_done),
    .done_data      (access_data)
  );

  assign reg_ack = reg_ack_reg && reg_rst_n;

  gbn_reg_map u_reg_map (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .crossing_rst_n   (crossing_reset_n),
    .scan_en          (scan_en),
    .request          (access_request),
    .acknowledge      (access_acknowledge),
    .slices_ready     (&slice_ready),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .done             (access_done),
    .done_data        (access_data),
    .config_request   (config_request),
    .config_grant     (config_grant),
    .config_write     (config_write),
    .config_addr      (config_addr),
    .config_wdata     (config_wdata),
    .config_read_data (config_ram_read_data),
    .ctl_valid        (ctl_valid),
    .ctl_op           (ctl_op),
    .ctl_conn         (ctl_conn),
    .ctl_data         (ctl_data),
    .ctl_done         (ctl_done),
    .ctl_rdata        (ctl_rdata),
    .tick             (tick),
    .tick_prescale    (tick_prescale),
    .nak_retry_ticks  (nak_retry_ticks),
    .nak_defer_ticks  (nak_defer_ticks),
    .dup_hold_ticks   (dup_hold_ticks)
  );

  gbn_tick u_tick (
    .core_clk (core_clk),
    .rst_n    (core_reset_n),
    .prescale (tick_prescale),
    .tick     (tick)
  );

  // Port transfers around resets
  // The lanes and resp_ transfer only once the core is out of reset and every slice
  // has finished the sweep that follows it. The sweep takes 256 cycles, the depth of
  // the timer RAMs, from the release of the synchronised reset.
  logic [8:0] sweep_cycles;
  logic       swept;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sweep_cycles <= 9'd0;
    end else if (!sweep_cycles[8]) begin
      sweep_cycles <= sweep_cycles + 9'd1;
    end
  end

  assign swept = core_rst_n && core_reset_n && sweep_cycles[8] && &slice_ready;

  lanes_after_sweep: assert property (@(posedge core_clk)
    !((lane0_valid && lane0_ready) || (lane1_valid && lane1_ready)) || swept)
    else $error("lane transfer before the sweep after core reset was done");

  resp_after_sweep: assert property (@(posedge core_clk)
    !(resp_valid && resp_ready) || swept)
    else $error("response transfer before the sweep after core reset was done");

  reg_ack_in_reset: assert property (@(posedge reg_clk)
    !reg_ack || (reg_reset_n && crossing_reset_n))
    else $error("reg_ack high while the register side or the core end of the crossing is in reset");

  // The register map performs an access only once every slice has swept its tables
  reg_after_sweep: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !access_done || &slice_ready)
    else $error("register access performed before the sweep after core reset was done");

  // An access that the crossing reset cuts short still finishes in the core, and it must
  // not set the acknowledge. The register map is seen from its ports: an access is in
  // flight while it requests the configuration macro, in the cycle after the grant and
  // from a slice command until its ctl_done.
  logic command_open;
  logic config_granted;
  logic access_seen;
  logic access_cut;

  assign access_seen = config_request || config_granted || |ctl_valid || command_open;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      command_open <= 1'b0;
      config_granted <= 1'b0;
      access_cut <= 1'b0;
    end else begin
      config_granted <= config_request && config_grant;
      if (|ctl_valid) begin
        command_open <= 1'b1;
      end else if (|ctl_done) begin
        command_open <= 1'b0;
      end
      if (!crossing_reset_n) begin
        access_cut <= access_seen;
      end else if (!access_seen) begin
        access_cut <= 1'b0;
      end
    end
  end

  reg_ack_abandoned: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !(access_done && crossing_reset_n && access_cut))
    else $error("register access cut short by reg_rst_n was acknowledged");

  // NAK records from slice to response port
  // Each slice NAK is queued here with the count of records sent so far. The
  // path holds at most 512 records and the merge serves a waiting slice within
  // four grants, so a NAK still queued after 600 more records sent was lost.
  logic [15:0] sent_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sent_count <= 16'd0;
    end else if (record_sent) begin
      sent_count <= sent_count + 16'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_nak_check
    logic [5:0]  tag_order [64];
    logic [15:0] stamp [64];
    logic [6:0]  head;
    logic [6:0]  tail;
    logic [5:0]  head_tag;
    logic [15:0] head_stamp;
    logic        entering;
    logic        leaving;

    assign entering = rec_valid[k] && rec[k].kind == KIND_NAK;
    assign head_tag = tag_order[head[5:0]];
    assign head_stamp = stamp[head[5:0]];
    assign leaving = resp_valid && resp_ready && resp_data[REC_KIND_LSB +: 2] == KIND_NAK && resp_data[REC_CONN_LSB +: 2] == 2'(k);

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        head <= 7'd0;
        tail <= 7'd0;
      end else begin
        if (entering) begin
          tag_order[tail[5:0]] <= rec[k].tag;
          stamp[tail[5:0]] <= sent_count;
          tail <= tail + 7'd1;
        end
        if (leaving) begin
          head <= head + 7'd1;
        end
      end
    end

    nak_duplicated: assert property (@(posedge core_clk) disable iff (!core_reset_n)
      !leaving || (head != tail && head_tag == resp_word.tag))
      else $error("slice %0d NAK sent out of order or twice", k);

    nak_lost: assert property (@(posedge core_clk) disable iff (!core_reset_n)
      head == tail || sent_count - head_stamp <= 16'd600)
      else $error("slice %0d NAK lost between slice and response port", k);

    nak_depth: assert property (@(posedge core_clk) disable iff (!core_reset_n)
      tail - head <= 7'd64)
      else $error("slice %0d has more than 64 NAKs in flight", k);
  end

endmodule
