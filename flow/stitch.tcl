# CHAINS
# Flops are cut into as many horizontal bands as there are chains, each band is
# walked from west to east in columns, up and down in turn, and a lockup latch
# on the inverted clock ends each chain beside its scan output. It holds the last
# bit for half a period, so the next level's first flop keeps its hold time
# against clock skew.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
set column [ord::microns_to_dbu $chain_column]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set ordered [lsort -command [list apply {{column a b} {
    set ca [expr {[lindex $a 1] / $column}]
    set cb [expr {[lindex $b 1] / $column}]
    if {$ca != $cb} { return [expr {$ca - $cb}] }
    set up [expr {$ca % 2 ? -1 : 1}]
    return [expr {$up * ([lindex $a 2] - [lindex $b 2])}]
  }} $column] $band]

  set previous [port_net $block [format $chain_in $chain]]
  foreach entry $ordered {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties the scan output low through a buffer, which goes.
  set output_net [port_net $block [format $chain_out $chain]]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set source [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
        set tie [[lindex [$source getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $source
      }
    }
  }
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $previous
  [$latch findITerm Q] connect $output_net
  set pin [[lindex [[$block findBTerm [format $chain_out $chain]] getBPins] 0] getBBox]
  $latch setLocation [$pin xMin] [$pin yMin]
  $latch setPlacementStatus PLACED
  puts "chain $chain: [llength $ordered] flops"
}
