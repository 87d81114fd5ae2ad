D1 metal-only ECO
=================

D1 is wired on D0's final top as released (``build/hhd_top_d0/trim/final``,
whose netlist and DEF match ``runs/release-1.2.sha256``) by
``flow/metal_eco.tcl`` with the edits of ``flow/hhd_top/d1/edits.tcl`` and the
settings of ``flow/hhd_top/d1/eco.tcl``. The ECO itself takes about 15 s on 8
threads. D1's recorded whole sign-off run ended at 15:24 on 2026-12-26 (36 min
on 12 cores) with ``SIGNOFF PASS hhd_top-d1``, and ``make checks-d1`` passed on
the same layout and that run's parasitics.

Spare cells and changed nets
----------------------------

Each new gate took the free spare of its kind nearest to the registers it
serves. Fourteen spare cells in three groups are now in use, and 140 stay free.

=========  ==================================================  ================================
Group      Cells in use                                        Function
=========  ==================================================  ================================
spare_3    nand2_0, nand2_1, nor2_0, nor2_1, aoi22, inv_0,     seed row 2 decode (address bits
(west)     ao22                                                9 to 6, 5, 4, 2, 1), read error
spare_2    nand2_0, nand2_1, nor2_0, ao22                      decode (bits 5, 4, 2, 1, 3),
(west)                                                         write error
spare_6    nor2_0, nor2_1, nand2_0                             owed count's low four bits
(east)                                                         not all ones
=========  ==================================================  ================================

Bit 0 of the ID moved from ``u_axi.u_revision/g_bit[0].u_low`` to its
``u_high``. The old driver of the owed limit (an OR3 that told a count below
255) is left in place with no load.

35 nets changed pins: 14 new spare outputs (``eco_*``), the three groups' tie
nets, the inverted outputs of address bits 1 to 9 and of owed bits 0 to 3, the
two error terms that the AO22 gates now mask, the old owed-limit net and both
ID nets. The eight that lost a pin were routed anew and the rest kept their
wires and gained branches. ``scripts/def_compare.py`` found exactly these 35 nets
differing from D0's DEF (the 14 new nets, 20 rewired ones and one ID net
without wire, whose connection alone changed), no clock net,
and no change of cell, pin, supply, row or outline. Sign-off's ``frozen`` check
counted no cell added, removed, resized or moved and 34 nets rerouted.

The changed nets are held to M2 to M4 (``flow/hhd_top/d1/eco.tcl``). The mask
comparison (``scripts/mask_compare.py``, 44 layers by XOR of merged shapes,
4 min) found every layer through M1 and V0 the same and these to order:

=========  ======  ===========
Layer      Shapes  Area (um2)
=========  ======  ===========
M2         495     0.469
V1         115     0.037
V2         193     0.063
M3         704     6.820
V3         273     0.118
M4         417     2.076
V4         1       0.001
=========  ======  ===========

The one V4 via joins a new branch to a net's own wire on M5, which the net kept
from D0. The first D1, routed with the top's layers (M2 to M7), took the
address nets up to M7 where they cross the west end and changed twelve masks
(M2 to M7 and V1 to V6); it passed the same checks and its own recorded run
(ending 13:29), with the same setup and hold to 0.1 ps in the layout tool. It
was replaced before any release, since seven masks cost less than twelve.

Holding the other nets
----------------------

The first ECO runs set every other net under dont_touch while the changed nets
were routed. The router still cleaned a patch off ``_03847_`` (an M5 RECT at
3.228, 102.480 um) in one run, and in another moved a jog of ``net2094`` by
96 nm to make way for ``eco_seed2_pair_54``. Restoring ``net2094``'s wiring from
D0's DEF then broke V4 cut spacing against the new net. The script now marks
every other signal and clock net special for the routing step, so that the
router takes their wires as fixed shapes, and clears the mark after it. With
that, no other net changed, and the restore step (kept as a guard) found
nothing to restore.

The frozen table's ``layers = ["M1"]`` counts every new V1 via as a change of
M1: the first run listed 33 of them (``_04063_ (VIA12 new at 2.565 123.003)``
and more). A pin of the kit can only be reached by V1, so each rewired net must
gain one. The vias keep their pads inside the pins (``-via_in_pin_bottom_layer
M1 -via_in_pin_top_layer M1``), and the mask comparison shows the M1 mask
unchanged, so the table names the 32 rewired nets that have such vias under
``except``, with that reason. The check names any stale entry, which caught
three of the first list.

Before and after
----------------

Sign-off's figures of D0 come from release 1.2's run of ``hhd_top-d0`` and
D1's from its recorded run. The own figures are ``make checks-d0`` and
``make checks-d1`` on each run's parasitics.

========================================  ==================  ==================
Figure                                    D0                  D1
========================================  ==================  ==================
setup WNS at SS, func / shift (TNS 0)     +35.6 / +789.7 ps   +35.6 / +789.5 ps
hold WNS at FF, func / shift (TNS 0)      +13.8 / +13.8 ps    +13.8 / +13.8 ps
flat timing, six slices (own)             +31.0 / +12.4 ps    +31.0 / +12.4 ps
clock pin slew SS / TT / FF (own)         71.8 / 52.2 / 42.5  71.8 / 52.2 / 42.5
aclk to clk skew, SS (own)                -6.2 to +4.2 ps     -6.4 to +4.2 ps
clk to aclk skew, SS (own)                -1.4 to +2.4 ps     -1.2 to +2.6 ps
aclk to clk skew, FF (own)                -7.1 to +7.1 ps     -7.1 to +7.1 ps
clk to aclk skew, FF (own)                -5.8 to -1.5 ps     -5.7 to -1.5 ps
port skew (sign-off)                      7.6 ps              7.7 ps
static IR drop (sum with the slice)       1.27% (1.85%)       1.27% (1.85%)
power on the workload                     516.76 mW           516.76 mW
wire length, vias                         175,743 um, 221406  176,180 um, 221828
router, DRC, LVS                          clean               clean
placed cells                              19,943              19,943
========================================  ==================  ==================

