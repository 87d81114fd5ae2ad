D0 sign-off
===========

D0 is the full-layer revision at 909.09 ps: the frozen RTL with the revision ID
in tie cells, spare groups at both levels, the 90 ps clock-path limit, an
``aclk`` tree that tracks ``clk`` and chains ordered by gate and by the tree's
leaves. Both levels passed whole sign-off runs of their own with ``--record``,
one at a time, on layouts built from the files of commit c44a6dc (slice) and
22c0e75 (top):

::

  SIGNOFF PASS hhd_slice-d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hhd_top-d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's run ended at 05:43 and the top's at 06:28 on 2026-12-26. Each wrote
its 16 figures to ``runs/signoff.csv`` (record not compared, as in any recording
run). An earlier slice run at 05:15, on the layout before the chains were ordered
by leaf arrival, passed every check but the record, which had no D0 row yet.

Timing closure
--------------

Synthesized at 909.09 ps, the slice came to 31,503 cells (A0 31,058 at 1041.6
ps), and its placement with ideal clocks missed by 44 to 72 ps on the ports of
the configuration bus into the answer registers. Repair after the tree, with LVT
and RVT only, took it to +12 ps, and routing to +16 ps by the flow's extraction
and +20.0 ps at sign-off. No SLVT cell was needed at either level. The top met
909.09 ps after its tree (+29 ps) and came out at +35.6 ps at sign-off.

Against A0 and C0
-----------------

A0 closes at 1041.6 ps and C0 is A0 raised to 909.09 ps by two ECO steppings, so
C0 is the fair comparison for timing and power, and A0 for the structure that D0
changes. Figures are sign-off's unless marked "own" (the project's checks, on
sign-off's parasitics).

===================================  ==============  =========  ==============  =================  =========  ==============
Figure                               A0 slice        C0 slice   D0 slice        A0 top             C0 top     D0 top
===================================  ==============  =========  ==============  =================  =========  ==============
period                               1041.6 ps       909.09 ps  909.09 ps       1041.6 ps          909.09 ps  909.09 ps
setup WNS at SS, TNS                 +47.4, 0        +27.7, 0   +20.0, 0        +68.8, 0           +19.2, 0   +35.6, 0
hold WNS at FF, TNS                  +10.1, 0        +10.1, 0   +9.9, 0         +10.3, 0           +10.3, 0   +13.8, 0
placed cells, spare cells apart      34,517          34,517     35,046 + 275    21,469             21,469     19,789 + 154
hold cells, on shift paths (own)     569, 143                   420, 32         2,534, 2,123                  622, 186
worst clock pin SS/TT/FF (own)       80.9/64.0/57.1             59.0/43.5/39.8  150.9/122.1/118.2             71.8/52.2/42.5
aclk/clk crossing skew SS, FF (own)                                             -34.8, +50.7                  -6.2, +7.1
SLVT share (own)                     0%              1.5%       0%              0%                 0.5%       0%
static IR drop                       0.67%           0.77%      0.58%           1.13%              1.26%      1.27%
power on the workload                76.1 mW         84.7 mW    85.3 mW         461 mW             513 mW     517 mW
===================================  ==============  =========  ==============  =================  =========  ==============

The top's IR drop adds to the slice's: 1.85% in D0 against 3% summed. Power is
the block's on the bench's workload; D0 draws C0's within 1%. The A0 crossing
skew counts the lockup latches' paths, which D0 lists apart (D0 clocks). The
top's placed cells fall by 1,680 against A0, mostly the hold cells that the
chains no longer need.

Own checks
----------

On the same layouts, with sign-off's parasitics: scan shift through all eight
chains of both levels (256 bits each, none wrong), no unknown control output
after reset on the RTL, synthesized and final netlists of both levels, flat
timing of the top with the slice's netlist in all six places (+31.0 ps setup at
SS, +12.4 ps hold at FF, both modes), the header latency (slice 5 on edge 8 of
9), the Vt share, the clock report, the shift hold count, the spare-cell report
and the signal-layer check at both levels all passed. The slice's final netlist
is proved equal to D0's RTL by the equivalence tool (``make
slice-d0-equivalence``). The top's is proved by sign-off's ``equiv`` and ``rtl``
checks, which passed in its run; the project's own equivalence script treats the
slice as a module of the RTL and cannot compare the top with a boxed slice, so it
was not used there.

D0 keeps A0's outline, pins and macros: the die areas of both D0 DEFs are A0's,
their pin sections give the same layers and places as A0's release DEFs, and
the 17 RAMs of the slice and the six slices of the top stand where they stand
in A0.

A0, B0 and C0 must rebuild byte for byte. On a clean clone of commit a9d36d0,
which holds D0's changes to the shared stage scripts, ``make slice-final
slice-views top-final slice-eco top-eco slice-c0 top-c0`` gave all twelve
netlists and DEFs with release 1.1's checksums (``sha256sum -c
runs/release-1.1.sha256``, which ``make released-layouts`` runs). The same check
failed on a copy of the A0 slice's DEF with its die area changed
(``build/hhd_slice/final/final.def: FAILED``).

The RTL change is the patch alone (``revisions/d0_revision_id.patch``): the
package constant ``ID_VALUE`` and the new wrapper, read in the AXI block's ``ID``
word. The bench reads ``ID_VALUE`` from the package, so it expects 0x4844_0D00
on D0 without a change of the bench, and its runs passed at both levels (14 of
14 and 15 of 15 items).

Not done here: the whole runs above are D0's own; D0's first release run is part
of release 1.2.
