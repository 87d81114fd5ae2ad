source flow/libraries.tcl
read_verilog $build/1_synth/synth.v
link_design $level
set scan_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

revision_settings floorplan
source flow/$level/floorplan.tcl

file mkdir $build/2_floorplan
write_db $build/2_floorplan/floorplan.odb
write_def $build/2_floorplan/floorplan.def