The clock trees' wires are D0's, but clock nets near the new wires gain
coupling capacitance, which moves the crossing skew. In the first D1, routed up
to M7, 50 clock nets changed in sign-off's SS extraction, the ``aclk`` trunk
``clknet_1_0_0_aclk`` from 9.6 to 10.4 fF, and the skew moved by about a
picosecond (-7.3 to +4.8 ps at SS, -7.7 to +7.3 ps at FF). On M2 to M4, 49 leaf
nets change by at most 0.3 fF, none of the trunks on M5 and above, and the skew
is within 0.2 ps of D0's.

The new paths, timed by the layout tool on sign-off's parasitics, have wide
margins. The slack of every path through a changed net:

=============================  ==============  ==========
Nets                           Setup at SS     Hold at FF
=============================  ==============  ==========
seed row 2 decode (``aclk``)   +1027 ps        +126 ps
read error term                +244 ps         +76 ps
write error term               +488 ps         +130 ps
address bits 1 to 9            +330 ps         +23 ps
owed limit (``clk``)           +437 ps         +103 ps
owed bits 0 to 3               +221 ps         +32 ps
=============================  ==============  ==========

The worst hold among them (+23.3 ps) is on D0's own path from an address bit to
a register's clock gate enable, whose net gained a branch. No new path needed a
spare buffer for hold.

Function
--------

Sign-off's ``equiv`` (against D1's RTL synthesized) and ``rtl`` passed. The
project's equivalence scripts do not prove the top. ``tools/equivalence.sh``
(RTL against netlist) stops on the slice as an undefined module, as in D0.
``tools/netlist_equivalence.sh`` with the slice boxed from its Liberty view,
D1's synthesized RTL against D1's final netlist, found the two different at
``u_slice_0.scan_in[7]``, which the final netlist feeds from a lockup latch and
the synthesized one from the port. With every slice's scan inputs tied low in
copies of both, it ended with no answer (exit 2): the spare flops and lockup
latches of the final netlist have no partner, in its strict and its settled
modes alike. D1's top is therefore proved by sign-off's checks alone.

The bench's twelve runs passed on the RTL and on the netlists, 60.4 s of processor
time in all (51.3 s in the first D1's run); the new run ``owed`` adds about
7 s. Mutants caught 90% (control 100%), with the same three survivors as D0
(4, 7 and 19, proved equivalent in ``runs/top-mutants.rst``), and coverage is
99.6% of lines and 99.0% of branches.

Writing the bench's prediction of the owed records showed that the
specification put the walk's deadline two cycles late. Every revision's RTL
declares the walk lost in cycle T + L - 194, four cycles short of the lead, so
that CLEAR is on the bus by T + L - 191. The bench's first prediction, from the
text, expected 16 owed records where the RTL sent 15 at a release in the cycle
of the loss. With the deadline at T + L - 194 the prediction matched the RTL at
four release cycles around that edge, and a copy of the RTL with the compare
that review finding E1(a) warns against failed at the edge and passed one
cycle later. The specification (Deadline and clear) now gives T + L - 194; the
RTL was not changed.

Checks seen failing
-------------------

=====================================================  ============================================
Bad input                                              Result
=====================================================  ============================================
a copy of D0's trimmed DEF with one cell 54 nm to the  ``build/hhd_top_d0/trim/final/final.def:
east, under ``make d0-released``'s checksum list       FAILED``, exit 1
D0's DEF with the first M3 point of ``_00001_``,       ``FAIL: 1 nets differ that are not allowed:
``_00002_`` and a clock leaf moved 36 nm, the first    _00002_`` and ``FAIL: 1 clock nets differ:
and the clock net allowed                              clknet_leaf_0__08820_``
D0's GDS with a box added on M1 and one on M3          ``FAIL: 19/0 M1 drawing differs (3 shapes,
                                                       0.002952 um2)``, masks listed: M1 M3
D0's GDS with a V0 cut added inside a decap cell       ``FAIL: 18/0 V0 drawing differs (29605
                                                       shapes ...)``
D0's top with ``spare_5_nand2_0/A`` moved to a         listed as used in the use mode, and
design net                                             ``FAIL: spare_5_nand2_0 A is not tied``
                                                       without it
D1's bench on D0's RTL                                 ``registers`` fails on the ID and SLVERR at
                                                       0x020, ``owed`` on the 17th owed record
=====================================================  ============================================

What was not checked
--------------------

- The M1 mask is held by the project's comparison alone for the 32 excepted
  nets, since sign-off's object comparison cannot tell a via pad inside a pin
  from a change of M1.
- DRC is sign-off's sampled windows, as for every level.
- A two-cycle margin in the new stall test stands on the timing constants of
  the bench's prediction (report delay 6, drain and a walk of at most 2,048
  cycles), which were read from the specification and matched to the RTL at
  four release cycles, not derived further.
- The south strip's spare reach stays 79 um, as in D0.
