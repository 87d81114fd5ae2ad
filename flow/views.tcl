# One session for each corner, so that no view takes another corner's
# clock-to-output times. The constraints are read without port drivers, which the
# model would otherwise count into every arc.
set skip_lef 1
source flow/libraries.tcl
read_db $build/final/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

file mkdir $build/views
set corner [lindex $corners 0]
set suffix [lindex $corners 1]
write_timing_model -corner $corner -library_name ${level}_$suffix $build/views/${level}_$suffix.lib
if {$suffix eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
