set skip_lef 1
source flow/libraries.tcl
set eco $::env(ECO_DIR)

# The database of the last round that moved something, or the start if none did
set kept [lindex [exec grep {^result } $eco/rounds.txt] 1]
if {$kept == 0} {
  read_db $::env(START_DB)
} else {
  read_db $eco/rounds/round_$kept.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/eco_changes.tcl
set block [ord::get_db_block]
set reference [read_reference [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : "$eco/reference.txt"}]]
set start_master [dict get $reference masters]
set start_place [dict get $reference places]
set instance_count [dict get $reference instances]

# CHANGE LIST
file delete -force $eco/final
file mkdir $eco/final $eco/parasitics
set tally [changes $block $reference]
set listing [open $eco/changes.txt w]
foreach kind {added removed resized swapped moved} {
  foreach name [lsort [dict get $tally $kind]] {
    set old [expr {[dict exists $start_master $name] ? [dict get $start_master $name] : "-"}]
    set inst [$block findInst $name]
    set new [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
    puts $listing "$kind $name $old $new"
  }
}
close $listing

# RULES OF AN ECO
set failures {}
set disturbed [dict get $tally disturbed]
if {100.0 * $disturbed / $instance_count > $move_pct} {
  lappend failures [format "%d of %d instances added or moved (%.2f%%), over %s%%" \
    $disturbed $instance_count [expr {100.0 * $disturbed / $instance_count}] $move_pct]
}
if {[dict get $tally slvt_pct] > $slvt_limit} {
  lappend failures [format "SLVT is %.2f%% of the cells, over %s%%" [dict get $tally slvt_pct] $slvt_limit]
}
foreach name [dict get $tally removed] {
  lappend failures "$name ([dict get $start_master $name]) was removed"
}
foreach name [dict get $tally added] {
  set master [[[$block findInst $name] getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $master]} {
    lappend failures "$name ($master) was added and is no buffer"
  }
}
foreach name [dict get $tally resized] {
  set master [[[$block findInst $name] getMaster] getName]
  if {[function $master] ne [function [dict get $start_master $name]]} {
    lappend failures "$name changed function from [dict get $start_master $name] to $master"
  }
}
foreach name [dict get $reference held] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] getName] ne [dict get $start_master $name] || [$inst getLocation] ne [dict get $start_place $name]} {
    lappend failures "frozen cell $name changed from [dict get $start_master $name] to [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
dict for {name pins} [dict get $reference pins] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    lappend failures "frozen net $name changed its pins"
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}

# RESULT
check_placement
write_db $eco/final/final.odb
write_def $eco/final/final.def
write_verilog $eco/final/final.v
# The kit has one set of extraction rules, so one file serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/parasitics/SS.spef
file copy -force $eco/parasitics/SS.spef $eco/parasitics/FF.spef
