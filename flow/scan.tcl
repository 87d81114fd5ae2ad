set skip_lef 1
source flow/libraries.tcl
read_db $build/2_floorplan/power.odb
set scan_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold. Its QN follows D
# (SE low) or SI (SE high), so the chains need no inverters.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "$swapped flops swapped for scan flops"

# FIRST PLACEMENT
# The chains are stitched in placement order, so the cells get rough places first.
global_placement -skip_io -density 0.6

# A revision with spare cells places them now, so that they join the chains.
revision_settings scan
if {[info exists spare_regions]} {
  source flow/spares.tcl
}

source flow/stitch.tcl
source flow/$level/scan.tcl

global_connect
write_db $build/2_floorplan/scan.odb
write_def $build/2_floorplan/scan.def
