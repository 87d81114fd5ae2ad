B0 timing ECO
=============

B0 is the 1.0 GHz stepping of Tavua-HHD. It has the logic, floorplan, clock
trees and scan chains of A0, which is closed at 960 MHz (1041.6 ps), and reaches
the 1000 ps core clock (2000 ps for ``aclk``) through timing ECO rounds on each
level's routed A0 database. No RTL or test change is needed, so this folder holds
no patch.

Building B0
-----------

``make slice-eco`` and ``make top-eco`` build B0 from whatever A0 final database
the flow has left, and rebuild A0 first when it is out of date. Each level's ECO
runs ``flow/eco.tcl`` with the level's settings in ``flow/<level>/eco.tcl`` and
writes to ``build/<level>/eco/``:

=========================  ===============================================
File                       Contents
=========================  ===============================================
``final/final.odb``        B0 database, with ``final.def`` and ``final.v``
``final/final.gds``        B0 layout, streamed as for A0
``parasitics/*.spef``      extraction of the B0 layout, for flat timing
``views/``                 B0 slice LEF and Liberty, one session a corner
``rounds.txt``             the run (commit, date, A0 database, period) and
                           one line per round
``round_N.v``              netlist after round N
``changes.txt``            every added, removed, resized, swapped and moved
                           cell, with its A0 and B0 masters
``setup_N.rpt``            worst setup paths at SS after round N
``hold_N.rpt``             worst hold paths at FF after round N
``equivalence_a0/``        proof of each ``round_N.v`` and of ``final.v``
                           against the A0 netlist
=========================  ===============================================

The top's ECO times the top against the B0 slice views, and its GDS takes the B0
slice layout in all six places. ``make signoff-b0`` runs sign-off on
``signoff/hhd_slice_b0.toml`` and ``signoff/hhd_top_b0.toml``, then flat timing
of both B0 netlists at 1000 ps, the Vt share and both equivalence checks.

Rules of a round
----------------

The constraints are the A0 ones with ``CLOCK_PERIOD`` set to 1000, so every port
budget keeps its share of the shorter period. A round repairs setup with the
moves its row allows, and hold only where it misses its margin:

#. threshold swaps within a footprint (RVT, LVT and SLVT),
#. swaps and sizing,
#. swaps, sizing and buffers on data paths.

Registers, latches, clock gates, macros, the slices at the top and every cell
and net of the clock trees are held as they are. So are the nets of the scan
chains (every net on a scan input, a scan enable or a lockup latch) and the nets
on the ports, so that no hold buffer lands inside a chain and no port gains a
cell. Cells that keep their footprint are locked while the new and resized ones
are legalized. The router then rewires the nets whose pins changed, and the
fillers are laid again. The rounds stop once setup meets the level's margin (20
ps for the slice, 10 ps for the top) and hold is met.

After the last round the script compares the database with A0 and fails, before
it writes any B0 database, on any of these:

- more than 4% of the level's instances added or moved (cells and macros, fill
  and taps aside; a swapped or resized cell that stays in place is not moved),
- SLVT on more than 35% of the level's cells,
- a removed cell, an added cell that is not a buffer or inverter, or a resized
  cell with another function,
- a held cell with another master or place, or a held net with other pins.

The two limits can be lowered through ``ECO_MOVE_PCT`` and ``ECO_SLVT_PCT``,
which exist only to see the checks fail. Each check was seen to fail once, on
copies of the A0 slice database:

==========================================  ==================================================
Bad input                                   Result
==========================================  ==================================================
``ECO_SLVT_PCT=0.01``                       ``FAIL: SLVT is 0.04% of the cells, over 0.01%``
``ECO_MOVE_PCT=0.01``, period 850 ps        ``FAIL: 8 of 34343 instances added or moved
                                            (0.02%), over 0.01%``
a copy of the script that swaps a flop,     one ``FAIL`` line for each: removed, added and no
removes a buffer, turns an AND into an OR   buffer, changed function, frozen cell, frozen net
and hangs a new gate on a port net
==========================================  ==================================================

The 850 ps run also showed that the sizing round may turn the slice's one clock
inverter on a data path (``CKINVDCx20``) into an ``INVx5``, which is the same
function, so the check takes the two as one.

Equivalence
-----------

Every round's netlist and the B0 netlist are proved equal to the A0 layout
netlist (``build/<level>/final/final.v``), register by register, with
``scan_en`` held low (``make slice-eco-a0-equivalence top-eco-a0-equivalence``,
or ``make eco-a0-equivalence`` for both). The top's slices are compared at their
pins. A0 against itself passes, and a copy of the A0 slice netlist with one AND
gate turned into an OR fails (``not equivalent``, the gate named as the
suspect). ``make slice-eco-equivalence`` still proves the B0 slice equal to the
RTL.

Rounds
------

``make eco-record`` writes the record of each level, ``rounds_hhd_slice.rst`` and
``rounds_hhd_top.rst``, from ``rounds.txt``, the equivalence results and the B0
sign-off report (``build/signoff/<level>-b0/report.json``). A cell whose input is
missing reads "not run", and a sign-off report counts only if it judged the same
B0 DEF. The records now in this folder come from ECO runs on copies of the A0
databases of 04:15 (slice) and 04:17 (top):

- The slice met 1000 ps by +1.2 ps at SS. Its first round swapped 40 cells (26
  from RVT to LVT, 14 from LVT to SLVT) and reached +20.4 ps, so the sizing and
  buffering rounds did not run. Nothing was added or moved.
- The top met the B0 clock as routed in A0 (+30.9 ps setup, +10.7 ps hold) and
  needed no round.

The slice's limit is 1,373 of its 34,343 instances and the top's 851 of 21,299.
The sign-off results and what was not run are kept in the run record
:doc:`../runs/b0-eco`.
