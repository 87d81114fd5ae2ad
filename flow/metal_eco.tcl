# METAL-ONLY ECO ON A ROUTED LAYOUT
# The edits (ECO_EDITS) change connections alone: spare inputs leave their tie
# nets, spare outputs drive the changed pins, and a tie pair can trade its net.
# Only the nets whose pins changed lose their wires and are routed again, from
# M2 up, within the layers that ECO_SETTINGS may narrow. The result goes to
# ECO_DIR.
set skip_lef 1
source flow/libraries.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/$level/route.tcl
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set eco [file normalize $::env(ECO_DIR)]
file delete -force $eco/final
file mkdir $eco/final
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# STATE BEFORE THE EDITS
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set start_cells [cell_state]

# EDIT PROCEDURES
set changed_nets {}
set lost_pins {}
set used_spares {}

proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] $net
  }
}

# The one instance whose name begins with a prefix, written as the database
# holds it (brackets escaped)
proc find_inst {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances begin with $prefix"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Spares, ID pairs and tie nets are under dont_touch, which is lifted for the
# edit alone.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  note_net $old
  if {$old ne "NULL"} {
    dict set ::lost_pins [$old getName] 1
  }
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  note_net $net
}

# The free spare cell of a role (nand2, nor2, inv, buf, ao22, aoi22) nearest to
# a point. A spare is free while every input sits on its group's tie net and
# its output drives nothing.
proc free_spare {role point} {
  lassign $point x y
  set best {}
  set best_distance {}
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_(\\d+)_${role}(_\\d+)?\$" [$inst getName]]} continue
    if {[dict exists $::used_spares [$inst getName]]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $role"
  }
  return $best
}

# Builds one gate from a spare: the listed inputs leave the tie net, the rest
# stay on it, and the output drives a new net, which is returned.
proc spare_gate {role point name inputs} {
  set inst [free_spare $role $point]
  dict set ::used_spares [$inst getName] $name
  dict for {pin net} $inputs {
    connect_pin $inst $pin $net
  }
  set net [odb::dbNet_create $::block eco_$name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect_pin $inst [[$iterm getMTerm] getName] $net
    }
  }
  return $net
}

# Every load of a net moves to another
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $to
    }
  }
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set start_setup [worst_slack -max -corner slow]
set start_hold [worst_slack -min -corner fast]

# EDITS
global_route -start_incremental
source $::env(ECO_EDITS)

# ROUTING OF THE CHANGED NETS
# A net that lost a pin is routed anew. One that only gained pins keeps its
# wire, and the router adds the branches to the new pins. Every other wire
# stays as it is. Vias into pins keep their M1 pads inside the pins, so that
# the M1 mask does not change.
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $lost_pins [$net getName]]} {
    odb::dbWire_destroy $wire
  }
}
# The router cleans up patches on wires near the new ones, so every other
# net is held under dont_touch while the changed nets are routed.
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setSpecial
    lappend held_nets $net
  }
}
global_route -end_incremental
detailed_route -output_drc $eco/drc.rpt -droute_end_iter $route_iterations \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1

foreach net $held_nets {
  $net clearSpecial
}

# HELD WIRES
# The router still trims patches off nearby wires of other nets. Each such net
# takes its wiring back from the starting layout's DEF, and a check of the
# rules then has to find no violation.
proc net_entries {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text]
  set entries {}
  foreach entry [split [string range $text $first $last] ";"] {
    if {[regexp {^\s*-\s+(\S+)\s} $entry -> name]} {
      dict set entries $name [string trim $entry]
    }
  }
  return $entries
}

