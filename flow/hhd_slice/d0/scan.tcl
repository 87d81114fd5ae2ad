# SPARE CELLS
# Five columns by four rows over the slice put every point within about 24 um
# of a group's centre.
set die [$block getDieArea]
set spare_regions [list [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}] 5 4]]

# SCAN ORDER
set scan_order gate
