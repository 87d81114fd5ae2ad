set skip_lef 1
source flow/libraries.tcl
read_db $build/5_route/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# FILL
filler_placement {DECAP* FILLER*}
global_connect
check_placement

file mkdir $build/final
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog $build/final/final.v

# REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 5 > $build/final/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/final/hold.rpt
