rtl/hhd_pkg.sv
rtl/hhd_clock_gate.sv
rtl/hhd_counter_ram.sv
rtl/hhd_candidate_ram.sv
rtl/hhd_counter_lane.sv
rtl/hhd_insert_queue.sv
rtl/hhd_crossing.sv
rtl/hhd_node.sv
rtl/hhd_candidate_table.sv
rtl/hhd_query_engine.sv
rtl/hhd_slice_ctrl.sv
rtl/hhd_slice_stats.sv
rtl/hhd_slice.sv
rtl/hhd_clk_phase.sv
rtl/hhd_reload.sv
rtl/hhd_axi_slave.sv
rtl/hhd_axi_regs.sv
rtl/hhd_window_timer.sv
rtl/hhd_root_counter.sv
rtl/hhd_west.sv
rtl/hhd_reporter_regs.sv
rtl/hhd_candidate_queue.sv
rtl/hhd_heavy_set.sv
rtl/hhd_discount.sv
rtl/hhd_walk.sv
rtl/hhd_record_out.sv
rtl/hhd_reporter.sv
rtl/hhd_top.sv
tb/hhd_tb_clock_gate_cell.sv
tb/models/fakeregfile_128x64.v
tb/models/fakeram_256x128.v
tb/hhd_tb_axi_monitor.sv
tb/hhd_tb_report_monitor.sv
tb/hhd_tb.sv
