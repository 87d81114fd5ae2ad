Release 1.3
===========

Release 1.3 is commit 176cb22. A clean clone of it, with an empty build folder,
ran ``make release`` once on 2026-12-26 from 16:17:54 to 20:37:46 (4 h 20 min),
and ended with exit 0. That one command rebuilt A0 and D0 at both levels to GDS,
built the B0 and C0 ECOs, checked D0's netlists and DEFs against release 1.2's
checksums, built D1's metal-only ECO on D0's top, signed off all nine
configurations with the release bars, ran the project's own checks of every
revision, wrote the round records and compared A0, B0 and C0 with release 1.1's
checksums. Every run was at signoff 1.6d. No step was finished by hand. An
earlier attempt on the same day was stopped and has no verdict (below).

``make release`` first built every layout that a part starts from, A0 with its
B0 and C0 ECOs beside D0, from 16:17 to 16:26. It then ran four parts side by
side, A0, B0, C0, and D0 followed by D1, with at most two whole sign-off runs at
once on 7 cores each, served in the order in which they asked.

========================  ===========  ===========  =======  =========================================
Configuration             Verdict      Run start    Run end  Not applicable
========================  ===========  ===========  =======  =========================================
``hhd_slice``             PASS         16:26        17:01    frozen, antenna, rebuilt, levels, faults
``hhd_slice_b0``          PASS         16:26        17:02    antenna, rebuilt, levels, faults
``hhd_slice_c0``          PASS         17:02        17:35    antenna, rebuilt, levels, faults
``hhd_slice_d0``          PASS         17:03        17:37    frozen, antenna, rebuilt, levels, faults
``hhd_top``               PASS         17:35        18:35    frozen, antenna, rebuilt, faults
``hhd_top_b0``            PASS         17:38        18:38    antenna, rebuilt, faults
``hhd_top_c0``            PASS         18:36        19:36    antenna, rebuilt, faults
``hhd_top_d0``            PASS         18:38        19:38    frozen, antenna, rebuilt, faults
``hhd_top_d1``            PASS         19:41        20:33    antenna, rebuilt, faults
========================  ===========  ===========  =======  =========================================

Start times are those of each run's first output file, end times those of its
report. The last lines of the runs::

  SIGNOFF PASS hhd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_slice-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_slice-d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS hhd_top-b0: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS hhd_top-c0: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS hhd_top-d0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS hhd_top-d1: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check compared its figures with ``runs/signoff.csv`` and
passed 18 of 18; D0's and D1's rows are those of their recording runs
(``d0-signoff``, ``d1-eco``). D1's ``frozen`` check passed 7 of 7 against D0's
released top, with cells added, removed, resized and moved all 0 and its note
``layer/M1: frozen.except allows 32 changes`` (the rewired nets' new V1 vias,
:doc:`d1-eco`). ``signoff/pending`` holds only the project's own row
``bench_seconds``.

Time and memory
---------------

The whole command took 4 hours 20 minutes, within the 5 hours set for it. The
two slots were never idle while a run waited: a slice took 33 to 36 min and a
top 59 to 60 min on 7 cores with another run beside it, and D1's top, alone at
the end, 51 min. A sample of the machine's used memory every 60 s peaked at
22.3 GB of 47 GB, at 16:38, while the A0 and B0 slices' runs went side by
side. Nothing else ran on the machine during the release.

Figures
-------

