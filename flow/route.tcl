set skip_lef 1
source flow/libraries.tcl
read_db $build/4_cts/cts.odb
set scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

source flow/$level/route.tcl

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file mkdir $build/5_route
global_route -congestion_report_file $build/5_route/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
global_connect
write_db $build/5_route/global.odb

# DETAILED ROUTE
detailed_route -output_drc $build/5_route/drc.rpt -droute_end_iter $route_iterations
write_db $build/5_route/routed.odb
write_def $build/5_route/routed.def
