# One session reports one level in one mode at one corner. The top is read flat,
# with the slice's own netlist and parasitics in each placement.
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
file mkdir $reports
set tag "$level $mode $corner"

proc fail {message} {
  global tag
  puts "FAIL clock report $tag: $message"
  exit 1
}

set inputs {NETLIST SPEF}
if {$level eq "hhd_top"} {
  lappend inputs SLICE_NETLIST SLICE_SPEF
}
foreach name $inputs {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}

# The aclk and clk crossing skew is held to CROSSING_SKEW_LIMIT (ps) where it is set.
set crossing_limit {}
if {[info exists ::env(CROSSING_SKEW_LIMIT)] && $::env(CROSSING_SKEW_LIMIT) ne ""} {
  set crossing_limit $::env(CROSSING_SKEW_LIMIT)
  if {![string is double -strict $crossing_limit]} {
    fail "CROSSING_SKEW_LIMIT is not a number of ps: $crossing_limit"
  }
}

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach memory {fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# NETLISTS AND PARASITICS
if {$level eq "hhd_top"} {
  read_verilog $::env(SLICE_NETLIST)
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set slices [get_cells -quiet u_slice_* -filter "ref_name == hhd_slice"]
set slice_names [lsort [lmap cell $slices {get_full_name $cell}]]
if {$level eq "hhd_top"} {
  if {[llength $slices] != 6} {
    fail "[llength $slices] slice instances, 6 expected"
  }
  foreach slice $slice_names {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}

# CONSTRAINTS
# A clock-path transition limit in the constraints is taken as it is set.
set clock_slew_limit {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limit
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend clock_slew_limit $word
        break
      }
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# CLOCK SINKS
# Arrivals carry the constraints' late derate. Sinks inside a slice belong to
# the slice's own report, and the top counts only its own.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc summary {name pins} {
  global out
  if {[llength $pins] == 0} {
    return {}
  }
  set values [lsort -real [lmap pin $pins {arrival $pin}]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {$sum / [llength $values]}]
  puts $out [format "%-34s %6d %9.1f %9.1f %9.1f %9.1f" $name [llength $values] $low $mean $high [expr {$high - $low}]]
  return [list $low $mean $high]
}

set out [open $reports/clock.rpt w]
puts $out "$tag, clock arrival at rising edges in ps"
puts $out [format "%-34s %6s %9s %9s %9s %9s" sinks count earliest mean latest skew]

# A memory's write clock has no check of its own against its clock, so the
# memories' clock pins are found from their cells.
proc own {pin} {
  global level
  return [expr {$level ne "hhd_top" || ![string match {u_slice_[0-9]/*} [get_full_name $pin]]}]
}

set sinks {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  if {[own $pin] && ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set macro_sinks {}
foreach macro [get_cells -quiet -hierarchical * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -quiet -of_objects $macro -filter "is_clock == 1"] {
    if {[own $pin]} {
      lappend macro_sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no register clock pins"
}

foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set registers [lmap pin $sinks {expr {$clock_name in [clock_names $pin] ? $pin : [continue]}}]
  set macros [lmap pin $macro_sinks {expr {$clock_name in [clock_names $pin] ? $pin : [continue]}}]
  summary "$clock_name registers" $registers
  summary "$clock_name macro clock pins" $macros
}

# SLICE CLOCK PINS
# The first cells inside each slice on its clk net stand for the slice's pin.
if {$level eq "hhd_top"} {
  set entries {}
  foreach slice $slice_names {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 0} {
      fail "no cell on the clk net of $slice"
    }
    lappend entries [summary "$slice clk" $loads]
  }
  set means [lsort -real [lmap entry $entries {lindex $entry 1}]]
  puts $out [format "spread of the six slice clk arrivals: %.1f ps" [expr {[lindex $means end] - [lindex $means 0]}]]

  # WEST END
  # The AXI block's aclk tree is matched to the core clock at the west end.
  set west {}
  set axi {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [clock_names $pin]
    if {"aclk" in $clocks} {
      lappend axi $pin
    } elseif {"clk" in $clocks && [regexp {^\\?u_(west|axi)[./]} $name]} {
      lappend west $pin
    }
  }
  set core_west [summary "clk registers at the west end" $west]
  set axi_west [summary "aclk registers of the AXI block" $axi]
  if {$core_west eq {} || $axi_west eq {}} {
    fail "no clk or no aclk registers at the west end"
  }
  puts $out [format "aclk against clk at the west end: %+.1f ps in the mean, %.1f ps at the extremes" \
    [expr {[lindex $axi_west 1] - [lindex $core_west 1]}] \
    [expr {max([lindex $axi_west 2], [lindex $core_west 2]) - min([lindex $axi_west 0], [lindex $core_west 0])}]]
}

# CROSSING SKEW
# Every timing path between an aclk and a clk register, in either direction. The
# endpoints are the clk registers' inputs that aclk registers reach and the aclk
# registers' own inputs, and each endpoint's startpoints of the other clock give
# its paths. The skew of a path is the capture register's clock latency less the
# launching register's, both at the late derate and without the ideal edge time,
# so the OCV spread between the two ends is not in it. Paths from a scan chain's
# lockup latch are listed apart: they carry data only in shift, where the latch
# launches half a shift period after its rising edge, so their skew is
# reported and not held to the limit.
set failures {}
if {$level eq "hhd_top"} {
  # The latency of the edge that reaches a pin, from the clock's ideal edge
  proc latency {pin transition clock_edge_time} {
    return [expr {[get_property $pin arrival_max_$transition] - [sta::time_sta_ui $clock_edge_time]}]
  }
  proc transition_name {edge} {
    return [expr {$edge eq "^" ? "rise" : "fall"}]
  }

  set axi_cells [get_cells -of_objects $axi]
  set endpoints(aclk) {}
  foreach pin [get_fanout -from [get_pins -of_objects $axi_cells -filter "direction == output"] -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] 0]
    if {$clock_pin ne {} && "clk" in [clock_names $clock_pin]} {
      lappend endpoints(aclk) $pin
    }
  }
  set endpoints(clk) [get_pins -of_objects $axi_cells -filter "direction == input && is_register_clock == 0"]

  set listing [open $reports/crossing_skew.rpt w]
  puts $listing [format "%-5s %-5s %8s  %s" launch capture skew "launch clock pin, capture clock pin, endpoint"]
  foreach {launch capture} {aclk clk clk aclk} {
    set waveform [[get_clocks $launch] waveform]
    set paths 0
    set pairs 0
    set worst {}
    set low {}
    set high {}
    set latch_worst {}
    set latch_paths 0
    foreach end $endpoints($launch) {
      foreach start [get_fanin -to $end -startpoints_only] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]
            || $launch ni [clock_names $start]} {
          continue
        }
        set paired 0
        foreach transition {rise fall} edge_time $waveform {
          set path [lindex [find_timing_paths -${transition}_from $start -to $end -path_delay min_max] 0]
          if {$path eq {}} {
            continue
          }
          set target [$path target_clk_path]
          set capture_pin [$target pin]
          set skew [expr {[latency $capture_pin [transition_name [$target edge]] [[$path target_clk_edge] time]]
                          - [latency $start $transition $edge_time]}]
          puts $listing [format "%-5s %-5s %+8.1f  %s %s %s" $launch $capture $skew [get_full_name $start] \
            [get_full_name $capture_pin] [get_full_name $end]]
          set ends [concat [get_cells -of_objects $start] [get_cells -of_objects $capture_pin]]
          if {[llength [lsearch -all -inline [lmap cell $ends {get_property $cell ref_name}] DLL*]] > 0} {
            if {$latch_worst eq {} || abs($skew) > abs([lindex $latch_worst 0])} {
              set latch_worst [list $skew [get_full_name $start] [get_full_name $capture_pin]]
            }
            incr latch_paths
            continue
          }
          if {$worst eq {} || abs($skew) > abs([lindex $worst 0])} {
            set worst [list $skew [get_full_name $start] [get_full_name $capture_pin]]
          }
          set low [expr {$low eq {} ? $skew : min($low, $skew)}]
          set high [expr {$high eq {} ? $skew : max($high, $skew)}]
          incr paths
          set paired 1
        }
        incr pairs $paired
      }
    }
    if {$paths == 0} {
      close $listing
      fail "no timing path from $launch to $capture registers"
    }
    lassign $worst skew from to
    puts $out [format "crossing skew %s to %s: %+.1f ps at worst (%s to %s), %+.1f to %+.1f ps over %d paths of %d register pairs" \
      $launch $capture $skew $from $to $low $high $paths $pairs]
    if {$latch_worst ne {}} {
      lassign $latch_worst latch_skew latch_from latch_to
      puts $out [format "crossing skew %s to %s through lockup latches: %+.1f ps at worst (%s to %s) over %d paths, not held" \
        $launch $capture $latch_skew $latch_from $latch_to $latch_paths]
    }
    if {$crossing_limit ne {} && $corner in {SS FF} && abs($skew) > $crossing_limit} {
      lappend failures [format "%s to %s clock skew %+.1f ps over the %s ps limit (%s to %s)" \
        $launch $capture $skew $crossing_limit $from $to]
    }
  }
  close $listing
  if {$crossing_limit eq {}} {
    puts $out "crossing skew limit: none set"
  } elseif {$corner in {SS FF}} {
    puts $out "crossing skew limit: $crossing_limit ps"
  } else {
    puts $out "crossing skew limit: $crossing_limit ps, held at SS and FF only"
  }
}

# CLOCK TREE SLEW
# Every pin on a clock net, from the port through buffers, gates and lockup
# latches to the register and macro clock pins. Read flat, a net that enters a
# slice continues inside it as a net of its own with no driver there, so a clock
# cell's input is also taken from the cell that it drives out of.
set tree {}
foreach net [sta::find_all_clk_nets] {
  set net [get_nets [get_full_name $net]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    dict set tree [get_full_name $pin] $pin
    if {[get_property $pin direction] eq "output"} {
      foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[get_property $input clocks] ne {}} {
          dict set tree [get_full_name $input] $input
        }
      }
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    dict set tree [get_full_name $port] $port
  }
}

proc tree_class {pin} {
  if {[sta::object_type $pin] eq "Port"} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return macro
  }
  if {[string match DLL* [get_property $cell ref_name]]} {
    return latch
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return other
}

set classes {port 0 buffer 0 inverter 0 gate 0 latch 0 register 0 macro 0 other 0}
set worst 0.0
set worst_pin {}
set over 0
set limit [expr {[llength $clock_slew_limit] ? [tcl::mathfunc::min {*}$clock_slew_limit] : {}}]
set slews [open $reports/clock_slew.rpt w]
dict for {name pin} $tree {
  dict incr classes [tree_class $pin]
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$limit ne {} && $slew > $limit} {
    incr over
    puts $slews [format "%8.1f %s" $slew $name]
  }
}
close $slews

# A register or macro clock pin off the nets above would go unmeasured.
set missing {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  if {[get_property $pin clocks] ne {} && ![dict exists $tree [get_full_name $pin]]} {
    lappend missing [get_full_name $pin]
  }
}
foreach macro [get_cells -quiet -hierarchical * -filter "is_memory == 1"] {
  foreach pin [get_pins -quiet -of_objects $macro -filter "is_clock == 1"] {
    if {[get_property $pin clocks] ne {} && ![dict exists $tree [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
}
if {[llength $missing]} {
  lappend failures "[llength $missing] clocked register or macro pins not on a clock net, such as [lindex $missing 0]"
}
if {[dict get $classes port] == 0 || [dict get $classes register] == 0} {
  lappend failures "no clock port or no register clock pin among the clock tree pins"
}
# The crossing skew takes the edge at a register's clock pin for the edge at the
# port, which holds only for trees without inverters.
if {$level eq "hhd_top" && [dict get $classes inverter] > 0} {
  lappend failures "[dict get $classes inverter] inverter pins in the clock trees, so the crossing skew may take the wrong edge"
}

puts $out [format "clock tree pins: %d (%d ports, %d buffer, %d inverter, %d clock gate, %d lockup latch, %d register, %d macro, %d other)" \
  [dict size $tree] {*}[dict values $classes]]
if {$limit eq {}} {
  puts $out [format "clock pin slew: %.1f ps at most (%s), no clock-path limit in the constraints" $worst $worst_pin]
} else {
  puts $out [format "clock pin slew: %.1f ps at most (%s), limit %.1f ps, %d pins over" $worst $worst_pin $limit $over]
}
close $out
puts [read [open $reports/clock.rpt]]

if {$over > 0} {
  lappend failures "$over clock tree pins over the $limit ps transition limit (clock_slew.rpt)"
}
foreach failure $failures {
  puts "FAIL clock report $tag: $failure"
}
if {[llength $failures]} {
  exit 1
}
