set skip_lef 1
source flow/libraries.tcl
read_db $build/4_cts/cts.odb
set scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

source flow/$level/route.tcl
revision_settings route

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file mkdir $build/5_route
global_route -congestion_report_file $build/5_route/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
global_connect
write_db $build/5_route/global.odb

# DETAILED ROUTE
detailed_route -output_drc $build/5_route/drc.rpt -droute_end_iter $route_iterations

# HOLD ON EXTRACTED WIRES
# A level that sets routed_hold_margin has hold checked again on the extracted
# routed wires, where the clock estimate before routing can miss by a few
# picoseconds. Hold cells added here are legalized with every other cell locked,
# and only their nets are routed again.
if {[info exists routed_hold_margin]} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set block [ord::get_db_block]
  puts [format "hold on extracted wires: %.2f ps" [worst_slack -min -corner fast]]
  if {[worst_slack -min -corner fast] < $routed_hold_margin} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [$inst getPlacementStatus]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent 1
    set added {}
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        lappend added $inst
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    dict for {name status} $before {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
      }
    }
    foreach inst $added {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/5_route/drc.rpt -droute_end_iter $route_iterations
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    puts [format "%d hold cells added after routing, hold %.2f ps" [llength $added] [worst_slack -min -corner fast]]
  }
}
write_db $build/5_route/routed.odb
write_def $build/5_route/routed.def
