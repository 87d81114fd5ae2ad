# AXI CLOCK, REPLICA OF THE TRUNK
# aclk must track clk on every crossing path at every corner, so it reaches the
# AXI block through the same cells at the same spacing as clk's trunk to the
# west end. Wire and cell delays then scale alike from SS to FF. The trunk is
# read from the built clk tree: the stages on the way to the clk registers that
# meet aclk ones, up to the last whose output wire is long. Their copies run
# from the aclk pin down the west end and along the strip, and a few local
# buffers, the kind that clk's own tree uses in the west end, then meet the
# crossing registers at SS.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_clock [[$block findBTerm clk] getNet]
set long_wire [expr {40 * $dbu}]

# The replica is judged on the placement estimate.
proc refresh_parasitics {} {
  estimate_parasitics -placement
}
source flow/hhd_top/aclk_pairs.tcl

# TRUNK
# The clk path to the crossing register nearest their mean arrival at SS stands
# for all of them.
set mean [mean_arrival $crossing_core arrival_max_rise]
set representative [lindex $crossing_core 0]
foreach inst $crossing_core {
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {abs($arrival - $mean) < abs([get_property [get_pins [$representative getName]/CLK] arrival_max_rise] - $mean)} {
    set representative $inst
  }
}
set stages [clock_stages $representative]
set trunk {}
set wires {}
set last_long -1
for {set index 0} {$index < [llength $stages] - 1} {incr index} {
  set here [[lindex $stages $index] getLocation]
  set next [[lindex $stages [expr {$index + 1}]] getLocation]
  lappend trunk [lindex $stages $index]
  lappend wires [distance $here $next]
  if {[lindex $wires end] >= $long_wire} {
    set last_long $index
  }
}
set trunk [lrange $trunk 0 $last_long]
set wires [lrange $wires 0 $last_long]
if {[llength $trunk] == 0} {
  error "clk reaches the AXI block without a long trunk wire"
}

# Each stage's copy adds what the stage adds to clk, so the copies stop at the
# last stage that still leaves aclk early at SS, and local buffers take the rest.
proc input_arrival {inst} {
  get_property [get_pins [$inst getName]/[[[clock_input $inst] getMTerm] getName]] arrival_max_rise
}
set gap [dict get [report_arrivals "before the replica"] SS]
set start [input_arrival [lindex $stages 0]]
set copied 0
for {set index 0} {$index < [llength $trunk]} {incr index} {
  set added [expr {[input_arrival [lindex $stages [expr {$index + 1}]]] - $start}]
  puts [format "clk trunk: %s %s, %.1f um to the next stage, %.1f ps from the root at SS" \
    [[lindex $trunk $index] getName] [[[lindex $trunk $index] getMaster] getName] \
    [expr {[lindex $wires $index] / double($dbu)}] $added]
  if {$added <= $gap} {
    set copied [expr {$index + 1}]
  }
}
if {$copied == 0} {
  error "the first stage of clk's trunk alone takes aclk past clk"
}
set trunk [lrange $trunk 0 $copied-1]
set wires [lrange $wires 0 $copied-1]

# The copies run from the aclk pin down the west end, east along the strip and
# back, each a trunk wire from the one before, and the last drives aclk's own
# tree. The way back starts at a copy, so that every wire between copies is as
# long as its original, and the turn is put where the whole way matches the
# trunk. Each copy's net takes the rule of its original.
set root [lindex [clock_stages [lindex $axi_registers 0]] 0]
lassign [$root getLocation] root_x root_y
set pin_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set strip_y [expr {[[[$block findInst u_slice_0] getBBox] yMin] / 2}]
set pin_x [$pin_box xMin]
set pin_y [expr {[$pin_box yMin] - $dbu}]
set descent [expr {$pin_y - $strip_y}]
set total 0
foreach wire $wires {
  incr total $wire
}

# Places of the copies for a way that turns back at a given copy.
proc copy_places {turn_copy} {
  set places {}
  set along 0
  set turn_x {}
  set turn_at {}
  for {set index 0} {$index < [llength $::trunk]} {incr index} {
    if {$along <= $::descent} {
      lappend places [list $::pin_x [expr {$::pin_y - $along}]]
    } elseif {$turn_at eq {}} {
      lappend places [list [expr {$::pin_x + $along - $::descent}] $::strip_y]
      if {$index == $turn_copy} {
        set turn_x [expr {$::pin_x + $along - $::descent}]
        set turn_at $along
      }
    } else {
      lappend places [list [expr {max(0, $turn_x - ($along - $turn_at))}] $::strip_y]
    }
    incr along [lindex $::wires $index]
  }
  return $places
}

