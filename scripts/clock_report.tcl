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

# CLOCK TREE SLEW
# Every pin on a clock net, from the port through buffers and gates to the sinks.
set worst 0.0
set worst_pin {}
set over 0
set limit [expr {[llength $clock_slew_limit] ? [tcl::mathfunc::min {*}$clock_slew_limit] : {}}]
set slews [open $reports/clock_slew.rpt w]
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $net]]] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne {} && $slew > $limit} {
      incr over
      puts $slews [format "%8.1f %s" $slew [get_full_name $pin]]
    }
  }
}
close $slews
if {$limit eq {}} {
  puts $out [format "clock pin slew: %.1f ps at most (%s), no clock-path limit in the constraints" $worst $worst_pin]
} else {
  puts $out [format "clock pin slew: %.1f ps at most (%s), limit %.1f ps, %d pins over" $worst $worst_pin $limit $over]
}
close $out
puts [read [open $reports/clock.rpt]]

if {$over > 0} {
  fail "$over clock tree pins over the $limit ps transition limit (clock_slew.rpt)"
}
