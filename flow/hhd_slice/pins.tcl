# EAST-WEST BUSES
# Each bus bit has one height, shared by its west and east pins, so that the top
# joins neighbouring slices with a straight wire across the channel. The buses are
# stacked in the middle band in the order in which they meet the logic: header
# nearest the hash rows, query and answer towards the candidate RAM's middle.
set west_ports {}
foreach pattern {hdr_in_* rst_in_n cfg_in_* ans_in_* qry_out_* scan_in*} {
  foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
      set name [$bterm getName]
      expr {[string match $pattern $name] ? $name : [continue]}
    }]] {
    lappend west_ports $port
  }
}
set pairs {}
foreach port $west_ports {
  set partner [string map {_in_ _out_ _out_ _in_ rst_in_n rst_out_n scan_in scan_out} $port]
  if {[$block findBTerm $partner] eq "NULL"} {
    error "$port has no partner $partner on the east edge"
  }
  lappend pairs $port $partner
}

set pin_layer M4
set track 0.048
set band_bottom [expr {$counter_height + 1.0}]
set band_top [expr {$height - $counter_height - 1.0}]
set slots [expr {[llength $pairs] / 2}]
set pitch [expr {floor(($band_top - $band_bottom) / $slots / $track) * $track}]
if {$pitch < 2 * $track} {
  error "[llength $slots] bus bits do not fit the middle band on $pin_layer"
}
set y [expr {$band_top - floor(($band_top - $band_bottom - ($slots - 1) * $pitch) / 2 / $track) * $track}]
set y [expr {floor($y / $track) * $track + 0.012}]
foreach {west east} $pairs {
  place_pin -pin_name $west -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $pin_layer -location [list $width $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts [format "%d bus bits at a pitch of %.3f um on %s" $slots $pitch $pin_layer]

# SOUTH EDGE
# The clock enters near the middle of the south edge, beside scan_en and the tied
# slice position, all from the top's south strip. The south lane covers most of
# the edge, so the pins go to the gap of lane logic nearest the middle.
set south {clk scan_en slice_id[0] slice_id[1] slice_id[2]}
set gap [expr {round(($width / 2 - $counter_width - $lane_logic / 2) / $column_width)}]
set x [expr {$gap * $column_width + $counter_width + $lane_logic / 2 - 2 * 0.432}]
foreach port $south {
  place_pin -pin_name $port -layer M3 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 0.432}]
}
