set slice_0 [$block findInst u_slice_0]
set slice_5 [$block findInst u_slice_5]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  lsort -dictionary -unique $names
}

# Height of a slice pin in the die.
proc slice_pin_y {slice pin} {
  set mterm [$::slice_master findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "the slice has no pin $pin"
  }
  set box [$mterm getBBox]
  expr {([lindex [$slice getLocation] 1] + ([$box yMin] + [$box yMax]) / 2) / 1000.0}
}

# HEADER, WEST
# Each header port sits at the height of the slice 0 pin that its input register
# drives, so the bit crosses the west end on one M4 track. The reset and the
# scan inputs follow the same rule.
foreach port [ports {hdr_valid hdr_src* hdr_dst* hdr_len* rst_n scan_in*}] {
  set pin [string map {hdr_ hdr_in_ rst_n rst_in_n} $port]
  place_pin -pin_name $port -layer M4 -location [list 0 [slice_pin_y $slice_0 $pin]] -force_to_die_boundary
}

# scan_en feeds every slice from the strip, so it enters at the strip's height.
place_pin -pin_name scan_en -layer M4 -location [list 0 [expr {$slice_y / 2}]] -force_to_die_boundary

# REPORT, EAST
# The scan outputs face slice 5's scan outputs. The record stream is centred on
# the slices' bus band at six M4 tracks a pin.
foreach port [ports {scan_out*}] {
  place_pin -pin_name $port -layer M4 -location [list $width [slice_pin_y $slice_5 $port]] -force_to_die_boundary
}
set report_ports [ports {rpt_*}]
set pitch 0.288
set middle [expr {([slice_pin_y $slice_5 qry_in_valid] + [slice_pin_y $slice_5 hdr_out_dst\[31\]]) / 2}]
set y [expr {$middle + ([llength $report_ports] - 1) * $pitch / 2}]
foreach port $report_ports {
  place_pin -pin_name $port -layer M4 -location [list $width $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# AXI4-LITE, NORTH AT THE WEST END
# Two M5 tracks a pin, clear of the straps, from the die corner east.
set axi_ports [concat aclk aresetn [ports {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]]
set x [clear_of_straps 0.4]
foreach port $axi_ports {
  place_pin -pin_name $port -layer M5 -location [list $x $height] -force_to_die_boundary
  set x [clear_of_straps [expr {$x + 0.096}]]
}
if {$x > $west_width - $pin_keepout} {
  error [format "the AXI pins need %.2f um of the north edge, more than the west end" $x]
}

# CORE CLOCK, SOUTH CENTRE
# The pin stands half-way between the outer slices' clock pins, so the trunk
# reaches both halves of the row over equal lengths.
set first_clock [[$slice_0 findITerm clk] getBBox]
set last_clock [[$slice_5 findITerm clk] getBBox]
set clock_x [expr {([$first_clock xMin] + [$last_clock xMax]) / 2000.0}]
place_pin -pin_name clk -layer M5 -location [list [clear_of_straps $clock_x] 0] -force_to_die_boundary
