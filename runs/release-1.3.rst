Release 1.3
===========

Release 1.3 is to sign off all nine configurations, A0, B0, C0 and D0 at both
levels and D1's top, from one clean ``make release``. It is not made yet.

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
