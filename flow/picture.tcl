# Usage: openroad -gui flow/picture.tcl with LEVEL, DEF and IMAGE in the environment,
# and AREA and NETS_FILE for a highlighted part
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

# Cells and macros without the supply straps, which would hide them.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / 1000.0} }]

# A part of the die (AREA, um) with the nets of NETS_FILE highlighted
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
if {[info exists ::env(NETS_FILE)]} {
  gui::set_display_controls "Nets/*" visible false
  set file [open $::env(NETS_FILE)]
  foreach name [split [string trim [read $file]] \n] {
    select -type Net -name $name -highlight 0
  }
  close $file
}
save_image -area $area -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] [file normalize $::env(IMAGE)]
exit
