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
# A supply shape past the outline would meet the parent's wires unchecked. The
# grid runs the top's M7 straps 9 nm past the north and south edges, so a strap
# that overhangs by less than a tenth of a micron is cut back to the edge.
set die [[ord::get_db_block] getDieArea]
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set x1 [expr {max([$box xMin], [$die xMin])}]
      set y1 [expr {max([$box yMin], [$die yMin])}]
      set x2 [expr {min([$box xMax], [$die xMax])}]
      set y2 [expr {min([$box yMax], [$die yMax])}]
      set cut [expr {max([$box xMax] - $x2, $x1 - [$box xMin], [$box yMax] - $y2, $y1 - [$box yMin])}]
      if {$cut > 0 && $cut < 100} {
        set layer [$box getTechLayer]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type
      }
    }
  }
}
# The supply pins drawn on those straps are cut back with them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [expr {max([$box xMin], [$die xMin])}]
      set y1 [expr {max([$box yMin], [$die yMin])}]
      set x2 [expr {min([$box xMax], [$die xMax])}]
      set y2 [expr {min([$box yMax], [$die yMax])}]
      set cut [expr {max([$box xMax] - $x2, $x1 - [$box xMin], [$box yMax] - $y2, $y1 - [$box yMin])}]
      if {$cut > 0 && $cut < 100} {
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      }
    }
  }
}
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
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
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
