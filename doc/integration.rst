Integration notes
=================

Tavua-HHD is one hard block, ``hhd_top``, placed between the flow cache above
it and the policer below. Headers come from the parser at its west edge and
records go to the mitigation engine at its east edge. We deliver five
revisions of the same design: A0 at 960 MHz, B0 at 1.0 GHz, C0 at 1.1 GHz, D0,
a new layout at 1.1 GHz that later revisions can change in metal alone, and D1,
the first such change on D0's top.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Item
     - A0
     - B0
     - C0
     - D0
     - D1
   * - ``clk`` period
     - 1041.6 ps
     - 1000 ps
     - 909.09 ps
     - 909.09 ps
     - 909.09 ps
   * - ``aclk`` period
     - 2083.2 ps
     - 2000 ps
     - 1818.18 ps
     - 1818.18 ps
     - 1818.18 ps
   * - throughput
     - 960 Mpps
     - 1.0 Gpps
     - 1.1 Gpps
     - 1.1 Gpps
     - 1.1 Gpps
   * - database
     - routed from the frozen netlist
     - timing ECO rounds on the routed A0 database
     - timing ECO rounds on the routed B0 database
     - routed from its own netlist, with spare cells
     - D0's top with spare cells rewired in metal alone; D0's slice
   * - function, pins, outline
     - reference
     - the same as A0
     - the same as A0
     - the same as A0
     - D0's pins and outline; seed row 2 reads as zero, owed records up to 15
   * - scan chains
     - reference
     - the same as A0
     - the same as A0
     - its own order, with the spare flops
     - D0's
   * - ``ID``
     - 0x4844_0A00
     - 0x4844_0A00
     - 0x4844_0A00
     - 0x4844_0D00
     - 0x4844_0D01
   * - masks
     - all
     - all
     - all
     - all
     - the metal and via layers of ``hhd_top_masks.txt`` (M2 to M4, V1 to V4)

B0 and C0 change only cell sizes, threshold voltages and data-path buffers,
within 4% of each level's A0 instances for both together, and each round is
proved equivalent to the frozen netlist. The register map, the scan patterns
and the abstract's pins are therefore shared by A0, B0 and C0.

D0 is built again from the frozen RTL with one patch, which takes the low half
of ``ID`` from tie cells. It keeps A0's pins, outline and macro places, is built
to close at C0's period without an ECO, and adds spare cells at both levels for later
metal-only revisions (Metal-only changes below). Its netlists, scan chains and
timing models are its own, so D0's views must not be mixed with C0's.

D1 changes D0's top in metal alone, on D0's wafers: every cell, its place, the
pins, the outline, the clock trees and every layer through M1 and V0 are D0's.
Its slice is D0's, file for file, and its top abstract is D0's. The register
map gains ``SEED2_LO`` and ``SEED2_HI`` (0x020 and 0x024), which read as zero and
ignore writes with OKAY, and the owed final records are limited to 15
(Tavua-HHD interface, Record stream). A driver that writes three seed rows
therefore runs on D1 and on a three-row derivative alike.

Clocks
------

* ``clk`` is the core clock and ``aclk`` the AXI clock at half its frequency.
  Both come from one source, and ``aclk`` rises on every other ``clk`` rising
  edge. No clock is asynchronous, and the block has no synchronizers, because
  every transfer between the two clocks is timed as a synchronous path.
* The chip must deliver both clocks with their rising edges aligned at the
  block's pins, within the skew given below.
* Setup uncertainty is 30 ps and hold uncertainty 8 ps. Timing is closed at
  SS, 0.63 V, 100 C with 5% OCV for setup and hold, and at FF for hold.
* In ``shift`` mode both clocks run at 10 ns with ``scan_en`` high. ``scan_en``
  must be low in ``func``.

The ``clk`` pin is at the middle of the south edge, and ``aclk`` is on the
north edge over the west end. The insertion delays from the pins, from the
clock report (``make clock-report``) on the final A0 layout, are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks, mean arrival
     - SS (ps)
     - FF (ps)
   * - ``clk`` registers of the top
     - 466
     - 292
   * - ``aclk`` registers
     - 464
     - 242
   * - slice ``clk`` pins, earliest to latest
     - 232 to 255
     - 146 to 168
   * - registers inside a slice, from its pin
     - 207
     - 119

The chip balances its clock to the block's ``clk`` and ``aclk`` pins, and the
block's port budgets count from the mean arrival of the top's own registers.

