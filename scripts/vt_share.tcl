lassign $argv level design
set limit 35.0
set aim 10.0

if {![file exists $design]} {
  puts "FAIL vt share $level: no file $design"
  exit 1
}

# CELLS
# Taps, fill and decap carry no logic and stay out of the count, as do the
# memories and the slice.
set counts [dict create L 0 R 0 SL 0]
set text [open $design]
set in_components [expr {![string match *.def $design]}]
while {[gets $text line] >= 0} {
  if {[string match *.def $design]} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      set in_components 0
    }
    if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      continue
    }
  } elseif {![regexp {^\s*(\S+)\s+\S+\s*\(} $line -> master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  dict incr counts $vt
}
close $text

# SHARE
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL vt share $level: no standard cells in $design"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt share %s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%, aim %.0f%%)" \
  $level $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit $aim]
if {$share > $limit} {
  puts [format "FAIL vt share %s: SLVT is %.1f%% of cells, over %.0f%%" $level $share $limit]
  exit 1
}
if {$share > $aim} {
  puts [format "note: vt share %s: SLVT is %.1f%% of cells, over the %.0f%% aimed at for A0" $level $share $aim]
}
