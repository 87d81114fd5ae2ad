set skip_lef 1
source flow/libraries.tcl
read_db $::env(START_DB)
set scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

source flow/$level/route.tcl
source $::env(ECO_SETTINGS)
source flow/eco_changes.tcl

set eco $::env(ECO_DIR)
file delete -force $eco/final $eco/rounds
file mkdir $eco/rounds
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# HELD CELLS AND NETS
set_dont_touch [get_cells [held_cells $block]]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}
set_dont_touch [get_nets [dict keys [held_nets $block]]]

# REFERENCE
# B0 starts from A0 and writes A0's state; a later stepping reads it.
if {[info exists ::env(REFERENCE)]} {
  set reference [read_reference $::env(REFERENCE)]
} else {
  set reference [reference_state $block]
  write_reference $reference $eco/reference.txt
}
set instance_count [dict get $reference instances]

# RUN
set commit unknown
catch {
  set commit [exec git rev-parse --short HEAD]
  if {[catch {exec git diff --quiet HEAD -- flow/eco.tcl flow/eco_changes.tcl $::env(ECO_SETTINGS) flow/$level/route.tcl flow/libraries.tcl constraints}]} {
    append commit "+changes"
  }
}
set table [open $eco/rounds.txt w]
puts $table [list run commit $commit date [clock format [clock seconds] -format "%Y-%m-%d %H:%M" -gmt 1] \
  level $level start $::env(START_DB) period $::env(CLOCK_PERIOD) instances $instance_count]
close $table

# One line of the round table, and the reports behind it
proc record_round {round moves} {
  global eco instance_count block reference
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  set tally [changes $block $reference]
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
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 1 > $eco/rounds/setup_$round.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $eco/rounds/hold_$round.rpt
  return $tally
}

# START AT THE NEW CLOCK
record_round 0 start

# ROUNDS
# Each round allows the moves of its row of the settings. The rounds end as soon
# as setup meets its margin and hold is met, once a limit is passed, or at a
# round whose repair finds no move. Such a round leaves no database, since its
# trials can still unwire nets; the last round that moved something is the
# result.
set round 0
set kept 0
foreach moves $eco_rounds {
  if {[worst_slack -max] >= $setup_margin && [worst_slack -min] >= 0} break
  incr round
  set before [layout_state $block]

  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -sequence $moves -skip_last_gasp {*}$repair_options
  # Hold is repaired only where it now misses its margin, so that ends which met it
  # before get no padding.
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  }

  set after [layout_state $block]
  if {[same_layout $before $after]} {
    # No move: say so, with the worst paths that the repair could not improve
    set table [open $eco/rounds.txt a]
    puts $table [list stop $round moves $moves reason "the repair found no move" \
      setup_wns [format %.1f [worst_slack -max -corner slow]] hold_wns [format %.1f [worst_slack -min -corner fast]]]
    close $table
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
      -fields {input_pin slew cap fanout} -digits 1 > $eco/rounds/setup_stop.rpt
    puts "round $round found no move; the result is round $kept"
    break
  }

  # Cells that kept their footprint in this round stay locked, so that only new
  # and resized cells are legalized.
  set placed {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [footprint [lindex [dict get $before $name] 0]] ne [footprint [lindex $state 0]]} {
      lappend placed $name
    }
  }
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
  detailed_route -output_drc $eco/rounds/drc_$round.rpt -droute_end_iter $route_iterations
  filler_placement {DECAP* FILLER*}
  global_connect

  set tally [record_round $round $moves]
  write_verilog $eco/rounds/round_$round.v
  write_db $eco/rounds/round_$round.odb
  set kept $round
  if {100.0 * [dict get $tally disturbed] / $instance_count > $move_pct || [dict get $tally slvt_pct] > $slvt_limit} break
}

set table [open $eco/rounds.txt a]
puts $table [list result $kept]
close $table