Both SDC sets create ``clk`` and ``aclk`` at their own ports, aligned, with only
the clock uncertainty between them. Inside the block, the AXI block's
requests pass from ``aclk`` registers to the west end, and read answers, status
and the held core reset pass from ``clk`` registers back to the AXI block's
``aclk`` registers. In every revision these paths end at 221 register and
clock-gate inputs on the ``clk`` side and 102 on the ``aclk`` side. These
are register-to-register paths, so no port budget covers them, and the top's
hand-off Liberty does not show them. A skew between the pins comes straight off
their slack. If ``aclk`` arrives d ps after ``clk``, every transfer from ``clk``
to ``aclk`` loses d ps of hold slack and every transfer from ``aclk`` to ``clk``
d ps of setup slack, and a late ``clk`` does the reverse. A hold violation
can't be recovered on silicon, so the chip must keep the skew between the pins
within these figures:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Revision
     - ``aclk`` later than ``clk``, at most (ps)
     - ``clk`` later than ``aclk``, at most (ps)
   * - A0
     - 54.2
     - 15.6
   * - B0
     - 54.2
     - 15.6
   * - C0
     - 54.1
     - 15.6
   * - D0
     - 41.7
     - 29.5
   * - D1
     - 41.6
     - 29.5

Each figure is the worst hold slack, at SS or FF, of the transfers that the
skew works against, over every register-to-register path between the clocks in
both modes. The setup slack at SS on the other side is larger in every
revision (at least 156.9 ps for a late ``aclk`` and 108.7 ps for a late
``clk``). In A0 to C0 the late-``clk`` figure comes from the scan inputs of
west-end flops fed by a lockup latch, which are timed in ``func`` mode although
``scan_en`` is low there. The functional paths alone allow 20.1 ps. The paths
and figures are in ``runs/clock-pin-skew.rst``.

Resets
------

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and
``aresetn`` to ``aclk``. The block has no reset synchronizers, so the chip's
reset controller must release each reset on an edge of its own clock.

* ``rst_n`` must be low for at least 16 ``clk`` cycles.
* ``aresetn`` must be low for at least 2 ``aclk`` cycles.
* The two may be asserted in any order and may overlap.

At power-up we expect this sequence:

#. Assert both resets while the clocks run. Until edge E + 8, where E is the
   first ``clk`` edge at which ``rst_n`` is sampled low, ``rpt_*`` hold an
   unknown state and can offer records that belong to no window. The
   mitigation engine must ignore records until then, or be held in reset.
#. Release ``aresetn``, and at least 4 ``aclk`` cycles later release
   ``rst_n``. The block sweeps its counters, reloads the default configuration
   and starts counting exactly 256 ``clk`` cycles after ``rst_n`` is sampled
   high.
#. Write the configuration over AXI once the port accepts transfers. Writes
   take effect at the next window boundary.
#. To have a new configuration in force from the first window, pulse
   ``rst_n`` alone after writing it. The reload then loads it before counting
   starts.

An AXI reset alone returns the registers to their defaults, which reach the
core at the next window boundary. A core reset alone clears the counters,
candidates and records in flight, and keeps the register file. Details are in
Tavua-HHD specification, section Resets.

Ports and timing budgets
------------------------

The port list is in Tavua-HHD interface, section Top ports. Every output is
driven from a flop. The block's constraints assume these shares of the period
outside the block:

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Interface
     - Outside
     - A0 (ps)
     - B0 (ps)
     - C0 (ps)
     - D0 (ps)
   * - ``hdr_*`` inputs
     - 40%
     - 416.6
     - 400
     - 363.6
     - 363.6
   * - ``rpt_*`` outputs and ``rpt_ready``
     - 50%
     - 520.8
     - 500
     - 454.5
     - 454.5
   * - ``s_axi_*`` (``aclk`` period)
     - 45%
     - 937.4
     - 900
     - 818.2
     - 818.2

The parser must sit next to the west edge, since it has 40% of the period.
The mitigation engine is at the far end of the east edge and has half.

Outline, pins and layers
------------------------

The block is 952.668 x 159.300 um (5.98:1, 151,760 um2). Its height of
159.300 um is fixed: it was derived from the block's area and the 6:1 ratio
(Tavua-HHD specification, section Outline), and the chip floorplan must give the
flow cache and the policer that gap. The six slices stand in one row against the
north edge, with a 9.984 um strip under them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``hdr_*``, ``rst_n`` and ``scan_in``, each at the height of the slice 0
       pin that it feeds, and ``scan_en`` at the strip's middle
   * - east
     - M4
     - ``rpt_*`` at 0.288 um pitch, centred on the slices' bus band, and
       ``scan_out`` at the heights of slice 5's scan outputs
   * - north, west end
     - M5
     - ``aclk``, ``aresetn`` and ``s_axi_*``, 108 pins at 0.096 um pitch or more
       (clear of the M5 straps) between x = 0.4 and 12.4 um
   * - south, centre
     - M5
     - ``clk``, half-way between the outer slices' clock pins

