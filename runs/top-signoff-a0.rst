Top sign-off at 960 MHz
=======================

We ran the whole sign-off of the routed top three times. Each run found faults
of the configuration or the layout that the next one mended.

- The first run (04:04) failed structure on two constant AXI response bits, four
  unread address bits and eight scan outputs "with drivers that can fight", and
  crossings on 2,012 unlisted paths between ``aclk`` and ``clk``. The scan outputs
  were one net of the row that kept the port's name after the stitch had moved
  the port to the east end's lockup latch. The stitch now renames that net, and
  the top was placed and routed again from the scan stage. The AXI bits are
  listed with their reasons, and the two clocks are declared related.
- The second run (04:29) stopped equivalence on the slices' scan inputs, which a
  pin name cannot list as an inserted port. They are held low with ``scan_in`` and
  ``scan_en``, and an ``--only equiv`` run then passed. A bench run that was being
  reworked at the time failed, so the run was stopped.
- The third run (05:11, commit c282d3e) is the one reported.

Lines from the third run::

  PASS  slack        36 of 36 items passed, 157 s
  PASS  equiv        6 of 6 items passed, 523 s
  PASS  gatesim      22 of 22 items passed, 775 s
  PASS  ir           2 of 2 items passed, 778 s
  PASS  mutants      2 of 2 items passed, 1981 s
  FAIL  drc          3 of 4 items passed, 2616 s
          fail rule/M4.S.2: 50 of 'Min. horizontal spacing between M4 : 40nm' at (138.76, 145.94) in hhd_top ...
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL hhd_top (not signed off): 27 passed; failed: drc; open: electrical

====================================  ===========================
Figure                                Third run
====================================  ===========================
setup, SS, through the slice views    +79.7 ps
hold, FF                              +11.0 ps
clock slew at TT, skew                44.8 ps, 44.4 ps
static IR drop (limit 2%)             1.39%
power, block on the workload          463 mW
mutants, all / control                86.7% / 95%
line / branch coverage                99.6% / 99.0%
router violations                     0
DRC markers outside the stock rules   50 (M4.S.2)
====================================  ===========================

The DRC markers have zero width and stand at the same place in every slice,
124.5 um from its west edge, along the candidate RAM's pin column (x = 138.76 um
in slice 0 and 305.5 um in slice 1). The slice's own sign-off checks 45 of its
224 windows, and none of them held this column. The electrical failure is on ten
slice inputs (``hdr_in_len[7]`` and ``[2]`` of slices 1 to 5) at 268.4 ps of slew
against the slice's 251 ps limit: each pin has 21 fF of wire inside the slice,
while the slice's constraints load its outputs with 4 fF, so the neighbour's
output buffer is sized too small. Both need the slice to be fixed and rebuilt,
which was not done in this pass. Slack is timed through the slices' Liberty
views; flat timing across the levels was not run on this layout.
