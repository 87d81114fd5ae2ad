set skip_lef 1
source flow/libraries.tcl
read_db $build/3_place/placed.odb
set scan_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

source flow/$level/cts.tcl
revision_settings cts

# CLOCK TREE
if {![info exists cts_options]} {
  set cts_options {}
}
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_slew $clock_slew -max_skew $clock_skew \
  {*}$cts_options
set_propagated_clock [all_clocks]

# A level whose clocks must arrive together matches its trees here, before repair.
if {[file exists flow/$level/trees.tcl]} {
  source flow/$level/trees.tcl
}

# A revision may order its chains anew by the tree's leaves.
if {[info exists scan_by_arrival] && $scan_by_arrival} {
  source flow/restitch.tcl
}

# The port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_connect

file mkdir $build/4_cts
write_db $build/4_cts/cts.odb
write_def $build/4_cts/cts.def

# REPORTS
set reports $build/4_cts
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew > $reports/skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/limits.rpt
