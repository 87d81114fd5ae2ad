Timing ECO steppings
====================

B0 and C0 are the faster steppings of Tavua-HHD. Both keep the logic,
floorplan, clock trees and scan chains of A0, which is closed at 960 MHz
(1041.6 ps), and reach their clocks only through timing ECO rounds:

========  ==========  ==========  ================  =========================
Stepping  Core clock  ``aclk``    Throughput        Starts from
========  ==========  ==========  ================  =========================
B0        1000 ps     2000 ps     1.0 Gpps          routed A0 database
C0        909.09 ps   1818.18 ps  1.1 Gpps          routed B0 database
========  ==========  ==========  ================  =========================

No RTL or test change is needed for them. The patches in this folder belong to
D1 (Metal-only revision D1 below).

Building a stepping
-------------------

``make slice-eco`` and ``make top-eco`` build B0, and ``make slice-c0`` and
``make top-c0`` build C0, each from whatever database it starts from, which make
rebuilds first when it is out of date. Each level runs ``flow/eco.tcl`` with the
settings in ``flow/<level>/eco_b0.tcl`` or ``eco_c0.tcl``, and then
``flow/eco_final.tcl``, which checks the result and writes it. The output goes
to ``build/<level>/eco/`` for B0 and ``build/<level>/eco_c0/`` for C0:

=========================  ===============================================
File                       Contents
=========================  ===============================================
``final/final.odb``        the stepping's database, with ``final.def`` and
                           ``final.v``
