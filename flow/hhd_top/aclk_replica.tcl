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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Stages from the clk port to a register, root first.
proc clock_stages {inst} {
  set stages {}
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne {}} {
    set stages [linsert $stages 0 $driver]
    set net [[clock_input $driver] getNet]
  }
  return $stages
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# CROSSING REGISTERS
# The clk registers that exchange data with aclk registers, found by the timing
# graph in both directions from each aclk register.
set axi_registers {}
set core_names {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] == 0} continue
  set clock [get_name [lindex $clocks 0]]
  if {$clock eq "aclk"} {
    lappend axi_registers $inst
  } elseif {$clock eq "clk"} {
    dict set core_names [$inst getName] $inst
  }
}
set crossing {}
foreach inst $axi_registers {
  set name [$inst getName]
  set sources [get_fanin -to [get_pins $name/D] -startpoints_only -only_cells]
  set sinks [get_fanout -from [get_pins $name/QN] -endpoints_only -only_cells]
  foreach cell [concat $sources $sinks] {
    set other [get_full_name $cell]
    if {[dict exists $core_names $other]} {
      dict set crossing $other [dict get $core_names $other]
    }
  }
}
set crossing_core [dict values $crossing]
if {[llength $crossing_core] == 0 || [llength $axi_registers] == 0} {
  error "no crossing between aclk and clk registers found"
}

proc mean_arrival {registers property} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] $property]}]
  }
  expr {$sum / [llength $registers]}
}

proc report_arrivals {label} {
  estimate_parasitics -placement
  foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    set core [mean_arrival $::crossing_core $property]
    set axi [mean_arrival $::axi_registers $property]
    puts [format "%s, %s: clk crossing registers %.1f ps, aclk registers %.1f ps, aclk %+.1f ps" \
      $label $corner $core $axi [expr {$axi - $core}]]
    dict set gaps $corner [expr {$core - $axi}]
  }
  return $gaps
}
puts "[llength $crossing_core] clk registers exchange data with [llength $axi_registers] aclk registers"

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
set turn_length [expr {($total + ($root_x - $pin_x) - ($root_y - $strip_y) + $descent) / 2.0}]
set along 0
set turn_copy 0
set best {}
for {set index 0} {$index < [llength $wires]} {incr index} {
  if {$along > $descent && ($best eq {} || abs($along - $turn_length) < $best)} {
    set best [expr {abs($along - $turn_length)}]
    set turn_copy $index
  }
  incr along [lindex $wires $index]
}
set places {}
set along 0
set turn_x {}
for {set index 0} {$index < [llength $trunk]} {incr index} {
  if {$along <= $descent} {
    lappend places [list $pin_x [expr {$pin_y - $along}]]
  } elseif {$turn_copy == 0 || $index <= $turn_copy} {
    lappend places [list [expr {$pin_x + $along - $descent}] $strip_y]
    set turn_x [expr {$pin_x + $along - $descent}]
  } else {
    lappend places [list [expr {$turn_x - ($along - $turn_length_at)}] $strip_y]
  }
  if {$index == $turn_copy} {
    set turn_length_at $along
  }
  incr along [lindex $wires $index]
}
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
# aclk's own tree, until the aclk registers meet the clk crossing registers at SS.
set feed [[[$root findITerm A] getNet] getName]
lassign [$root getLocation] root_x root_y
set stages 0
set step 0.0
while {[dict get $gaps SS] > $step / 2 && $stages < 20} {
  set before [dict get $gaps SS]
  insert_buffer -net $feed -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name aclk_local -net_name aclk_local \
    -location [list [expr {$root_x / double($dbu)}] [expr {($root_y - 270 * ($stages + 1)) / double($dbu)}]]
  incr stages
  set gaps [report_arrivals "after $stages local stages"]
  set step [expr {$before - [dict get $gaps SS]}]
}
