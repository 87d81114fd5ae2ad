# Reports the spare groups of a placed level and holds them to their contract.
# Run on its own in the layout tool with LEVEL and CHECK_DB set, or sourced by
# the floorplan check with the database already read. SPARE_REACH (um) limits the
# distance from a design cell to the nearest group. SPARE_LIST names a file for
# the list of groups and revision ID cells that goes to chip integration.
# SPARE_USE=1 reads a layout after a metal-only change: spare cells may then be
# wired into the design, and each group's used and free cells are listed.
if {[info procs fail] eq ""} {
  foreach name {LEVEL CHECK_DB} {
    if {![info exists ::env($name)]} {
      puts "FAIL: $name is not set"
      exit 1
    }
  }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set failures {}
  proc fail {text} { lappend ::failures $text }
  proc um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }
  set spare_verdict 1
}
set level $::env(LEVEL)
set use_mode [expr {[info exists ::env(SPARE_USE)] && $::env(SPARE_USE) ni {"" 0}}]

set reach_limit ""
if {[info exists ::env(SPARE_REACH)]} {
  set reach_limit $::env(SPARE_REACH)
  if {![string is double -strict $reach_limit] || $reach_limit <= 0} {
    fail "SPARE_REACH '$reach_limit' is not a distance in um"
    set reach_limit ""
  }
}

# GROUP CONTENTS
# The flop carries no dont-touch flag, so the flow may resize it or swap its
# threshold voltage. Any SDFH master is taken for it.
set spare_masters {
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx2_ASAP7_75t_R
  inv_1 INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  flop SDFH*
  tie TIELOx1_ASAP7_75t_R
}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_0*(\d+)_(.+)$} [string map {\\ {}} [$inst getName]] -> number kind]} {
    dict set groups $number $kind $inst
  }
}
set numbers [lsort -integer [dict keys $groups]]
for {set number 0} {[llength $numbers] && $number < [lindex $numbers end]} {incr number} {
  if {![dict exists $groups $number]} {
    fail "no spare group $number, though groups up to [lindex $numbers end] exist"
  }
}

# NET TRACING
proc spare_tie {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Follows a net back through buffers, inverters and clock gates, and returns what
# drives it in the end (port NAME, cell NAME, tie NAME or nothing) and the number
# of inversions on the way.
proc spare_source {net} {
  set inversions 0
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list nothing "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(LO|HI)} $master]} {
      return [list tie [$inst getName] $inversions]
    }
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      }
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return [list cell "[$inst getName] [[$driver getMTerm] getName]" $inversions]
    }
  }
  return [list nothing "" $inversions]
}

# Follows a net forward through buffers, inverters and lockup latches, and
# returns the loads at the end that are not on a scan chain (an SI pin or the
# scan_out port).
proc spare_functional_loads {net} {
  set loads {}
  set nets [list $net]
  for {set step 0} {$step < 64 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
          lappend loads "port [$bterm getName]"
        }
      }
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} continue
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [string match *lockup* [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend loads "[string map {\\ {}} [$inst getName]]/$pin"
        }
      }
    }
    set nets $next
  }
  return $loads
}

# A spare cell is in use when an input has left its group's low net or an
# output has a load. The flop counts only its D and the loads of QN off the scan
# chain, since its clock, scan enable and chain are wired from the start. The
# tie is in use when its low net reaches beyond the group.
proc spare_use {group kind inst members} {
  set uses {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "open" : [string map {\\ {}} [$net getName]]}]
    if {$kind eq "tie"} {
      if {![$iterm isOutputSignal] || $net_name ne "${group}_low"} continue
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] ni $members} {
          lappend uses "$pin to [string map {\\ {}} [[$other getInst] getName]]/[[$other getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend uses "$pin to port [$bterm getName]"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$kind eq "flop" && $pin ne "D"} continue
      if {$net eq "NULL"} {
        lappend uses "$pin open"
      } elseif {$net_name ne "${group}_low"} {
        lappend uses "$pin from $net_name"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {$kind eq "flop"} {
        set loads [spare_functional_loads $net]
        if {[llength $loads] > 2} {
          lappend uses "$pin to [lindex $loads 0] and [expr {[llength $loads] - 1}] more"
        } elseif {[llength $loads]} {
          lappend uses "$pin to [join $loads { and }]"
        }
      } elseif {[spare_loads $iterm]} {
        lappend uses "$pin to $net_name"
      }
    }
  }
  return $uses
}

