# PHYSICAL VIEWS
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set thresholds {L R SL}

if {![info exists skip_lef]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory {fakeregfile_128x64 fakeram_256x128} {
    read_lef $platform/lef/$memory.lef
  }
  if {$level eq "hhd_top"} {
    read_lef $::env(SLICE_LEF)
  }
}

# TIMING VIEWS
# Setup is timed at SS and hold at FF, each corner in the same session unless
# CORNERS names one. The memories have a typical view alone, which serves every
# corner under a doubled derate.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow SS fast FF"}]
define_corners {*}[dict keys $corners]
foreach {corner suffix} $corners {
  foreach vt $thresholds {
    set flavour [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $suffix]
    }
  }
  foreach memory {fakeregfile_128x64 fakeram_256x128} {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
  if {$level eq "hhd_top"} {
    read_liberty -corner $corner $::env(SLICE_LIB_DIR)/hhd_slice_$suffix.lib
  }
}

# CELL CHOICE
# SLVT stays barred until a run shows that LVT and RVT cannot close a path.
set allowed_vts [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "L R"}]
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR*}
foreach vt $thresholds {
  if {$vt ni $allowed_vts} {
    lappend barred *_ASAP7_75t_$vt
  }
}
set_dont_use $barred

# REVISION SETTINGS
# A revision after A0 adds its own settings to the level's, stage by stage
# (flow/LEVEL/REVISION/STAGE.tcl). Without REVISION every stage runs as for A0.
proc revision_settings {stage} {
  if {![info exists ::env(REVISION)]} return
  set settings flow/$::level/$::env(REVISION)/$stage.tcl
  if {[file exists $settings]} {
    uplevel #0 [list source $settings]
  }
}
