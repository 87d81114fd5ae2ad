proc place_column {ports layer edge first pitch} {
  set position $first
  foreach port $ports {
    switch $edge {
      west { place_pin -pin_name $port -layer $layer -location [list 0 $position] -force_to_die_boundary }
      east { place_pin -pin_name $port -layer $layer -location [list $::width $position] -force_to_die_boundary }
      north { place_pin -pin_name $port -layer $layer -location [list $position $::height] -force_to_die_boundary }
      south { place_pin -pin_name $port -layer $layer -location [list $position 0] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  lsort -dictionary $names
}

# HEADER, WEST
# The header enters beside slice 0's header pins, which sit at the top of the
# slice's middle band.
set west_ports [ports {hdr_valid hdr_src* hdr_dst* hdr_len* rst_n scan_in*}]
set pitch 0.144
place_column $west_ports M4 west [expr {$slice_y + 40.0}] $pitch

# REPORT, EAST
set east_ports [ports {rpt_* scan_out*}]
place_column $east_ports M4 east [expr {$slice_y + 40.0}] $pitch

# AXI4-LITE, NORTH AT THE WEST END
set axi_ports [ports {aclk aresetn s_axi_*}]
set axi_pitch [expr {max(0.096, floor(($west_width - 1.0) / [llength $axi_ports] / 0.048) * 0.048)}]
place_column $axi_ports M3 north 0.5 $axi_pitch

# CLOCK AND SCAN ENABLE, SOUTH CENTRE
place_column {clk scan_en} M3 south [expr {$width / 2}] 0.960
