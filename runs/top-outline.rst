Top at the 6:1 outline
======================

With the slice at 144.612 x 149.310 um (:doc:`slice-outline`), the top's
floorplan takes its height from the slice and the south strip, rounded to a row,
and its end regions from their cells. The die is 952.668 x 159.300 um (5.98:1,
151,760 um2). The west end is 13.284 um, set by the 108 AXI pins (12.01 um of the
north edge plus the keep-out) rather than by its area (13.11 um), and the east
end 31.104 um. The floorplan check measures the ratio and the five 8.1 um
channels, and on the old top it failed on the 7.12:1 outline.

Faults on the way
-----------------

- The first floorplan stopped: the die height was not a whole number of rows,
  so the core ended below the slices' north edge. The height is now rounded up
  to a row and the row placed at the highest M4-pitch ``y`` below it.
- The grid stage failed its new outline check on 177 M7 straps that ran 9 nm
  past the north and south edges. The straps, and then their pin shapes, are
  cut back to the edge. Cutting the straps alone left the pins without metal
  under them, which the router reported as 177 violations.
- The clock tree stage stopped in hold repair at its cap of 10% of the top's
  cells (``RSZ-0060``) with hold unmet, after 2,202 cells. Of the 2,269 ends
  under the 15 ps margin, 1,920 were scan inputs, where a chain steps between
  flops on either side of a clock gate, and eight were the aclk-to-clk lockup
  latches (-54.6 ps at FF, where the aclk delay chain, matched at SS, is
  relatively faster). The top now allows 15%, and repair finished with 2,245.
- Sign-off timing then read hold 0.85 ps short on one AXI input
  (``s_axi_wstrb[0]`` to ``u_axi.u_slave.write_strobe[0]``), which the flow's
  extraction had at +3.4 ps. The route stage now checks hold again on the
  extracted routed wires and repairs it to 8 ps, with every other cell locked
  and only the new cells' nets routed again: 244 cells, and sign-off timing met
  (+74.5 ps setup, +10.1 ps hold).
- The slice's IR with the top's feed points failed at 1.15% with M7 straps
  every 10.8 um. At 5.4 um the slice read 0.67% and the top 0.26%.

Flat timing
-----------

The first flat run on these layouts missed hold by 9.1 ps from ``rpt_ready`` to
``rpt_valid`` at FF. The top's constraints put the port budgets at the mean
clock arrival of the registers; read flat, that mean took in the slices' 38,676
registers and moved the reference about 50 ps early, to 236 ps against the
288 ps at the reporter's flops. The flat script now reads the constraints with
the slice registers hidden from the register query, as the top's sign-off and
its timing model see them. It then met setup by 45.8 ps at SS and hold by
10.0 ps at FF in both modes, and the slice-to-reporter paths, which missed by
1.8 ps on the first outline, meet.

Sign-off
--------

Whole run at 08:44 on commit c1b9633 (``signoff run signoff/hhd_top.toml -j 8
--record``).

::

  PASS  slack        36 of 36 items passed, 133 s
  PASS  electrical   13 of 13 items passed, 131 s
  PASS  ir           2 of 2 items passed, 1300 s
  PASS  mutants      2 of 2 items passed, 2268 s
  PASS  drc          3 of 3 items passed, 3174 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail hhd_slice: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF FAIL hhd_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top's own passed, DRC among them, so the M4.S.2 markers of
the first outline are gone. The levels check failed because the slice's GDS
had been streamed again (the same layout, a new file) after the slice's own
sign-off of 07:06, which moreover failed IR. The slice is signed off again on
the GDS in use, and the top is then run again.

=====================================  ===========================  ===========================
Figure                                 05:11, c282d3e (7.12:1)      08:44, c1b9633 (5.98:1)
=====================================  ===========================  ===========================
die                                    1040.472 x 146.070 um        952.668 x 159.300 um
die area (at most 156,000 um2)         151,982 um2                  151,760 um2
setup, SS / hold, FF                   +79.7 / +11.0 ps             +68.8 / +10.3 ps
clock skew / slew at TT                44.4 / 44.8 ps               40.1 / 51.5 ps
static drop (limit 2%)                 1.39%, fed at all M7 pins    0.26%, fed by the chip's M8
DRC markers outside the stock rules    50 (M4.S.2)                  0
slice input slew                       268.4 ps (limit 251 ps)      met
mutants, all / control                 86.7% / 95%                  90% / 95%
line / branch coverage                 99.6% / 99.0%                99.6% / 99.0%
top's own cells, placed                18,495                       21,469 (routed)
=====================================  ===========================  ===========================

Second whole run at 10:20 on commit d52e934, after the slice's own run had
passed on the GDS in use (``signoff run signoff/hhd_top.toml -j 8 --record``)::

  PASS  slack        36 of 36 items passed, 165 s
  PASS  gatesim      22 of 22 items passed, 1196 s
  PASS  ir           2 of 2 items passed, 1317 s
  PASS  mutants      2 of 2 items passed, 2247 s
  PASS  drc          3 of 3 items passed, 3023 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS hhd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the slices' own run now found, the block's power counts each slice at its
own run's figure (461 mW on the workload), and the top's static drop at that
power is 1.13% against its 2% share. With the slice's 0.67% the two add to
1.80% against 3%. Setup is +68.8 ps at SS and hold +10.3 ps at FF, timed
through the slices' views, and the block counts 203,137 cells over all levels
by sign-off's count. The testbench gained a check while this run went on (the
AXI port's opening edge after an AXI reset), so its mutants step, which ran
last, caught 20 of 20 control mutants and its bench step ran the earlier bench.
