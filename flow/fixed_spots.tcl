# FREE PLACES AMONG FIXED CELLS
# Fixed cells and macros, with a row's clearance round the macros.
set obstacles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? 270 : 0}]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc free_of {obstacles x1 y1 x2 y2} {
  foreach box $obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

# The free place of a given width in the rows nearest a point, searched outwards
# from it, nearest rows first. A cell that is put there joins the obstacles.
proc free_spot {x y width} {
  set reach [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set near {}
  foreach box $::obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > $x - $reach && $bx1 < $x + $reach && $by2 > $y - $reach && $by1 < $y + $reach} {
      lappend near $box
    }
  }
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$row_distance < $reach} {
      lappend rows [list $row_distance $row]
    }
  }
  set best {}
  set best_distance $reach
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry row_distance row
    if {$row_distance >= $best_distance} break
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {1} {incr step} {
      set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      set distance [expr {$row_distance + abs($offset)}]
      if {$distance >= $best_distance} break
      set x1 [expr {$first + $offset}]
      set x2 [expr {$x1 + $width}]
      if {$x1 < [$box xMin] || $x2 > [$box xMax]} continue
      if {[free_of $near $x1 [$box yMin] $x2 [$box yMax]]} {
        set best [list $x1 [$box yMin] [$box yMax] [$row getOrient]]
        set best_distance $distance
        break
      }
    }
  }
  if {$best ne {}} {
    lassign $best x1 y1 y2
    lappend ::obstacles [list $x1 $y1 [expr {$x1 + $width}] $y2]
  }
  return $best
}

