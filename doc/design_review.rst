Design review
=============

The plan was reviewed twice before design work, against the requirements and
the plan alone, by working concrete cases through it. Every finding held and
was fixed. R1 to R14 come from the first review and S1 to S5 from the second.

Bench runs are named after their test cases. ``directed``, ``lattice``,
``seeds``, ``saturate``, ``window_change`` and ``workload`` run against the
reference model. ``registers``, ``stall``, ``core_reset``, ``axi_reset`` and ``reset_mix`` are
driven by the testbench itself and checked by its monitors.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three reported pairs under (2,2) share one flow, and adding back all
       three pairwise lower bounds reports the parent with 200 bytes where
       100 remain.
     - serious
     - A lower bound of two members of G(p) is added back only when no third
       member contains it.
     - bench run ``lattice`` (the five-flow case and random small lattices)
   * - R2
     - Other keys' packets lift a key's minimum over the threshold, so a rule
       that needs a crossing on the key's own packet never inserts it.
     - serious
     - Insert when the minimum after the add is at or above the threshold and
       the key is not yet a candidate, decided by tags of counter indices.
     - bench run ``directed`` (shared counters), recall in ``workload``
   * - R3
     - A packet on the other half of a word is read on the edge the previous
       packet writes it, and a forward on bank, word and half misses it.
     - serious
     - Forward on bank and word from a 64-bit register holding the written
       word whole.
     - bench run ``directed`` (opposite halves back to back) with RAM models
       that return X, and the wrapper's assertion
   * - R4
     - A child's count-min noise exceeds its parent's estimate, and the
       parent's remainder wraps to about 2^32.
     - serious
     - Signed sum of at least 40 bits, clamped to 0 and to the pair's own
       estimate (so below 2^32) before the compare, the write-back and the
       record. The upper clamp also covers a noisy lower bound added back.
     - bench run ``directed`` (child noise above parent), and the bench check
       that no count exceeds its estimate or the root count
   * - R5
     - A seed written in window w takes effect at the boundary, and the walk
       of w then hashes with the new seed and loses every candidate.
     - serious
     - A seed copy per bank, loaded when the bank becomes active, and queries
       hash with the queried bank's seeds.
     - bench run ``seeds``
   * - R6
     - With ``rpt_ready`` low for several windows, or a window shortened from
       a long one, the idle bank becomes active again uncleared.
     - serious
     - The deadline follows the current window's length, the clear starts at
       the deadline in every case behind the walk's last query, and a short or
       missing walk is flagged and counted.
     - bench runs ``stall`` and ``window_change``, and the lane assertion that
       a bank is clear before its next window's first write
   * - R7
     - A core reset during a remote read leaves the AXI master waiting for
       ever, and an AXI reset leaves an old answer for the next read.
     - serious
     - Read tags, stale answers dropped, and SLVERR at once for a read
       outstanding when a core reset starts.
     - bench runs ``core_reset`` (``rst_n`` in every cycle of a read's round
       trip, then a read in the first cycle allowed) and ``axi_reset``
       (``aresetn`` likewise), AXI protocol monitor
   * - R8
     - A request held for one ``aclk`` cycle is taken on two ``clk`` edges,
       and a one-cycle event on the ``clk`` side is missed.
     - serious
     - A phase bit for the shared edges, strobes acted on only there, core
       events held until an ``aclk`` edge takes them, and a minimum ``rst_n``
       length.
     - bench run ``registers`` (back-to-back remote reads on both phases, with
       and without a walk), ``core_reset`` at the minimum length and in one-
       and two-cycle pulses on both phases, and
       the one-request-per-transfer assertion
   * - R9
     - After a core reset the re-sent registers wait for a boundary, so the
       first window runs with zero thresholds and zero length.
     - serious
     - The reload writes load the live copies at once, and the timer starts
       after the last one has passed slice 5.
     - every bench run (a core reset makes the case's settings live for
       window 0), and the timer's assertion on the minimum length
   * - R10
     - In a long window a /32 flow and its parent both saturate, the parent's
       remainder is 0, and nothing says why.
     - serious
     - A saturation flag on every record with a saturated term and on the
       final record.
     - bench run ``saturate``
   * - R11
     - The RAM Liberty charges every clock edge, so idle banks with free
       clocks put a slice's RAMs at about 90 mW instead of 43 mW.
     - serious
     - A clock gate on each bank's RAM clocks. IR runs at Liberty power with
       the requirements' figures as a floor, on a workload with a clear.
     - sign-off power and ir on the ``workload`` activity, and a count of idle
       bank clock toggles in the gate-level run
   * - R12
     - A low synthesis count would pick three rows, 150 macros and a slice at
       70% in the planned outline.
     - serious
     - Cells are counted as placed, and a row count other than 2 re-derives
       the macro count, floorplan and outline and is reviewed again.
     - cell counts of the first synthesis and placement, floorplan check in CI
       (macro count, utilization, aspect ratio, height)
   * - R13
     - The 84 um candidate RAM left 1.4 um in front of its pins, with up to
       53 pins facing the back of a counter RAM.
     - minor
     - The slice is widened for a 5 um channel on the RAM's pin side
       (134 x 136 um).
     - congestion and detailed-route opens at the RAM's edge on the first
       slice layout, sign-off routing
   * - R14
     - ``slice_id`` through the node decode to the RAM address misses by
       about 340 ps, or is left unconstrained.
     - minor
     - ``slice_id`` is captured in flops during reset, and the masks come from
       the flops.
     - sign-off slack and constrained on the slice in ``func`` at the slow
       corner, with no path from ``slice_id`` to a RAM pin
   * - S1
     - An AXI reset that overlaps the end of the sweep or the reload consumes
       the sweep-end event, and the block never starts counting.
     - serious
     - A core-side "reload needed" level, set by the core reset and cleared
       when the last live write is issued. The AXI block restarts the whole
       reload whenever it leaves reset with the level set.
     - bench run ``axi_reset`` (``aresetn`` at each ``aclk`` cycle from the
       sweep's end to after the timer start)
   * - S2
     - Headers arriving between the sweep and the reload were counted before
       the seeds and thresholds were loaded.
     - serious
     - Headers are discarded at the west input until the window timer
       starts, and that cycle is the first counted (START = 256).
     - bench run ``core_reset`` (headers from the end of the reset on,
       HEADERS exact, counting from E0 + 256)
   * - S3
     - After a short AXI reset a register read could return the previous
       read's data, because ``aresetn`` reset the tag counter.
     - serious
     - Tags are cleared by the core reset only, which also flushes the row,
       and ``aresetn`` has a minimum length of 2 ``aclk`` cycles.
     - bench run ``axi_reset`` (a two-cycle ``aresetn`` in each ``aclk``
       cycle of a remote read, then a read of another register)
   * - S4
     - Back-to-back packets of one key created several candidate entries,
       because membership was checked only against stored tags.
     - serious
     - Compare with queued inserts and with the insert decided one cycle
       earlier too. An assertion checks at allocation.
     - bench run ``directed`` (eight back-to-back headers of one key), with
       ``SLICE_s_INSERTS`` checked
   * - S5
     - The number of final records after a long report stall was undefined.
     - serious
     - One flagged final record per lost window, in order, from a counter of
       owed records that saturates at 255.
     - bench run ``stall``

Later changes
-------------

The fixed interface refines the plan in these points. None changes the
architecture, and the specification follows them.

* A fill count per region and node replaces the 256 candidate valid flops,
  because entries are allocated in order and a region is emptied whole. The
  region still empties in one cycle.
* Every estimate answer carries the node's threshold for the queried bank, so
  the reporter keeps only the window length, and a walk uses its own window's
  thresholds by construction.
* Register reads are answered on a read channel of their own, so they never
  compete with query answers for a slot.
* ``rst_n`` must last 16 cycles rather than the reset chain's length and two
  cycles. A westward query can jump a one-cycle reset, and 16 cycles keep
  every core unit in reset together for 9 cycles.
* The window timer starts at a fixed 256 cycles after the core reset, so that
  the testbench and the reference model agree on the first counted header.
* The AXI port stays closed while the defaults are sent after an AXI reset, so
  that a later write is never overtaken by a default.

Two later changes to the function were reviewed in the same way, by cases
worked through the reference model.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The hash sent each key bit to only three index bits, so 256 keys from a
       few /24 prefixes collided in a row 3.2% of the time against 0.39% for a
       uniform hash, which weakens count-min on structured traffic.
     - serious
     - A rotate-XOR step by 19 and 46 bits ahead of the chi step, so every key
       bit reaches all eight index bits (0.38% on the same keys).
     - model self-test of the hash against the package's values, and every
       replayed case
   * - L2
     - A lower bound's estimate carries its own node's noise. With h1 and h2
       at 60 and 50 under p at 100 and their lower bound read at 200, the
       count was 190, above p's own estimate.
     - serious
     - The count is clamped to 0 and to the pair's own estimate.
     - model self-test ``test_count_held_to_own_estimate`` and the reporter's
       assertion that no count exceeds its estimate

The outline was re-derived after the first layouts, when the block proved far
larger than its cell estimate (see the specification, Outline and Size and row
count). That change was reviewed against the budgets and the floorplan scripts.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - At a die height of 159 um the west end keeps its area and narrows to
       13.2 um. The 108 AXI pins, two M5 tracks apart and clear of the M5
       straps, end at 12.5 um, past the 1.08 um keep-out, and the pin script
       stops. Its track rounding also took a quotient of 19.000000000000004 up
       to 20 and skipped a track.
     - serious
     - The west end is the wider of its area width and the AXI pins' span
       plus the keep-out, and the rounding allows for such quotients.
     - the top's floorplan and pin stages at the new outline, and the
       floorplan check's pin-side rule (``make top-check``)
   * - O2
     - The sizing rule set ``ROWS`` to come nearest 137,000 placed cells.
       Two rows place about 220,000 cells and one row an estimated 185,000,
       so the rule picks one row, 54 macros and another outline.
     - medium
     - The 102 macros and the count-min minimum over two rows take
       precedence over the cell estimate, which is only an estimate. Cells
       are counted as placed. ``ROWS`` = 1 is recorded as rejected.
     - the specification's section Size and row count

Review of revision D0
---------------------

Revision D0 (see the specification, Revision D0) was reviewed in the same way,
against the requirements and its plan alone, with cases worked through
ordinary operation, mode changes and the budgets. It also recomputed the
budgets and port shares at 909.09 ps, the areas, the slice's spare count, the
90 ps clock-path limit on a repeated trunk and the tie-cell ID, and found them
right. Each finding below is fixed in the plan, and the last column names the
check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Every pin of the spare and tie cells is on M1, which the kit also
       routes. An M1 wire from a spare input or an ID bit to its tie cell
       would have to be cut in the metal-only revision D1, so D1's M1 would
       differ from D0's and the comparison of the base layers would fail on
       exactly the nets that D1 changes. The flow already routes signals from
       M2 up, so the fault was latent.
     - serious
     - M2 is D0's lowest signal layer at both levels (slice M2 to M6, top M2
       to M7).
     - the signal-layer check on each routed D0 DEF
       (``scripts/signal_layers.py``), which fails on any signal wire on M1,
       and D1's comparison of the layers through M1 with D0's
   * - D2
     - The top's standard-cell area is a 952.7 x 10 um strip, five 8 um
       channels and two narrow ends. Spare groups at about 1% of its cells
       (18 groups) leave the channels and ends over 100 um from a group, and
       a 25 um reach over the whole area takes about 42 groups, 2.5% of its
       cells.
     - medium
     - Groups go where each level's logic is. The slice has 25, four columns
       by four rows over the lanes and a column of nine beside the candidate
       RAM. The top has a column in each end and one at each
       channel head, and none along the strip between them. Spare cells are
       counted apart, within the locked cell ceilings.
     - ``make check-floorplan`` and the spare-cell report in
       ``make signoff`` (groups, cells, fixed and tied, largest distance from
       a design cell to a group, spare share)
   * - D3
     - Spare placement, the scan order by gate group and the tracked ``aclk``
       tree change what the placement, scan and clock stages do. If A0 runs
       the same code, its chains and netlist change, and the B0 and C0 ECO
       scripts, which name A0's instances, no longer apply.
     - medium
     - D0's constraints and changed stages are its own, or take D0 settings
       under which A0's run is exactly as before.
     - make's comparison of the A0, B0 and C0 netlist and DEF checksums with
       those of release 1.1
   * - D4
     - The spare group listed a MUX2, which the kit does not have.
     - minor
     - An AO22 with the group's inverter on its select serves as the 2:1
       multiplexer.
     - the group's cell list in the spare-cell report
   * - D5
     - With 200 west-end ``clk`` registers at 0 ps, 40 that exchange data with
       the AXI block at +20 ps and the ``aclk`` registers at +5 ps, the mean
       arrivals differ by 1.7 ps while the crossing paths see 15 ps. With hold
       uncertainty and OCV on about 210 ps of unshared insertion at FF that
       is about 44 ps, and hold padding returns.
     - minor
     - The target is the clock skew on every path from ``aclk`` to ``clk``
       and from ``clk`` to ``aclk``, at most 10 ps at SS and at FF, rather
       than a mean arrival.
     - the clock report (``clock-report-*``), which lists the worst skew of
       those paths at each corner and fails above 10 ps in D0

