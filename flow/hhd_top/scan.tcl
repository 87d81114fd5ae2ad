# CHAINS THROUGH THE ROW
# Chain i takes a band of the west end's flops from scan_in[i] to slice 0, runs
# through the six slices as the RTL wires them, and takes a band of the east end's
# flops from slice 5 to scan_out[i], where a lockup latch ends it.
set middle [expr {[[$block getDieArea] xCenter]}]
set west_flops {}
set east_flops {}
foreach entry $scan_flops {
  if {[lindex $entry 1] < $middle} {
    lappend west_flops $entry
  } else {
    lappend east_flops $entry
  }
}
set first [$block findInst u_slice_0]
set last [$block findInst u_slice_5]
set chain 0
foreach west [bands $west_flops 8] east [bands $east_flops 8] {
  set in [stitch_chain "scan_${chain}_west" $west [port_net "scan_in\[$chain\]"] \
    [$first findITerm "scan_in\[$chain\]"] none 6.0]
  set out [stitch_chain "scan_${chain}_east" $east [[$last findITerm "scan_out\[$chain\]"] getNet] \
    [$block findBTerm "scan_out\[$chain\]"] latch 6.0]
  puts "chain $chain: $in west flops, six slices, $out east flops"
  incr chain
}
