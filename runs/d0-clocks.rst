D0 clocks
=========

D0's constraints hold every clock path to 90 ps at SS (``set_max_transition
-clock_path``), and ``aclk`` must meet ``clk`` within 10 ps on every path between
their registers at SS and at FF. Both are measured by the clock report
(``make clock-report``) on sign-off's parasitics, one session a mode and corner.
The A0 figures below come from the same report run on the release 1.1 build.

Clock-path transition
---------------------

A0's slice tree was built to 75 ps and came out at 80.9 ps at SS. A0's top reached
150.9 ps at the input of ``aclk``'s root, behind its chain of BUFx2, and 118 to
122 ps at the far ends of the ``clk`` trunk, whose cells stood up to 330 um apart.
D0 builds both trees to 65 ps and keeps the top's trunk cells at most 100 um apart
(``flow/LEVEL/d0/cts.tcl``). The tree builder and the repair size every clock
gate up, so the gates in front of the counter RAMs come out as ICGx8DC and no
buffer is needed behind them.

The first D0 top copied the ``clk`` trunk for ``aclk`` with its last copy 148 um
from ``aclk``'s own tree. That wire reached 368 ps at SS (``clkbuf_0_aclk/A``),
and the copies then got the non-default rule of their originals and a last wire
of the original's length.

==========================  ======================  ======================
Worst clock pin, ps         A0 (release 1.1)        D0
==========================  ======================  ======================
slice, SS / TT / FF         80.9 / 64.0 / 57.1      59.0 / 43.5 / 39.8
top, SS / TT / FF           150.9 / 122.1 / 118.2   71.8 / 52.2 / 42.5
==========================  ======================  ======================

The figures are the same in both modes. The top's report reads the slices flat,
so its figure covers the slices' pins as well.

aclk against clk
----------------

A0 matched ``aclk`` to ``clk`` by a chain of BUFx2 grown until the means met at
SS. On the release build the report reads 1,535 paths from ``aclk`` to ``clk``
registers and 422 back, with the worst skew +50.7 and -49.2 ps at FF.

D0 copies ``clk``'s trunk towards the registers that meet ``aclk`` ones, from the
``aclk`` pin down the west end, along the strip and back
(``flow/hhd_top/aclk_replica.tcl``), up to the last stage that still leaves
``aclk`` early at SS. Local BUFx6f stages then meet the crossing registers at SS.
Four runs decided the form:

1. Copies up to the first short wire, local stages by the means at SS: the last
   copy stood 148 um from ``aclk``'s tree, and ``aclk`` came out 185 ps late at SS
   on sign-off's parasitics. The copies' stages were counted wrongly, so the
   trunk is now read up to its last long wire.
2. The trunk copied up to its last long wire and turned back at the copy nearest
   the middle, with three local stages sized on the placement estimate:
   SS -6.6 to +3.5 ps and FF -11.3 to +2.8 ps from ``aclk`` to ``clk`` on
   sign-off's parasitics, 1.3 ps over the limit at FF.
3. The turn put where the last copy comes nearest its original's wire (86 um for
   96 um), and six local stages: the estimate read SS -5.3 to +5.9 ps, but
   sign-off's parasitics read +2.2 to +12.7 ps at SS and -1.7 to +12.4 ps at FF.
   The layout tool's own extraction of the same layout read ``clk``'s registers
   16 ps earlier than sign-off's (461.2 against 477.5 ps mean at SS), with
   ``aclk``'s within 3 ps. Setting the kit's via resistances on the cut layers
   changed nothing in the tool's extraction.
4. The routed top trimmed as an ECO on sign-off's own parasitics of it
   (``flow/hhd_top/aclk_trim.tcl``): with six local stages and the last one a
   BUFx8 the trim's own reading is 6.8 ps at worst, and the report on sign-off's
   parasitics of the trimmed layout passes.

==============================  ==================  ==================  ==================  ==================
Crossing skew, ps               aclk to clk, SS     clk to aclk, SS     aclk to clk, FF     clk to aclk, FF
==============================  ==================  ==================  ==================  ==================
A0, release 1.1                 -34.8 to +6.4       -5.0 to +10.0       +27.9 to +50.7      -49.2 to -36.3
D0, run 2                       -6.6 to +3.5        -0.8 to +3.2        -11.3 to +2.8       -1.5 to +2.5
D0, run 3                       +2.2 to +12.7       -9.9 to -6.1        -1.7 to +12.4       -11.2 to -6.9
D0, run 4 (trimmed)             -6.2 to +4.2        -1.4 to +2.4        -7.1 to +7.1        -5.8 to -1.5
==============================  ==================  ==================  ==================  ==================

The A0 row counts the paths from the scan chains' ``aclk`` lockup latches as well.
In D0 these eight paths are listed apart and not held to the limit: they carry
data only in shift, where the latch launches half a shift period after its
rising edge. On the trimmed top they read -38.7 ps at SS and -8.6 ps at FF.

Two own checks were seen to fail on bad inputs. The crossing limit of 10 ps on
A0's release build gave ``FAIL clock report hhd_top func FF: aclk to clk clock
skew +50.7 ps over the 10 ps limit``. A copy of the slice's constraints with a
40 ps clock-path limit gave ``FAIL clock report hhd_slice func SS: 6730 clock tree
pins over the 40 ps transition limit (clock_slew.rpt)``.

What was not done: the trim reads sign-off's parasitics of the untrimmed top, so
the two local stages that it changes are judged on their old wires. The report
on the trimmed layout is the check of record. The tool's extraction was not
brought to sign-off's.
