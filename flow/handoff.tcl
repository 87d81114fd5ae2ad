set skip_lef 1
source flow/libraries.tcl
read_db $build/final/final.odb
set ::clock_tree_built 1
set output $::env(OUTPUT)

# CONSTRAINTS OF ONE MODE
# A revision with a layout of its own has its own constraints (LEVEL_REVISION).
if {[info exists ::env(MODE)]} {
  set constraints [expr {[info exists ::env(REVISION)] ? "${level}_$::env(REVISION)" : $level}]
  read_sdc constraints/$constraints.$::env(MODE).sdc
  write_sdc $output
}

# PARASITICS OF ONE CORNER
# The kit has one set of extraction rules, so every corner gets the same
# parasitics and the corners differ only in their Liberty.
if {[info exists ::env(CORNER)]} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output
}