# The turn goes where the last copy comes nearest its original's wire from
# aclk's own tree.
set best {}
for {set turn_copy 0} {$turn_copy < [llength $trunk]} {incr turn_copy} {
  set candidate [copy_places $turn_copy]
  set error [expr {abs([distance [lindex $candidate end] [$root getLocation]] - [lindex $wires end])}]
  if {$best eq {} || $error < [lindex $best 1]} {
    set best [list $turn_copy $error $candidate]
  }
}
lassign $best turn_copy turn_error places
set copies {}
for {set index [expr {[llength $trunk] - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $places $index] x y
  set copy [insert_buffer -net aclk -buffer_cell [[[lindex $trunk $index] getMaster] getName] \
    -buffer_name aclk_trunk -net_name aclk_trunk \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set copies [linsert $copies 0 [$block findInst [get_full_name $copy]]]
}
foreach copy $copies original $trunk {
  set rule [[[$original findITerm Y] getNet] getNonDefaultRule]
  set net [[$copy findITerm Y] getNet]
  $net setSigType CLOCK
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
}
puts [format "aclk trunk: %d copies over %.1f um, turning at copy %d, the last %.1f um from aclk's own tree" \
  [llength $copies] [expr {$total / double($dbu)}] $turn_copy \
  [expr {[distance [lindex $places end] [$root getLocation]] / double($dbu)}]]
set gaps [report_arrivals "after the replica"]

# LOCAL STAGES
# Buffers of the kind that clk's tree uses in the west end, beside the root of
# aclk's own tree, until the aclk registers meet the clk crossing registers at
# SS in the mean. The last local stage, or the one before it with the last
# removed, then takes the size that gives the smallest skew over every crossing
# pair at SS and FF.
set feed [[[$root findITerm A] getNet] getName]
set local_stages {}
while {[dict get $gaps SS] > 0 && [llength $local_stages] < 20} {
  lappend local_stages [get_full_name [insert_buffer -net $feed -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name aclk_local \
    -net_name aclk_local -location [list [expr {$root_x / double($dbu)}] \
    [expr {($root_y - 270 * ([llength $local_stages] + 1)) / double($dbu)}]]]]
  set gaps [report_arrivals "after [llength $local_stages] local stages"]
}

# Each choice is the number of local stages and the size of the last one.
proc size_last {stages} {
  set best {}
  foreach cell {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
    replace_cell [lindex $stages end] ${cell}_ASAP7_75t_L
    set skews [pair_skews]
    puts "[llength $stages] local stages, the last $cell: [skew_text $skews]"
    if {$best eq {} || [worst_skew $skews] < [lindex $best 1]} {
      set best [list $cell [worst_skew $skews]]
    }
  }
  replace_cell [lindex $stages end] [lindex $best 0]_ASAP7_75t_L
  return $best
}
if {[llength $local_stages] > 0} {
  set with_last [size_last $local_stages]
  if {[llength $local_stages] > 1} {
    set last [lindex $local_stages end]
    set last_cell [lindex $with_last 0]
    remove_buffers [list $last]
    set without_last [size_last [lrange $local_stages 0 end-1]]
    if {[lindex $without_last 1] < [lindex $with_last 1]} {
      set local_stages [lrange $local_stages 0 end-1]
    } else {
      # The last stage goes back as it was chosen.
      replace_cell [lindex $local_stages end-1] BUFx6f_ASAP7_75t_L
      set feed [[[$root findITerm A] getNet] getName]
      set local_stages [lreplace $local_stages end end [get_full_name [insert_buffer -net $feed \
        -buffer_cell ${last_cell}_ASAP7_75t_L -buffer_name aclk_local -net_name aclk_local \
        -location [list [expr {$root_x / double($dbu)}] [expr {($root_y - 270 * [llength $local_stages]) / double($dbu)}]]]]]
    }
  }
}
set skews [pair_skews]
puts "aclk tree: [llength $copies] trunk copies, [llength $local_stages] local stages, [llength $pairs] crossing pairs, [skew_text $skews]"