The block routes on M1 to M7. M8 and above are left to the chip. Over the
block the chip may route on M8 and M9 only. No shape of the block stands past
its outline: the edge rows are left empty and the M7 straps and their pins are
cut back to the die edge.

Power and IR
------------

The block has one supply pair, VDD and VSS. The top's M7 straps are its supply
pins: pairs of 0.544 um straps, VDD at x = 2.000 um and VSS at 2.704 um, every
5.4 um along the whole die, running the full height. Inside, the slices have M5
and M6 straps with pins on M6, which the M7 straps join wherever they cross.

We assume the chip's grid comes down on horizontal M8 straps in VDD and VSS
pairs, 21.6 um apart (VDD 5.4 um and VSS 6.4 um above each pitch's start), so
that it lands on the block's M7 straps at every crossing. The block's static IR
analysis is fed at those crossings (1,408 points a net). Each slice's analysis
is fed where the top's M7 straps cross its M6 pins, taken in u_slice_0's place.
Both lists are generated by ``scripts/power_sources.tcl`` from the top's grid.

The static drop limit of 3% per rail is shared inside the block, 1% in the
slices and 2% in the top. The chip must hold its own drop down to the M8
crossings within what the block leaves:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - Worst drop, either rail
   * - ``hhd_slice`` (whole run of 09:43, commit 9d4ec13)
     - 1%
     - 0.67% (4.69 mV)
   * - ``hhd_top`` (whole run of 10:20, commit d52e934), with each slice at its own power
     - 2%
     - 1.13% (7.94 mV)
   * - sum
     - 3%
     - 1.80%

A chip grid coarser than the one assumed, or landing on fewer straps, raises
the top's figure and must be analysed by the chip with the block's views.

The RAM power is below, per block, at one header per cycle. The requirements'
figures (4 mW per active and 1 mW per idle counter RAM, 3 mW per candidate
RAM) are a floor, and the macros' Liberty, which is typical-only, gives more
for the active banks. These figures are estimates. The block's total power is
replaced by the figure of the sign-off power run. D0 runs the same RAMs in the
same way at C0's frequency, so its figures are C0's.

.. list-table::
   :header-rows: 1
   :widths: 35 13 13 13 13 13

   * - RAM power of the block (mW)
     - Floor
     - A0
     - B0
     - C0
     - D0
   * - counting
     - 258
     - 314
     - 324
     - 350
     - 350
   * - during a clear
     - 402
     - 458
     - 468
     - 494
     - 494

Scan
----

The block has eight scan chains, from ``scan_in[7:0]`` on the west edge to
``scan_out[7:0]`` on the east edge, shifted at 10 ns in ``shift`` mode. Each
chain runs through the west end, the six slices and the east end, with a
lockup latch at each slice output and at each change of clock. Every clock
gate takes ``scan_en`` as its test enable.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flops
     - Lockup latches
   * - 0 to 6
     - 5,601 each
     - 8 each
   * - 7
     - 5,578
     - 8

Inside a slice a chain holds 806 flops (804 on chain 7). Chains 0 to 6 invert
from ``scan_in`` to ``scan_out`` and chain 7 does not. These figures come from the
scan shift check (``make scan-shift``) on the final A0 netlists of commit
c1b9633, which shifted 256 bits through every chain with none wrong. D0 orders
its chains by clock gate and adds the spare flops, so its chain lengths differ
from these.

Hand-off views
--------------

``make handoff`` writes one folder for each revision and level,
``build/handoff/<revision>/<level>/`` with ``A0``, ``B0``, ``C0``, ``D0`` or
``D1`` and ``hhd_slice`` or ``hhd_top`` (D1 has a top folder alone, since its
slice is D0's). It builds whatever database is missing or out of date first, so
on a clean checkout it runs the whole flow, all the ECOs and D0's and D1's
layouts. ``make handoff-a0-top``, ``make handoff-d0-slice`` and their like
build one folder alone.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - File
     - Contents
     - Use
   * - ``<level>.gds``
     - The routed layout. The top's GDS holds the slice layout in its six
       placements, and the B0, C0 and D0 tops hold the slice of their own
       revision.
     - chip assembly, DRC and LVS
   * - ``<level>.lef``
     - The abstract: outline, pins and obstructions, M1 to M6 for the slice and
       M1 to M7 for the top.
     - chip floorplan and routing
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), one layout-tool session a corner, from the revision's ``func``
       constraints at its period without port drivers. The top's models are
       timed against the slice models of the same revision.
     - chip timing, setup at SS and hold at FF
   * - ``<level>.v``
     - The final netlist. It includes the fill, decap and tap cells, which have
       no function.
     - chip netlist, gate-level simulation, equivalence
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the final layout, one extraction a corner.
     - flat timing of the block with its netlist
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - The block's constraints of each mode, written out plain by the layout
       tool at the revision's period (1041.6 ps in A0, 1000 ps in B0, 909.09 ps in
       C0 and D0, 10 ns in ``shift``). D0's are its own, with the 90 ps limit on
       clock-path transitions.
     - block timing with the netlist and SPEF, and the port budgets
   * - ``<level>_spares.txt`` (D0, D1)
     - One line for each spare group (name, centre in um, orientation, cells
       and masters), and at the top one line for each ``ID`` bit (cells,
       centre, orientation, which cell drives the bit). It is written from the
       final database by the spare-cell check, which must pass. In D1 the cells
       wired into the design are marked ``used``.
     - metal-only changes
   * - ``hhd_top_masks.txt`` (D1)
     - The GDS layers whose merged shapes differ from D0's, from an XOR of each
       layer, with the count and area of the differing shapes. None lies at or
       below M1 and V0.
     - the masks to order for D1
   * - ``MANIFEST.tsv``
     - Every file with its hash, the database or constraints it came from, the
       log of the run that built it, and the commit.
     - checking that a delivery is complete and current

