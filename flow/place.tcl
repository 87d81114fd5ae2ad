set skip_lef 1
source flow/libraries.tcl
read_db $build/2_floorplan/scan.odb
set scan_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

source flow/$level/place.tcl

# PORT BUFFERS
# Every port that switches meets a buffer of its own, so that the level's timing
# at its pins does not hang on the logic behind them.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

file mkdir $build/3_place
write_db $build/3_place/placed.odb
write_def $build/3_place/placed.def
write_verilog $build/3_place/placed.v

# REPORTS
set reports $build/3_place
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold.rpt
report_failing_paths -format tsv -file $reports/failing.tsv
