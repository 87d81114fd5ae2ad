Release 1.1
===========

Release 1.1 is commit 01d5efe, with one pending row added after its run
(commit 8bbe6c9). It adds C0, the 1.1 GHz stepping, and changes B0's rounds. It
was cloned into an empty folder with an empty build folder, and ``make
release`` was run once there, from 19:16 to 22:13, when it stopped with exit 2
at the top's C0 run. That one command rebuilt
both levels of A0 to GDS, signed off A0 and B0 at both levels with the release
bars, ran the project's own checks, built both B0 and both C0 ECOs, and ran the
C0 levels' whole runs without the release bars, since C0 carries open items.
Every run was at signoff 1.6d, one at a time.

========================  ===========  =======  ==============================================
Configuration             Verdict      Run      Open or not applicable
========================  ===========  =======  ==============================================
``hhd_slice``             PASS         19:44    n/a: frozen, antenna, rebuilt, levels, faults
``hhd_top``               PASS         20:22    n/a: frozen, antenna, rebuilt, faults
``hhd_slice_b0``          PASS         20:47    n/a: antenna, rebuilt, levels, faults
``hhd_top_b0``            PASS         21:17    n/a: antenna, rebuilt, faults
``hhd_slice_c0``          OPEN         21:38    open: bench, coverage, mutants, gatesim
``hhd_top_c0``            FAIL         22:13    failed: gatesim; open: bench, coverage,
                                                mutants, levels
``hhd_top_c0``, again     OPEN         22:48    open: bench, coverage, mutants, gatesim,
                                                levels
========================  ===========  =======  ==============================================

The last lines of the runs::

  SIGNOFF PASS hhd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS hhd_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_top-b0: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF OPEN hhd_slice-c0 (not signed off): 25 passed; open: bench, coverage, mutants,
    gatesim; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL hhd_top-c0 (not signed off): 25 passed; failed: gatesim; open: bench,
    coverage, mutants, levels; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN hhd_top-c0 (not signed off): 26 passed; open: bench, coverage, mutants,
    gatesim, levels; not applicable: antenna, rebuilt, faults  (again, 22:48)

The C0 items that are open all come from one fault of the frozen bench, the
counter RAM model's collision check on whole-nanosecond ``$time``, which fails
two replay runs under a 1 ns period (:doc:`c0-eco`). On the top's netlists it
also failed the ``saturate`` replay, which the pending list did not name, so
the top's C0 run failed. A scratch copy of the project with the model timed by
``$realtime`` passed all 22 netlist items of the top's C0 (``--only
gatesim``); its only failures were the two pending rows that then matched
nothing. Commit 8bbe6c9 adds that item to ``signoff/pending``, and the top's C0
run was repeated on the same build at 22:48: OPEN, with the record check
passing 18 of 18 figures against the rows that the first run wrote. ``levels``
is open at the top because the slice's C0 run is open, as sign-off provides.

The C0 runs ran with ``--record``, since ``runs/signoff.csv`` had no C0 rows;
the rows they wrote are committed. make stopped at the failed top run, so the
rest of ``make signoff`` was run in the same folder: C0 flat timing, Vt share
and equivalence with A0 at commit 01d5efe right after (``make flat-timing-c0
vt-share-c0 slice-c0-equivalence c0-a0-equivalence``, exit 0), and the round
records after the repeated top run, at 8bbe6c9 (``make eco-record``, exit 0).

Figures
-------

==========================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                      A0 slice     A0 top       B0 slice     B0 top       C0 slice     C0 top
==========================  ===========  ===========  ===========  ===========  ===========  ===========
period                      1041.6 ps    1041.6 ps    1000 ps      1000 ps      909.09 ps    909.09 ps
setup, SS                   +47.4 ps     +68.8 ps     +28.4 ps     +27.2 ps     +27.7 ps     +19.2 ps
hold, FF                    +10.1 ps     +10.3 ps     +10.1 ps     +10.3 ps     +10.1 ps     +10.3 ps
clock pin slew, TT          51.9 ps      51.5 ps      51.9 ps      51.5 ps      51.9 ps      51.5 ps
static drop, VDD / VSS      0.65/0.67%   1.03/1.13%   0.67/0.70%   1.06/1.17%   0.74/0.77%   1.14/1.26%
power on the workload, TT   76.1 mW      461.0 mW     78.5 mW      475.7 mW     84.7 mW      512.9 mW
leakage, TT                 2.198 mW     0.0071 mW    2.198 mW     0.0071 mW    2.203 mW     0.0084 mW
bench throughput            960.06 Mpps  960.06 Mpps  1000 Mpps    1000 Mpps    1100.1 Mpps  1100.1 Mpps
mutants, all / control      90% / 80%    90% / 100%   90% / 80%    90% / 100%   open         open
lines / branches            99.4/99.3%   99.6/99.0%   99.4/99.3%   99.6/99.0%   open         open
frozen against A0                                     0 changes    0 changes    0 changes    0 changes
resized or swapped, moved                             56, 0        0, 0         1,434, 4     217, 3
==========================  ===========  ===========  ===========  ===========  ===========  ===========

