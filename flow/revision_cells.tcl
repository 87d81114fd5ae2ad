# REVISION ID CELLS
# Each bit's pair of tie cells goes beside the read multiplexer logic that the
# bit feeds, both cells side by side and fixed, so that a metal-only revision
# finds its other cell a few tracks away.
source flow/fixed_spots.tcl
set block [ord::get_db_block]
set pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $revision_cells $name] && [regexp {^(.*)u_(high|low)$} $name -> prefix]} {
    dict lappend pairs $prefix $inst
  }
}
if {[dict size $pairs] != 16} {
  error "found [dict size $pairs] revision ID bits, 16 expected"
}
dict for {prefix cells} $pairs {
  set x 0
  set y 0
  set loads 0
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [[$load getInst] getLocation] load_x load_y
          incr x $load_x
          incr y $load_y
          incr loads
        }
      }
    }
  }
  if {$loads == 0} {
    error "revision ID bit $prefix drives nothing"
  }
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set spot [free_spot [expr {$x / $loads}] [expr {$y / $loads}] $width]
  if {$spot eq {}} {
    error "no room for revision ID bit $prefix"
  }
  lassign $spot left bottom top orientation
  foreach cell [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    $cell setOrient $orientation
    $cell setLocation $left $bottom
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    incr left [[$cell getMaster] getWidth]
  }
}
puts "[dict size $pairs] revision ID bits placed beside their loads"
