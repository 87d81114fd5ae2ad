# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run in the layout tool with LEVEL and BUILD_DIR set, e.g. make slice-check.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place/placed.odb"}]
read_db $database
set block [ord::get_db_block]
set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

set die [$block getDieArea]
set west [$die xMin]
set east [$die xMax]
set south [$die yMin]
set north [$die yMax]

# ROUTING LAYERS
source flow/$level/route.tcl
set top_layer [dict get {hhd_slice M6 hhd_top M7} $level]
if {[lindex [split $signal_layers -] 1] ne $top_layer} {
  fail "signal layers $signal_layers end below or above $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# PINS
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name"; return {} }
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "port $name has no pin"; return {} }
  return [[lindex $pins 0] getBBox]
}
proc on_edge {name edge} {
  set box [pin_box $name]
  if {$box eq ""} return
  set at [dict get {west xMin east xMax south yMin north yMax} $edge]
  set want [set ::$edge]
  if {[$box $at] != $want} {
    fail "port $name is not on the $edge edge"
  }
  return $box
}

# MACROS
set counters 0
set candidates 0
set slices 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  set orientation [$inst getOrient]
  switch $master {
    fakeregfile_128x64 {
      incr counters
      regexp {g_bank\[(\d)\]} $name -> bank
      set allowed [expr {$bank == 0 ? {R180 MY} : {R0 MX}}]
      if {$orientation ni $allowed} {
        fail "counter RAM $name is $orientation, so its pins do not face its lane logic"
      }
    }
    fakeram_256x128 {
      incr candidates
      if {$orientation ni {R0 MX}} {
        fail "candidate RAM $name is $orientation, so its pins do not face the channel"
      }
      set candidate $inst
    }
    hhd_slice {
      incr slices
    }
  }
}