``final/final.gds``        its layout, streamed as for A0
``parasitics/*.spef``      its extraction, for flat timing
``views/``                 slice LEF and Liberty, one session a corner
``rounds.txt``             the run (commit, date, start database, period),
                           one line per round, the round that found no
                           move, if any, and the result
``rounds/round_N.odb``     database and netlist (``.v``) after round N
``rounds/setup_N.rpt``     worst setup paths at SS after round N, and
                           ``setup_stop.rpt`` where a round found no move
``rounds/hold_N.rpt``      worst hold paths at FF after round N
``changes.txt``            every added, removed, resized, swapped and moved
                           cell, with its A0 master and its master now
``reference.txt``          A0's masters, places, held cells and held nets
                           (written by B0, read by C0)
``equivalence_a0/``        proof of each round's netlist and of ``final.v``
                           against the A0 netlist
=========================  ===============================================

The top's ECO times the top against the slice views of its own stepping, and
its GDS takes that slice layout in all six places. ``make signoff-b0`` and
``make signoff-c0`` run sign-off on ``signoff/hhd_<level>_b0.toml`` and
``_c0.toml``, then flat timing of both netlists of the stepping at its clock,
the Vt share and both equivalence checks.

Rules of a round
----------------

The constraints are the A0 ones with ``CLOCK_PERIOD`` set to 1000 or 909.09, so
every port budget keeps its share of the shorter period. A round repairs setup
with the moves of its row in the settings, threshold swaps first, and repairs
hold only where it misses its margin. B0 allows one more kind of move each
round (swaps, then sizing, then buffers on data paths), and C0 takes all three
in one round.

Registers, latches, clock gates, macros, the slices at the top and every cell
and net of the clock trees are held as they are. So are the nets of the scan
chains (every net on a scan input, a scan enable or a lockup latch) and the nets
on the ports, so that no hold buffer lands inside a chain and no port gains a
cell. Cells whose footprint the round left alone are locked while its new and
resized cells are legalized. The router then rewires the nets whose pins
changed, and the fillers are laid again.

The rounds end once setup meets the level's aim and hold is met, once a limit
is passed, or at a round whose repair finds no move. Such a round is no round:
it is written in ``rounds.txt`` with its reason and leaves no database, because
the repair's trials can still take the wires off the nets they touched. The
result is the last round that moved something, or the start database if none
did.

``flow/eco_final.tcl`` compares the result with A0, so that B0's and C0's
changes count together, and fails before it writes anything on any of these:

- more than 4% of the level's A0 instances added or moved (cells and macros,
  fill and taps aside; a swapped or resized cell that stays in place is not
  moved),
- SLVT on more than 35% of the level's cells,
- a removed cell, an added cell that is not a buffer or inverter, or a resized
  cell with another function,
- a held cell with another master or place, or a held net with other pins.

The two limits can be lowered through ``ECO_MOVE_PCT`` and ``ECO_SLVT_PCT``,
which exist only to see the checks fail. Each check was seen to fail once on
scratch copies of the C0 slice's round, with ``flow/eco_final.tcl`` as it
stands:

==========================================  ==================================================
Bad input                                   Result
==========================================  ==================================================
``ECO_SLVT_PCT=0.01``                       ``FAIL: SLVT is 1.47% of the cells, over 0.01%``
``ECO_MOVE_PCT=0.001``                      ``FAIL: 4 of 34534 instances added or moved
                                            (0.01%), over 0.001%``
a copy of the round's database with a flop  one ``FAIL`` line for each: removed, added and no
swapped, a port buffer removed, an AND      buffer, changed function, frozen cell, frozen net
turned into an OR and a new gate on a port  (both nets of the removed buffer)
net
==========================================  ==================================================

An 850 ps trial of the earlier B0 script showed that the sizing round may turn
the slice's one clock inverter on a data path (``CKINVDCx20``) into an
``INVx5``, which is the same function, so the check takes the two as one.

Equivalence
-----------

Every round's netlist and each stepping's final netlist are proved equal to the
A0 layout netlist (``build/<level>/final/final.v``), register by register, with
``scan_en`` held low (``make b0-a0-equivalence c0-a0-equivalence``, or ``make
eco-a0-equivalence`` for both). The top's slices are compared at their pins. A0
against itself passes, and a copy of the A0 slice netlist with one AND gate
turned into an OR fails (``not equivalent``, the gate named as the suspect).
``make slice-b0-equivalence`` and ``slice-c0-equivalence`` also prove each
stepping's slice equal to the RTL.

Rounds
------

``make eco-record`` writes one record for each level and stepping,
``rounds_hhd_slice_b0.rst``, ``rounds_hhd_top_b0.rst``,
``rounds_hhd_slice_c0.rst`` and ``rounds_hhd_top_c0.rst``, from ``rounds.txt``,
the equivalence results, the stepping's sign-off report
(``build/signoff/<level>-<stepping>/report.json``) and the worst setup paths
left (``scripts/path_makeup.py``). A cell whose input is missing reads "not
run", and a sign-off report counts only if it judged the same DEF. Only the
result of each stepping is a database that sign-off judges. The records in this
folder are the ones that the release run wrote, and name that run.

B0 on the slice takes one round of 56 threshold swaps (17 to SLVT), from -9.2
to +19.9 ps at 1000 ps. Its second round (swaps and sizing) finds no move, so
the sequence ends there and the first round is B0. The repair stopped 0.1 ps
short of its 20 ps aim on one endpoint, tried one change, gained 0.001 ps and
took it back, since further steps would have cost more area than they gained
at that slack. The worst path still holds 440 ps of RVT logic (21 stages after
a register at 202 ps of clock latency), so the repair's price of a move, not a
lack of moves, ended the sequence.

An earlier form of the script ran the sizing and buffering rounds as well, and
kept the last as B0, although neither changed a cell. The buffering round's
trials took the wires off 223 nets (the router's incremental session removes
them from every net that a trial touches), and the detailed router laid them
again with 4 um more wire, which moved setup from +19.9 to +19.6 ps with the
same netlist. Release 1.0's B0 slice is that third round, and its DEF differs
from the present B0 by that rewiring alone.

The top meets the B0 clock as routed in A0 and needs no round, so its B0
layout is A0's.

C0 takes one round on each level, recorded in :doc:`../runs/c0-eco` with the
plan that led to it.

Metal-only revision D1
----------------------

D1 is a functional change in metal alone on D0's final top (the trimmed layout
of release 1.2). Its function is three patches, which make applies to copies:

=====================  ==========================================================
Patch                  Change
=====================  ==========================================================
``d1_rtl.patch``       on D0's patched RTL (``build/rtl_d0``): ``ID`` 0x4844_0D01,
                       ``SEED2_LO`` and ``SEED2_HI`` read as zero and ignore
                       writes with OKAY, owed records up to 15
``d1_model.patch``     the reference model's owed limit and stall timing, and its
                       tests
``d1_bench.patch``     the testbench's three expectations, the seed row 2 checks
                       in ``registers`` and a twelfth run, ``owed``
=====================  ==========================================================

``make top-d1`` checks D0's netlists and DEFs against release 1.2's checksums
(``runs/release-1.2.sha256``) and stops on a difference, then runs
``flow/metal_eco.tcl`` with the edits of ``flow/hhd_top/d1/edits.tcl`` and
the settings of ``flow/hhd_top/d1/eco.tcl``, which hold the changed nets to M2
to M4 so that seven masks change rather than twelve. The
edits find their nets by query from D0's instance names: the ID pair of bit 0,
the address and response registers of the AXI slave and the owed counter. Each
new gate takes the free spare cell of its kind nearest to those registers. The
script lifts dont_touch for each connection alone, records every net whose pins
changed, and fails if any cell was added, removed, moved or resized.

The nets that lost a pin are routed anew and those that only gained pins keep
their wire. While they are routed every other signal and clock net is marked
special, so that the router treats its wires as fixed shapes. With dont_touch
alone, the router still trimmed a patch off a neighbouring net and moved the
jog of another. After routing, the script compares every other net's wiring
with D0's DEF and restores any that differ, then checks the rules again; on D1
there was none to restore. ``make checks-d1`` then compares the two DEFs and
the two GDS files, and lists the spare cells in use. The record of the run is
``runs/d1-eco.rst``.