proc spare_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set loads [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if {$other ne $iterm} { incr loads }
  }
  return $loads
}

# GROUPS
puts [format "%-10s %9s %9s %-6s %-5s %-5s %-5s  %s" group "x um" "y um" fixed tied open flop cells]
set centres {}
set spare_rows {}
set spare_count 0
set use_rows {}
set use_totals [dict create]
foreach number $numbers {
  set group spare_$number
  set cells [dict get $groups $number]
  set fixed yes
  set tied yes
  set open yes
  set flop yes
  foreach {kind master} $spare_masters {
    if {![dict exists $cells $kind]} {
      fail "$group has no $kind"
    }
  }
  set box {}
  dict for {kind inst} $cells {
    incr spare_count
    set name [$inst getName]
    if {![dict exists $spare_masters $kind]} {
      fail "$group has an extra cell $name"
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match [dict get $spare_masters $kind] $master]} {
      fail "$name is $master, not [dict get $spare_masters $kind]"
    }
    if {![$inst isFixed]} {
      set fixed no
      fail "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
      fail "$name has no dont-touch flag"
    }
    if {[$inst isPlaced]} {
      set cell [$inst getBBox]
      if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
          [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
      }
    }

    if {$kind eq "tie"} {
      set net [[$inst findITerm L] getNet]
      if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne "${group}_low"} {
        set tied no
        fail "$name does not drive ${group}_low"
      }
      continue
    }

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$kind eq "flop" && $pin ne "D"} {
        if {$pin eq "QN"} {
          if {[spare_loads $iterm] == 0} {
            set flop no
            fail "$name QN drives nothing, so the flop is on no scan chain"
          }
          continue
        }
        if {![$iterm isInputSignal]} continue
        lassign [spare_source $net] source driver inversions
        set port [dict get {CLK clk SE scan_en SI ""} $pin]
        if {$pin eq "SI"} {
          if {$source in {nothing tie}} {
            set flop no
            fail "$name SI is [expr {$source eq "tie" ? "tied" : "undriven"}], so the flop is on no scan chain"
          }
        } elseif {$source ne "port" || $driver ne $port || $inversions % 2} {
          set flop no
          set from [expr {$source eq "nothing" ? "nothing" : "$source $driver"}]
          fail "$name $pin is driven by $from, not by port $port"
        }
      } elseif {[$iterm isInputSignal]} {
        if {[spare_tie $net] eq ""} {
          set tied no
          if {!$use_mode || $net eq "NULL"} {
            fail "$name $pin is not tied ([expr {$net eq "NULL" ? "unconnected" : "on [$net getName]"}])"
          }
        }
      } elseif {[$iterm isOutputSignal] && [spare_loads $iterm]} {
        set open no
        if {!$use_mode} {
          fail "$name $pin is connected to [$net getName]"
        }
      }
    }
  }
  if {$box eq ""} {
    fail "$group has no placed cell"
    set x -
    set y -
  } else {
    lassign $box x1 y1 x2 y2
    set x [um [expr {($x1 + $x2) / 2.0}]]
    set y [um [expr {($y1 + $y2) / 2.0}]]
    lappend centres [list $group $x $y]
    set x [format %.3f $x]
    set y [format %.3f $y]
  }
  set orientations {}
  set members {}
  foreach {kind master} $spare_masters {
    if {[dict exists $cells $kind]} {
      set inst [dict get $cells $kind]
      lappend orientations [$inst getOrient]
      lappend members "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
    }
  }
  lappend spare_rows [join [list $group $x $y [join [lsort -unique $orientations] /] [join $members ", "]] \t]
  set kinds {}
  foreach {kind master} $spare_masters {
    if {[dict exists $cells $kind]} { lappend kinds $kind }
  }
  dict for {kind inst} $cells {
    if {![dict exists $spare_masters $kind]} { lappend kinds $kind }
  }
  puts [format "%-10s %9s %9s %-6s %-5s %-5s %-5s  %s" $group $x $y $fixed $tied $open $flop $kinds]

  set group_cells {}
  dict for {kind inst} $cells {
    lappend group_cells [$inst getName]
  }
  set used {}
  set free 0
  set used_names {}
  dict for {kind inst} $cells {
    set role [regsub {_\d+$} $kind {}]
    set uses [spare_use $group $kind $inst $group_cells]
    if {[llength $uses]} {
      lappend used "$kind ([join $uses {, }])"
      lappend used_names [string map {\\ {}} [$inst getName]]
      dict incr use_totals "$role used"
    } else {
      incr free
      dict incr use_totals "$role free"
    }
  }
  lappend use_rows [list $group [llength $used] $free $used]

  # The list for integration marks the cells in use
  if {$use_mode && [llength $used_names]} {
    set marked {}
    foreach member $members {
      if {[lindex $member 0] in $used_names} {
        append member " used"
      }
      lappend marked $member
    }
    lset spare_rows end [join [list $group $x $y [join [lsort -unique $orientations] /] [join $marked ", "]] \t]
  }
}

