set site_width 0.054
set row_height 0.270
set counter_width 8.360
set counter_height 33.600
set candidate_width 16.720
set candidate_height 84.000

# OUTLINE
# Two lanes of counter RAMs, one on each edge, and the middle band between them
# set the height. The width then follows from the area at the target utilization.
# Scan flops, repair and taps are expected to add a fifth to the cells.
set utilization 0.52
set growth 1.20
set middle_band 68.88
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
set rows [expr {int(ceil((2 * $counter_height + $middle_band) / $row_height))}]
set height [expr {$rows * $row_height}]
set needed [expr {($macro_area + $growth * $cell_area) / $utilization}]
set sites [expr {int(ceil($needed / $height / $site_width))}]
set width [expr {$sites * $site_width}]
puts [format "outline %.3f x %.3f um: cells %.0f um2, macros %.0f um2" $width $height $cell_area $macro_area]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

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

foreach counter $counters {
  lassign $counter name column row bank
  set x [expr {$column * $column_width + $back_gap / 2 + $bank * ($counter_width + $lane_logic)}]
  set x [on_track $x [expr {$bank ? $west_phase : $east_phase}]]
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
set candidate_y [on_track [expr {($height - $candidate_height) / 2}] 0.0]
place_macro -macro_name [lindex $candidates 0] -location [list $candidate_x $candidate_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# Rows stop about a micron short of each RAM, so that the router has room beside
# the pin columns to step down onto the RAM pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.27

# PINS
source flow/hhd_slice/pins.tcl
