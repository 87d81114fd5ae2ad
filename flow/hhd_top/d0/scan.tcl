# SPARE CELLS
# The top's logic lies in its two ends and at the heads of the channels, while
# the strip between them holds only trunk repeaters. Each end gets a column of
# groups, four in the narrow west end and five in the wider east end, so that
# every point lies within about 24 um of one, and each channel head gets one in
# the strip below it.
set die [$block getDieArea]
set height [expr {[$die yMax] / 1000.0}]
set west_end [expr {[[[$block findInst u_slice_0] getBBox] xMin] / 1000.0}]
set east_end [expr {[[[$block findInst u_slice_5] getBBox] xMax] / 1000.0}]
set strip_top [expr {[[[$block findInst u_slice_0] getBBox] yMin] / 1000.0}]
set spare_regions [list [list 0 0 $west_end $height 1 4] [list $east_end 0 [expr {[$die xMax] / 1000.0}] $height 1 5]]
for {set index 0} {$index < 5} {incr index} {
  set channel_west [expr {[[[$block findInst u_slice_$index] getBBox] xMax] / 1000.0}]
  set channel_east [expr {[[[$block findInst u_slice_[expr {$index + 1}]] getBBox] xMin] / 1000.0}]
  lappend spare_regions [list $channel_west 0 $channel_east $strip_top 1 1]
}

# SCAN ORDER
set scan_order gate
