# Usage: openroad -exit flow/picture.tcl with DEF and IMAGE in the environment
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeregfile_128x64 fakeram_256x128} {
  read_lef $platform/lef/$memory.lef
}
if {$::env(LEVEL) eq "hhd_top"} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] $::env(IMAGE)
