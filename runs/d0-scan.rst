D0 scan
=======

A0's chains follow placement within each clock, whatever the gate. On the top
most hold cells sat on shift paths between flops under different gates, and
D0 must at least halve the hold cells on shift-only paths at each level. The
count is ``make shift-hold`` (``scripts/shift_hold.py``): a hold cell is on a
shift-only path when everything that it reaches, through buffers and other hold
cells, is a scan input, a lockup latch, a scan output or a slice's scan input.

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

Delay cells that the layout tool put in as ``input*``, ``output*`` and
``rebuffer*`` (348 HB1xp67 at D0's top) are not hold cells by name and are not
counted.
