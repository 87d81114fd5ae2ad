Bench and CI time
=================

Sign-off asks that the bench's runs stay under 40 s together, because gate
simulation and the mutants check repeat them many times. The top's bench took
80.2 s of processor time at ``-j 1`` (``signoff run signoff/hhd_top.toml --only
bench``), and the saturate run alone 31.3 s.

Cause
-----

A profile of the saturate run put about half of the time in the simulator's
scheduler rather than in the design:

- Each caller of the AXI request servers waited with ``wait (served == ticket)`` on
  its own local ticket. The simulator builds one trigger for every call site of such
  a comparison, about 200 in all, and evaluates and resumes every one of them in
  every time step (14% in the scheduler's resume calls alone).
- The bench's observers sampled at a probe edge a quarter period before each rising
  edge, so every cycle took three time steps, each of which evaluates the triggers
  of the 250 clock gates.
- The saturate case was an 8.4 MB file of single header lines, read with
  ``$fscanf``.

Fix
---

- Callers wait on the served count alone (``while (served != ticket) @(served)``),
  which leaves one trigger per direction.
- The clock process calls the observers itself, before it raises ``clk``. They see
  the values that the rising edge takes, as at the probe, and a cycle has two time
  steps.
- A stimulus line may carry a count of identical headers on consecutive cycles. The
  cases were regenerated, and every expected record is unchanged.

No check was removed or loosened, and the cycle counts of the runs are unchanged.

Results
-------

Processor time per run, as sign-off prints it. Before was measured at a load of
about 3 on 15 cores, after at about 7.

===============================  ===========  ==========  ==========
Run                              before -j 1  after -j 1  after -j 4
===============================  ===========  ==========  ==========
test=workload                    4.9 s        3.3 s       3.4 s
replay, lattice                  4.5 s        2.8 s       2.7 s
replay, directed                 3.4 s        2.1 s       2.3 s
replay, seeds                    2.1 s        1.4 s       1.4 s
replay, window_change            3.6 s        2.3 s       2.3 s
replay, saturate                 31.3 s       21.2 s      22.1 s
test=registers                   5.8 s        3.4 s       3.7 s
test=stall                       7.3 s        4.1 s       4.5 s
test=core_reset                  4.4 s        2.7 s       2.7 s
test=axi_reset                   9.2 s        5.5 s       6.5 s
test=reset_mix                   3.6 s        2.4 s       2.4 s
all runs                         80.2 s       51.3 s      54.0 s
whole bench check                291 s        244 s       175 s
===============================  ===========  ==========  ==========

The whole check includes the bench's build, about 190 s at ``-j 1``.

Still over
----------

The runs take 51.3 s against the 40 s that sign-off asks for. The rest is the design
itself. A plain clocking bench with no checks at all, headers on every cycle, takes
43 to 55 us per cycle, and idle cycles about 33 us, against about 69 us per cycle
in the whole bench now. The saturate run cannot be shortened: a counter reaches
2^32 - 1 only after 262,161 maximum-length headers in one window, the counters
have no other write path, and both banks are cleared after every walk, so the run
needs about 266,000 cycles (276,000 edges with the window after it), 21 s at the
design's own rate.

CI
--

We ran ``bash .ci/run`` on clean clones with an empty build folder and
``CI_CORES=4``, before (commit 79bbdb4, steps in a row) and after (steps in two
groups). The layout steps use the Makefile's 8 threads. The machine carried other
work at a load of 8 to 16 on 15 cores (median 10 before, 11 after), so the figures
are noisy.

=======================  ==========  ==========
Step                     before      after
=======================  ==========  ==========
model_selftest           26 s        28 s
top_function             1280 s      1114 s
slice_function           617 s       564 s
slice_flow               39 s        52 s
slice_floorplan_check    1 s         1 s
slice_equivalence        11 s        15 s
top_synth                8 s         10 s
slice_early              142 s       129 s
top_early                69 s        73 s
wall time                2193 s      1908 s
=======================  ==========  ==========

The layout steps now run beside the function checks and are off the critical path.
What remains is the three sign-off runs in a row: the top's function checks
(mutants alone 1111 s, with the bench and coverage beside them), the slice's
mutants and the two early runs. They run one at a time, so the CI stays at
``CI_CORES``. Running the early runs beside the function checks would save about
200 s more, with two sign-off runs at once. At 4 cores the CI stays well above its
20 minutes. Its default is 12 cores, which we did not measure.

The CI service's own run of ``.ci/run`` on commit cbd7ec2, at its default of 12
cores, passed in 891 s, within the 20 minutes. On this machine a clean clone of
commit dd884d7 took 1597 s at ``CI_CORES=4``. The aim is met where CI runs, so it
is no longer listed as open; the four-core figure stays here for reference.

On an idle machine, a clean clone of commit 72ba89e (which adds the mutant
proofs as a step beside the layout steps) passed ``bash .ci/run`` with an empty
``HOME`` and the default ``CI_CORES`` of 12 in 947 s: 10 passed, 0 failed. The
longest steps were the top's function checks (418 s) and the mutant proofs
(426 s), which run side by side.

With the proofs on Z3, a clean clone of commit 592072f passed ``bash .ci/run``
with an empty ``HOME`` and the default 12 cores in 884 s: 10 passed, 0 failed.
The mutant proofs took 187 s and the top's function checks 398 s, on an
otherwise idle machine.

With the counter RAM model's directed run as an eleventh step
(``make model-collision``, 67 s), a clean clone of commit 3261d22 passed ``bash
.ci/run`` with an empty ``HOME`` and the default 12 cores in 1097 s on
2026-12-26: 11 passed, 0 failed. The top's function checks took 498 s, the
slice's 315 s and the mutant proofs 289 s. The machine was not idle: the
release build's hand-off views (8 layout threads) ran beside CI's first
3 minutes. No idle run of this commit was made, so how much of the rise from
884 s that load explains is not known. The new step runs in the function
group, the longer of the two, ahead of the top's function checks, so its 67 s
add to the wall time.

The release runs of commit 3cf2502 put the bench's processor time at 47.6 to
55.1 s for the six configurations (``rtl_simulation_s``), against the 51.3 s
above and sign-off's 40 s; ``bench_seconds`` stays in ``signoff/pending``.

With that step moved to the layout group, after the mutant proofs (commit
6a55c17), a clean clone of 6a55c17 passed ``bash .ci/run`` with an empty
``HOME`` and the default 12 cores in 928 s on an otherwise idle machine: 11
passed, 0 failed. The top's function checks took 454 s, the slice's 265 s, the
mutant proofs 237 s and the model's run 60 s.

With CI's flow through global placement, its checks and both early runs moved to
revision D0, a clean clone of commit b1409f3 passed ``bash .ci/run`` with an
empty ``HOME`` at ``CI_CORES=8`` in 1580 s on 2026-12-26: 11 passed, 0 failed.
The machine was not idle: release 1.2's ``make release`` ran beside the whole of
it, with two layout chains and whole sign-off runs. The top's function checks
took 824 s, the slice's 475 s, D0's slice flow 34 s and its two early runs 190 s
and 71 s. No idle run of this commit was made, so the run says nothing about the
20 minutes at the default 12 cores.

D1's bench has a twelfth run, ``owed``, and seed row 2 checks in
``registers``. In D1's two recorded sign-off runs (2026-12-26, ending 13:29 on 7 cores and
15:24 on 12) its twelve runs took 51.3 and 60.4 s of processor time together,
where D0's eleven took 59.8 s in release 1.2's run. Runs of the bench alone measured the
new run at 7.0 to 8.3 s and the added checks in ``registers`` at about 0.1 s
(1,190 more ``clk`` edges), under varying load. ``bench_seconds`` stays in
``signoff/pending``.

