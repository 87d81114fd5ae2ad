Release 1.1
===========

Release 1.1 is commit 3cf2502. It adds C0, the 1.1 GHz stepping, changes B0's
rounds, and times the bench's counter RAM model in its own unit (commit
8a9cf89, :doc:`c0-eco`). It was cloned into an empty folder with an empty build
folder, and ``make release`` was run once there, from 00:07 to 03:09 on
2026-12-26, and ended with exit 0. That one command rebuilt both levels of A0 to
GDS, signed off A0, B0 and C0 at both levels with the release bars, ran the
project's own checks, built both B0 and both C0 ECOs, checked flat timing, the
Vt share and equivalence with A0 for each stepping, and wrote the round
records. Every run was at signoff 1.6d, one at a time. No step was finished by
hand.

It replaces a first attempt from commit 01d5efe, which stopped with exit 2 at
the top's C0 run (below).

========================  ===========  =======  ==============================================
Configuration             Verdict      Run end  Not applicable
========================  ===========  =======  ==============================================
``hhd_slice``             PASS         00:28    frozen, antenna, rebuilt, levels, faults
``hhd_top``               PASS         00:59    frozen, antenna, rebuilt, faults
``hhd_slice_b0``          PASS         01:28    antenna, rebuilt, levels, faults
``hhd_top_b0``            PASS         02:02    antenna, rebuilt, faults
``hhd_slice_c0``          PASS         02:29    antenna, rebuilt, levels, faults
``hhd_top_c0``            PASS         03:07    antenna, rebuilt, faults
========================  ===========  =======  ==============================================

The last lines of the runs::

  SIGNOFF PASS hhd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS hhd_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_top-b0: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS hhd_slice-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_top-c0: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check compared its figures with ``runs/signoff.csv`` and
