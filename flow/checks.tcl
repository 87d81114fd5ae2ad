# The placed design fails this check on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
set skip_lef 1
source flow/libraries.tcl
read_db $build/3_place/placed.odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the constraints is watched while they are read. A query with
# -quiet may come back empty on purpose.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {$found eq "" && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set unmatched {}
set scan_free 1
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
source $platform/setRC.tcl
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock > $build/3_place/check_setup.rpt
set report [open $build/3_place/check_setup.rpt]
set text [string trim [read $report]]
close $report
if {$text ne ""} {
  lappend failures "unconstrained endpoints or unclocked registers, see $build/3_place/check_setup.rpt"
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement} message]} {
  lappend failures "placement is not legal: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  puts "[llength $failures] failures"
  exit 1
}
puts "PASS: constraints, endpoints, macros and supplies"
