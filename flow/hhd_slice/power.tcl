# STANDARD CELL GRID
# Rails on M1 and M2 are tied to M5 straps, which M6 straps cross. The M6 straps are
# the slice's supply pins, where the top lands its M7 straps.
source flow/hhd_slice/straps.tcl
proc straps {layer geometry} {
  add_pdn_stripe -grid core -layer $layer -width [dict get $geometry width] -spacing [dict get $geometry spacing] \
    -pitch [dict get $geometry pitch] -offset [dict get $geometry offset]
}

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
straps M5 $m5_straps
straps M6 $m6_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORIES
# The RAMs bring their supplies on M4 bars across the whole block. The M5 straps
# that pass over them take these bars directly.
define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram_256x128} \
  -orient {R0 R180 MX MY} -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid memories -layers {M4 M5}
