set skip_lef 1
source flow/libraries.tcl
read_db $build/2_floorplan/scan.odb
set scan_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

source flow/$level/place.tcl
revision_settings place

# PORT BUFFERS
# Every port that switches meets a buffer of its own, so that the level's timing
# at its pins does not hang on the logic behind them.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $placement_density

# A level whose pins face a neighbour's across a channel keeps each port buffer at
# its pin, so that the neighbour drives only the channel and the pin stub. The
# placer would pull the buffer towards its loads, far into the level.
if {$buffers_at_pins} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set inset [expr {round(1.0 * 1000)}]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset)}]
    $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
  puts "$moved port buffers moved to their pins"
}

# A revision with its ID in tie cells puts them beside their loads.
if {[info exists revision_cells]} {
  source flow/revision_cells.tcl
}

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
