# Usage: gatesyn tools/synth.tcl TOP SDC OUTDIR RTL... (further modules come from RTL_DIR)
lassign $argv top sdc out
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set vts [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "L R"}]
file mkdir $out

# LIBRARIES
# The first Liberty sets the units, so the cells come before the memories (ns, pF).
foreach vt $vts {
  set flavour [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
  }
}
foreach memory {fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
# The top sees each slice as one cell, from the slice's own slow view. With
# SLICE_AS_BOX set (CI, before any slice layout exists) the slice is a box with
# its RTL's ports and no arcs.
set slice_views [expr {$top eq "hhd_top" && ![info exists ::env(SLICE_AS_BOX)]}]
if {$slice_views} {
  read_liberty $::env(SLICE_LIB_DIR)/hhd_slice_SS.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeregfile_128x64 fakeram_256x128} {
  read_lef $platform/lef/$memory.lef
}
if {$slice_views} {
  read_lef $::env(SLICE_LIB_DIR)/hhd_slice.lef
}

# CELLS
# DFFHQx4 has no scan twin, and the scan flops and clock gates come in later by
# swap or by the RTL's own wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the layout's
# scan swap and the equivalence check see the RTL's flops one for one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Units keep their borders only for a count of cells by unit.
if {[info exists ::env(SYNTH_BY_UNIT)]} {
  set_keep_hierarchy -all
}

# DESIGN
set boxes [expr {$top eq "hhd_top" ? {-blackbox hhd_slice} : {}}]
read_rtl -top $top -library_dir $::env(RTL_DIR) {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_cell_usage > $out/cells_by_unit.rpt
report_checks -path_count 20 -format end > $out/ends.rpt
report_checks -path_count 5 > $out/paths.rpt
write_netlist $out/synth.v
