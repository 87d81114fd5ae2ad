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

# LIMITS
# The specification's limits on a level: at most 4% of its instances added or
# moved, and SLVT on at most 35% of its cells. ECO_MOVE_PCT and ECO_SLVT_PCT
# override them only to show that the checks below fail.
set move_pct [expr {[info exists ::env(ECO_MOVE_PCT)] ? $::env(ECO_MOVE_PCT) : 4}]
set slvt_limit [expr {[info exists ::env(ECO_SLVT_PCT)] ? $::env(ECO_SLVT_PCT) : 35}]

set eco $::env(ECO_DIR)
file delete -force $eco/final
file mkdir $eco/final $eco/parasitics
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# FROZEN CELLS
# Registers, latches, clock gates, macros and every cell of the clock tree keep
# their masters and places. Repair may size, swap and buffer the rest.
set frozen {}
foreach cell [all_registers -cells] {
  dict set frozen [[sta::sta_to_db_inst $cell] getName] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    dict set frozen [$inst getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set frozen [[$iterm getInst] getName] 1
    }
  }
}
set_dont_touch [get_cells [dict keys $frozen]]

# FROZEN NETS
# The scan chains, the scan enable tree and the ports keep their wiring, so that
# no hold buffer lands inside a chain and no port gains a cell. Latches are only
# the chains' lockup latches.
set latches {}
foreach cell [all_registers -cells -level_sensitive] {
  dict set latches [[sta::sta_to_db_inst $cell] getName] 1
}
set held_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set held_nets [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set latch [dict exists $latches [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {$latch || [[$iterm getMTerm] getName] in {SI SE}} {
      dict set held_nets [$net getName] $net
    }
  }
}
set_dont_touch [get_nets [dict keys $held_nets]]

# A0 STATE
set start_master {}
set start_place {}
set instance_count 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} continue
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_place [$inst getName] [$inst getLocation]
  if {$type ne "CORE_WELLTAP"} {
    incr instance_count
  }
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set start_pins {}
dict for {name net} $held_nets {
  dict set start_pins $name [net_pins $net]
}

# RUN
set commit unknown
catch {
  set commit [exec git rev-parse --short HEAD]
  if {[catch {exec git diff --quiet HEAD -- flow/eco.tcl flow/$level/eco.tcl flow/$level/route.tcl flow/libraries.tcl constraints}]} {
    append commit "+changes"
  }
}
set table [open $eco/rounds.txt w]
puts $table [list run commit $commit date [clock format [clock seconds] -format "%Y-%m-%d %H:%M" -gmt 1] \
  level $level a0 $::env(A0_DB) period $::env(CLOCK_PERIOD) instances $instance_count]
close $table

# Footprint of a kit cell, without its threshold flavour
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Function of a kit cell, without its drive. The clock inverter is an inverter too.
proc function {master} {
  regsub {x[0-9]+(p[0-9]+)?[a-z]*$} [footprint $master] {} base
  regsub {^CKINVDC$} $base INV base
  return $base
}

# Changes against A0: added, removed, resized (new footprint), swapped (same
# footprint, other threshold) and moved cells, and the SLVT share of the cells.
proc changes {} {
  global block start_master start_place
  set tally [dict create added {} removed {} resized {} swapped {} moved {}]
  set counts [dict create L 0 R 0 SL 0]
  set present {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      dict incr counts $vt
    }
    set name [$inst getName]
    dict set present $name 1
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
  foreach name [dict keys $start_master] {
    if {![dict exists $present $name]} {
      dict lappend tally removed $name
    }
  }
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  dict set tally cells $cells
  dict set tally slvt [dict get $counts SL]
  dict set tally slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
  dict set tally disturbed [llength [lsort -unique [concat [dict get $tally moved] [dict get $tally added]]]]
  return $tally
}

# One line of the round table, and the reports behind it
proc record_round {round moves} {
  global eco instance_count
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  set tally [changes]
  set line [list round $round moves $moves \
    setup_wns [format %.1f [worst_slack -max -corner slow]] setup_tns [format %.1f [total_negative_slack -max -corner slow]] \
    hold_wns [format %.1f [worst_slack -min -corner fast]] hold_tns [format %.1f [total_negative_slack -min -corner fast]]]
  foreach kind {swapped resized added moved removed} {
    lappend line $kind [llength [dict get $tally $kind]]
  }
  lappend line disturbed [dict get $tally disturbed] instances $instance_count \
    slvt [dict get $tally slvt] cells [dict get $tally cells] slvt_pct [format %.2f [dict get $tally slvt_pct]]
  puts $line
  set table [open $eco/rounds.txt a]
  puts $table $line
  close $table
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $eco/setup_$round.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 > $eco/hold_$round.rpt
  return $tally
}

# A0 AT THE B0 CLOCK
foreach old [glob -nocomplain $eco/round_*.v $eco/setup_*.rpt $eco/hold_*.rpt $eco/drc_*.rpt] {
  file delete $old
}
record_round 0 a0

# ROUNDS
# Each round allows one more kind of move: threshold swaps, which keep every
# footprint, then sizing, then buffers on data paths. The rounds end as soon as
# setup meets its margin and hold is met, or once a limit is passed.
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

  set tally [record_round $round $moves]
  write_verilog $eco/round_$round.v
  if {100.0 * [dict get $tally disturbed] / $instance_count > $move_pct || [dict get $tally slvt_pct] > $slvt_limit} break
}

# CHANGE LIST
set tally [changes]
set listing [open $eco/changes.txt w]
foreach kind {added removed resized swapped moved} {
  foreach name [lsort [dict get $tally $kind]] {
    set old [expr {[dict exists $start_master $name] ? [dict get $start_master $name] : "-"}]
    set inst [$block findInst $name]
    set new [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
    puts $listing "$kind $name $old $new"
  }
}
close $listing

# RULES OF A ROUND
set failures {}
set disturbed [dict get $tally disturbed]
if {100.0 * $disturbed / $instance_count > $move_pct} {
  lappend failures [format "%d of %d instances added or moved (%.2f%%), over %s%%" \
    $disturbed $instance_count [expr {100.0 * $disturbed / $instance_count}] $move_pct]
}
if {[dict get $tally slvt_pct] > $slvt_limit} {
  lappend failures [format "SLVT is %.2f%% of the cells, over %s%%" [dict get $tally slvt_pct] $slvt_limit]
}
foreach name [dict get $tally removed] {
  lappend failures "$name ([dict get $start_master $name]) was removed"
}
foreach name [dict get $tally added] {
  set master [[[$block findInst $name] getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $master]} {
    lappend failures "$name ($master) was added and is no buffer"
  }
}
foreach name [dict get $tally resized] {
  set master [[[$block findInst $name] getMaster] getName]
  if {[function $master] ne [function [dict get $start_master $name]]} {
    lappend failures "$name changed function from [dict get $start_master $name] to $master"
  }
}
foreach name [dict keys $frozen] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] getName] ne [dict get $start_master $name] || [$inst getLocation] ne [dict get $start_place $name]} {
    lappend failures "frozen cell $name changed from [dict get $start_master $name] to [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
dict for {name pins} $start_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    lappend failures "frozen net $name changed its pins"
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}

# B0 DATABASE
check_placement
write_db $eco/final/final.odb
write_def $eco/final/final.def
write_verilog $eco/final/final.v
# The kit has one set of extraction rules, so one file serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/parasitics/SS.spef
file copy -force $eco/parasitics/SS.spef $eco/parasitics/FF.spef
