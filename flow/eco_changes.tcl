# LIMITS
# The specification's limits on a level: at most 4% of its instances added or
# moved, and SLVT on at most 35% of its cells. ECO_MOVE_PCT and ECO_SLVT_PCT
# override them only to show that the checks fail.
set move_pct [expr {[info exists ::env(ECO_MOVE_PCT)] ? $::env(ECO_MOVE_PCT) : 4}]
set slvt_limit [expr {[info exists ::env(ECO_SLVT_PCT)] ? $::env(ECO_SLVT_PCT) : 35}]

# Footprint of a kit cell, without its threshold flavour
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Function of a kit cell, without its drive. The clock inverter is an inverter too.
proc function {master} {
  regsub {x[0-9]+(p[0-9]+)?[a-z]*$} [footprint $master] {} base
  regsub {^CKINVDC$} $base INV base
  return $base
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# HELD CELLS AND NETS
# Registers, latches, clock gates, macros and every cell of the clock tree keep
# their masters and places. The scan chains, the scan enable tree and the ports
# keep their wiring, so that no hold buffer lands inside a chain and no port
# gains a cell. Latches are only the chains' lockup latches.
proc held_cells {block} {
  set frozen {}
  foreach cell [all_registers -cells] {
    dict set frozen [[sta::sta_to_db_inst $cell] getName] 1
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      dict set frozen [$inst getName] 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set frozen [[$iterm getInst] getName] 1
      }
    }
  }
  return [dict keys $frozen]
}

proc held_nets {block} {
  set latches {}
  foreach cell [all_registers -cells -level_sensitive] {
    dict set latches [[sta::sta_to_db_inst $cell] getName] 1
  }
  set held {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set held [$net getName] $net
    }
  }
  foreach inst [$block getInsts] {
    set latch [dict exists $latches [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {$latch || [[$iterm getMTerm] getName] in {SI SE}} {
        dict set held [$net getName] $net
      }
    }
  }
  return $held
}

# REFERENCE STATE
# The limits of an ECO count against A0, however many steppings lie between: the
# masters and places of A0's instances, its held cells and the pins of its held
# nets. The first ECO on A0 writes them, and a later one reads them.
proc reference_state {block} {
  set masters {}
  set places {}
  set count 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_SPACER"} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
    if {$type ne "CORE_WELLTAP"} {
      incr count
    }
  }
  set pins {}
  dict for {name net} [held_nets $block] {
    dict set pins $name [net_pins $net]
  }
  return [dict create masters $masters places $places pins $pins held [held_cells $block] instances $count]
}

proc write_reference {state path} {
  set file [open $path w]
  puts $file $state
  close $file
}

proc read_reference {path} {
  set file [open $path]
  set state [read $file]
  close $file
  return $state
}

# The masters and places of every instance but the fill, to see whether a round moved anything
proc layout_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc same_layout {before after} {
  if {[dict size $before] != [dict size $after]} {
    return 0
  }
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      return 0
    }
  }
  return 1
}

# CHANGES AGAINST A0
# Added, removed, resized (new footprint), swapped (same footprint, other
# threshold) and moved cells, and the SLVT share of the cells.
proc changes {block reference} {
  set start_master [dict get $reference masters]
  set start_place [dict get $reference places]
  set tally [dict create added {} removed {} resized {} swapped {} moved {}]
  set counts [dict create L 0 R 0 SL 0]
  set present {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      dict incr counts $vt
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_master $name]} {
      dict lappend tally added $name
      continue
    }
    set old [dict get $start_master $name]
    if {$old ne $master} {
      if {[footprint $old] eq [footprint $master]} {
        dict lappend tally swapped $name
      } else {
        dict lappend tally resized $name
      }
    }
    if {[dict get $start_place $name] ne [$inst getLocation]} {
      dict lappend tally moved $name
    }
  }
  foreach name [dict keys $start_master] {
    if {![dict exists $present $name]} {
      dict lappend tally removed $name
    }
  }
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  dict set tally cells $cells
  dict set tally slvt [dict get $counts SL]
  dict set tally slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
  dict set tally disturbed [llength [lsort -unique [concat [dict get $tally moved] [dict get $tally added]]]]
  return $tally
}
