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
GDS.

Sign-off's routing check then passed on the routed top (5 of 5 items: the
router's checker afresh, opens, shorts and wires inside the die). Its DRC of the
merged GDS was stopped after 50 minutes, with 308 of its 315 windows done and no
verdict. Those windows hold markers of rules outside the stock list, both inside
the slices and in the top's own rows (GCUT.AUX.1 477, M4.W.5 130, M4.S.2 76,
M2.A.1 28, ACTIVE.AUX.1 14, V1.M2.EN.2 13, M5.W.5 6, M3.A.1 2), before sign-off's
own filtering of window edges. DRC is therefore unchecked.