Review of revision D1
---------------------

Revision D1 (see the specification, Revision D1) was reviewed against the
requirements and the D1 plan, with the D0 plan before it. The review worked
cases through ordinary operation, limits and resets, the budgets and the rules
of a metal-only change. It also recomputed the 579 ps counter-add and 829 ps hash
budgets at 909.09 ps, the 90 ps clock-path limit, the hold-back of 510 cycles at
255 owed records and of 30 at 15, the spare shares, the single tie pair for the
ID, and the spare groups that each change needs, and found them right. Neither
change makes a path between ``aclk`` and ``clk``, and neither needs a threshold
swap or a resize.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the count at 15, a loss and an owed record leaving in the same
       cycle: a compare in front of the counter would drop the loss while the
       record frees a slot, and the specification, RTL and netlist would
       disagree. A stall released 20 cycles before a window ends leaves about
       32 cycles of drain, so the waiting walk misses its deadline and 16
       records come out. A bench that expects exactly 15 fails at some release
       timings.
     - serious
     - The owed rule keeps D0's form (owed below 15, or at 15 with an owed
       record leaving in the same cycle, which keeps the count), stated in the
       interface. The bench predicts owed records and ``WALK_OVERRUNS`` from
       each stall's timing.
     - the D1 bench's run ``owed`` (stalls released early in a window, 8
       cycles before a waiting walk's deadline, and after 18 windows in the
       cycle of a loss at 15), on RTL and netlists in D1's sign-off, and the
       reference model's stall tests
   * - E2
     - ``make signoff`` rebuilds D0 and runs the ECO on the rebuild. A rebuild
       that placed one cell differently would pass ``frozen`` and the mask
       comparison against itself, and the new masks would not fit D0's wafers.
     - serious
     - Make compares the rebuilt D0 netlists and DEFs with release 1.2's
       checksums before the ECO and stops on a difference. The masks are
       compared against that D0's GDS.
     - ``make d0-released`` (``runs/release-1.2.sha256``), seen failing on a
       changed D0 DEF
   * - E3
     - ``equiv`` compares next states from any matching state, so owed counts
       16 to 255 are in the proof. An RTL patch that only changes the limit
       constant fails against spare gates that test fewer bits.
     - minor
     - The RTL patch states the owed test as exactly the function of the
       spare gates, on the count's low four bits.
     - sign-off's ``equiv`` and ``rtl`` on D1's top
   * - E4
     - ``clock_tree`` keeps cells, places and sinks, ``layers`` holds only M1,
       and ``nets_rerouted`` is a count, so a clock wire moved on M2 to M7
       passes both. A new V1 via whose M1 pad reaches past the pin changes
       the M1 mask.
     - minor
     - Other nets are held as fixed shapes while the changed nets are routed.
       An own comparison of the two DEFs names the nets whose wiring differs,
       which must be the changed nets alone. The mask list comes from an XOR
       of merged shapes on each layer. Vias into pins keep their pads inside
       the pins.
     - the DEF and mask comparisons in ``make checks-d1``, each seen failing
       on a bad input
