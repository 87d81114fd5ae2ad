# SPARE CELLS
# A lattice of four columns, one to each node column, by four rows covers the
# lanes, so that every point there lies within about 24 um of a group's centre.
# East of the lanes the candidate RAM leaves only a 4 um strip of port
# registers, narrower than a group, so that column gets nine rows: the groups
# beside the RAM sit in the channel west of it and stand close enough in height
# to reach across.
set die [$block getDieArea]
set lanes_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set lanes_east [expr {max($lanes_east, [[$inst getBBox] xMax])}]
  }
}
set lanes_east [expr {$lanes_east / 1000.0}]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set spare_regions [list [list 0 0 $lanes_east $height 4 4] [list $lanes_east 0 $width $height 1 9]]

# SCAN ORDER
set scan_order gate