The top's views are the ones the chip integrates. The slice's views serve a
flat run, where each of the six placements reads the slice netlist and its
SPEF (``read_spef -path u_slice_N``). Note these limits of the views:

* The kit has one set of extraction rules, so the three SPEF files of a level
  differ only by rounding. The corners differ in the Liberty.
* The timing models leave out exceptions with ``-to`` or ``-through``. The
  top's model therefore also checks setup at ``scan_out`` in ``func`` mode,
  which the constraints exclude, so it is tighter there than the block.
* The constraints give the port delays against the mean clock arrival inside
  the block (``-reference_pin`` on a register's clock pin). They serve timing
  of the block's own netlist. At the chip level the Liberty model stands for
  the block.
* Every path through a RAM rests on its typical-only model, so the slack that
  the views carry there is an estimate.

Timing ECO steppings
--------------------

B0 is built from the routed A0 databases by ``make slice-eco`` and then
``make top-eco``, and C0 from the routed B0 databases by ``make slice-c0`` and
``make top-c0``. Each runs ``flow/eco.tcl`` with the level's settings in
``flow/<level>/eco_b0.tcl`` or ``eco_c0.tcl`` at its period, and
``flow/eco_final.tcl`` checks and writes the result. A round may swap
thresholds, size cells and add data-path buffers. Registers, latches, clock
gates, macros, the clock trees, the scan chains and the nets on the ports are
held as they are. The final script fails when more than 4% of a level's A0
instances are added or moved by B0 and C0 together, when SLVT exceeds 35% of
its cells, or when any held cell or net has changed. The top's ECO times the
top against the slice views of its own stepping.

Each round's netlist and each stepping's netlist are proved equal to the A0
layout netlist with ``scan_en`` held low (``make eco-a0-equivalence``). ``make
eco-record`` then writes ``eco/rounds_<level>_<stepping>.rst``, one row per
round with the moves allowed, setup WNS and TNS at SS, hold WNS and TNS at FF,
the cells swapped, resized, added and moved against A0, the SLVT share, the
equivalence result and the sign-off verdict, each with its run. The rules and
the checks are described in ``eco/README.rst``, and C0's plan and rounds in
``runs/c0-eco.rst``.

Metal-only changes
------------------

D0 is the base for revisions that change metal alone, D1 first. Every layer
through M1 and V0 must stay as D0 has it (Tavua-HHD specification, section
Lowest signal layer). D0 routes signals on M2 and above and reaches every pin
by V1, so a change uses cells that are already placed and rewires them from V1
up. A change inside the slice changes its master, and so lands in all six
placements.

Each level has spare groups at a regular pitch over its standard-cell area,
placed and fixed before the design's cells. A group is 11 cells in one row: two
NAND2x1, two NOR2x1, two INVx2, a BUFx2, an AOI22x1, an AO22x1 and an SDFHx1,
all RVT, and a TIELOx1 that holds every input low. The outputs are open. The
AO22x1 with one of the inverters on its select serves as a 2:1 multiplexer. The
flop is clocked by the level's ungated ``clk`` and is already in its region's
scan chain. Instances are named ``spare_<n>_<role>`` (``spare_7_aoi22``, for
example), and the tie net of each group is ``spare_<n>_low``.

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 12 28

   * - Level
     - Lattice
     - Groups
     - Cells per group
     - Reach (from any design cell)
   * - ``hhd_slice``
     - four columns by four rows over the counter lanes, and a column of nine
       east of the lanes, beside the candidate RAM
     - 25
     - 11
     - 25 um
   * - ``hhd_top``
     - a column of four in the west end, a column of five in the east end, and
       one under each of the five channels
     - 14
     - 11
     - 25 um outside the south strip

The exact positions are in ``<level>_spares.txt`` of the D0 hand-off, which
``make handoff-d0-slice`` and ``make handoff-d0-top`` generate from the final
databases. Between the channels the south strip holds only repeaters and ties,
so it has no groups beyond those under the channels, and the reach is not held
there. The spare-cell check fails the hand-off where a group is missing, not
fixed or not tied, where a design cell is out of reach, or where an ``ID`` bit
is not driven by exactly one cell of its pair.

The low 16 bits of ``ID`` come from 16 pairs of tie cells in the top,
``u_axi.u_revision/g_bit[<bit>].u_high`` (TIEHIx1) and ``.u_low`` (TIELOx1),
placed side by side beside the AXI read multiplexer in the west end. The bit's
net is on one cell of each pair. To change a bit, the net is cut from that
cell's pin and connected to the other cell's, which changes V1 and M2 only.
D0's 0x0D00 has bits 8, 10 and 11 on ``u_high``, and D1's 0x0D01 moves bit 0
from ``u_low`` to ``u_high``. The spare list of the top gives each pair's place
and which cell carries the net. Equivalence checking sees every bit as a
constant, so a new value must be matched by the value in the RTL that the
revision's netlist is checked against.

What was run
------------

``make handoff`` built all nine folders on the build of release 1.3 (commit
176cb22), with the checkout at that commit, on 2026-12-26 from 20:46 to 20:50:
eleven files and a manifest each for A0 to C0, twelve for D0 with its spare
list and thirteen for D1 with its spare list and masks list, every manifest
naming commit 176cb22. Release 1.1's and 1.2's folders were built the same way
on their own builds (commits 3cf2502 and b1409f3). None of the views has been
read by a chip flow.

``make handoff-d0-slice`` and ``make handoff-d0-top`` built D0's two folders on
2026-12-26 at 06:30, in 50 s together, from the D0 layouts that signed off in
their own runs (slice finished at 05:11, top trimmed at 05:51), with the checkout
at commit a3b798f. Each folder has twelve files and a manifest. The spare-cell
check passed at both levels on the final databases:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Spare groups
     - Spare cells
     - Largest distance from a design cell
   * - ``hhd_slice``
     - 25
     - 275 (0.78%)
     - 24.567 um
   * - ``hhd_top``
     - 14
     - 154 (0.77%)
     - 22.094 um outside the south strip, 79.000 um in it

The top's list has all 16 ``ID`` bits, and their cells give 0x0D00. The A0 slice and top, B0
slice and C0 slice folders were built into a scratch folder before and after
the D0 rules were added, and every file was the same byte for byte apart from
the manifests' time, commit and log paths.

``make handoff-d1-top`` built D1's folder on 2026-12-26 at 15:26, in 27 s,
from the D1 layout whose recorded run signed off at 15:24, with the checkout at
commit b92919e, into a scratch folder: thirteen files and a manifest, the spare
list with the 14 used cells marked and ``hhd_top_masks.txt`` listing M2, V1, V2,
M3, V3, M4 and V4. Its abstract is D0's, from D0's folder. The release 1.3
build's folder, above, has the same spare list and LEF.

Open items
----------

Release 1.3 (commit 176cb22) passed a release run of every level of A0, B0, C0
and D0 and of D1's top from one clean checkout (``make release``, exit 0), and
its hand-off folders were built from that build. The views to take are those of
``make handoff`` on that commit; its A0, B0 and C0 layouts are release 1.1's and
its D0 layouts release 1.2's. The items still open, none of which fails sign-off, are listed
with their figures in the README's status section: the bench's run time,
sign-off's DRC by sampled windows, and three top mutants that sign-off's draw
counts as survivors and that formal proofs show to be equivalent. D1's
``frozen`` table excepts its 32 rewired nets from the M1 comparison, and the
project's mask comparison holds the M1 mask (the README's open items).
