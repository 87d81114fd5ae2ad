{
  "top": "hhd_top",
  "files": [
    "rtl/hhd_pkg.sv",
    "rtl/hhd_clock_gate.sv",
    "rtl/hhd_counter_ram.sv",
    "rtl/hhd_candidate_ram.sv",
    "rtl/hhd_counter_lane.sv",
    "rtl/hhd_insert_queue.sv",
    "rtl/hhd_crossing.sv",
    "rtl/hhd_node.sv",
    "rtl/hhd_candidate_table.sv",
    "rtl/hhd_query_engine.sv",
    "rtl/hhd_slice_ctrl.sv",
    "rtl/hhd_slice_stats.sv",
    "rtl/hhd_slice.sv",
    "rtl/hhd_clk_phase.sv",
    "rtl/hhd_reload.sv",
    "rtl/hhd_axi_slave.sv",
    "rtl/hhd_axi_regs.sv",
    "rtl/hhd_window_timer.sv",
    "rtl/hhd_root_counter.sv",
    "rtl/hhd_west.sv",
    "rtl/hhd_reporter_regs.sv",
    "rtl/hhd_candidate_queue.sv",
    "rtl/hhd_heavy_set.sv",
    "rtl/hhd_discount.sv",
    "rtl/hhd_walk.sv",
    "rtl/hhd_record_out.sv",
    "rtl/hhd_reporter.sv",
    "rtl/hhd_top.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/hhd_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_throughput_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "aclk",
      "period_ns": 1.81818,
      "target_ns": 1.81818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hhd_tb",
    "files": [
      "tb/hhd_tb_axi_monitor.sv",
      "tb/hhd_tb_report_monitor.sv",
      "tb/hhd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay +case=lattice +seed=11",
      "+test=replay +case=directed +seed=12",
      "+test=replay +case=seeds +seed=13",
      "+test=replay +case=window_change +seed=14",
      "+test=replay +case=saturate +seed=15",
      "+test=registers +seed=21",
      "+test=stall +seed=22",
      "+test=core_reset +seed=23",
      "+test=axi_reset +seed=24",
      "+test=reset_mix +seed=25"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "hhd_slice"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hhd_top.func.sdc",
      "constraints/hhd_top.shift.sdc"
    ]
  }
}
