source flow/hhd_top/straps.tcl
proc straps {layer geometry} {
  add_pdn_stripe -grid core -layer $layer -width [dict get $geometry width] -spacing [dict get $geometry spacing] \
    -pitch [dict get $geometry pitch] -offset [dict get $geometry offset]
}

# TOP GRID
# The top's own rows get rails, M5 and M6 straps as in a slice. M7 straps cross
# the whole die, land on the slices' M6 supply pins and are the block's supply
# pins, where the chip's grid comes down from M8.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
straps M5 $m5_straps
straps M6 $m6_straps
straps M7 $m7_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand too close for the deck's spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SLICES
define_pdn_grid -name slices -macro -cells hhd_slice -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
