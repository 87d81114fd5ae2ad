# AXI CLOCK TRIM ON SIGN-OFF'S PARASITICS
# The layout tool's estimate and extraction read the clk trunk up to 16 ps away
# from sign-off's extraction, which is more than the crossing skew allows, and
# the error differs from one aclk tree to the next. The routed top is therefore
# trimmed as an ECO on sign-off's own parasitics (SPEF_DIR): the last local
# stage of aclk takes the size, or the stage count one more or one less, that
# gives the smallest skew over every crossing pair at SS and FF. Only the
# changed stages are placed and routed again. The result goes to TRIM_DIR.
set skip_lef 1
source flow/libraries.tcl
read_db $build/final/final.odb
set scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {corner suffix} $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$suffix.spef
}
set trim [file normalize $::env(TRIM_DIR)]
file mkdir $trim/final

proc refresh_parasitics {} {}
source flow/hhd_top/aclk_pairs.tcl

# The local stages, root side last
proc local_stages {} {
  set names {}
  foreach stage [clock_stages [lindex $::axi_registers 0]] {
    if {[string match aclk_local* [$stage getName]]} {
      lappend names [$stage getName]
    }
  }
  return $names
}
proc tree_root {} {
  foreach stage [clock_stages [lindex $::axi_registers 0]] {
    if {![string match aclk_* [$stage getName]]} {
      return $stage
    }
  }
}
set stages [local_stages]
if {[llength $stages] == 0} {
  error "aclk has no local stage to trim"
}
set original [[[$block findInst [lindex $stages end]] getMaster] getName]
set skews [pair_skews]
set start_worst [worst_skew $skews]
puts "aclk trim, [llength $stages] local stages, the last $original, as routed: [skew_text $skews]"

remove_fillers
global_route -start_incremental
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f}
set best [list [llength $stages] $original $start_worst]
proc try_sizes {count} {
  set last [lindex [local_stages] end]
  set master [[[$::block findInst $last] getMaster] getName]
  foreach cell $::sizes {
    replace_cell $last ${cell}_ASAP7_75t_L
    set skews [pair_skews]
    puts "aclk trim, $count local stages, the last $cell: [skew_text $skews]"
    if {[worst_skew $skews] < [lindex $::best 2] - 0.5} {
      set ::best [list $count ${cell}_ASAP7_75t_L [worst_skew $skews]]
    }
  }
  replace_cell $last $master
}
proc add_stage {} {
  set root [tree_root]
  lassign [$root getLocation] x y
  insert_buffer -net [[[$root findITerm A] getNet] getName] -buffer_cell BUFx6f_ASAP7_75t_L \
    -buffer_name aclk_local -net_name aclk_local -location [list [expr {$x / 1000.0}] [expr {($y - 270) / 1000.0}]]
}

# The count as built, one more, and one less
set count [llength $stages]
try_sizes $count
add_stage
try_sizes [expr {$count + 1}]
remove_buffers [list [lindex [local_stages] end]]
if {$count > 1} {
  remove_buffers [list [lindex [local_stages] end]]
  try_sizes [expr {$count - 1}]
  add_stage
}

# The best choice stands. Every trial was taken back.
lassign $best best_count best_cell best_worst
set changed {}
if {$best_count == $count + 1} {
  add_stage
} elseif {$best_count == $count - 1} {
  remove_buffers [list [lindex [local_stages] end]]
}
set stages [local_stages]
if {$best_count != $count || $best_cell ne $original} {
  replace_cell [lindex $stages end] $best_cell
  set changed [lrange $stages end-1 end]
}
puts "aclk trim: $best_count local stages, the last $best_cell, [format %.1f $best_worst] ps at worst, was [format %.1f $start_worst] ps"

# A changed stage is legalized with every other cell locked, and the nets on
# the stages near the root are routed again.
if {[llength $changed]} {
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  foreach name [concat $changed [[tree_root] getName]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
if {[llength $changed]} {
  detailed_route -output_drc $trim/drc.rpt -droute_end_iter $route_iterations
}
filler_placement {DECAP* FILLER*}
global_connect
check_placement

write_db $trim/final/final.odb
write_def $trim/final/final.def
write_verilog $trim/final/final.v
