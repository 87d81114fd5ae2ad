set site_width 0.054
set row_height 0.270
set db [ord::get_db]
set block [ord::get_db_block]
set slice_master [$db findMaster hhd_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]

# END REGIONS
# The west end holds the header registers, window timer, root counter and AXI
# block, the east end the reporter. Each is sized from its share of the top's own
# cells: registers by name, the rest in proportion to the registers. Every flop
# grows to its scan twin, and repair, taps and the clock tree add a tenth.
set utilization 0.55
set growth 1.10
set scan_growth [expr {(1.350 - 1.080) * 0.270}] ;# SDFHx1 over DFFHQNx1
set logic_area 0.0
dict set flops west 0.0
dict set flops east 0.0
dict set flop_count west 0
dict set flop_count east 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set side [expr {[string match u_reporter* [string map {\\ {}} [$inst getName]]] ? "east" : "west"}]
    dict set flops $side [expr {[dict get $flops $side] + $area}]
    dict incr flop_count $side
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set flop_area [expr {[dict get $flops west] + [dict get $flops east]}]

# HEIGHT
# The slices stand in one row against the north edge over the south strip, which
# carries the clock trunk, scan_en and the slice_id ties. The slice's own height
# was solved for the die's ratio, so the die's height follows from it.
# The height is a whole number of rows, and slice_y the highest multiple of the M4
# pitch that keeps the row inside it.
set strip 9.936
set height [expr {ceil(($strip + $slice_height) / $row_height - 1e-6) * $row_height}]
set slice_y [expr {floor(($height - $slice_height) / 0.048 + 1e-6) * 0.048}]

# A keep-out beside each slice leaves the router room to reach its bus pins.
set pin_keepout 1.08
proc end_width {side} {
  set share [expr {[dict get $::flops $side] / $::flop_area}]
  set area [expr {[dict get $::flops $side] + $share * $::logic_area + [dict get $::flop_count $side] * $::scan_growth}]
  set width [expr {$area * $::growth / $::utilization / $::height + $::pin_keepout}]
  puts [format "%s end: %.0f um2 of cells after the scan swap, %.2f um wide" $side $area $width]
  expr {ceil($width / 0.108) * 0.108}
}

# The AXI pins go on M5 at the west end's north edge, two tracks apart and clear
# of the M5 straps, so the west end is at least their span plus the keep-out wide.
source flow/hhd_top/straps.tcl
proc clear_of_straps {x} {
  set offset [dict get $::m5_straps offset]
  set pitch [dict get $::m5_straps pitch]
  set low [expr {$offset - 0.1}]
  set high [expr {$offset + 2 * [dict get $::m5_straps width] + [dict get $::m5_straps spacing] + 0.1}]
  set phase [expr {fmod($x, $pitch)}]
  if {$phase >= $low && $phase <= $high} {
    set x [expr {$x - $phase + $high}]
  }
  # The quotient can come out a hair over a whole number of tracks, which a plain
  # ceil would round up past a free track.
  expr {ceil(($x - 0.012) / 0.048 - 1e-6) * 0.048 + 0.012}
}
set axi_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(aclk|aresetn|s_axi_.*)$} [$bterm getName]]} {
    incr axi_count
  }
}
set x [clear_of_straps 0.4]
for {set index 1} {$index < $axi_count} {incr index} {
  set x [clear_of_straps [expr {$x + 0.096}]]
}
set axi_width [expr {ceil(($x + 0.1 + $pin_keepout) / 0.108) * 0.108}]
set west_width [expr {max([end_width west], $axi_width)}]
set east_width [end_width east]
if {[info exists released_ends]} {
  lassign $released_ends west_width east_width
}
puts [format "AXI pins: %d over %.2f um of the north edge, west end %.2f um" $axi_count $x $west_width]

# OUTLINE
# Slice corners sit on a 0.108 um grid, which holds their M3 clock pin on an M3
# track and is a whole number of sites, and slice_y is a multiple of the M4 pitch,
# so the bus pins are on the top's M4 tracks. Rows stop one row short of the north
# and south edges, so that no rail stands past the outline.
set channel 8.100
set width [expr {$west_width + 6 * $slice_width + 5 * $channel + $east_width}]
set width [expr {ceil($width / 0.108) * 0.108}]
puts [format "outline %.3f x %.3f um (%.2f:1), slices at y = %.3f, strip %.2f um" \
  $width $height [expr {$width / $height}] $slice_y $slice_y]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($row_height * 1000) || [$box yMax] > round(($height - $row_height) * 1000)} {
    odb::dbRow_destroy $row
  }
}

# SLICES
# All six have one orientation, so each slice's east bus pins face the next
# slice's west pins across the channel at the same heights.
for {set index 0} {$index < 6} {incr index} {
  set x [expr {$west_width + $index * ($slice_width + $channel)}]
  set slice [$block findInst u_slice_$index]
  if {$slice eq "NULL"} {
    error "no slice u_slice_$index"
  }
  place_macro -macro_name u_slice_$index -location [list $x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $pin_keepout -halo_width_y 0.27

# The channels carry only the straight bus wires between slices. Their rows go,
# with their taps, so that no rail vias stand on the M4 tracks of those wires.
set channels {}
for {set index 0} {$index < 5} {incr index} {
  set west_edge [[[$block findInst u_slice_$index] getBBox] xMax]
  set east_edge [[[$block findInst u_slice_[expr {$index + 1}]] getBBox] xMin]
  lappend channels [list $west_edge $east_edge]
}
set strip_top [expr {round($slice_y * 1000)}]
proc in_channel {box} {
  if {[$box yMax] <= $::strip_top} { return 0 }
  foreach channel $::channels {
    if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1]} { return 1 }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [in_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
set removed 0
foreach row [$block getRows] {
  if {[in_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "$removed row segments removed from the channels"
foreach channel $channels {
  create_blockage -region [list [expr {[lindex $channel 0] / 1000.0}] $slice_y [expr {[lindex $channel 1] / 1000.0}] $height]
}

# STRIP
# Logic of the ends stays out of the strip under a soft blockage, which leaves
# it to the clock trunk, the scan_en buffers, repair and the ties.
create_blockage -region [list $west_width 0 [expr {$width - $east_width}] $slice_y] -soft

# SLICE POSITION TIES
# Each slice gets its own tie cells, placed by its south pins, in place of the
# two that synthesis shares across the die.
set tie_masters [dict create 0 [$db findMaster TIELOx1_ASAP7_75t_R] 1 [$db findMaster TIEHIx1_ASAP7_75t_R]]
set tie_pins [dict create 0 L 1 H]
set shared {}
for {set index 0} {$index < 6} {incr index} {
  set slice [$block findInst u_slice_$index]
  foreach value {0 1} {
    set net ""
    for {set bit 0} {$bit < 3} {incr bit} {
      if {(($index >> $bit) & 1) != $value} continue
      set iterm [$slice findITerm "slice_id\[$bit\]"]
      set old [$iterm getNet]
      if {$old ne "NULL" && $old ni $shared} {
        lappend shared $old
      }
      if {$net eq ""} {
        set tie [odb::dbInst_create $block [dict get $tie_masters $value] "slice_${index}_tie_$value"]
        set net [odb::dbNet_create $block "slice_${index}_id_$value"]
        [$tie findITerm [dict get $tie_pins $value]] connect $net
      }
      $iterm disconnect
      $iterm connect $net
    }
  }
}
foreach net $shared {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# PINS
source flow/hhd_top/pins.tcl
