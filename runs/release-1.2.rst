Release 1.2
===========

Release 1.2 is commit b1409f3. A clean clone of it, with an empty build folder,
ran ``make release`` once on 2026-12-26 from 06:28 to 10:25, and ended with exit
0. That one command rebuilt A0 and D0 at both levels to GDS, built the B0 and
C0 ECOs, signed off all eight configurations with the release bars, ran the
project's own checks of every revision, wrote the round records and compared A0,
B0 and C0 with release 1.1's checksums. Every run was at signoff 1.6d. No step
was finished by hand.

``make release`` runs two chains side by side: the released revisions (A0 and
its checks, B0, C0, the round records and the checksums) and D0 (its layouts,
its supply feed points, its two runs and its checks). Whole sign-off runs wait
for one lock, so they ran one at a time, in the order in which the chains
reached them.

========================  ===========  =======  ==============================================
Configuration             Verdict      Run end  Not applicable
========================  ===========  =======  ==============================================
``hhd_slice``             PASS         06:57    frozen, antenna, rebuilt, levels, faults
``hhd_slice_d0``          PASS         07:19    frozen, antenna, rebuilt, levels, faults
``hhd_top``               PASS         07:52    frozen, antenna, rebuilt, faults
``hhd_top_d0``            PASS         08:27    frozen, antenna, rebuilt, faults
``hhd_slice_b0``          PASS         08:49    antenna, rebuilt, levels, faults
``hhd_top_b0``            PASS         09:26    antenna, rebuilt, faults
``hhd_slice_c0``          PASS         09:51    antenna, rebuilt, levels, faults
``hhd_top_c0``            PASS         10:25    antenna, rebuilt, faults
========================  ===========  =======  ==============================================

The last lines of the runs::

  SIGNOFF PASS hhd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_slice-d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS hhd_top-d0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS hhd_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_top-b0: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS hhd_slice-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_top-c0: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check compared its figures with ``runs/signoff.csv`` and
passed 18 of 18; D0's rows are those of its recording runs (``d0-signoff``).
``signoff/pending`` holds only the project's own row ``bench_seconds``.

Time and memory
---------------

The whole command took 3 hours 57 minutes, within the 5 hours set for it. A
sample of the machine's used memory every 30 s peaked at 22.1 GB of 47 GB, at
06:34, while CI and both chains' layouts ran. CI ran on another clone beside the first 26 minutes of the release
(:doc:`bench-time`), which slowed both.

Figures
-------

=========================  ===========  ===========  =========  =========  ===========  ===========  ===========  ===========
Figure                     A0 slice     A0 top       B0 slice   B0 top     C0 slice     C0 top       D0 slice     D0 top
=========================  ===========  ===========  =========  =========  ===========  ===========  ===========  ===========
period                     1041.6 ps    1041.6 ps    1000 ps    1000 ps    909.09 ps    909.09 ps    909.09 ps    909.09 ps
setup, SS                  +47.4 ps     +68.8 ps     +28.4 ps   +27.2 ps   +27.7 ps     +19.2 ps     +20.0 ps     +35.6 ps
hold, FF                   +10.1 ps     +10.3 ps     +10.1 ps   +10.3 ps   +10.1 ps     +10.3 ps     +9.9 ps      +13.8 ps
static drop                0.67%        1.13%        0.70%      1.17%      0.77%        1.26%        0.58%        1.27%
power on the workload, TT  76.1 mW      461.0 mW     78.5 mW    475.7 mW   84.7 mW      512.9 mW     85.3 mW      516.8 mW
bench throughput           960.06 Mpps  960.06 Mpps  1000 Mpps  1000 Mpps  1100.1 Mpps  1100.1 Mpps  1100.1 Mpps  1100.1 Mpps
bench processor time       44.7 s       54.7 s       53.4 s     60.5 s     56.1 s       52.7 s       50.4 s       59.8 s
placed cells               34,517       21,469       34,517     21,469     34,517       21,469       35,321       19,943
=========================  ===========  ===========  =========  =========  ===========  ===========  ===========  ===========

D0's placed cells include its spare cells (275 and 154). B0's and C0's flat
timing read +19.9 / +10.4 ps and +13.4 / +10.4 ps, and their Vt shares 17 and
507 SLVT cells in the slice (0.05% and 1.5%) and 0 and 104 in the top (0.5%),
as in release 1.1. Mutants (90% / 80% in
the slices, 90% / 100% in the tops) and line and branch coverage (99.4% / 99.3%
and 99.6% / 99.0%, D0's top 99.6% / 99.0%) equal release 1.1's.

Own checks in the same command, all passed: for A0, scan shift through all eight
chains of both levels, no unknown control output after reset, flat timing (+45.8
/ +10.0 ps), the clock report, the Vt share and the header latency; for B0 and
C0 flat timing at their clocks, the Vt share and equivalence of every round with
A0; for D0 the same checks as A0 on D0's layouts and constraints, with the clock
report's 90 ps clock-path limit (59.0 ps slice, 71.8 ps top at SS) and 10 ps
crossing limit (-6.2 to +4.2 ps at SS, -7.1 to +7.1 ps at FF), flat timing
(+31.0 / +12.4 ps), the shift hold cells (32 and 186 against A0's 143 and
2,123), the spare-cell report at both levels, the signal-layer check and
equivalence of D0's slice with its RTL.

Layouts
-------

The A0, B0 and C0 netlists and DEFs passed ``sha256sum -c
runs/release-1.1.sha256`` in the same command (``make released-layouts``): all
twelve equal release 1.1's. D0's five layout files equal those of the build that
recorded D0's rows (first 16 hex digits of SHA-256):

================================  ================
File                              Release 1.2
================================  ================
hhd_slice_d0/final/final.def      54e7c3286b30f8c6
hhd_slice_d0/final/final.v        aaa37d4b25635c20
hhd_top_d0/final/final.def        dbbb730bc924afff
hhd_top_d0/trim/final/final.def   86f776473611ef3d
hhd_top_d0/trim/final/final.v     e4125203a782e26d
================================  ================

The first D0 top DEF is the untrimmed layout, whose sign-off parasitics the
trim reads.

Hand-off
--------

``make handoff`` then built all eight folders, A0, B0, C0 and D0 at both levels,
from the same build and checkout (commit b1409f3) from 10:28 to 10:30: eleven
files and a manifest each, and twelve for D0 with its spare-cell list. Every
manifest names commit b1409f3. The D0 top's spare list equals that of the
recording build.

Open at release
---------------

- The bench's eleven runs take 44.7 to 60.5 s of processor time together in
  these runs, against the 40 s that sign-off advises (``signoff/pending``,
  :doc:`bench-time`).
- Sign-off's DRC samples windows of each layout, and no deck run over a whole
  layout was made (:doc:`drc-draws`).
- Top mutants 4, 7 and 19 still count as survivors in sign-off's own draw,
  although proved equivalent (:doc:`top-mutants`).