# USE
if {$use_mode} {
  puts ""
  puts [format "%-10s %5s %5s  %s" group used free "cells in use"]
  set used_count 0
  set free_count 0
  foreach row $use_rows {
    lassign $row group used free cells
    incr used_count $used
    incr free_count $free
    puts [string trimright [format "%-10s %5d %5d  %s" $group $used $free [join $cells {; }]]]
  }
  set roles {}
  foreach {kind master} $spare_masters {
    set role [regsub {_\d+$} $kind {}]
    if {$role ni $roles} { lappend roles $role }
  }
  set by_role {}
  foreach role $roles {
    set used [expr {[dict exists $use_totals "$role used"] ? [dict get $use_totals "$role used"] : 0}]
    set free [expr {[dict exists $use_totals "$role free"] ? [dict get $use_totals "$role free"] : 0}]
    lappend by_role "$role $used/[expr {$used + $free}]"
  }
  puts [format "%s: %d spare cells in %d groups, %d used, %d free" $level [expr {$used_count + $free_count}] \
    [llength $use_rows] $used_count $free_count]
  puts "used by kind: [join $by_role {, }]"
}

# REACH
# In the top the south strip holds only trunk repeaters and scan_en buffers, so
# its cells are reported apart and the limit holds for the ends.
set strip_top ""
if {$level eq "hhd_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$strip_top eq ""} {
        set strip_top [$box yMin]
        set strip_west [$box xMin]
        set strip_east [$box xMax]
      }
      set strip_top [expr {min($strip_top, [$box yMin])}]
      set strip_west [expr {min($strip_west, [$box xMin])}]
      set strip_east [expr {max($strip_east, [$box xMax])}]
    }
  }
  if {$strip_top eq ""} {
    fail "no slices in the top, so the south strip is unknown"
  }
}
set design_count 0
set unplaced 0
set worst [dict create main {-1 "" ""} strip {-1 "" ""}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
      || [regexp {^spare_0*(\d+)_} [string map {\\ {}} [$inst getName]]]} continue
  incr design_count
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {![llength $centres]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set part main
  if {$strip_top ne "" && ($y < [um $strip_top]) && $x > [um $strip_west] && $x < [um $strip_east]} {
    set part strip
  }
  set nearest ""
  foreach centre $centres {
    lassign $centre group gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set near_group $group
    }
  }
  if {$nearest > [lindex [dict get $worst $part] 0]} {
    dict set worst $part [list $nearest [format "%s (%.3f, %.3f)" [$inst getName] $x $y] $near_group]
  }
}
if {$unplaced} {
  fail "$unplaced design cells are not placed"
}

# SUMMARY
set all_cells [expr {$design_count + $spare_count}]
puts [format "%s: %d spare groups, %d spare cells, %d design cells (taps and fill aside), spares %.2f%% of %d cells" \
  $level [llength $numbers] $spare_count $design_count [expr {$all_cells ? 100.0 * $spare_count / $all_cells : 0.0}] $all_cells]
