Walk length
===========

Simulation runs and the count behind Tavua-HHD specification, section Walk
length.

What was run
------------

On 2026-12-27, with the checkout at commit e22e534, ``rtl/`` was copied to a
scratch folder and one ``always_ff`` block was added at the end of
``hhd_walk``. It prints the cycle of each walk start, walk end, cut and
boundary, and of each READ_ENTRY grant with its node and entry. Nothing else
was changed. D1 changes none of the walk's units, so the figures hold for A0
to D1. The testbench in ``tb/`` was built with Verilator as
``tb/run_bench.sh`` builds it and run with ``+test=replay``. Each stimulus was
written in the case format of ``tests/cases/README.rst``, and its expected
records came from the reference model in ``model/``. The stimulus files and the
added block are not in the repository. Their inputs are given here in full.

Every run used ``WINDOW_LENGTH`` 4096, the reset seeds
(7F4A7C159E3779B9, C2B2AE3585EBCA6B) and three windows. A write of
``WINDOW_LENGTH`` = L at counted cycle 1200 gives window 1, in which the walk
of window 0 runs, the length L. Headers come one every eight cycles from cycle
100.

Full regions
------------

Thresholds: node 0 1000, nodes 1 to 23 20000, the root 0. Window 0 carries 16
pairs of one 1000-byte header each, 10.0.0.i to 20.0.0.i for i = 1 to 16. Then
come 40 flows of two 16383-byte headers each, (30 + i).1.1.1 to
(100 + i).2.2.2 for i = 0 to 39. The model gives 128 inserts in each slice, 32
entries in every region, the 16 pairs as the heavy set, all found at node 0,
and the overflow flag on the last record. Only the root's candidate has
members, 16 of them on one level pair, so its D is 8 + 32 + 120 x 2 = 280.

=========  ==============================================================
L          Result
=========  ==============================================================
9,737      walk of window 0 cut at cycle 14,584 (``rpt_overrun`` on its
           last record, ``WALK_OVERRUNS`` 1): the bench fails, as expected
9,738      walk of window 0 from cycle 5,066 to 14,585, 9,519 cycles,
           BENCH PASS
20,000     the same walk, BENCH PASS; the empty walk of window 1 took
           392 cycles
=========  ==============================================================

The first READ_ENTRY of the walk is granted one cycle after its start. The
first grants of consecutive nodes lie 464 - 32k cycles apart for every node 0
to 23 (464 for nodes 0 to 3, 432 for 4 to 7, down to 304 for 20 to 23), and the
root's first grant comes 302 = 22 + 280 cycles before the end. So
1 + 4 x (464 + 432 + 400 + 368 + 336 + 304) + 302 = 9,519.

One candidate with members in a full node
-----------------------------------------

As above, with ``THRESHOLD_4`` (node 4, a /24 against a /24) at 10000. The 16
pairs then make one candidate at node 4 with all 16 of them as members, on one
level pair, so D = 280, and its discounted count is 0. Node 4 took 703 cycles,
432 + 271, and the walk 9,790 cycles, 271 more than above. The rules give
D - 9 = 271.

Thresholds: nodes 3 (/32 against /16) and 5 (/16 against /32) 40000, node 12
(/16 against /16) 20000, the root 0, every other node 2^32 - 1. Window 0
carries three 16383-byte headers from 10.1.1.i to 20.2.2.i for i = 1 to 8,
then the 40 flows above. Nodes 3 and 5 hold the eight /32 against /16 and the
eight /16 against /32 pairs, which form the heavy set. Node 12 holds 32
entries: first 10.1.0.0/16 against 20.2.0.0/16, which has all 16 as members,
then 31 of the flows. Each of the 64 pairs of members on different level pairs
fetches its lower bound, a /32 against /32 pair at node 0, and the 56 pairs on
one level pair have none, so D = 8 + 32 + 56 x 2 + 64 x 5 = 472. Node 12 took
831 cycles, 368 + 463 = 368 + D - 9. The count allows 19 cycles more for the
last answer, 482 in all. BENCH PASS.

The wait for the last answer
----------------------------

Thresholds: nodes 3 and 5 1000, the root 0, every other node 2^32 - 1. Window 0
carries 10.1.1.1 to 20.2.2.2 (1000 bytes), 10.1.1.1 to 20.2.9.9 (500) and
10.1.7.7 to 20.2.2.2 (500). The heavy set holds 10.1.1.1 against 20.2.0.0/16
and 10.1.0.0/16 against 20.2.2.2, and the root's candidate has both as members
with one lower bound fetched from node 0. The root took 57 cycles from its
first grant to the end of the walk: 22 + 8 + 2 x 2 + 5 = 39, and 18 cycles of
waiting for the answer, which an owner at position 0 gives 19 cycles after the
grant. BENCH PASS.

The count
---------

Upper bound, not simulated. Each node has 32 entries and takes 464 - 32k
cycles, the root 22 plus its D, and the walk's first cycle adds 1. At every
node but node 0 one candidate has all 16 members of H in G(p). Members on one
level pair, or on two level pairs of which one is finer in both levels, have no
lower bound, since two such members would be disjoint or one would hold the
other. The members are spread as evenly as possible over the largest set of
level pairs below the node of which none is finer in both levels than another
(g level pairs), and every pair of members on different level pairs fetches its
lower bound (5 cycles), which no third member holds. Each such candidate adds
D - 9 to its node, and 19 more when it fetches a lower bound. The D column
below holds those 19 cycles where g is 2 or more.

==================================  ===  =============  ====  ==============
Nodes                               g    Members        D     Each adds
==================================  ===  =============  ====  ==============
0                                   0    none           9     0
1, 2, 3, 5, 6, 9, 10, 14            1    16             280   271
4, 7, 8, 11, 13, 15, 18             2    8, 8           491   482
12, 16, 17, 19, 21                  3    5, 5, 6        554   545
20, 22, 23                          4    4 x 4          587   578
root                                5    3, 3, 3, 3, 4  605   605 (its D)
==================================  ===  =============  ====  ==============

Reads: 1 + 4 x (464 + 432 + 400 + 368 + 336 + 304) + 22 = 9,239 cycles.
Discount beyond the reads: 8 x 271 + 7 x 482 + 5 x 545 + 3 x 578 + 605 =
10,606 cycles. Sum: 19,845 cycles, so windows of 19,845 + 219 = 20,064 cycles
or more leave room for any walk by this count.
