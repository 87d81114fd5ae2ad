# Every late path of a routed database at a given clock, for the ECO plan
set skip_lef 1
source flow/libraries.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set out $::env(OUT)
file mkdir $out
puts "setup WNS [format %.1f [worst_slack -max -corner slow]] TNS [format %.1f [total_negative_slack -max -corner slow]]"
puts "hold WNS [format %.1f [worst_slack -min -corner fast]] TNS [format %.1f [total_negative_slack -min -corner fast]]"
report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 20000 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {input_pin} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/hold_paths.rpt
