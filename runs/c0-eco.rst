C0 timing ECO at 909.09 ps
==========================

C0 raises the core clock to 909.09 ps (1.1 GHz, ``aclk`` 1818.18 ps) by timing
ECO rounds on the routed B0 database of each level. The constraints are the A0
ones with ``CLOCK_PERIOD`` at 909.09, so every port budget keeps its share.

B0 at the C0 clock
------------------

Before any round we timed both B0 databases at 909.09 ps by the layout tool's
extraction (``scripts/eco_paths.tcl``, every failing endpoint's worst path),
and summed the paths up by group with ``scripts/path_makeup.py --groups``.
Latency is the clock's arrival at the launching register and at the capturing
register or RAM. Logic is the cell delay after the launching register, split by
threshold. All figures are in ps.

Slice, setup WNS -71.0 ps, TNS -62,664 ps, hold WNS +10.3 ps at FF:

=============================  ======  ======  =======  ==============  ===========  ===================  ====
Group                          Ends    WNS     TNS      Latency         Launch       Logic L / R / SL     Wire
=============================  ======  ======  =======  ==============  ===========  ===================  ====
counter add and forward        1,250   -71.0   -50,712  202.2 / 183.8   94.3 flop    317 / 440 / 32 (21)  15.1
counter read address (hash)    110     -67.2   -4,192   207.0 / 179.4   116.3 flop   78 / 664 / 0 (10)    19.3
minimum estimate               151     -61.9   -3,713   210.3 / 178.3   104.8 flop   482 / 296 / 0 (21)   9.0
candidate table                57      -47.8   -941     213.3 / 184.5   103.1 flop   146 / 579 / 0 (15)   27.3
statistics                     61      -67.8   -1,460   212.7 / 180.2   73.1 flop    206 / 593 / 30 (22)  6.5
other (query answers)          69      -49.8   -1,646   205.6 / 177.7   105.0 flop   546 / 234 / 0 (22)   11.9
=============================  ======  ======  =======  ==============  ===========  ===================  ====

Top, setup WNS -68.2 ps, TNS -6,388 ps, hold WNS +13.3 ps at FF, against the B0
slice views:

=============================  ======  ======  =======  ==============  ===========  ===================  ====
Group                          Ends    WNS     TNS      Latency         Launch       Logic L / R / SL     Wire
=============================  ======  ======  =======  ==============  ===========  ===================  ====
reporter discount sums         119     -64.0   -3,591   447.2 / 392.2   85.5 flop    311 / 529 / 0 (20)   2.7
reporter statistics counters   92      -67.5   -2,041   449.2 / 393.2   119.6 flop   343 / 438 / 0 (20)   3.7
west: headers, timer, root     25      -68.2   -755     446.8 / 391.6   112.7 flop   621 / 188 / 0 (21)   2.7
=============================  ======  ======  =======  ==============  ===========  ===================  ====

The paths that the plan expected to bind at the top meet 909.09 ps as B0 stands:
the reporter's heavy-set compare by +5.7 ps, its walk by +7.2 ps, its queue by
+35.4 ps, and every path between slices or between a slice and the top by
+153.6 ps or more (worst path into each group, same extraction).

What this says about the moves:

- The paths are cell delay. Wire is 3 to 27 ps of paths near 900 ps, and the
  launch and capture latencies differ by 20 to 55 ps, always with the capture
  earlier, as A0's tree has it. The clock trees are held, so nothing is to be
  had there.
- Every group's worst path still has 200 to 660 ps of RVT logic, and SLVT is at
  0.05%. Swapping RVT to LVT gains about 15% of a stage and LVT to SLVT about as
  much again, so swaps on about ten stages of each worst path give the 70 to
  90 ps needed without moving a cell. Swaps count against neither the 4% nor
  the placement.
- Sizing is for the few stages with large fanout or slow slews (a 93 ps slew at
  the last AND of the worst slice path), and data-path buffers for what is left.
  Both move cells, so they come after swaps in the round.
- SLVT is far inside 35%: even all the cells on failing paths of the slice
  would be under 10% of its 34,517 cells.
- Hold at FF is +10.3 ps (slice) and +13.3 ps (top) and is not on these
  paths, but faster cells on paths that also have short branches can take it
  down, so each round repairs hold where it falls under 5 ps.

Rounds
------

The first trial ran two rounds on the slice at the B0 aim of 20 ps past the
clock. Round 1 swapped 1,118 cells and resized 171, and read +15.4 ps once
routed, where the repair had expected +19.9 ps, because the router rewired the
nets of resized cells a little longer. Round 2 then reached +18.5 ps. Since each
round must be signed off, we put all the moves into one round and raised its
aim to 25 ps, so that one routed round lands near 20 ps. That is the C0 setting
(``flow/hhd_slice/eco_c0.tcl``). The top aims 15 ps past the clock, 5 ps more
than in B0, for the same reason.

=================  ==================  =================  =========  ========  =======  =====  ====
Level              Setup WNS / TNS     Hold WNS / TNS     Swapped    Resized   Added    Moved  SLVT
=================  ==================  =================  =========  ========  =======  =====  ====
slice, B0          -71.0 / -62,664     +10.3 / 0          56         0         0        0      17
slice, C0 round 1  +17.9 / 0           +10.3 / 0          1,248      186       0        4      507
top, B0            -68.2 / -6,388      +13.3 / 0          0          0         0        0      0
top, C0 round 1    +13.4 / 0           +13.3 / 0          182        35        0        3      104
=================  ==================  =================  =========  ========  =======  =====  ====

Counts are against A0 and by the layout tool's extraction, in a development
build with the scripts of commit 01d5efe and the ports' earlier hold budget. Moved cells are resized cells that no longer fit their old
sites: 4 of the slice's 34,534 instances (0.01%, against 1,381 allowed) and 3 of
the top's 21,475. SLVT is 1.47% of the slice's cells and 0.48% of the top's.
Neither round needed a hold cell. Flat timing of the C0 netlists with their
parasitics in all six placements at 909.09 ps met setup by +13.4 ps at SS and
hold by +10.4 ps at FF in both modes, on the same development build.

Sign-off of the development build
---------------------------------

A whole run of ``signoff/hhd_slice_c0.toml`` on that build read +27.7 ps of
setup at SS and +10.1 ps of hold at FF, 1100.1 Mpps on the workload, 84.7 mW and
0.77% of static drop, and passed frozen, equivalence, DRC, LVS and every timing
check but one. It failed four groups of items:

- ``sdc``: the ports' earliest input and output delay was 20 ps, which is 2.2%
  of 909.09 ps, over the 2% hold share of the slice's port budgets. The
  constraint now takes 20 ps, or 2% of a period under 1000 ps rounded down to
  0.1 ps (18.1 ps in C0), which leaves A0's and B0's values as they were.
- ``record``: ``runs/signoff.csv`` had no C0 rows yet. The first whole C0 runs
  write them (``--record``).
- ``bench``, ``coverage``, ``mutants`` and ``gatesim``: two bench runs fail, as
  below.

A partial run of ``signoff/hhd_top_c0.toml`` on the same build (frozen,
parasitics, electrical, slack, corners and the timing checks) passed.

Sign-off of the release build
-----------------------------

Release 1.1, made from commit 3cf2502 (:doc:`release-1.1`), built the same C0
rounds from a clean checkout, byte for byte in DEF and netlist as the first
attempt's build of commit 01d5efe, and its whole runs with the release bars
read:

=======================  ==================  ==================
Figure                   C0 slice            C0 top
=======================  ==================  ==================
setup, SS                +27.7 ps            +19.2 ps
hold, FF                 +10.1 ps            +10.3 ps
static drop, VDD / VSS   0.74% / 0.77%       1.14% / 1.26%
power on the workload    84.7 mW             512.9 mW
bench throughput         1100.1 Mpps         1100.1 Mpps
bench, netlist runs      14 of 14, 22 of 22  15 of 15, 22 of 22
mutants, all / control   90% / 80%           90% / 100%
lines / branches         99.4% / 99.3%       99.6% / 99.0%
frozen against A0        0 changes           0 changes
verdict                  PASS (02:29)        PASS (03:07)
=======================  ==================  ==================

The drop adds up to 2.03% on VSS, against 3%. The slice's input and output
slews at the top stay inside the limits (``electrical`` passes at both levels),
and hold at FF did not move in either level although 611 cells became SLVT.
Flat timing of the release build at 909.09 ps met setup by +13.4 ps and hold
by +10.4 ps, in both modes and all six placements.

The first attempt's runs (01d5efe, 2026-12-25) gave the same timing, layout,
power and IR figures, but were OPEN on the slice (21:38) and FAILED, then OPEN
on the top (22:13 and 22:48), on the bench fault below.

Bench fault below 1 ns
----------------------

In the first release run of C0 (commit 01d5efe), the runs ``replay`` of the
cases ``seeds`` and ``window_change`` failed at 909.09 ps on the RTL, in both
simulators and on both netlists, and passed at 1000 ps::

  BENCH FAIL at clk edge 7509 (6826.1 ns): window 0 record: expected 732abbec
  ca320cb0 (4,4) count 00023309 flags 00, seen 39de5c8e 62df3d99 (4,4) count
  7072162c flags 00

We ran ``seeds`` at several periods in the bench's Verilator build: it passed at 2.0, 1.5, 1.1, 1.0416, 1.01
and 1.0 ns and failed at 0.99, 0.95, 0.92, 0.91, 0.90909, 0.9, 0.8, 0.5 and
0.25 ns, each time at another edge. A copy of the bench that prints the ports
every cycle showed the same inputs at 1.0 and 0.95 ns up to the first
difference, a record valid on edge 5956, so the design saw the same stimulus
and answered differently.

The cause was the counter RAM's model in the bench
(``tb/models/fakeregfile_128x64.v``). It gives X for a read of the word that the
same edge writes, and told the edge by ``$time``. The model had no time unit
of its own, so it took the default of 1 ns, and ``$time`` returned whole
nanoseconds. Under a 1 ns period two edges in a row can round to the same
nanosecond, so a read in the cycle after a write also returned X, and the X
reached the counts. On the top's netlists the fault also reached the
``saturate`` case's counts.

The fix
-------

Commit 8a9cf89 changes only how the model times its collision check: the two
edge times are ``realtime`` variables set from ``$realtime``, and the model
declares ``timeunit 1ns`` and ``timeprecision 1ps`` itself, so that it no longer
depends on the build's default unit. Nothing else in the model, the bench or
the cases changed.

We read every file of ``tb/`` in full (``hhd_tb.sv``, both monitors, the clock
gate model, both macro models, ``bench.f`` and ``run_bench.sh``) for other uses
of ``$time`` or of time variables that compare edges. There are none. The bench
and both monitors tell edges apart by counters (``edge_count``,
``edge_number``). ``$realtime`` appears only in failure messages and in the
workload's throughput figure, which reads two ``realtime`` variables. The bench
declares its own unit (1 ns, precision 100 fs) and steps its clock by
``#(period_ns / 2.0)``. The RAM model ``fakeram_256x128.v`` and the clock gate
model hold no times.

``make model-collision`` (commit 15d1e74) runs the model alone
(``tests/models/regfile_collision_tb.sv``), behind the ``timescale`` of 1ns/1ps
that sign-off's bench gives it, in the four-state simulator and in Verilator.
For each of 32 words it writes and reads the word on one edge (X expected),
reads it on the next edge (the written word), writes its upper half, and reads
it one edge after that write (the merged word), and it reads a word written
one edge before at another address. 128 checks a period. Results, from the run
of 2026-12-25 on commit 15d1e74 (four-state and Verilator alike):

=================================================  ==========  ==========  ==========
Model                                              1041.6 ps   1000 ps     909.09 ps
=================================================  ==========  ==========  ==========
fixed (``$realtime``, own unit)                    pass        pass        pass
unchanged (``$time``, rebuilt by                                pass        6 of 128
``tests/models/whole_ns.sed``, SHA-256 equal to                             missed
the file before the fix)
never X (``tests/models/no_collision.sed``)        32 of 128
                                                   missed
=================================================  ==========  ==========  ==========

The unchanged model's six misses at 909.09 ps are reads one edge after a write
that read X, three of them of the word just written and three of another
word; the model that never gives X misses every same-edge check. The target
fails unless each line comes out as the table shows.

Before and after, on the C0 configurations (``signoff run --only
design,bench`` and ``--only gatesim``, each with its own ``--out``; after: on
the release 1.1 build folder, checkout at the content of commit c2eb646,
2026-12-25 23:49 to 2026-12-26 00:10):

=================================  ============================  ==============================
Run                                Before (release run of        After (partial runs)
                                   01d5efe, 21:38 and 22:48)
=================================  ============================  ==============================
slice, bench ``seeds``             FAIL, edge 7509               pass
slice, bench ``window_change``     FAIL, edge 23038              pass
slice, netlist runs of both        FAIL (synth and final, every  pass
                                   start state)
top, bench ``seeds``               FAIL, edge 7509               pass
top, bench ``window_change``       FAIL, edge 23038              pass
top, netlist runs of both and of   FAIL (synth and final, every  pass
``saturate``                       start state)
bench, all items                   12 of 14 (slice), 13 of 15    14 of 14, 15 of 15
                                   (top)
gatesim, all items                 18 of 22 (slice), 16 of 22    22 of 22, 22 of 22
                                   (top)
=================================  ============================  ==============================

The seven C0 rows that the fault had put in ``signoff/pending`` are removed
(commit c2eb646), and C0's whole runs now carry the release bars.