set limit_text [expr {$reach_limit eq "" ? "no limit set" : "limit $reach_limit um"}]
if {![llength $centres]} {
  puts "no spare group found, $limit_text"
  if {$reach_limit ne ""} {
    fail "no spare group, so no cell is within $reach_limit um of one"
  }
} else {
  set parts [expr {$level eq "hhd_top" ? {main strip} : {main}}]
  foreach part $parts {
    lassign [dict get $worst $part] distance cell group
    set label [dict get {main "largest distance to a spare group" strip "south strip, largest distance"} $part]
    if {$level eq "hhd_top" && $part eq "main"} {
      set label "outside the south strip, largest distance"
    }
    if {$distance < 0} {
      puts "$label: no design cells"
      if {$part eq "main"} {
        fail "no placed design cells to measure the reach from"
      }
      continue
    }
    set note [expr {$part eq "strip" ? "reported only" : $limit_text}]
    puts [format "%s: %.3f um from %s to %s (%s)" $label $distance $cell $group $note]
    if {$part eq "main" && $reach_limit ne "" && $distance > $reach_limit} {
      fail [format "%s is %.3f um from the nearest spare group %s, over %s um" $cell $distance $group $reach_limit]
    }
  }
}

# LIST FOR INTEGRATION
# Each ID bit has a TIEHI and a TIELO side by side, and exactly one of them must
# drive the bit's net, which a metal-only revision moves to the other.
if {[info exists ::env(SPARE_LIST)]} {
  set bits [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match *u_revision* $name] || ![regexp {^(.*)u_(high|low)$} $name -> prefix side]} continue
    if {![regexp {\[(\d+)\][^\[]*$} $prefix -> bit]} {
      fail "revision ID cell $name has no bit index"
      continue
    }
    dict set bits $bit $side $inst
  }
  set expected [expr {$level eq "hhd_top" ? 16 : 0}]
  if {[dict size $bits] != $expected} {
    fail "[dict size $bits] revision ID bits in $level, $expected expected"
  }

  set id_rows {}
  foreach bit [lsort -integer [dict keys $bits]] {
    set pair [dict get $bits $bit]
    if {![dict exists $pair high] || ![dict exists $pair low]} {
      fail "revision ID bit $bit has no pair of tie cells"
      continue
    }
    set carrier {}
    set box {}
    foreach side {high low} {
      set inst [dict get $pair $side]
      set cell [$inst getBBox]
      lappend box [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [spare_loads $iterm]} {
          lappend carrier $side [string map {\\ {}} [[$iterm getNet] getName]]
        }
      }
    }
    if {[llength $carrier] != 2} {
      fail "revision ID bit $bit: [expr {[llength $carrier] ? "both cells drive" : "neither cell drives"}] a net"
      continue
    }
    lassign $carrier side net
    lassign $box x1 y1 x2 y2 x3 y3 x4 y4
    set x [format %.3f [um [expr {(min($x1, $x3) + max($x2, $x4)) / 2.0}]]]
    set y [format %.3f [um [expr {(min($y1, $y3) + max($y2, $y4)) / 2.0}]]]
    set high [dict get $pair high]
    set low [dict get $pair low]
    set orientation [join [lsort -unique [list [$high getOrient] [$low getOrient]]] /]
    lappend id_rows [join [list $bit [expr {$side eq "high"}] $x $y $orientation \
      [string map {\\ {}} [$high getName]] [string map {\\ {}} [$low getName]] $side $net] \t]
  }

  set file [open $::env(SPARE_LIST) w]
  puts $file "# $level spare groups, from [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {the database in use}}]"
  puts $file "# group\tx um\ty um\torientation\tcells (instance master[expr {$use_mode ? {, used where wired into the design} : {}}])"
  puts $file [join $spare_rows \n]
  if {[llength $id_rows]} {
    puts $file "# revision ID bits, a TIEHI and a TIELO each"
    puts $file "# bit\tvalue\tx um\ty um\torientation\thigh cell\tlow cell\tnet on\tnet"
    puts $file [join $id_rows \n]
  } else {
    puts $file "# no revision ID cells in $level"
  }
  close $file
  puts "spare list: [llength $spare_rows] groups and [llength $id_rows] revision ID bits in $::env(SPARE_LIST)"
}

if {[info exists spare_verdict]} {
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
      puts "FAIL: $failure"
    }
    puts "[llength $failures] failures"
    exit 1
  }
  puts "PASS: spare cells of $level"
}
