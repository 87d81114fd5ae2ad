D0 scan
=======

A0's chains follow placement within each clock, whatever the gate. On the top
most hold cells sat on shift paths between flops under different gates, and
D0 must at least halve the hold cells on shift-only paths at each level. The
count is ``make shift-hold`` (``scripts/shift_hold.py``): a cell is on a
shift-only path when everything that it reaches, through buffers and other hold
cells, is a scan input, a lockup latch, a scan output or a slice's scan input.
The first count took the hold cells by their names, and the present one takes
every buffer and delay cell outside the clock trees (Counting by path).

Order by gate
-------------

D0 first grouped each chain's flops by their clock gate, with the groups in
placement order (``scan_order gate`` in ``flow/LEVEL/d0/scan.tcl``). On the top
that took the shift-only hold cells from 2,123 to 195. On the slice it did
almost nothing (138 against A0's 143): every one of the 130 flop-to-flop cells
that remained sat between two flops of one gate on two different leaves of the
tree.

Order by leaf arrival
---------------------

The leaves exist only once the tree is built, so the D0 clock-tree stage orders
each gate's run of a chain again (``flow/restitch.tcl``): leaves from the latest
clock arrival to the earliest, flops of a leaf in their placement order, so a
shift step inside a run never reaches a later clock. A run that ends on a buffer
keeps its last flop last. The slice's shift-only hold cells fell to 32.

The first version moved a run's last flop even where a buffer fed the next link,
which broke the chain there. The spare-cell report found it (two spare flops with
QN on no net), and the scan shift simulation would have too. The fixed chains
shift 256 bits through each of the eight chains of both levels without an error.

Results
-------

=======================================  ==========  ==========  ==========  ==========
Hold cells on the final layout           A0 slice    D0 slice    A0 top      D0 top
=======================================  ==========  ==========  ==========  ==========
all hold cells                           569         420         2,534       622
on shift-only paths                      143         32          2,123       186
limit (half of A0)                                   71                      1,061
=======================================  ==========  ==========  ==========  ==========

A0's figures are counted on the release 1.1 build, D0's on the layouts that
signed off. Lockup latches stand where a chain changes clock or level, as in A0:
8 in the slice and 64 in the top. The count was seen to fail on a limit below
A0's own figures (``FAIL shift hold hhd_top: 2123 hold cells on shift-only
paths, more than 1061``) and on a netlist without hold cells.

These figures come from the first count, which picked hold cells by their
names (``hold<N>``). Delay cells that the layout tool put in as ``input*``,
``output*`` and ``rebuffer*`` (348 HB1xp67 at D0's top) were not counted.

Counting by path
----------------

The count no longer picks hold cells by their names. ``scripts/shift_hold.py``
now classes every buffer and delay cell of a level by the pins that it feeds
through further buffers and inverters, so the cells that the layout tool added
as ``input*``, ``output*``, ``rebuffer*`` and ``load_slew*`` are counted as
well. A cell is shift-only when it feeds nothing but scan inputs, lockup latches,
scan outputs and a slice's scan inputs, and is itself fed from a scan flop, a
lockup latch or a scan input. A cell that also feeds functional logic is counted
as both and not as shift-only, and the scan-enable tree, which feeds SE pins,
counts as functional. The clock trees are traced from ``clk`` and ``aclk``
through buffers and clock gates and left out, and an inverter counts only as one
of a pair in series, because a lone inverter sets a polarity. With this count A0
has 160 shift-only cells in the slice and 2,139 at the top, against 59 and 224
in D0, which is within half of A0 at both levels (limits 80 and 1,069). The
count was seen to fail on a copy of D0's slice netlist with a BUFx2 named
``_99999_`` put in front of a flop's SI pin, checked against a reference of 118
(``FAIL shift hold hhd_slice: 60 cells on shift-only paths, more than 59``),
where the old count stayed at 32.

=======================================  ==========  ==========  ==========  ==========
Buffers and delay cells, final layout    A0 slice    D0 slice    A0 top      D0 top
=======================================  ==========  ==========  ==========  ==========
outside the clock trees                  2,602       2,851       3,776       1,958
on shift-only paths                      160         59          2,139       224
on paths that also serve the function    166         212         39          34
on functional paths                      2,276       2,555       1,598       1,686
with no load (spare buffers)             0           25          0           14
limit (half of A0)                                   80                      1,069
=======================================  ==========  ==========  ==========  ==========

The counts were made on the netlists of the release 1.2 build, whose checksums
match ``runs/release-1.2.sha256``. The hold cells alone split as in the first
count, and none of them serves the function as well. Of the 348 HB1xp67 cells at
D0's top, 16 are on shift-only paths, 10 on paths that serve both and 322 on
functional paths. The new shift-only cells are mostly the buffers on the scan
ports (16 in the slice and 15 at the top, in both revisions). ``make checks-d0``
now holds D0 to half of 160 and 2,139.

