# Strap geometry, shared by the grid and by the pins on vertical layers, which
# must stand clear of the M5 straps.
set m5_straps {offset 0.300 width 0.120 spacing 0.072 pitch 5.400}
set m6_straps {offset 0.513 width 0.288 spacing 0.096 pitch 5.400}
set m7_straps {offset 2.000 width 0.544 spacing 0.160 pitch 5.400}