With D1's patched bench added as a step after the mutant proofs, a clean clone
of commit 6ef83e0 passed ``bash .ci/run`` with an empty ``HOME`` and the
default 12 cores in 955 s (15 min 55 s) on 2026-12-26 from 14:27 to 14:43, on an
otherwise idle machine: 13 passed, 0 failed. The top's function checks took
420 s, the slice's 331 s, the mutant proofs 229 s, D1's bench 165 s and the two
early runs 116 s and 73 s.

A clean clone of commit 400d3c3, with D1's changed nets held to M2 to M4 and the
new sign-off schedule, passed the same way in 922 s on 2026-12-26 from 15:27 to
15:43, again on an otherwise idle machine: 13 passed, 0 failed.

Release 1.3's runs (commit 176cb22, 2026-12-26, 7 cores each with another run
beside) put the eleven runs at 40.2 to 52.5 s of processor time for the eight
configurations of A0 to D0, and D1's twelve at 49.4 s (``rtl_simulation_s``);
``bench_seconds`` stays in ``signoff/pending``.

After release 1.3, a clean clone of commit f69e7ca (the release's records on
176cb22) passed ``bash .ci/run`` with an empty ``HOME`` and the default 12
cores in 1056 s (17 min 36 s) on 2026-12-26 from 20:51 to 21:09, on an
otherwise idle machine: 13 passed, 0 failed. The top's function checks took
479 s, the slice's 349 s, the mutant proofs 255 s, D1's bench 190 s and the two
early runs 132 s and 74 s.

On 2026-12-27 a clean clone of commit 0694fcd (documents only changed since
f69e7ca) passed the same way in 745 s (12 min 25 s), from 05:35 to 05:48, on
an otherwise idle machine with 15 cores: 13 passed, 0 failed. The top's
function checks took 367 s, the slice's 258 s, the mutant proofs 143 s, D1's
bench 116 s and the two early runs 70 s and 39 s. The bench's processor time
was 47.9 s for the top (``rtl_simulation_s``) and 53.1 s for D1's twelve runs.

On 2026-12-27 a clean clone of commit 007a626 (documents and run records only
changed since 0694fcd) passed the same way in 766 s (12 min 46 s), from 06:51
to 07:04, on an otherwise idle machine with 15 cores: 13 passed, 0 failed. The
top's function checks took 380 s, the slice's 255 s, the mutant proofs 157 s,
D1's bench 124 s and the two early runs 72 s and 50 s. The bench's processor
time was 57.3 s for the top (``rtl_simulation_s``) and 63.3 s for D1's twelve
runs.
