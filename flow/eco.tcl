set skip_lef 1
source flow/libraries.tcl
read_db $::env(A0_DB)
set scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

source flow/$level/route.tcl
source flow/$level/eco.tcl

set eco $::env(ECO_DIR)
file mkdir $eco/final $eco/parasitics
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# FROZEN CELLS
# Registers, latches, clock gates, macros and every cell of the clock tree keep
# their masters and places. Repair may size, swap and buffer the rest.
set frozen [all_registers -cells]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    lappend frozen [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend frozen [get_cells [[$iterm getInst] getName]]
    }
  }
}
set_dont_touch $frozen

# A0 STATE
set start_master {}
set start_place {}
set logic_count 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} continue
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_place [$inst getName] [$inst getLocation]
  if {$type ne "CORE_WELLTAP"} {
    incr logic_count
  }
}
set move_limit [expr {int(0.04 * $logic_count)}]

# Footprint of a kit cell, without its threshold flavour
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Changes against A0: added, resized (new footprint), swapped (same footprint, other
# threshold) and moved cells, and the SLVT share of the logic cells.
proc changes {} {
  global block start_master start_place
  set tally [dict create added {} resized {} swapped {} moved {}]
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      dict incr counts $vt
    }
    set name [$inst getName]
    if {![dict exists $start_master $name]} {
      dict lappend tally added $name
      continue
    }
    set old [dict get $start_master $name]
    if {$old ne $master} {
      if {[footprint $old] eq [footprint $master]} {
        dict lappend tally swapped $name
      } else {
        dict lappend tally resized $name
      }
    }
    if {[dict get $start_place $name] ne [$inst getLocation]} {
      dict lappend tally moved $name
    }
  }
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  dict set tally slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
  return $tally
}

# One line of the round table, and the reports behind it
proc record_round {round moves} {
  global eco move_limit
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  set tally [changes]
  set added [llength [dict get $tally added]]
  set disturbed [llength [lsort -unique [concat [dict get $tally moved] [dict get $tally added]]]]
  set line [format "round %d {%s} setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f added %d resized %d swapped %d moved %d disturbed %d of %d SLVT %.1f%%" \
    $round $moves [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min] \
    $added [llength [dict get $tally resized]] [llength [dict get $tally swapped]] \
    [llength [dict get $tally moved]] $disturbed $move_limit [dict get $tally slvt_pct]]
  puts $line
  set table [open $eco/rounds.txt a]
  puts $table $line
  close $table
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $eco/setup_$round.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 > $eco/hold_$round.rpt
  return $tally
}

# A0 AT THE B0 CLOCK
file delete $eco/rounds.txt
record_round 0 a0

# ROUNDS
# Each round allows one more kind of move: threshold swaps, which keep every
# footprint, then sizing, then buffers on data paths. The rounds end as soon as
# setup meets its margin and hold is met.
set round 0
foreach moves $eco_rounds {
  if {[worst_slack -max] >= $setup_margin && [worst_slack -min] >= 0} break
  incr round

  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -sequence $moves -skip_last_gasp
  # Hold is repaired only where it now misses its margin, so that ends which met it
  # in A0 get no padding.
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  }

  # Cells that kept their footprint stay locked, so that only new and resized cells
  # are legalized.
  set after [changes]
  set placed [concat [dict get $after added] [dict get $after resized]]
  set status {}
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getName] ni $placed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }

  # New and resized cells lose the wires of every net on their pins.
  set touched {}
  foreach name $placed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # The incremental session also takes the wires off nets at swapped cells, so the
  # router runs after every round.
  global_route -end_incremental
  detailed_route -output_drc $eco/drc_$round.rpt -droute_end_iter $route_iterations
  filler_placement {DECAP* FILLER*}
  global_connect

  record_round $round $moves
}

# B0 DATABASE
set tally [changes]
set slvt [dict get $tally slvt_pct]
check_placement
write_db $eco/final/final.odb
write_def $eco/final/final.def
write_verilog $eco/final/final.v
# The kit has one set of extraction rules, so one file serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/parasitics/SS.spef
file copy -force $eco/parasitics/SS.spef $eco/parasitics/FF.spef

set listing [open $eco/changes.txt w]
foreach kind {added resized swapped moved} {
  foreach name [lsort [dict get $tally $kind]] {
    set old [expr {[dict exists $start_master $name] ? [dict get $start_master $name] : "-"}]
    puts $listing "$kind $name $old [[[$block findInst $name] getMaster] getName]"
  }
}
close $listing

if {$slvt > $slvt_limit} {
  puts [format "FAIL: SLVT is %.1f%% of the logic cells, over %.0f%%" $slvt $slvt_limit]
  exit 1
}
set disturbed [llength [lsort -unique [concat [dict get $tally moved] [dict get $tally added]]]]
if {$disturbed > $move_limit} {
  puts "FAIL: $disturbed cells added or moved, over $move_limit"
  exit 1
}
