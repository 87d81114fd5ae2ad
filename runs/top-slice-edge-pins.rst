Router shorts at the slices' south pins
=======================================

The first routed top left 30 violations after the router's last round, all of
them shorts on M3 between a top net and a slice, at the five south-edge pins of
every slice (``clk``, ``scan_en`` and ``slice_id``).

::

    violation type: Short
        srcs: net:clknet_leaf_0_clk inst:u_slice_0
        bbox = (96.3720, 9.9610) - (96.3900, 10.0220) on Layer M3

The slice's M5 supply straps end 23 nm past its outline, and so do a few rails and
rail vias on its north edge. The abstract blocks each occupied layer over one
rectangle, and that rectangle took in those shapes, so every layer from M1 to M6
was blocked 23 nm beyond the south edge. A wire of the top can reach a south pin
only through that band.

The views step now cuts each blockage back to the outline and adds the rectangles
of the layer's own shapes beyond it. The timing views are unchanged.

=============================================  =========================
Abstract                                       Router violations at top
=============================================  =========================
every layer blocked 23 nm past the outline     30
M1 to M3 and M5 still blocked past it          30
only the slice's own shapes past the outline   0
=============================================  =========================

The slice row also moved one M4 pitch below the north edge, since with the row
flush the straps stood 17 nm outside the die. The straps that stand past the
slice's outline are a fault of the slice's grid and are still there. They are
covered by the abstract but not checked against the top's shapes in the merged
GDS, which no DRC run has read yet.
