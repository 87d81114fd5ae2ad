name,figure,value
hhd_slice,bench_cycles,40960
hhd_slice,bench_throughput_mpps,960.06
hhd_slice,bench_traffic_end_ns,43614.9
hhd_slice,bench_traffic_start_ns,950.981
hhd_slice,cell_area_um2,5295.88
hhd_slice,core_area_um2,21589.4
hhd_slice,die_area_um2,21589.4
hhd_slice,excepted_endpoints,0
hhd_slice,exceptions,2
hhd_slice,hold_slack_ns,0.009185
hhd_slice,period_ns,1.0416
hhd_slice,power_mw,76.4281
hhd_slice,setup_slack_ns,0.033054
hhd_slice,synth_cells,31041
hhd_slice,timed_endpoints,31656
hhd_slice,wire_length_um,319352
