# A revision with aclk_tree "replica" builds aclk's way in as a copy of clk's trunk.
if {[info exists aclk_tree] && $aclk_tree eq "replica"} {
  source flow/hhd_top/aclk_replica.tcl
  return
}

# AXI CLOCK DELAY
# aclk clocks only the AXI block, so its own tree is short, while clk reaches the
# west end over the trunk and behind the slices' insertion delay. Every transfer
# between the two is timed as a synchronous path, so aclk gets a chain of
# buffers at its root until its flops' mean arrival meets that of the west end's
# clk flops at the slow corner.
set block [ord::get_db_block]
set west_end [expr {[[[$block findInst u_slice_0] getBBox] xMin]}]

proc west_arrivals {} {
  set sums {clk 0.0 aclk 0.0}
  set counts {clk 0 aclk 0}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lindex [$inst getLocation] 0] > $::west_end} continue
    set pin [get_pins "[$inst getName]/CLK"]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict set sums $clock [expr {[dict get $sums $clock] + [get_property $pin arrival_max_rise]}]
    dict incr counts $clock
  }
  list [expr {[dict get $sums clk] / [dict get $counts clk]}] [expr {[dict get $sums aclk] / [dict get $counts aclk]}]
}

set delay_cell BUFx2_ASAP7_75t_R
set pin_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set chain_x [expr {[$pin_box xMin] / 1000.0 + 1.0}]
set chain_y [expr {[$pin_box yMin] / 1000.0 - 1.0}]
estimate_parasitics -placement
lassign [west_arrivals] core axi
puts [format "west end before the aclk delay: clk %.1f ps, aclk %.1f ps" $core $axi]
set stages 0
set step 0.0
while {$core - $axi > $step / 2 && $stages < 40} {
  insert_buffer -net aclk -buffer_cell $delay_cell -buffer_name aclk_delay -net_name aclk_delay \
    -location [list $chain_x [expr {$chain_y - 0.27 * $stages}]]
  estimate_parasitics -placement
  set before $axi
  lassign [west_arrivals] core axi
  set step [expr {$axi - $before}]
  incr stages
}
puts [format "west end after %d delay stages: clk %.1f ps, aclk %.1f ps" $stages $core $axi]
