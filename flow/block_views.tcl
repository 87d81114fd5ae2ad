# The top's constraints drive its inputs and clocks from a buffer, which the
# timing model would count into every arc, so its views are written with the
# drivers left out.
proc set_driving_cell {args} {}
source flow/views.tcl
