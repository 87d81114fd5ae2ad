# CHAINS
# A chain runs from a start net through its flops to an end pin (a port or a
# block's scan input). Flops are walked from west to east in columns, up and down
# in turn. Where the clock changes along a chain, and before a scan output, a
# lockup latch on the launching clock holds the bit for half a period, so the next
# flop keeps its hold time against skew between the trees.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# The port or ungated net at the root of a flop's clock, through clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return $net
}

proc add_latch {name clock data} {
  set latch [odb::dbInst_create $::block $::latch_master $name]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $data
  set output [odb::dbNet_create $::block "${name}_q"]
  [$latch findITerm Q] connect $output
  return [list $latch $output]
}

# flops: {inst x y} entries; ends with a latch when ending is "latch".
proc stitch_chain {name flops start end ending column} {
  set ordered [lsort -command [list apply {{column a b} {
    set ca [expr {[lindex $a 1] / $column}]
    set cb [expr {[lindex $b 1] / $column}]
    if {$ca != $cb} { return [expr {$ca - $cb}] }
    set up [expr {$ca % 2 ? -1 : 1}]
    return [expr {$up * ([lindex $a 2] - [lindex $b 2])}]
  }} [ord::microns_to_dbu $column]] $flops]

  # Flops of one clock stay together, in the order of their first appearance.
  set roots {}
  foreach entry $ordered {
    dict lappend roots [clock_root [lindex $entry 0]] $entry
  }

  # With scan_order "gate" the flops behind one clock gate follow each other too,
  # so that a chain leaves each gate's branch of the tree once.
  if {[info exists ::scan_order] && $::scan_order eq "gate"} {
    dict for {root group} $roots {
      set gates {}
      foreach entry $group {
        dict lappend gates [[[lindex $entry 0] findITerm CLK] getNet] $entry
      }
      dict set roots $root [concat {*}[dict values $gates]]
    }
  }

  set previous $start
  set latches 0
  set last_root ""
  dict for {root group} $roots {
    if {$last_root ne ""} {
      lassign [add_latch "${name}_lockup_$latches" $last_root $previous] latch previous
      incr latches
    }
    foreach entry $group {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $::block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    set last_root $root
  }
  if {$ending eq "latch" && $last_root ne ""} {
    lassign [add_latch "${name}_lockup_$latches" $last_root $previous] latch previous
    set pin [[lindex [$end getBPins] 0] getBBox]
    $latch setLocation [$pin xMin] [$pin yMin]
    $latch setPlacementStatus PLACED
  }

  # The end pin leaves its old net. A buffer or tie that then drives nothing goes.
  set old [$end getNet]
  $end disconnect
  $end connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        set source [$driver findITerm A]
        set source [expr {$source eq "NULL" ? "NULL" : [$source getNet]}]
        odb::dbInst_destroy $driver
        if {$source ne "NULL" && [llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
          odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
          odb::dbNet_destroy $source
        }
      }
      odb::dbNet_destroy $old
    }
  }
  return [llength $ordered]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Flops cut into bands of equal count, south to north.
proc bands {flops count} {
  set flops [lsort -integer -index 2 $flops]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    lappend result [lrange $flops [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
  }
  return $result
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}
