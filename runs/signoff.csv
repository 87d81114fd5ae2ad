name,figure,value
hhd_slice,bench_cycles,40960
hhd_slice,bench_throughput_mpps,960.06
hhd_slice,bench_traffic_end_ns,43616
hhd_slice,bench_traffic_start_ns,952.022
hhd_slice,cell_area_um2,5286.74
hhd_slice,core_area_um2,21513.9
hhd_slice,die_area_um2,21592
hhd_slice,excepted_endpoints,0
hhd_slice,exceptions,2
hhd_slice,hold_slack_ns,0.010123
hhd_slice,period_ns,1.0416
hhd_slice,power_mw,76.1205
hhd_slice,setup_slack_ns,0.047364
hhd_slice,synth_cells,31041
hhd_slice,timed_endpoints,31656
hhd_slice,wire_length_um,312632
hhd_slice-b0,bench_cycles,40960
hhd_slice-b0,bench_throughput_mpps,1000
hhd_slice-b0,bench_traffic_end_ns,41874
hhd_slice-b0,bench_traffic_start_ns,914
hhd_slice-b0,cell_area_um2,5286.74
hhd_slice-b0,core_area_um2,21513.9
hhd_slice-b0,die_area_um2,21592
hhd_slice-b0,excepted_endpoints,0
hhd_slice-b0,exceptions,2
hhd_slice-b0,hold_slack_ns,0.010121
hhd_slice-b0,period_ns,1
hhd_slice-b0,power_mw,78.546
hhd_slice-b0,setup_slack_ns,0.028217
hhd_slice-b0,synth_cells,31041
hhd_slice-b0,timed_endpoints,31656
hhd_slice-b0,wire_length_um,312632
hhd_slice-c0,bench_cycles,40960
hhd_slice-c0,bench_throughput_mpps,1100.11
hhd_slice-c0,bench_traffic_end_ns,38063.5
hhd_slice-c0,bench_traffic_start_ns,830.826
hhd_slice-c0,cell_area_um2,5282.73
hhd_slice-c0,core_area_um2,21513.9
hhd_slice-c0,die_area_um2,21592
hhd_slice-c0,excepted_endpoints,0
hhd_slice-c0,exceptions,2
hhd_slice-c0,hold_slack_ns,0.010052
hhd_slice-c0,period_ns,0.90909
hhd_slice-c0,power_mw,84.668
hhd_slice-c0,setup_slack_ns,0.027697
hhd_slice-c0,synth_cells,31041
hhd_slice-c0,timed_endpoints,31656
hhd_slice-c0,wire_length_um,312700
hhd_slice-d0,bench_cycles,40960
hhd_slice-d0,bench_throughput_mpps,1100.11
hhd_slice-d0,bench_traffic_end_ns,38063.5
hhd_slice-d0,bench_traffic_start_ns,830.826
hhd_slice-d0,cell_area_um2,5326.69
hhd_slice-d0,core_area_um2,21513.9
hhd_slice-d0,die_area_um2,21592
hhd_slice-d0,excepted_endpoints,0
hhd_slice-d0,exceptions,2
hhd_slice-d0,hold_slack_ns,0.009901
hhd_slice-d0,period_ns,0.90909
hhd_slice-d0,power_mw,85.2782
hhd_slice-d0,setup_slack_ns,0.019995
hhd_slice-d0,synth_cells,31503
hhd_slice-d0,timed_endpoints,31706
hhd_slice-d0,wire_length_um,323885
hhd_top,bench_cycles,40960
hhd_top,bench_throughput_mpps,960.06
hhd_top,bench_traffic_end_ns,43616
hhd_top,bench_traffic_start_ns,952.022
hhd_top,cell_area_um2,3758.51
hhd_top,core_area_um2,151246
hhd_top,die_area_um2,151760
hhd_top,excepted_endpoints,8
hhd_top,exceptions,3
hhd_top,hold_slack_ns,0.01029
hhd_top,period_ns,1.0416
hhd_top,power_mw,461.02
hhd_top,setup_slack_ns,0.068751
hhd_top,synth_cells,16949
hhd_top,timed_endpoints,30080
hhd_top,wire_length_um,166498
hhd_top-b0,bench_cycles,40960
hhd_top-b0,bench_throughput_mpps,1000
hhd_top-b0,bench_traffic_end_ns,41874
hhd_top-b0,bench_traffic_start_ns,914
hhd_top-b0,cell_area_um2,3758.51
hhd_top-b0,core_area_um2,151246
hhd_top-b0,die_area_um2,151760
hhd_top-b0,excepted_endpoints,8
hhd_top-b0,exceptions,3
hhd_top-b0,hold_slack_ns,0.01029
hhd_top-b0,period_ns,1
hhd_top-b0,power_mw,475.751
hhd_top-b0,setup_slack_ns,0.027151
hhd_top-b0,synth_cells,16949
hhd_top-b0,timed_endpoints,30080
hhd_top-b0,wire_length_um,166498
hhd_top-c0,bench_cycles,40960
hhd_top-c0,bench_throughput_mpps,1100.11
hhd_top-c0,bench_traffic_end_ns,38063.5
hhd_top-c0,bench_traffic_start_ns,830.826
hhd_top-c0,cell_area_um2,3757.47
hhd_top-c0,core_area_um2,151246
hhd_top-c0,die_area_um2,151760
hhd_top-c0,excepted_endpoints,8
hhd_top-c0,exceptions,3
hhd_top-c0,hold_slack_ns,0.010282
hhd_top-c0,period_ns,0.90909
hhd_top-c0,power_mw,512.932
hhd_top-c0,setup_slack_ns,0.019157
hhd_top-c0,synth_cells,16949
hhd_top-c0,timed_endpoints,30080
hhd_top-c0,wire_length_um,166502
hhd_top-d0,bench_cycles,40960
hhd_top-d0,bench_throughput_mpps,1100.11
hhd_top-d0,bench_traffic_end_ns,38063.5
hhd_top-d0,bench_traffic_start_ns,830.826
hhd_top-d0,cell_area_um2,3662.18
hhd_top-d0,core_area_um2,151246
hhd_top-d0,die_area_um2,151760
hhd_top-d0,excepted_endpoints,8
hhd_top-d0,exceptions,3
hhd_top-d0,hold_slack_ns,0.013836
hhd_top-d0,period_ns,0.90909
hhd_top-d0,power_mw,516.757
hhd_top-d0,setup_slack_ns,0.035596
hhd_top-d0,synth_cells,17093
hhd_top-d0,timed_endpoints,30108
hhd_top-d0,wire_length_um,175743
hhd_top-d1,bench_cycles,40960
hhd_top-d1,bench_throughput_mpps,1100.11
hhd_top-d1,bench_traffic_end_ns,38063.5
hhd_top-d1,bench_traffic_start_ns,830.826
hhd_top-d1,cell_area_um2,3662.18
hhd_top-d1,core_area_um2,151246
hhd_top-d1,die_area_um2,151760
hhd_top-d1,excepted_endpoints,8
hhd_top-d1,exceptions,3
hhd_top-d1,hold_slack_ns,0.013836
hhd_top-d1,period_ns,0.90909
hhd_top-d1,power_mw,516.758
hhd_top-d1,setup_slack_ns,0.035596
hhd_top-d1,synth_cells,17017
hhd_top-d1,timed_endpoints,30108
hhd_top-d1,wire_length_um,176180
