{
  "top": "gbn_slice",
  "files": [
    "rtl/gbn_pkg.sv",
    "rtl/gbn_clock_gate.sv",
    "rtl/gbn_regfile_128x64.sv",
    "rtl/gbn_ram_256x34.sv",
    "rtl/gbn_input_queue.sv",
    "rtl/gbn_issue_arbiter.sv",
    "rtl/gbn_tables.sv",
    "rtl/gbn_state_loop.sv",
    "rtl/gbn_event_loop.sv",
    "rtl/gbn_nak_tracker.sv",
    "rtl/gbn_record_queue.sv",
    "rtl/gbn_control.sv",
    "rtl/gbn_table_sweep.sv",
    "rtl/gbn_status_counters.sv",
    "rtl/gbn_timer_armed.sv",
    "rtl/gbn_timer_buffer.sv",
    "rtl/gbn_timer_queue.sv",
    "rtl/gbn_timer_scan.sv",
    "rtl/gbn_timer_sweep.sv",
    "rtl/gbn_timers.sv",
    "rtl/gbn_invariant_check.sv",
    "rtl/gbn_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gbn_rx_tb",
    "files": [
      "rtl/gbn_sync.sv",
      "rtl/gbn_reset_sync.sv",
      "rtl/gbn_edge_sync.sv",
      "rtl/gbn_ram_2048x39.sv",
      "rtl/gbn_ram_256x128.sv",
      "rtl/gbn_lanes.sv",
      "rtl/gbn_merge.sv",
      "rtl/gbn_record_build.sv",
      "rtl/gbn_out_queue.sv",
      "rtl/gbn_nak_report.sv",
      "rtl/gbn_reg_crossing.sv",
      "rtl/gbn_reg_map.sv",
      "rtl/gbn_tick.sv",
      "rtl/gbn_rx.sv",
      "tb/gbn_tb_pkg.sv",
      "tb/gbn_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=timers +seed=4",
      "+test=registers +seed=5",
      "+test=wrap +seed=6",
      "+test=review +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_reg +seed=9",
      "+test=reset_min +seed=10 +reg_period_ns=5.04",
      "+test=lanes +seed=11",
      "+test=connections +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gbn_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gbn_slice/config.mk",
    "sdc": [
      "constraints/gbn_slice_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
