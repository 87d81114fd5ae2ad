# One session for each corner, so that no view takes another corner's
# clock-to-output times. The constraints are read without port drivers, which the
# model would otherwise count into every arc.
set skip_lef 1
source flow/libraries.tcl
read_db $build/final/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

file mkdir $build/views
set corner [lindex $corners 0]
set suffix [lindex $corners 1]
write_timing_model -corner $corner -library_name ${level}_$suffix $build/views/${level}_$suffix.lib
if {$suffix eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef

  # Supply shapes at the die edge reach up to 23 nm past it (M5 strap ends, and the
  # rails with their vias on the north edge), and the abstract blocked every layer
  # out to their outer edge, so no wire of the top could reach the pins on the south
  # edge without a short. Each layer is now blocked over the die and over its own
  # shapes beyond it.
  set die [[ord::get_db_block] getDieArea]
  set beyond {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }]
        foreach layer $layers {
          dict lappend beyond $layer "     RECT  [join $rect] ;"
        }
      }
    }
  }
  set width [expr {[$die dx] / 1000.0}]
  set height [expr {[$die dy] / 1000.0}]
  set file [open $build/views/$level.lef]
  set lines [split [read $file] \n]
  close $file
  set in_obstruction 0
  set clipped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x1 y1 x2 y2 tail]} {
      set line "$head[expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]$tail"
    }
    if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    lappend clipped $line
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] && [dict exists $beyond $layer]} {
      lappend clipped {*}[lsort -unique [dict get $beyond $layer]]
    }
  }
  set file [open $build/views/$level.lef w]
  puts -nonewline $file [join $clipped \n]
  close $file
}