proc encode_wire {net entry} {
  set routing [string range $entry [string first "+ ROUTED" $entry] end]
  if {[regexp {\+ (NONDEFAULTRULE|SHIELD|FIXED|COVER|VIRTUAL|MASK)} $entry]} {
    error "[$net getName]: its wiring is of a kind that is not restored"
  }
  regsub -all {[()]} $routing " & " routing
  set tokens [regexp -all -inline {\S+} $routing]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set tech [ord::get_db_tech]
  set x {}
  set y {}
  set index 0
  set count [llength $tokens]
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token in {+ ROUTED NEW TAPER}} {
      if {$token in {ROUTED NEW}} {
        incr index
        $encoder newPath [$tech findLayer [lindex $tokens $index]] ROUTED
      }
      incr index
    } elseif {$token eq "("} {
      set values [lrange $tokens [expr {$index + 1}] [expr {[lsearch -start $index $tokens ")"] - 1}]]
      set index [expr {[lsearch -start $index $tokens ")"] + 1}]
      if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
      if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr index 7
    } else {
      set via [$tech findVia $token]
      if {$via eq "NULL"} {
        error "[$net getName]: unknown word $token in its wiring"
      }
      $encoder addTechVia $via
      incr index
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

write_def $eco/routed.def
set start_entries [net_entries $::env(START_DEF)]
set routed_entries [net_entries $eco/routed.def]
set restored {}
dict for {name entry} $routed_entries {
  if {[dict exists $changed_nets $name] || ![dict exists $start_entries $name]} continue
  if {$entry ne [dict get $start_entries $name]} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    encode_wire $net [dict get $start_entries $name]
    lappend restored $name
  }
}
puts "metal eco: wiring of [llength $restored] other nets restored: [join $restored]"
detailed_route -check_only -output_drc $eco/drc_restored.rpt
set file [open $eco/drc_restored.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file

# RULES OF A METAL-ONLY CHANGE
set failures {}
set end_cells [cell_state]
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend failures "$name was removed"
  } elseif {[dict get $end_cells $name] ne $state} {
    lappend failures "$name changed from $state to [dict get $end_cells $name]"
  }
}
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend failures "$name ([lindex $state 0]) was added"
  }
}
if {$violations} {
  lappend failures "$violations violations of the rules after the wiring of other nets was restored"
}
dict for {name net} $changed_nets {
  if {[$net getSigType] ni {SIGNAL}} {
    lappend failures "$name is a [$net getSigType] net"
  }
}

# RECORD
set file [open $eco/changes.txt w]
dict for {inst name} $used_spares {
  puts $file "spare $inst $name"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $file "net $name"
}
close $file
set file [open $eco/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] \n]
close $file

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "metal eco: %d spare cells used, %d nets routed again, setup %.1f ps (was %.1f), hold %.1f ps (was %.1f), %d failures" \
  [dict size $used_spares] [dict size $changed_nets] [worst_slack -max -corner slow] $start_setup \
  [worst_slack -min -corner fast] $start_hold [llength $failures]]
# Worst setup at SS and hold at FF through each changed net that carries a path
set file [open $eco/changed_paths.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set late [find_timing_paths -path_delay max -corner slow -through [get_nets $name]]
  set early [find_timing_paths -path_delay min -corner fast -through [get_nets $name]]
  if {[llength $late] == 0 && [llength $early] == 0} continue
  set setup [expr {[llength $late] ? [format %.1f [get_property [lindex $late 0] slack]] : "-"}]
  set hold [expr {[llength $early] ? [format %.1f [get_property [lindex $early 0] slack]] : "-"}]
  puts $file [format "%-28s setup %8s  hold %8s" $name $setup $hold]
}
close $file
report_checks -path_delay max -corner slow -through [get_nets [dict keys $changed_nets]] -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $eco/setup.rpt
report_checks -path_delay min -corner fast -through [get_nets [dict keys $changed_nets]] -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $eco/hold.rpt

foreach failure $failures {
  puts "metal eco: $failure"
}
if {[llength $failures]} {
  error "metal eco: [llength $failures] rules broken"
}
write_db $eco/final/final.odb
write_def $eco/final/final.def
write_verilog $eco/final/final.v
