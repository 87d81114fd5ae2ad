D0 spare cells
==============

Spare groups are placed and fixed in the scan stage, after the first rough
placement and before the real one (``flow/spares.tcl``), on a lattice given by
each level's D0 settings (``flow/LEVEL/d0/scan.tcl``). The report
(``scripts/spare_cells.tcl``, in ``make check-floorplan`` and in D0's checks)
holds each group to its cells, the fixed status, tied inputs, open outputs and a
stitched flop, and the largest distance from a design cell to a group to 25 um.

Slice
-----

=======================================  ======  ==================================================
Lattice                                  Groups  Largest distance on the placed slice
=======================================  ======  ==================================================
five columns by four rows                20      29.7 um, ``output547`` at (143.5, 74.7), FAIL
four columns over the lanes, seven rows  23      25.5 um, ``input320`` at (143.6, 64.1), FAIL
east of them
four columns over the lanes, nine rows   25      24.6 um, ``output517`` at (143.6, 83.0), PASS
east of them
=======================================  ======  ==================================================

East of the lanes the candidate RAM leaves a 4 um strip of port registers, and a
group of 4.5 um does not fit it. The groups beside the RAM therefore stand in the
channel west of it, 23 um from the strip, and reach it only if they stand within
about 9 um of each port register in height. Nine rows in that column do it.

Top
---

Four groups in the west end, five in the east end and one under each channel
head (14 groups, 154 cells). The largest distance outside the south strip is
22.1 um (``_19711_`` at the east edge). In the strip between the channel heads
a cell can be 79 um from a group (``slice_5_tie_0``), which is reported only.

Results on the final layouts
----------------------------

=========  ======  =====  ===============  ==============================
Level      Groups  Cells  Share of cells   Largest distance
=========  ======  =====  ===============  ==============================
slice      25      275    0.78% of 35,321  24.6 um
top        14      154    0.77% of 19,943  22.1 um outside the strip
=========  ======  =====  ===============  ==============================

A bug of the first restitched chains left two spare flops with their QN on no
net, and the report caught it (``FAIL: spare_10_flop QN drives nothing, so the
flop is on no scan chain``); see D0 scan.

The report was seen to fail on bad databases made from A0's placed levels: a
group cell PLACED and not fixed, an untied input, a missing AO22, a connected
output, a flop without a clock, an extra cell, a reach limit of 15 um, and A0
itself with a limit set (``FAIL: no spare group, so no cell is within 25 um of
one``). The signal-layer check (``scripts/signal_layers.py``) passes on both D0
DEFs and failed on a copy of the slice's DEF with one M1 wire added (``FAIL: 1
signal wire segment below M2, on 1 net``), on an M1 patch, on a truncated file and
on a DEF without routing.
