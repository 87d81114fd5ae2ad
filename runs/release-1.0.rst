Release 1.0
===========

Release 1.0 is commit 6aa6c8c. It was cloned into an empty folder with an empty
build folder, and ``make release`` was run once there, from 12:46 to 14:49. That
is ``make signoff`` with ``--release`` on each of its four whole sign-off runs,
so the one command rebuilt both levels of A0 to GDS, signed off the slice and
the top, ran the project's own checks, built the B0 ECOs, signed off both B0
levels, ran the B0 flat timing, threshold-voltage share and equivalence with A0,
and wrote the round records. It ended with exit 0. Every sign-off run was a
release run (``signoff run --release``), one at a time, at signoff 1.6d.

========================  ===========  =======  ==========================================
Configuration             Verdict      Run      Not applicable
========================  ===========  =======  ==========================================
``hhd_slice``             PASS         13:10    frozen, antenna, rebuilt, levels, faults
``hhd_top``               PASS         13:46    frozen, antenna, rebuilt, faults
``hhd_slice_b0``          PASS         14:13    antenna, rebuilt, levels, faults
``hhd_top_b0``            PASS         14:48    antenna, rebuilt, faults
========================  ===========  =======  ==========================================

The last lines of the four runs::

  SIGNOFF PASS hhd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS hhd_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hhd_top-b0: 31 passed; not applicable: antenna, rebuilt, faults

and some of the checks on the way, from the A0 top::

  PASS  slack        36 of 36 items passed, 163 s
  PASS  bench        15 of 15 items passed, 239 s
          note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 874 s
  PASS  ir           2 of 2 items passed, 1251 s
  PASS  drc          3 of 3 items passed, 2085 s
          note: the deck ran on 308 of the die's 1536 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

The record check compared each run's main figures with ``runs/signoff.csv``, and
all 18 of each lie within 2%.

Figures
-------

==========================  ==============  ==============  ==============  ==============
Figure                      A0 slice        A0 top          B0 slice        B0 top
==========================  ==============  ==============  ==============  ==============
period                      1.0416 ns       1.0416 ns       1.000 ns        1.000 ns
setup, SS                   +47.4 ps        +68.8 ps        +28.2 ps        +27.2 ps
hold, FF                    +10.1 ps        +10.3 ps        +10.1 ps        +10.3 ps
clock pin slew, TT          51.9 ps         51.5 ps         51.9 ps         51.5 ps
static drop, worst rail     0.67%           1.13%           0.70%           1.17%
power on the workload, TT   76.1 mW         461.0 mW        78.5 mW         475.8 mW
bench throughput            960.06 Mpps     960.06 Mpps     1000 Mpps       1000 Mpps
mutants, all / control      90% / 80%       90% / 100%      90% / 80%       90% / 100%
lines / branches            99.4% / 99.3%   99.6% / 99.0%   99.4% / 99.3%   99.6% / 99.0%
die area                    21,592 um2      151,760 um2     21,592 um2      151,760 um2
frozen (B0)                                                 0 changes       0 changes
==========================  ==============  ==============  ==============  ==============

The drop adds to 1.80% for A0 and 1.87% for B0 per rail, against 3%. The top's
power counts each slice with the figure of that slice's own run.

Own checks in the same command: scan shift through all eight chains of both
levels (806 flops a chain in the slice, 5,601 in the top with 5,578 on chain
7), no unknown control output after reset, flat timing of A0 (setup +45.8 ps at
SS, hold +10.0 ps at FF) and of B0 at 1000 ps (+19.6 ps and +10.4 ps), both
modes and all six placements, the clock report, the threshold-voltage share
(17 SLVT cells in the B0 slice, none elsewhere), the header latency (slice 5 on
edge 8 of 9), and equivalence of every ECO round and of both B0 netlists with
the A0 layout netlists.

Layouts
-------

Every layout of the release equals the one that the earlier whole runs judged,
byte for byte (first 16 hex digits of SHA-256):

================================  ================
File                              Release build
================================  ================
hhd_slice/final/final.def         08187872df97090d
hhd_slice/final/final.v           451c1726182b6c1d
hhd_top/final/final.def           f323a54abb06d4ca
hhd_top/final/final.v             9755948fdff1c48e
hhd_slice/eco/final/final.def     5ad860b224153658
hhd_slice/eco/final/final.v       06e03e4d1ab686f4
hhd_top/eco/final/final.def       f323a54abb06d4ca
================================  ================

``make handoff`` then built the hand-off folders of both revisions and levels
from the same build in 66 s, 11 files each with its manifest. The Liberty views
were written one corner a session: the clock-to-output of ``ans_out_rd_data[0]``
in the A0 slice view starts at 394 ps at SS, 279 ps at TT and 215 ps at FF, so
the fast view does not carry slow delays.

The round records ``eco/rounds_hhd_slice.rst`` and ``eco/rounds_hhd_top.rst``
are the ones that this command wrote, and name its runs.

Open at release
---------------

- The bench's eleven runs take 54 to 56 s together in these runs, against the
  40 s that sign-off advises (``signoff/pending``, ``runs/bench-time.rst``).
  Sign-off notes it and passes.
- Sign-off's DRC samples windows (45 of 225 in the slice, 308 of 1,536 in the
  top). Further draws after the release also passed (:doc:`drc-draws`), but no
  run of the deck over a whole layout was made.
- Top mutants 4, 7 and 19 survive in sign-off's own draw. Their equivalence was
  proved afterwards with formal tools (``make mutant-proofs``,
  ``runs/top-mutants.rst``), which is not part of this release's command.
