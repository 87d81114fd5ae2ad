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
``rounds.txt``             one line per round, as in the table below
``changes.txt``            every added, resized, swapped and moved cell
``setup_N.rpt``            worst setup paths at SS after round N
``hold_N.rpt``             worst hold paths at FF after round N
=========================  ===============================================

The top's ECO times the top against the B0 slice views, and its GDS takes the B0
slice layout in all six places. ``make signoff-b0`` runs sign-off on
``signoff/hhd_slice_b0.toml`` and ``signoff/hhd_top_b0.toml``, then flat timing
of both B0 netlists at 1000 ps, the Vt share and the slice's equivalence check.

Rules of a round
----------------

The constraints are the A0 ones with ``CLOCK_PERIOD`` set to 1000, so every port
budget keeps its share of the shorter period. Registers, latches, clock gates,
macros, the slices at the top and every cell and net of the clock trees are held
as they are. A round then repairs setup with the moves its row allows, and hold
only where it misses its margin:

#. threshold swaps within a footprint (RVT, LVT and SLVT),
#. swaps and sizing,
#. swaps, sizing and buffers on data paths.

Cells that keep their footprint are locked while the new and resized ones are
legalized. The router then rewires the nets whose pins changed, and the fillers
are laid again. The rounds stop once setup meets the level's margin (20 ps for
the slice, 10 ps for the top) and hold is met. The script fails when the SLVT
share of the logic cells exceeds 35% or more than 4% of them are added or moved.
Swapped and resized cells that stay in place do not count as moved.

Rounds
------

Slack is the flow's own extraction in ``func`` with scan enable free, setup at
SS and hold at FF, in ps. Round 0 is the A0 database timed at 1000 ps.

=======  =========  ======  =========  =====  =====  =======  =====  =======  =====  ==========
Level    Round      Moves   Setup WNS  TNS    Hold   Swapped  Added  Resized  Moved  SLVT share
=======  =========  ======  =========  =====  =====  =======  =====  =======  =====  ==========
slice    0 (A0)             +1.2       0      +9.9   0        0      0        0      0%
slice    1          swaps   +20.4      0      +9.9   40       0      0        0      0.04%
top      0 (A0)             +30.9      0      +10.7  0        0      0        0      0%
=======  =========  ======  =========  =====  =====  =======  =====  =======  =====  ==========

The slice's limit is 1,373 cells added or moved (4% of 34,326 logic cells) and
the top's 851 (4% of its 21,293 own cells and six slice instances). The slice's
first round closed it, so the sizing and buffering rounds did not run. The top
meets the B0 clock as routed in A0 and needs no round.

Checks
------

- Equivalence of the B0 slice netlist with the RTL, with ``scan_en`` held low:
  equivalent (``make slice-eco-equivalence``).
- Flat timing of both B0 netlists with their extracted parasitics, the slice in
  all six placements, at 1000 ps: setup +20.5 ps at SS and hold +6.4 ps at FF in
  ``func``, and hold +6.4 ps at FF in ``shift``.
- Vt share: the slice has 14 SLVT cells of 34,326 and the top none.

The sign-off results and what was not run are kept in the run record
:doc:`../runs/b0-eco`.
