Slice sign-off at 960 MHz
=========================

We ran the whole sign-off at commit d497255 on the slice routed by the flow of
58edeb1 (RTL of 370104a),
with all eleven bench runs in the design description (``signoff run
signoff/hhd_slice.toml --record``, started at 03:17). It is the first run of the
slice with every check passing.

The run before it, on the first routed slice, failed on three items: 106 inputs
met logic without a buffer, the eight scan lockup latches were not listed, and the
mutants drawn over the slice's modules were caught only by the workload run (20 of
30 and 12 of 20). The flow now buffers every port before placement, the
configuration allows the latches by name, and the bench's eleven runs all count.
The RAMs are raised to the specification's power figures with ``power.macro_mw``
(0.8 mW on each counter RAM and 2.86 mW on the candidate RAM, above Liberty's
3.2 mW active, 2.2 mW idle and 0.14 mW).

=========================  =================  =================
Figure                     First routed run   This run
=========================  =================  =================
setup, func, SS (ps)       +16.9              +33.1
hold, func, FF (ps)        +9.6               +9.2
clock slew at TT (ps)      52.1               44.9
static IR drop (%)         0.64               0.69 (limit 1.0)
power (mW)                 60.3               76.4
mutants, all / control     66.7% / 60%        90% / 80%
line / branch coverage     98.9% / 97.3%      99.4% / 99.3%
placed cells               34,143             34,326
verdict                    FAIL               PASS
=========================  =================  =================

Lines from the report::

  PASS  slack        36 of 36 items passed, 479 s
  PASS  electrical   13 of 13 items passed, 468 s
  PASS  drc          3 of 3 items passed, 2458 s
          note: the deck ran on 45 of the die's 224 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 2376 s
  PASS  gatesim      22 of 22 items passed, 2451 s
  PASS  mutants      2 of 2 items passed, 2649 s
  SIGNOFF PASS hhd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

What this run leaves out: DRC is sampled on 45 of 224 windows, as the command
does on a die of this size. The RAMs' power and every path through them rest on
their typical-only views, so those figures are estimates. The slice's behaviour in
its six places is judged at the top and by flat timing, not here.
