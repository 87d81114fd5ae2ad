# CHAINS BY CLOCK ARRIVAL
# The chains were stitched by gate and placement before the tree existed. The
# tree then splits each gate's flops over several leaf buffers, and a shift step
# from an early leaf to a later one needs hold cells. Within each run of a chain
# whose flops share a gate, the leaves now follow each other from the latest
# clock to the earliest, so that a step inside the run never reaches a later
# clock. Flops of one leaf keep their order. Links through a buffer end a run.
set block [ord::get_db_block]
estimate_parasitics -placement

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# The first clock gate above a flop, or the root.
proc clock_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[set driver [scan_driver $net]] ne {}} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

# The scan flop whose SI hangs directly on a net, if any.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Runs of directly linked flops under one gate, from every flop that no flop
# feeds directly.
set runs {}
set starts {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set feed [[$inst findITerm SI] getNet]
  set before [scan_driver $feed]
  if {$before eq {} || ![string match SDFH* [[$before getMaster] getName]]} {
    lappend starts $inst
  }
}
foreach start $starts {
  set flop $start
  set run [list $flop]
  set gate [clock_gate $flop]
  while {[set next [next_flop [[$flop findITerm QN] getNet]]] ne {}} {
    set next_gate [clock_gate $next]
    if {$next_gate ne $gate} {
      lappend runs $run
      set run {}
      set gate $next_gate
    }
    lappend run $next
    set flop $next
  }
  lappend runs $run
}

# LEAVES BY ARRIVAL
set moved 0
foreach run $runs {
  if {[llength $run] < 3} continue
  set leaves {}
  foreach flop $run {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  if {[dict size $leaves] < 2} continue
  set arrivals {}
  dict for {leaf flops} $leaves {
    lappend arrivals [list $leaf [get_property [get_pins [[lindex $flops 0] getName]/CLK] arrival_max_rise]]
  }
  # The run's input and the pin after it stay. Where the run ends on a buffer,
  # which may feed the next link, its last flop stays last.
  set input [[[lindex $run 0] findITerm SI] getNet]
  set output [[[lindex $run end] findITerm QN] getNet]
  set after {}
  foreach iterm [$output getITerms] {
    set pin [[$iterm getMTerm] getName]
    set owner [$iterm getInst]
    if {($pin eq "SI" && [string match SDFH* [[$owner getMaster] getName]]) ||
        ($pin eq "D" && [string match *lockup* [$owner getName]]) || [string match scan_in* $pin]} {
      lappend after $iterm
    }
  }
  set bterms [lmap bterm [$output getBTerms] {expr {[string match scan_out* [$bterm getName]] ? $bterm : [continue]}}]
  set last {}
  if {[llength $after] + [llength $bterms] == 0} {
    set last [lindex $run end]
  }

  set order {}
  foreach entry [lsort -real -decreasing -index 1 $arrivals] {
    foreach flop [dict get $leaves [lindex $entry 0]] {
      if {$flop ne $last} {
        lappend order $flop
      }
    }
  }
  lappend order {*}$last
  if {$order eq $run} continue
  foreach flop $run {
    [$flop findITerm SI] disconnect
  }
  set previous $input
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  foreach iterm $after {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $previous
  }
  incr moved
}
puts "[llength $runs] chain runs under one gate, $moved restitched by leaf arrival"
