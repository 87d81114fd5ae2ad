set skip_lef 1
source flow/libraries.tcl
read_db $build/2_floorplan/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source flow/$level/power.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_floorplan/power.odb
write_def $build/2_floorplan/power.def
