Clock tree of the top
=====================

``clk`` feeds the six slice clock pins along the south strip and the registers of
both ends. The slice's timing view carries its own insertion delay
(``max_clock_tree_path``, about 180 to 240 ps at SS and 110 to 155 ps at FF), and the
tree builder balances each slice pin with it, so the slice pins are clocked that
much ahead of the top's own registers and the slices' registers meet the top's.

aclk
----

With the tree builder's defaults hold repair stopped at its buffer limit
(RSZ-0060) after 2,212 buffers on 1,373 ends. ``aclk`` has only the AXI block
behind it and reached its registers at 205 ps, while ``clk`` reached the west
end's registers at 560 ps, so every transfer from ``aclk`` to ``clk`` missed hold
by up to 250 ps. Both clocks come from one source with aligned edges, so the tree
step now ends with a chain of BUFx2 cells at the ``aclk`` root, grown one cell at a
time until the mean arrival of the ``aclk`` registers meets that of the west
end's ``clk`` registers at the slow corner (``flow/hhd_top/trees.tcl``).

::

    west end before the aclk delay: clk 454.7 ps, aclk 188.8 ps
    west end after 10 delay stages: clk 454.7 ps, aclk 462.7 ps

The chain is all cell delay while the ``clk`` path has a large share of wire, so
the two part at the fast corner: ``aclk`` arrives 33 ps ahead of ``clk`` at FF
on the routed top. Hold repair covers that difference.

Clock wire estimate
-------------------

The first routed top matched ``aclk`` by the platform's M5 estimate of clock
wires. After extraction the ``clk`` tree was 150 ps earlier at the ends than that
estimate, ``aclk`` was 118 ps late, and ``clk`` to ``aclk`` paths missed hold by
20.56 ps at SS. We compared estimates with the extracted arrivals and took
0.0125 per um and 0.110 per um (M7's resistance, a lower capacitance for the
doubled spacing of the trunk), which came within 10 ps at the ends and at the
slice pins. The tree, the ``aclk`` delay and the repair after the tree use it.

Skew and the clock pin
----------------------

With a 40 ps skew limit and ``clk`` at the middle of the die the slice pins
spread over 25 ps at SS and 45 ps at FF. A 20 ps limit and the ``clk`` pin
half-way between the clock pins of slices 0 and 5 brought that down.

=========================================  ===========  ===========
Arrival on the routed top (ps, extracted)  SS           FF
=========================================  ===========  ===========
slice clock pins                           232.5-250.2  141.0-155.2
west end ``clk`` registers (mean)          443.2        270.0
``aclk`` registers (mean)                  456.2        237.4
east end registers (mean)                  445.3        273.2
=========================================  ===========  ===========

Hold repair
-----------

Hold repair after global routing read the clock trunks up to 35 ps worse than
extraction. On one tree, routed with no repair at that step, extraction met hold
by 4.1 ps, while the global-route estimate showed -33.6 ps and a TNS of -1,256 ps.
Padding to that estimate added about 2,000 hold cells and cost 40 ps of setup.
Hold is now closed after the tree with a 10 ps margin and the kit's delay cells
(HB1xp67 to HB4xp67, RVT), and the route step repairs only misses beyond 30 ps.
With buffers alone the top carried 4,408 hold cells.

Most hold cells sit on scan paths between neighbouring reporter registers, on the
header inputs (which take the early and late derates on 450 ps of latency against
a minimum input delay of 0) and on ``aclk`` to ``clk`` paths at FF.

Results
-------

Figures are from the flow's own sessions: ideal clocks at placement, the tree's
estimate after it, and the flow's extraction of the routed top, one corner a
session. Setup is at SS, hold at FF unless noted, TNS was 0 in every row that met.

==================================  ========  ========  ==========  ===========  =====
Run                                 Place     Tree      Routed      Routed hold  DRC
                                    WNS       WNS/hold  WNS SS      SS / FF
==================================  ========  ========  ==========  ===========  =====
defaults, clk at the die's middle   +111.81   stopped   (no tree)
aclk delay, M5 clock estimate       +111.81   +74.6/7.5 +30.65      -20.56/-11.3 30
clock estimate from extraction      +97.84    +63.6/7.2 +51.47      +16.33/+8.41 30
abstract cut back, row lowered      +93.17    +85.0/8.2 +75.00      +13.58/+8.11 0
all ports buffered                  +98.30    +36.9/7.1 +24.13      +31.48/+6.84 0
delay cells, hold closed at tree    +89.63    +58.3/10  +55.11      +31.44/+7.35 0
==================================  ========  ========  ==========  ===========  =====

A later run on the slice with buffered ports met hold by 4.85 ps at FF in the
flow, and sign-off's own timing read -0.71 ps on the path from the ``aclk``
lockup latch of chain 0 to the first ``clk`` register after it. In functional
mode ``aclk`` falls on a ``clk`` edge, so that path is a same-edge hold check.
Keeping 15 ps at the tree instead of 10 ps took the hold cells from 1,525 to
2,210, and sign-off timing then passed (setup +79.67 ps, hold +10.96 ps).

In the run with the 10 ps margin ``shift`` met setup by 1,846.78 ps and hold by 31.44 ps (SS) and
7.35 ps (FF). The top kept 20,334 cells of its own (1,331 hold cells, 564 clock
buffers, the 10-stage ``aclk`` delay, 306 port buffers and 16 lockup latches).

Clock-pin slew at TT was at most 46 ps against the limit of 60 ps. Not checked
here: flat timing through the slices. The RAM and slice
views are typical-only or derived from them, so every figure is an estimate.
