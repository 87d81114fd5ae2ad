# AXI CLOCK, REPLICA OF THE TRUNK
# aclk must track clk on every crossing path at every corner, so it reaches the
# AXI block through the same cells at the same spacing as clk's trunk to the
# west end. Wire and cell delays then scale alike from SS to FF. The trunk is
# read from the built clk tree: the stages on the way to the AXI block's clk
# registers whose output wire is long. Their copies run from the aclk pin down
# the west end and along the strip, and a few local buffers, the kind that
# clk's own tree uses in the west end, then meet the crossing registers at SS.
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
# The clk and aclk registers of the AXI block that exchange data, found by the
# timing graph in both directions.
set axi_registers {}
set core_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] == 0} continue
  set clock [get_name [lindex $clocks 0]]
  if {$clock eq "aclk"} {
    lappend axi_registers $inst
  } elseif {[string match u_axi* [$inst getName]]} {
    lappend core_registers $inst
  }
}
set axi_names [lmap inst $axi_registers {$inst getName}]
set crossing_core {}
foreach inst $core_registers {
  set name [$inst getName]
  set sources [get_cells -quiet -of_objects [all_fanin -to [get_pins $name/D] -startpoints_only -flat]]
  set sinks [get_cells -quiet -of_objects [all_fanout -from [get_pins $name/QN] -endpoints_only -flat]]
  foreach cell [concat $sources $sinks] {
    if {[get_full_name $cell] in $axi_names} {
      lappend crossing_core $inst
      break
    }
  }
}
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
puts "[llength $crossing_core] clk and [llength $axi_registers] aclk registers of the AXI block"
report_arrivals "before the replica"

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
for {set index 0} {$index < [llength $stages] - 1} {incr index} {
  set here [[lindex $stages $index] getLocation]
  set next [[lindex $stages [expr {$index + 1}]] getLocation]
  set wire [distance $here $next]
  if {$wire < $long_wire} break
  lappend trunk [lindex $stages $index]
  lappend wires $wire
}
if {[llength $trunk] == 0} {
  error "clk reaches the AXI block without a long trunk wire"
}
foreach inst $trunk wire $wires {
  puts [format "clk trunk: %s %s, %.1f um to the next stage" [$inst getName] [[$inst getMaster] getName] \
    [expr {$wire / double($dbu)}]]
}

# The copies go down the west end from the aclk pin and east along the strip,
# each a trunk wire from the one before, and the last drives aclk's own tree.
set root [lindex [clock_stages [lindex $axi_registers 0]] 0]
set pin_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set strip_y [expr {[[[$block findInst u_slice_0] getBBox] yMin] / 2}]
set x [$pin_box xMin]
set y [expr {[$pin_box yMin] - $dbu}]
set places [list [list $x $y]]
foreach wire [lrange $wires 0 end-1] {
  set down [expr {min($wire, $y - $strip_y)}]
  set y [expr {$y - $down}]
  set x [expr {$x + $wire - $down}]
  lappend places [list $x $y]
}
for {set index [expr {[llength $trunk] - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $places $index] x y
  insert_buffer -net aclk -buffer_cell [[[lindex $trunk $index] getMaster] getName] \
    -buffer_name aclk_trunk -net_name aclk_trunk \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts [format "aclk trunk: %d copies, the last at (%.1f, %.1f), %.1f um from aclk's own tree" [llength $trunk] \
  [expr {[lindex $places end 0] / double($dbu)}] [expr {[lindex $places end 1] / double($dbu)}] \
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
