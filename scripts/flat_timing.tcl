# One session times one mode at one corner, so that no clock latency or view mixes
# corners.
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
file mkdir $reports
set tag "$mode $corner"

proc fail {message} {
  global tag
  puts "FAIL flat timing $tag: $message"
  exit 1
}

set drivers 0
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}

# LIBRARIES
# The memories have a typical view alone, which the constraints derate twice.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach memory {fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# NETLISTS
# The slice's own netlist serves every placement, so no abstract stands between
# the levels.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hhd_top

set slices [get_cells -quiet u_slice_* -filter "ref_name == hhd_slice"]
set slice_names [lsort [lmap cell $slices {get_full_name $cell}]]
if {[llength $slices] != 6} {
  fail "[llength $slices] slice instances, 6 expected"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach slice $slice_names {
  read_spef -path $slice $::env(SLICE_SPEF)
}
# A driver without parasitics, or with loads outside them, counts where its net
# has a load. Nets across a slice border join both levels' pieces, and a path
# that misses a slice instance leaves its whole netlist bare.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set bare 0
set listing [open $reports/annotation.rpt]
while {[gets $listing line] >= 0} {
  if {[regexp {^Found} $line]} {
    set drivers [regexp {unannotated drivers} $line]
    continue
  }
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {$driver eq {}} {
    set driver [get_ports -quiet $name]
  }
  if {$drivers && $driver ne {} && [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] \
                                              -filter "direction == input"]] > 0} {
    incr bare
  }
}
close $listing
if {$bare > 0} {
  fail "$bare loaded nets without parasitics or with loads outside them (annotation.rpt)"
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the top's own registers,
# as the top's sign-off and its timing model take them, where the slices stand as
# macros. Flat, the mean would take in every slice register too and move the
# reference about 50 ps early, so the registers inside the slices are hidden
# from the constraints' register query while they are read.
set ::clock_tree_built 1
rename all_registers flat_all_registers
proc all_registers {args} {
  set pins [flat_all_registers {*}$args]
  if {"-clock_pins" ni $args} {
    return $pins
  }
  lmap pin $pins { expr {[string match u_slice_* [get_full_name $pin]] ? [continue] : $pin} }
}
read_sdc $::env(SDC)
rename all_registers {}
rename flat_all_registers all_registers
check_setup -verbose > $reports/check_setup.rpt

# SLACK
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_ends.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/hold.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set figures [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
set summary [open $reports/summary.txt w]
puts $summary "$mode $corner $setup_wns $setup_tns $hold_wns $hold_tns"
close $summary

if {$setup_wns < 0 || $hold_wns < 0} {
  fail $figures
}
puts "flat timing $tag: $figures"
