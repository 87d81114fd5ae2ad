# CHAINS THROUGH THE ROW
# Chain i takes a band of the west end's flops from scan_in[i] to slice 0, runs
# through the six slices as the RTL wires them, and takes a band of the east end's
# flops from slice 5 to scan_out[i], where a lockup latch ends it. In the west end
# the aclk flops come first and a lockup latch on aclk hands over to the clk
# flops, so the chain enters slice 0 from a flop of its own clock.
set middle [[$block getDieArea] xCenter]
set core_clock [[$block findBTerm clk] getNet]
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
  set axi_flops {}
  set core_flops {}
  foreach entry $west {
    set root [clock_root [lindex $entry 0]]
    if {$root eq $core_clock} {
      lappend core_flops $entry
    } else {
      lappend axi_flops $entry
      set axi_clock $root
    }
  }

  set start [port_net "scan_in\[$chain\]"]
  if {[llength $axi_flops]} {
    set latch [odb::dbInst_create $block $latch_master "scan_${chain}_lockup_aclk"]
    [$latch findITerm CLK] connect $axi_clock
    stitch_chain "scan_${chain}_axi" $axi_flops $start [$latch findITerm D] none 6.0
    set start [odb::dbNet_create $block "scan_${chain}_lockup_aclk_q"]
    [$latch findITerm Q] connect $start
  }
  stitch_chain "scan_${chain}_west" $core_flops $start [$first findITerm "scan_in\[$chain\]"] none 6.0
  # The row's scan output comes from synthesis on a net named after the port. The
  # port leaves that net below, so the net is renamed to keep one name for one net.
  set row_out [[$last findITerm "scan_out\[$chain\]"] getNet]
  $row_out rename "scan_${chain}_row_out"
  stitch_chain "scan_${chain}_east" $east $row_out \
    [$block findBTerm "scan_out\[$chain\]"] latch 6.0
  puts "chain $chain: [llength $axi_flops] aclk and [llength $core_flops] clk flops in the west end, six slices,\
    [llength $east] flops in the east end"
  incr chain
}
