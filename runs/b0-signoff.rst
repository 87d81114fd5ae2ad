B0 sign-off at 1.0 GHz
======================

B0 was rebuilt on the final A0 databases at the 6:1 outline (``make slice-eco
top-eco``, 08:25 and 08:40). The slice needed one round of threshold swaps: 56
cells, 17 of them to SLVT (0.05% of its cells), none added, resized to another
footprint or moved, and setup at 1000 ps went from -9.2 ps to +19.9 ps by the
flow's extraction. The later rounds, allowed sizing and buffers, found nothing
to gain against their 20 ps aim and changed nothing. The top meets 1000 ps as
routed in A0 (+22.7 ps), so no round ran and its B0 database is the A0 one.
Every round's netlist and both B0 netlists were proved equal to the A0 layout
netlists with ``scan_en`` held low. The per-round tables are
``eco/rounds_hhd_slice.rst`` and ``eco/rounds_hhd_top.rst``.

Flat timing of the B0 block, with the B0 slice netlist and parasitics in all six
places, meets 1000 ps by 19.6 ps of setup at SS and 10.4 ps of hold at FF in both
modes (``make flat-timing-b0``).

Slice
-----

Whole run at 11:13 on commit 3a648e7 (``signoff run signoff/hhd_slice_b0.toml
-j 10 --record``)::

  PASS  frozen       6 of 6 items passed, 229 s
  PASS  slack        36 of 36 items passed, 206 s
  PASS  drc          3 of 3 items passed, 1017 s
  PASS  ir           2 of 2 items passed, 1308 s
  PASS  mutants      2 of 2 items passed, 1445 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS hhd_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ===================
Figure                                 B0 slice, 11:13
=====================================  ===================
period                                 1.000 ns
setup, SS / hold, FF                   +28.2 / +10.1 ps
static drop (limit 1%)                 0.70%
power on the workload                  78.5 mW
bench throughput                       1000 Mpps
cells resized (threshold swaps)        56
cells added / moved                    0 / 0
mutants, all / control                 90% / 80%
=====================================  ===================

Top
---

Groups of checks on the B0 top (``--only``, 10:20 to 11:05) passed first, but
for power and IR, which need the B0 slice's own run. The whole run at 11:44 on
commit dd884d7 (``signoff run signoff/hhd_top_b0.toml -j 10 --record``)::

  PASS  frozen       6 of 6 items passed, 157 s
  PASS  bench        15 of 15 items passed, 246 s
  PASS  ir           2 of 2 items passed, 1007 s
  PASS  mutants      2 of 2 items passed, 1329 s
  PASS  drc          3 of 3 items passed, 2279 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS hhd_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================================  ===================
Figure                                 B0 top, 11:44
=====================================  ===================
period                                 1.000 ns
setup, SS / hold, FF                   +27.2 / +10.3 ps
static drop (limit 2%)                 1.17%, 1.87% with the slice's 0.70%
power on the workload (block)          475.8 mW
bench throughput                       1000 Mpps
mutants, all / control                 90% / 100%
=====================================  ===================

Its ``[frozen]`` start is the A0 routed database before fill, because the B0
top equals the A0 final database byte for byte and the check refuses to compare
a layout with itself.