if {$level eq "hhd_slice"} {
  # UTILIZATION
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "utilization %.1f%%" $utilization]
  if {abs($utilization - 52.0) > 3.0} {
    fail [format "utilization %.1f%% is not within 3 points of 52%%" $utilization]
  }

  if {$counters != 16 || $candidates != 1} {
    fail "$counters counter RAMs and $candidates candidate RAMs, not 16 and 1"
  }

  # KEEP-OUTS
  # The candidate RAM's pin edge needs its channel clear of counter RAMs, and no
  # cell may stand on a RAM.
  set channel [$candidate getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      if {$inst ne $candidate && [$box yMax] > [$channel yMin] && [$box yMin] < [$channel yMax] &&
          [um [expr {[$channel xMin] - [$box xMax]}]] < 4.5 && [$box xMax] <= [$channel xMin]} {
        fail "[$inst getName] stands within 4.5 um of the candidate RAM's pins"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} continue
      set box [$cell getBBox]
      if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
        fail "cell [$cell getName] stands on [$inst getName]"
        break
      }
    }
  }

  # RAM PINS AND STRAPS
  # No M5 strap may pass within 0.15 um of a RAM's pin column, where its vias onto
  # the RAM's supply bars would stand too close to the pin wires.
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [list [um [$box xMin]] [um [$box xMax]]]
        }
      }
    }
  }
  if {![llength $straps]} {
    fail "no M5 straps to hold the RAM pin columns against"
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {R180 MY}}]
    set pin_low [expr {$pins_east ? [um [$box xMax]] - 0.024 : [um [$box xMin]]}]
    foreach strap [lsort -unique $straps] {
      lassign $strap low high
      if {$pin_low + 0.024 > $low - 0.15 && $pin_low < $high + 0.15} {
        fail [format "an M5 strap at %.3f um passes over the pins of %s" $low [$inst getName]]
      }
    }
  }

  # BUS PINS
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(hdr_in_|rst_in_n|cfg_in_|ans_in_|qry_out_|scan_in)} $name]} continue
    set partner [string map {_in_ _out_ _out_ _in_ rst_in_n rst_out_n scan_in scan_out} $name]
    set box [on_edge $name west]
    set other [on_edge $partner east]
    if {$box ne "" && $other ne "" && [$box yMin] != [$other yMin]} {
      fail "$name and $partner are not at one height"
    }
  }
  foreach name {clk scan_en slice_id[0] slice_id[1] slice_id[2]} {
    on_edge $name south
  }
} else {
  # SLICES
  set slice_def [expr {[info exists ::env(SLICE_DEF)] ? $::env(SLICE_DEF) : "build/hhd_slice/final/final.def"}]
  set per_slice 0
  set file [open $slice_def]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*-\s+\S+\s+(fakeregfile_128x64|fakeram_256x128)\s} $line]} {
      incr per_slice
    }
  }
  close $file
  set total [expr {$slices * $per_slice + $counters + $candidates}]
  puts "$slices slices of $per_slice macros, $total macros in all"
  if {$slices != 6 || $total != 102} {
    fail "$slices slices and $total macros, not 6 and 102"
  }

  # OUTLINE AND CHANNELS
  # About 6:1, taken as within 5% of it, and channels of at most 12 um.
  set ratio [expr {double([$die dx]) / [$die dy]}]
  puts [format "outline %.3f x %.3f um, %.2f:1, %.0f um2" [um [$die dx]] [um [$die dy]] $ratio [expr {[um [$die dx]] * [um [$die dy]]}]]
  if {abs($ratio - 6.0) > 0.3} {
    fail [format "the outline is %.2f:1, not about 6:1" $ratio]
  }
  for {set index 0} {$index < 5} {incr index} {
    set here [$block findInst u_slice_$index]
    set next [$block findInst u_slice_[expr {$index + 1}]]
    if {$here eq "NULL" || $next eq "NULL"} {
      fail "no slice u_slice_$index or its neighbour"
      continue
    }
    set channel [um [expr {[[$next getBBox] xMin] - [[$here getBBox] xMax]}]]
    puts [format "channel %d: %.3f um" $index $channel]
    if {$channel > 12.0 || $channel < 0} {
      fail [format "channel %d is %.3f um wide" $index $channel]
    }
    if {[[$here getBBox] yMin] != [[$next getBBox] yMin]} {
      fail "u_slice_$index and its neighbour are not in one row"
    }
  }

  # TOP PINS
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob $name {
      hdr_* - rst_n - scan_in* { on_edge $name west }
      rpt_* - scan_out* { on_edge $name east }
      s_axi_* - aclk - aresetn {
        set box [on_edge $name north]
        if {$box ne "" && [$box xMax] > $west + ($east - $west) / 6} {
          fail "AXI port $name is not at the west end"
        }
      }
      clk {
        set box [on_edge $name south]
        if {$box ne "" && abs(([$box xMin] + [$box xMax]) / 2 - ($west + $east) / 2) > ($east - $west) / 20} {
          fail "clk is not at the middle of the south edge"
        }
      }
    }
  }
}

# SCAN CHAINS
# A chain is followed from its scan input through each flop's QN to the next SI,
# across the buffers and inverters that repair may have put on the way, and must
# end on a lockup latch that drives the scan output.
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
proc next_on_chain {net {port ""}} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    foreach bterm [[lindex $nets $i] getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [string match DLL* $master]} {
        return [list latch $inst]
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return [list block [$inst findITerm [string map {scan_in scan_out} $pin]]]
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}
set chained 0
set blocks 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $flops} {
    lassign [next_on_chain $net] kind inst
    if {$kind eq "flop"} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
      if {[lindex [next_on_chain $net "scan_out\[$chain\]"] 0] eq "port"} {
        set ended 1
        break
      }
    } elseif {$kind eq "block"} {
      incr blocks
      set net [$inst getNet]
    } else {
      break
    }
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\] through a lockup latch"
  }
  incr chained $length
}
puts "$chained of $flops scan flops on 8 chains, through $blocks slice passes"
if {$chained != $flops} {
  fail "[expr {$flops - $chained}] scan flops are on no chain"
}
if {$level eq "hhd_top" && $blocks != 48} {
  fail "chains pass $blocks slices, not 8 times 6"
}

# SPARE CELLS
if {[info exists ::env(SPARE_REACH)]} {
  source scripts/spare_cells.tcl
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  puts "[llength $failures] failures"
  exit 1
}
puts "PASS: floorplan and scan targets of $level"
