set site_width 0.054
set row_height 0.270
set db [ord::get_db]
set block [ord::get_db_block]
set slice_master [$db findMaster hhd_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]

# OUTLINE
# The height is fixed by the blocks above and below. The six slices sit in one
# row against the north edge, 8 um apart, and the strip left under them carries
# the clock trunk, scan_en and the slice_id ties. The west end holds the header
# registers, the window timer and the AXI block, the east end the reporter; each
# is sized from its share of the top's own cells at the target utilization.
set height [expr {541 * $row_height}]
set channel 8.0
set utilization 0.50
set growth 1.20
set own_area 0.0
set east_flops 0.0
set all_flops 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set own_area [expr {$own_area + $area}]
  if {[$master isSequential]} {
    set all_flops [expr {$all_flops + $area}]
    if {[string match u_reporter* [string map {\\ {}} [$inst getName]]]} {
      set east_flops [expr {$east_flops + $area}]
    }
  }
}
set east_share [expr {$all_flops > 0 ? $east_flops / $all_flops : 0.5}]
proc end_width {area} {
  set width [expr {$area * $::growth / $::utilization / $::height}]
  expr {ceil($width / $::site_width) * $::site_width}
}
set west_width [end_width [expr {$own_area * (1 - $east_share)}]]
set east_width [end_width [expr {$own_area * $east_share}]]
set width [expr {$west_width + 6 * $slice_width + 5 * $channel + $east_width}]
set width [expr {ceil($width / $site_width) * $site_width}]
puts [format "outline %.3f x %.3f um (%.1f:1): own cells %.0f um2, west end %.1f um, east end %.1f um" \
  $width $height [expr {$width / $height}] $own_area $west_width $east_width]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SLICES
# All six have one orientation, so each slice's east bus pins face the next
# slice's west pins across the channel at the same heights.
set slice_y [expr {$height - $slice_height}]
for {set index 0} {$index < 6} {incr index} {
  set x [expr {$west_width + $index * ($slice_width + $channel)}]
  set x [expr {round($x / 0.048) * 0.048}]
  set slice [$block findInst u_slice_$index]
  if {$slice eq "NULL"} {
    error "no slice u_slice_$index"
  }
  place_macro -macro_name u_slice_$index -location [list $x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.27

# PINS
source flow/hhd_top/pins.tcl