The top's power counts each slice with the figure of that slice's own run, and
its leakage is that of the top's own cells. The drop of the two levels adds up
per rail to 1.80% (A0), 1.87% (B0) and 2.03% (C0, VSS) against 3%. Leakage at
TT, sign-off's power corner, grows by 0.005 mW in the C0 slice with its 507
SLVT cells, and by 0.0013 mW in the top's own cells with 104. The rest of C0's
power is the faster clock: 8% more in the slice than B0 for 10% more
frequency, most of it in the RAMs (65.0 mW against 60.7 mW).

Own checks in the same command: scan shift through all eight chains of both
levels, no unknown control output after reset, the clock report, the header
latency (slice 5 on edge 8 of 9), flat timing of A0 (+45.8 ps setup at SS,
+10.0 ps hold at FF), of B0 at 1000 ps (+19.9 ps, +10.4 ps) and of C0 at
909.09 ps (+13.4 ps, +10.4 ps), both modes and all six placements, the
threshold-voltage share (B0: 17 SLVT cells in the slice; C0: 507 in the slice,
1.5%, and 104 in the top, 0.5%), and equivalence of every round and of both
B0 and C0 netlists with the A0 layout netlists, and of both slices with the
RTL.

Layouts
-------

First 16 hex digits of SHA-256 of the release build's layouts:

================================  ================  ==========================================
File                              Release 1.1       Against release 1.0
================================  ================  ==========================================
hhd_slice/final/final.def         08187872df97090d  equal
hhd_slice/final/final.v           451c1726182b6c1d  equal
hhd_top/final/final.def           f323a54abb06d4ca  equal
hhd_top/final/final.v             9755948fdff1c48e  equal
hhd_slice/eco/final/final.def     8da92e03dd5505eb  B0 is now round 1, without the rewiring of
                                                    the no-move rounds (:doc:`../eco/README`)
hhd_slice/eco/final/final.v       06e03e4d1ab686f4  equal
hhd_top/eco/final/final.def       f323a54abb06d4ca  equal (A0's)
hhd_slice/eco_c0/final/final.def  0da9b18b3cb8a3bb  new
hhd_slice/eco_c0/final/final.v    e11dee8704123a81  new
hhd_top/eco_c0/final/final.def    a4b1bbebe1ffc8a3  new
hhd_top/eco_c0/final/final.v      1ed3622a533630cb  new
================================  ================  ==========================================

The A0 layouts equal release 1.0's, so the change of the slice's port hold
budget, which keeps A0's value of 20 ps, left them as they were. ``make handoff`` then built the hand-off folders of
all three revisions and both levels from the same build in 155 s, eleven files
and a manifest each (checkout at 8bbe6c9, whose hand-off scripts are those of
01d5efe).

The round records ``eco/rounds_hhd_slice_b0.rst``, ``rounds_hhd_top_b0.rst``,
``rounds_hhd_slice_c0.rst`` and ``rounds_hhd_top_c0.rst`` are the ones that
this build wrote.

Open at release
---------------

- C0 is not signed off. Its whole runs are open on the bench fault above, which
  the frozen bench keeps, and the top's first run failed on an item of it that
  the pending list lacked. C0's timing, layout, power and IR checks pass.
- The bench's eleven runs take 51 to 56 s together, against the 40 s that
  sign-off advises (``signoff/pending``, :doc:`bench-time`).
- Sign-off's DRC samples windows of each layout, and no deck run over a whole
  layout was made (:doc:`drc-draws`).
- Top mutants 4, 7 and 19 still count as survivors in sign-off's own draw,
  although proved equivalent (:doc:`top-mutants`).