passed 18 of 18. Sign-off refuses ``--record`` in a release run ("CI and
releases compare figures with the record; write it in a run of your own"), so
the rows stand as the first attempt's runs wrote them. Every figure of the A0,
B0 and C0 runs equals the first attempt's, except the bench's processor time
(``rtl_simulation_s``) and C0's coverage and mutant figures, which the first
attempt did not reach. ``signoff/pending`` holds only the project's own row
``bench_seconds``.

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
bench processor time        48.2 s       47.6 s       53.6 s       49.3 s       51.4 s       55.1 s
bench and netlist items     14, 22       15, 22       14, 22       15, 22       14, 22       15, 22
mutants, all / control      90% / 80%    90% / 100%   90% / 80%    90% / 100%   90% / 80%    90% / 100%
lines / branches            99.4/99.3%   99.6/99.0%   99.4/99.3%   99.6/99.0%   99.4/99.3%   99.6/99.0%
frozen against A0                                     0 changes    0 changes    0 changes    0 changes
resized or swapped, moved                             56, 0        0, 0         1,434, 4     217, 3
==========================  ===========  ===========  ===========  ===========  ===========  ===========

The top's power counts each slice with the figure of that slice's own run, and
its leakage is that of the top's own cells. The drop of the two levels adds up
per rail to 1.80% (A0), 1.87% (B0) and 2.03% (C0, VSS) against 3%. Leakage at
TT, sign-off's power corner, grows by 0.005 mW in the C0 slice with its 507
SLVT cells, and by 0.0013 mW in the top's own cells with 104. The rest of C0's
power is the faster clock: 8% more in the slice than B0 for 10% more
frequency, most of it in the RAMs (65.0 mW against 60.7 mW). C0 runs the same
RTL and bench as A0 and B0, so its coverage and mutant figures are theirs.

Own checks in the same command, all passed: scan shift through all eight
chains of both levels, no unknown control output after reset, the clock
report, the header latency (slice 5 on edge 8 of 9), flat timing of A0 (+45.8
ps setup at SS, +10.0 ps hold at FF), of B0 at 1000 ps (+19.9 ps, +10.4 ps)
and of C0 at 909.09 ps (+13.4 ps, +10.4 ps), both modes and all six
placements, the threshold-voltage share (B0: 17 SLVT cells in the slice; C0:
507 in the slice, 1.5%, and 104 in the top, 0.5%), and equivalence of every
round and of both B0 and C0 netlists with the A0 layout netlists, and of both
slices with the RTL.

Layouts
-------

First 16 hex digits of SHA-256 of this build's layouts, against the build of
the first attempt (commit 01d5efe):

================================  ================  =================================
File                              Release 1.1       Against the first attempt
================================  ================  =================================
hhd_slice/final/final.def         08187872df97090d  equal (and equal to release 1.0)
hhd_slice/final/final.v           451c1726182b6c1d  equal (and equal to release 1.0)
hhd_top/final/final.def           f323a54abb06d4ca  equal (and equal to release 1.0)
hhd_top/final/final.v             9755948fdff1c48e  equal (and equal to release 1.0)
hhd_slice/eco/final/final.def     8da92e03dd5505eb  equal
hhd_slice/eco/final/final.v       06e03e4d1ab686f4  equal
hhd_top/eco/final/final.def       f323a54abb06d4ca  equal (A0's)
hhd_top/eco/final/final.v         9755948fdff1c48e  equal (A0's)
hhd_slice/eco_c0/final/final.def  0da9b18b3cb8a3bb  equal
hhd_slice/eco_c0/final/final.v    e11dee8704123a81  equal
hhd_top/eco_c0/final/final.def    a4b1bbebe1ffc8a3  equal
hhd_top/eco_c0/final/final.v      1ed3622a533630cb  equal
================================  ================  =================================

The six GDS files (A0, B0 and C0 at both levels) differ from the first
attempt's in their bytes, and only in the time stamps that each library and
structure header carries (the records BGNLIB and BGNSTR, 198 of them in the
slice's A0 GDS, at the same offsets and with the same lengths). KLayout's
``strmcmp`` finds every pair identical in layout, and finds the A0 and C0
slices different. The model change enters only simulation, and every layout
and netlist above came out as before.

Hand-off
--------

``make handoff`` then built the hand-off folders of all three revisions and
both levels from the same build and checkout (commit 3cf2502) in 200 s, eleven
files and a manifest each, at 03:12 to 03:15 while CI ran on another
checkout. The round records ``eco/rounds_hhd_slice_b0.rst``,
``rounds_hhd_top_b0.rst``, ``rounds_hhd_slice_c0.rst`` and
``rounds_hhd_top_c0.rst`` are the ones that this build wrote.

The C0 manifests, file, first 16 hex digits of SHA-256 and the commit each
names (the slice's views come from the flow's own run, whose logs hold no
commit)::

  # C0 hhd_slice, assembled 2026-12-26 03:14 at commit 3cf2502
  hhd_slice.gds       ff52484468724977  3cf2502 (ECO run of 2026-12-26 02:04)
  hhd_slice.lef       0631e9725afdcb5b  not recorded by the flow
  hhd_slice_SS.lib    abe958de50181ed5  not recorded by the flow
  hhd_slice_TT.lib    463d4afec2d38625  not recorded by the flow
  hhd_slice_FF.lib    5405c3ebf01683c1  not recorded by the flow
  hhd_slice.v         e11dee8704123a81  3cf2502 (ECO run of 2026-12-26 02:04)
  hhd_slice_SS.spef   d3de28b9a629ecd3  3cf2502
  hhd_slice_TT.spef   ee3449b78abe418a  3cf2502
  hhd_slice_FF.spef   385453eeb2e14671  3cf2502
  hhd_slice.func.sdc  17000d1f557d7d2a  3cf2502
  hhd_slice.shift.sdc 6c3c8ebad7c086bd  3cf2502
  # C0 hhd_top, assembled 2026-12-26 03:15 at commit 3cf2502
  hhd_top.gds         f081b3304bad4ff0  3cf2502 (ECO run of 2026-12-26 02:05)
  hhd_top.lef         7e704f386ef26bbe  3cf2502
  hhd_top_SS.lib      1fd784a049280879  3cf2502
  hhd_top_TT.lib      857b1d5080a29a79  3cf2502
  hhd_top_FF.lib      329eed67c86f6ab4  3cf2502
  hhd_top.v           1ed3622a533630cb  3cf2502 (ECO run of 2026-12-26 02:05)
  hhd_top_SS.spef     1af24d22db1eb84c  3cf2502
  hhd_top_TT.spef     addfc5dca87ccada  3cf2502
  hhd_top_FF.spef     9836d8c8c5593ef0  3cf2502
  hhd_top.func.sdc    cf57dc5ec92296bc  3cf2502
  hhd_top.shift.sdc   071db437fe7197c8  3cf2502

Open at release
---------------

- The bench's eleven runs take 48 to 55 s of processor time together in these
  runs, against the 40 s that sign-off advises (``signoff/pending``,
  :doc:`bench-time`).
- Sign-off's DRC samples windows of each layout, and no deck run over a whole
  layout was made (:doc:`drc-draws`).
- Top mutants 4, 7 and 19 still count as survivors in sign-off's own draw,
  although proved equivalent (:doc:`top-mutants`).

First attempt: commit 01d5efe, failed
-------------------------------------

The first attempt at release 1.1 was commit 01d5efe, cloned into an empty
folder with an empty build folder on 2026-12-25. ``make release`` ran from
19:16 to 22:13 and stopped with exit 2 at the top's C0 run. At the time C0's
runs were made without the release bars, since C0 carried open items.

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

Its cause was a fault of the bench: the counter RAM model's collision check on
whole-nanosecond ``$time``, which failed the replays ``seeds`` and
``window_change`` under a 1 ns period, and on the top's netlists also
``saturate`` (:doc:`c0-eco`). The pending list then held rows for the first two
and for the checks that need every run to pass, but not for the top's netlist
runs of ``saturate``, so the top's C0 run failed. A row for it was added
(commit 8bbe6c9) and the top's C0 run repeated on the same build gave OPEN at
22:48. The rest of ``make signoff`` was then run by hand in the same folder (C0
flat timing, Vt share, equivalence with A0, and the round records). The run
that stopped, and the steps completed by hand after it, are why this attempt
is replaced. Its A0 and B0 figures, and C0's timing, layout, power and IR
figures, are the ones the release run above repeated.
