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

# OUTLINE
# A supply shape past the outline would meet the parent's wires unchecked.
set die [[ord::get_db_block] getDieArea]
set outside 0
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
      }
    }
  }
}
if {$outside > 0} {
  error "$outside supply shapes stand past the outline"
}
write_db $build/2_floorplan/power.odb
write_def $build/2_floorplan/power.def
