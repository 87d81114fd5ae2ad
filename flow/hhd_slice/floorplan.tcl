set site_width 0.054
set row_height 0.270
set counter_width 8.360
set counter_height 33.600
set candidate_width 16.720
set candidate_height 84.000

# OUTLINE
# The die is about six times as long as it is tall, and its height is a slice's
# plus the south strip under the row. Its length is six slices, five channels, a
# keep-out at each end region and the two end regions, whose cells fill about
# 6,700 um2 at their own utilization (taken from the top's layouts). A slice's
# area A follows from its cells at 52%, with scan flops, repair and taps expected
# to add a fifth. Its height h then solves
#   aspect (h + strip) = (6 A + end_area) / h + channels and keep-outs
# and its width is A / h. Rows stop one row short of the north and south edges, so
# that no rail or rail via stands past the outline.
set aspect 6.0
set strip 9.936
set end_area 6700.0
set fixed_width [expr {5 * 8.100 + 2 * 1.080}]
set utilization 0.52
set growth 1.20
set row_margin $row_height
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set needed [expr {($macro_area + $growth * $cell_area) / $utilization}]
set b [expr {$aspect * $strip - $fixed_width}]
set c [expr {-(6 * $needed + $end_area)}]
set ideal [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set rows [expr {int(round(($ideal - 2 * $row_margin) / $row_height))}]
set height [expr {$rows * $row_height + 2 * $row_margin}]
# An even number of sites keeps every slice corner of the row on the 0.108 um grid.
set sites [expr {2 * int(ceil($needed / $height / $site_width / 2))}]
set width [expr {$sites * $site_width}]
# A later revision keeps the released outline, whatever its own cells come to.
if {[info exists released_outline]} {
  lassign $released_outline width height
}
set middle_band [expr {$height - 2 * $counter_height}]
puts [format "outline %.3f x %.3f um (height %.2f um solved): cells %.0f um2, macros %.0f um2, middle band %.2f um" \
  $width $height $ideal $cell_area $macro_area $middle_band]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($row_margin * 1000) || [$box yMax] > round(($height - $row_margin) * 1000)} {
    odb::dbRow_destroy $row
  }
}

# COUNTER RAMS
# Each node column holds a lane at the north edge (row 0) and one at the south
# edge (row 1). A lane is bank A with its pins east, the lane logic, and bank B with
# its pins west, so neighbouring columns meet back to back, a little apart so that
# snapping to the tracks cannot make them overlap. The north lane is
# flipped so that the address and clock pins face the middle band, as in the south
# lane.
set candidate_channel 5.0
set port_strip 4.0
set columns 4
set column_width [expr {($width - $candidate_width - $candidate_channel - $port_strip) / $columns}]
set back_gap 0.216
set lane_logic [expr {$column_width - 2 * $counter_width - $back_gap}]
puts [format "node column %.2f um, lane logic %.2f um" $column_width $lane_logic]

# Each counter RAM is found by its master, and its column, lane and bank by the
# node, row and bank indices in its hierarchical name.
set counters {}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set plain [string map {\\ {}} $name]
      if {![regexp {g_node\[(\d+)\].*g_row\[(\d+)\].*g_bank\[(\d+)\]} $plain -> node row bank]} {
        error "counter RAM $name has no node, row and bank in its name"
      }
      lappend counters [list $name $node $row $bank]
    }
    fakeram_256x128 { lappend candidates $name }
  }
}
if {[llength $counters] != 16 || [llength $candidates] != 1} {
  error "expected 16 counter RAMs and one candidate RAM, found [llength $counters] and [llength $candidates]"
}

# RAM pins are 24 nm squares on M4 at the west edge of the master, between the
# RAM's M4 supply bars. Each RAM is put with its pins on M4 tracks and its pin
# column half-way between two M5 tracks. Where an M5 track ran over the pins, the
# router dropped vias beside the supply bars and left spacing faults at every pin.
# Pins on the east edge (R180, MY) and flipped pins (R180, MX) need their own phase.
set track 0.048
proc on_track {value phase} {
  expr {round(($value - $phase) / $::track) * $::track + $phase}
}
set west_phase [expr {$track / 2}]
set east_phase [expr {fmod(2 * $track - fmod($counter_width - 0.024, $track) + $track / 2, $track)}]
set flip_phase [expr {$track / 2}]

# The M5 straps drop vias onto the RAMs' M4 supply bars wherever they cross a RAM.
# A strap over a pin column puts those vias 37 nm from the pin wires, under the
# 40 nm end-to-end spacing of M4, so each RAM steps towards its lane logic, a
# track at a time, until its pin column stands 0.15 um clear of every strap.
source flow/hhd_slice/straps.tcl
proc clear_of_straps {x pins_east} {
  set offset [dict get $::m5_straps offset]
  set pitch [dict get $::m5_straps pitch]
  set low [expr {$offset - 0.15}]
  set high [expr {$offset + 2 * [dict get $::m5_straps width] + [dict get $::m5_straps spacing] + 0.15}]
  set step [expr {$pins_east ? $::track : -$::track}]
  for {set tries 0} {$tries < 40} {incr tries} {
    set pin_low [expr {$pins_east ? $x + $::counter_width - 0.024 : $x}]
    set phase [expr {fmod($pin_low, $pitch)}]
    if {$phase + 0.024 < $low || $phase > $high} {
      return $x
    }
    set x [expr {$x + $step}]
  }
  error "no place clear of the M5 straps near x = $x"
}

foreach counter $counters {
  lassign $counter name column row bank
  set x [expr {$column * $column_width + $back_gap / 2 + $bank * ($counter_width + $lane_logic)}]
  set x [on_track $x [expr {$bank ? $west_phase : $east_phase}]]
  set x [clear_of_straps $x [expr {!$bank}]]
  if {$row == 0} {
    set y [on_track [expr {$height - $counter_height - $track / 2}] $flip_phase]
    set orientation [expr {$bank ? "MX" : "R180"}]
  } else {
    set y 0.0
    set orientation [expr {$bank ? "R0" : "MY"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# CANDIDATE RAM
# It stands at the east side, centred on the middle band, with its pins west
# towards a channel that keeps them clear of the last column's bank B. It is
# taller than the band and blocks M1 to M4, so a strip of rows east of it keeps
# the east bus pins and their registers on M4 at the heights of the west pins.
set candidate_x [on_track [expr {$width - $port_strip - $candidate_width}] $west_phase]
set candidate_x [clear_of_straps $candidate_x 0]
set candidate_y [on_track [expr {($height - $candidate_height) / 2}] 0.0]
place_macro -macro_name [lindex $candidates 0] -location [list $candidate_x $candidate_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# RAM PIN GAPS
# Between a RAM's pin column and its M4 obstruction lies a 76 nm gap with an M5
# track over it. The router ran wires along that track between two pins of one net
# and dropped vias into the gap, whose M4 then touched the RAM's supply bars. M5 is
# blocked over each gap, so every pin is reached on M4 from the lane logic.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {R180 MY}} {
    set x1 [expr {[$box xMax] - 100}]
    set x2 [expr {[$box xMax] - 24}]
  } else {
    set x1 [expr {[$box xMin] + 24}]
    set x2 [expr {[$box xMin] + 100}]
  }
  odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
}

# ROWS AND TAPS
# Rows stop about a micron short of each RAM, so that the router has room beside
# the pin columns to step down onto the RAM pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.27

# PINS
source flow/hhd_slice/pins.tcl
