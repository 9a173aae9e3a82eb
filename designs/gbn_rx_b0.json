{
  "top": "gbn_rx",
  "files": [
    "build/b0/src/rtl/gbn_pkg.sv",
    "build/b0/src/rtl/gbn_clock_gate.sv",
    "build/b0/src/rtl/gbn_regfile_128x64.sv",
    "build/b0/src/rtl/gbn_ram_256x34.sv",
    "build/b0/src/rtl/gbn_input_queue.sv",
    "build/b0/src/rtl/gbn_issue_arbiter.sv",
    "build/b0/src/rtl/gbn_tables.sv",
    "build/b0/src/rtl/gbn_state_loop.sv",
    "build/b0/src/rtl/gbn_event_loop.sv",
    "build/b0/src/rtl/gbn_nak_tracker.sv",
    "build/b0/src/rtl/gbn_record_queue.sv",
    "build/b0/src/rtl/gbn_control.sv",
    "build/b0/src/rtl/gbn_table_sweep.sv",
    "build/b0/src/rtl/gbn_status_counters.sv",
    "build/b0/src/rtl/gbn_timer_armed.sv",
    "build/b0/src/rtl/gbn_timer_buffer.sv",
    "build/b0/src/rtl/gbn_timer_queue.sv",
    "build/b0/src/rtl/gbn_timer_scan.sv",
    "build/b0/src/rtl/gbn_timer_sweep.sv",
    "build/b0/src/rtl/gbn_timers.sv",
    "build/b0/src/rtl/gbn_invariant_check.sv",
    "build/b0/src/rtl/gbn_slice.sv",
    "build/b0/src/rtl/gbn_sync.sv",
    "build/b0/src/rtl/gbn_reset_sync.sv",
    "build/b0/src/rtl/gbn_edge_sync.sv",
    "build/b0/src/rtl/gbn_ram_2048x39.sv",
    "build/b0/src/rtl/gbn_ram_256x128.sv",
    "build/b0/src/rtl/gbn_lanes.sv",
    "build/b0/src/rtl/gbn_merge.sv",
    "build/b0/src/rtl/gbn_record_build.sv",
    "build/b0/src/rtl/gbn_out_queue.sv",
    "build/b0/src/rtl/gbn_nak_report.sv",
    "build/b0/src/rtl/gbn_reg_crossing.sv",
    "build/b0/src/rtl/gbn_reg_map.sv",
    "build/b0/src/rtl/gbn_tick.sv",
    "build/b0/src/rtl/gbn_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gbn_rx_tb",
    "files": [
      "build/b0/src/tb/gbn_tb_pkg.sv",
      "build/b0/src/tb/gbn_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b0/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=timers +seed=4",
      "+test=registers_echo +seed=5",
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
  "model": "build/b0/src/model/gbn_model.py",
  "macros": [
    "gbn_slice",
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gbn_rx/config.mk",
    "sdc": [
      "constraints/gbn_rx_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
