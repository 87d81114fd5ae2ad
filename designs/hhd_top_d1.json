{
  "top": "hhd_top",
  "files": [
    "build/rtl_d1/hhd_pkg.sv",
    "build/rtl_d1/hhd_clock_gate.sv",
    "build/rtl_d1/hhd_counter_ram.sv",
    "build/rtl_d1/hhd_candidate_ram.sv",
    "build/rtl_d1/hhd_counter_lane.sv",
    "build/rtl_d1/hhd_insert_queue.sv",
    "build/rtl_d1/hhd_crossing.sv",
    "build/rtl_d1/hhd_node.sv",
    "build/rtl_d1/hhd_candidate_table.sv",
    "build/rtl_d1/hhd_query_engine.sv",
    "build/rtl_d1/hhd_slice_ctrl.sv",
    "build/rtl_d1/hhd_slice_stats.sv",
    "build/rtl_d1/hhd_slice.sv",
    "build/rtl_d1/hhd_clk_phase.sv",
    "build/rtl_d1/hhd_reload.sv",
    "build/rtl_d1/hhd_axi_slave.sv",
    "build/rtl_d1/hhd_revision_id.sv",
    "build/rtl_d1/hhd_axi_regs.sv",
    "build/rtl_d1/hhd_window_timer.sv",
    "build/rtl_d1/hhd_root_counter.sv",
    "build/rtl_d1/hhd_west.sv",
    "build/rtl_d1/hhd_reporter_regs.sv",
    "build/rtl_d1/hhd_candidate_queue.sv",
    "build/rtl_d1/hhd_heavy_set.sv",
    "build/rtl_d1/hhd_discount.sv",
    "build/rtl_d1/hhd_walk.sv",
    "build/rtl_d1/hhd_record_out.sv",
    "build/rtl_d1/hhd_reporter.sv",
    "build/rtl_d1/hhd_top.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "build/bench_d1/model/hhd_model.py",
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
      "build/bench_d1/tb/hhd_tb_axi_monitor.sv",
      "build/bench_d1/tb/hhd_tb_report_monitor.sv",
      "build/bench_d1/tb/hhd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench_d1/tests/cases"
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
      "+test=reset_mix +seed=25",
      "+test=owed +seed=26"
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
      "constraints/hhd_top_d0.func.sdc",
      "constraints/hhd_top_d0.shift.sdc"
    ]
  }
}
