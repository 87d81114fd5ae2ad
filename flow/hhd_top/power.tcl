# TOP GRID
# The top's own rows get rails, M5 and M6 straps like a slice. M7 straps cross the
# whole die and land on the slices' M6 supply pins.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.800 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand too close for the deck's spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SLICES
define_pdn_grid -name slices -macro -cells hhd_slice -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