All nine runs gave the same figures as the runs named in the README (release
1.1's for A0 to C0, D0's and D1's recording runs):

=========================  ===========  ===========  =========  =========  ===========  ===========  ===========  ===========  ===========
Figure                     A0 slice     A0 top       B0 slice   B0 top     C0 slice     C0 top       D0 slice     D0 top       D1 top
=========================  ===========  ===========  =========  =========  ===========  ===========  ===========  ===========  ===========
period                     1041.6 ps    1041.6 ps    1000 ps    1000 ps    909.09 ps    909.09 ps    909.09 ps    909.09 ps    909.09 ps
setup, SS                  +47.4 ps     +68.8 ps     +28.4 ps   +27.2 ps   +27.7 ps     +19.2 ps     +20.0 ps     +35.6 ps     +35.6 ps
hold, FF                   +10.1 ps     +10.3 ps     +10.1 ps   +10.3 ps   +10.1 ps     +10.3 ps     +9.9 ps      +13.8 ps     +13.8 ps
static drop                0.67%        1.13%        0.70%      1.17%      0.77%        1.26%        0.58%        1.27%        1.27%
power on the workload, TT  76.1 mW      461.0 mW     78.5 mW    475.7 mW   84.7 mW      512.9 mW     85.3 mW      516.8 mW     516.8 mW
bench throughput           960.06 Mpps  960.06 Mpps  1000 Mpps  1000 Mpps  1100.1 Mpps  1100.1 Mpps  1100.1 Mpps  1100.1 Mpps  1100.1 Mpps
bench processor time       47.8 s       52.5 s       51.4 s     49.4 s     40.2 s       52.3 s       48.1 s       47.5 s       49.4 s
placed cells               34,517       21,469       34,517     21,469     34,517       21,469       35,321       19,943       19,943
=========================  ===========  ===========  =========  =========  ===========  ===========  ===========  ===========  ===========

D0's and D1's placed cells include their spare cells (275 and 154; 14 of the
top's in use in D1). D1's bench has twelve runs, the others eleven. Mutants
(90% / 80% in the slices, 90% / 100% in the tops, D1 included, with the top's
survivors 4, 7 and 19) and line and branch coverage (99.4% / 99.3% in the
slices, 99.6% / 99.0% in the tops) equal release 1.2's.

Own checks in the same command, all passed: for A0, scan shift through all eight
chains of both levels, no unknown control output after reset, flat timing (+45.8
/ +10.0 ps), the clock report, the Vt share and the header latency; for B0 and
C0 flat timing at their clocks (+19.9 / +10.4 ps and +13.4 / +10.4 ps), the Vt
share and equivalence of every round with A0; for D0 the same checks as A0 on
D0's layouts and constraints, with the clock report's limits (59.0 ps slice,
71.8 ps top at SS; crossing skew -6.2 to +4.2 ps at SS, -7.1 to +7.1 ps at FF),
flat timing (+31.0 / +12.4 ps), the shift hold cells (59 and 224 against A0's
160 and 2,139), the spare-cell report at both levels, the signal-layer check and
equivalence of D0's slice with its RTL. For D1 (``make checks-d1``): the DEF
comparison with D0 (35 nets differ, all of them rewired nets, no clock net; no
special net, cell, pin or supply differs), the mask comparison (masks to order
M2, V1, V2, M3, V3, M4, V4; none at or below M1 and V0), the spare report with
the 14 used cells, and D0's other top checks on D1's layout: scan shift, no
unknown control output, flat timing (+31.0 / +12.4 ps), clock pins at most
71.8 ps at SS, crossing skew -6.4 to +4.2 ps at SS and -7.1 to +7.1 ps at FF,
the Vt share, the header latency and 224 shift hold cells.

The round records that the command wrote (``make eco-record``) differ from the
committed ones, which are release 1.1's, only in the date, the commit and the
times of their runs; they were not committed again.

Layouts
-------

The A0, B0 and C0 netlists and DEFs passed ``sha256sum -c
runs/release-1.1.sha256`` in the same command (``make released-layouts``): all
twelve equal release 1.1's. Before the D1 ECO, D0's six netlists and DEFs at
both levels, the untrimmed and trimmed top included, passed ``sha256sum -c``
against release 1.2's lines in ``runs/release-1.2.sha256``: all six equal
release 1.2's. D1's DEF and netlist equal byte for byte those of the build that
recorded D1's rows (run ending 15:24), and ``runs/release-1.3.sha256`` adds
them to release 1.2's lines:

================================  ================
File                              Release 1.3
================================  ================
hhd_top_d1/final/final.def        f2fc33645f15d9e2
hhd_top_d1/final/final.v          04b205b62aefc330
================================  ================

D1's GDS has the same length as the recording build's, and a comparison record
by record found it equal apart from the dates in its library record and its 380
structure records, which the GDS writer stamps with the time of the stream.

Hand-off
--------

``make handoff`` then built all nine folders, A0, B0, C0 and D0 at both levels
and D1's top, from the same build and checkout (commit 176cb22) from 20:46:46 to
20:50:23: eleven files and a manifest each for A0 to C0, twelve for D0 with its
spare-cell list, and thirteen for D1 with its spare list (the 14 used cells
marked) and ``hhd_top_masks.txt`` (M2, V1, V2, M3, V3, M4, V4). Every manifest
names commit 176cb22. D1's LEF equals D0's byte for byte, and its spare list
equals that of the recording build.

First attempt, stopped
----------------------

A clean clone of commit 03c63eb, with an empty build folder, started ``make
release`` on 2026-12-26 at 13:31. Its ``make signoff`` built A0's and D0's
layouts side by side (done at 13:38), then ran three parts at once, A0, the B0
and C0 steppings, and D0 followed by D1, with at most two whole runs at a time
on 7 cores each. It was stopped by hand at 14:27, because it could not end
within the session, and it has no verdict.

========================  ===========  =======  ============================================
Configuration             Verdict      Run end  Note
========================  ===========  =======  ============================================
``hhd_slice``             PASS         14:13    35 min on 7 cores
``hhd_slice_d0``          PASS         14:15    37 min on 7 cores
``hhd_slice_b0``          not run               waited from 13:40 without a slot
``hhd_top``               stopped               started 14:14
``hhd_top_d0``            stopped               started 14:16
others                    not run
========================  ===========  =======  ============================================

Two faults of the schedule showed. The slot script let the first waiter that
polled take a freed slot, and a part that had just freed one asked again at
once, so A0's and D0's tops took both slots while B0's slice had waited since
13:40. And the steppings ran their four whole runs in one chain, with the C0
ECO built only after B0's runs and checks, so that chain alone needed about
four hours at 7 cores a run. A run on 7 cores took about 1.5 times as long as
release 1.2's on all 15 (the slice 35 to 37 min against 22 to 29), so two at
once gain about a third over one at a time, and only if the slots are never
idle. The peak of used memory was 23.1 GB, with both slices' runs and the
layouts.

The slot script now serves waiting runs in the order in which they asked (a
ticket for each, and a ticket of a killed run is dropped). ``make signoff``
builds every layout that a part starts from first (A0 with B0 and C0 beside
D0), then runs four parts at once, A0, B0, C0, and D0 with D1, and writes the
round records and compares A0 to C0 with release 1.1's checksums at the end.
From this attempt's run times, nine runs (four slices of about 36 min and five
tops of about 55 to 60 min on 7 cores) need about 3.5 hours of two slots, and
the whole command about 4 hours.

A clean clone of commit 64da73e then ran that first step alone (``make -j2
slice-final slice-views top-final slice-eco top-eco slice-c0 top-c0 slice-d0
top-d0``) on 2026-12-26 from 15:43:38 to 15:50:17, exit 0. Its netlists and
DEFs of A0, B0, C0 and D0 passed ``sha256sum -c runs/release-1.2.sha256``, 18 of
18, and ``make top-d1`` on it (38 s) gave D1's DEF and netlist byte for byte
those of the layout that signed off at 15:24. The whole ``make release`` was
not run again in this session.

Open at release
---------------

- The bench's runs take 40.2 to 52.5 s of processor time together in these runs
  (D1's twelve 49.4 s), against the 40 s that sign-off advises
  (``signoff/pending``, :doc:`bench-time`).
- Sign-off's DRC samples windows of each layout, and no deck run over a whole
  layout was made (:doc:`drc-draws`).
- Top mutants 4, 7 and 19 still count as survivors in sign-off's own draw, in D0
  and D1 alike, although proved equivalent (:doc:`top-mutants`).
- The top's spare reach in the south strip is 79 um against about 25 um
  elsewhere, reported and not held.
- D1's ``frozen`` table excepts the 32 rewired nets from its M1 comparison,
  because sign-off counts each new V1 via as a change of M1; the project's mask
  comparison holds the M1 mask (:doc:`d1-eco`).
