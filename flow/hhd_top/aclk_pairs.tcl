# AXI CLOCK AND ITS CROSSING PAIRS
# Shared by the replica of the trunk and its trim after routing. The caller
# defines refresh_parasitics, which brings the parasitics up to date.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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
set axi_names {}
set core_names {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] == 0} continue
  set clock [get_name [lindex $clocks 0]]
  set name [string map {\\ {}} [$inst getName]]
  if {$clock eq "aclk"} {
    lappend axi_registers $inst
    dict set axi_names $name 1
  } elseif {$clock eq "clk"} {
    dict set core_names $name $inst
  }
}

# Pairs are kept as the clock pins of the launching and capturing registers.
set crossing {}
set pairs {}
proc register_of {pin} {
  set cell [get_cells -of_objects $pin]
  return [expr {[string match SDFH* [get_property $cell ref_name]] ? [get_full_name $cell] : {}}]
}
proc clock_pin {pin} {
  get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"
}
set axi_outputs [lmap inst $axi_registers {get_pins [$inst getName]/QN}]
set axi_inputs [concat {*}[lmap inst $axi_registers {list [get_pins [$inst getName]/D] [get_pins [$inst getName]/SI]}]]
foreach end [get_fanout -from $axi_outputs -endpoints_only] {
  set capture [register_of $end]
  if {$capture eq {} || ![dict exists $core_names $capture]} continue
  foreach start [get_fanin -to $end -startpoints_only] {
    set launch [register_of $start]
    if {$launch ne {} && [dict exists $axi_names $launch]} {
      dict set crossing $capture [dict get $core_names $capture]
      lappend pairs [list [clock_pin $start] [clock_pin $end] aclk]
    }
  }
}
foreach end $axi_inputs {
  foreach start [get_fanin -to $end -startpoints_only] {
    set launch [register_of $start]
    if {$launch ne {} && [dict exists $core_names $launch]} {
      dict set crossing $launch [dict get $core_names $launch]
      lappend pairs [list [clock_pin $start] [clock_pin $end] clk]
    }
  }
}
set pairs [lsort -unique $pairs]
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

# Skew of every crossing pair, capture less launch, at SS (late) and FF (early),
# as the range of each direction: aclk to clk, then clk to aclk. aclk_offset
# (ps by corner) moves the aclk side, where the estimate is known to read it
# early or late.
set aclk_offset {SS 0.0 FF 0.0}
proc pair_skews {} {
  refresh_parasitics
  set result {}
  foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    set offset [dict get $::aclk_offset $corner]
    set arrival {}
    set ranges {aclk {} clk {}}
    foreach pair $::pairs {
      lassign $pair launch capture from
      foreach pin [list $launch $capture] {
        if {![dict exists $arrival $pin]} {
          dict set arrival $pin [get_property $pin $property]
        }
      }
      set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch] + ($from eq "aclk" ? -$offset : $offset)}]
      set range [dict get $ranges $from]
      if {$range eq {}} {
        set range [list $skew $skew]
      } else {
        set range [list [expr {min([lindex $range 0], $skew)}] [expr {max([lindex $range 1], $skew)}]]
      }
      dict set ranges $from $range
    }
    dict set result $corner [concat [dict get $ranges aclk] [dict get $ranges clk]]
  }
  return $result
}

proc worst_skew {skews} {
  set worst 0.0
  dict for {corner range} $skews {
    foreach skew $range {
      set worst [expr {max($worst, abs($skew))}]
    }
  }
  return $worst
}

proc skew_text {skews} {
  set text {}
  dict for {corner range} $skews {
    lappend text [format "%s aclk to clk %+.1f to %+.1f, clk to aclk %+.1f to %+.1f ps" $corner {*}$range]
  }
  join $text ", "
}

proc report_arrivals {label} {
  refresh_parasitics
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
