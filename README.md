# Tavua-HHD

Tavua-HHD finds two-dimensional hierarchical heavy hitters in the IPv4 header
stream of a carrier DDoS-scrubbing ASIC. Every core cycle it takes one header
(source, destination, length), adds the length to count-min counters at the 24
prefix-pair nodes of the /0../32 lattice, and at the end of each window reports
up to 16 heavy prefix pairs with their discounted byte counts to the mitigation
engine. It is built in ASAP7 as a top level, `hhd_top`, with six placements of one
hardened partition, `hhd_slice`, each holding 16 counter register files and one
candidate RAM (102 macros). Revision A0 closes at 960 MHz; revision B0 is a timing
ECO on the routed A0 database at 1.0 GHz, and revision C0 a further timing ECO on
the routed B0 database at 1.1 GHz. Revision D0 is a new full-layer layout of the
same block that closes at 1.1 GHz as built, with spare cells and a revision ID in
tie cells, ready for revisions that change metal alone. Revision D1 is the first
of those: on D0's routed top, spare cells and one tie pair are rewired from V1 up
so that the seed-row-2 addresses read as zero and the owed final records stop at
15, and the ID reads 0x4844_0D01.

![Routed top level at 952.7 x 159.3 um, six slices between the west and east ends](runs/top_routed.png)

The specification, the interface and the integration notes are in `doc/`. The tools
that the flow names, their versions and which step each runs are in `tools/`.

## Status

Release 1.3 is commit 176cb22. From a clean checkout of it with an empty build
folder, one `make release` rebuilt A0 and D0 at both levels to GDS, built the
B0 and C0 ECOs and D1's metal-only ECO on D0's top, and gave `SIGNOFF PASS` with
the release bars on all nine configurations, A0, B0, C0 and D0 at both levels
and D1's top, at most two whole runs at once, with the project's own checks of
every revision, the round records and the comparisons of A0, B0 and C0 with
release 1.1's checksums and of D0 with release 1.2's, on 2026-12-26 from 16:18
to 20:38 (4 h 20 min), and ended with exit 0 (`runs/release-1.3.rst`). Every
run gave the same figures as the run named for it below. A0, B0 and C0 are byte
for byte those of release 1.1 (commit 3cf2502), whose release runs gave the
figures below for them; D0 is byte for byte that of release 1.2 (commit
b1409f3), and D1's DEF and netlist those of its recorded run. Figures below
name the run that gave them; the run records are in `runs/`. Later commits change
documents and run records only: the interface, specification and integration
notes now give the port behaviour at resets, the walk length
(`runs/walk-length.rst`), the deadline and the owed limit in port edges
(`runs/owed-edge.rst`), and the skew between the `clk` and `aclk` pins that
each revision tolerates (`runs/clock-pin-skew.rst`).

- **A0 slice (960 MHz): signed off.** `SIGNOFF PASS hhd_slice`, release 1.1 run
  ending 00:28: +47.4 ps setup, +10.1 ps hold, 0.67% static drop fed by the
  top's M7 straps, 76.1 mW. Its layout equals release 1.0's byte for byte.
- **A0 top (960 MHz): signed off.** `SIGNOFF PASS hhd_top`, release 1.1 run ending
  00:59, with the slice's run found for the same GDS: +68.8 ps setup and
  +10.3 ps hold through the slice views, DRC and LVS clean, 1.13% static drop
  (1.80% with the slice) at 461 mW. Its layout equals release 1.0's.
- **B0 slice (1.0 GHz): signed off.** `SIGNOFF PASS hhd_slice-b0`, release 1.1 run
  ending 01:28: one ECO round of 56 threshold swaps (17 SLVT), no cell added or
  moved, proved equal to the A0 netlist; +28.4 ps setup, +10.1 ps hold,
  1000 Mpps (`eco/rounds_hhd_slice_b0.rst`, `eco/README.rst`).
- **B0 top (1.0 GHz): signed off.** `SIGNOFF PASS hhd_top-b0`, release 1.1 run
  ending 02:02: it meets 1000 ps as routed in A0, so no round changes it;
  +27.2 ps setup, +10.3 ps hold, 1.17% static drop (1.87% with the slice),
  1000 Mpps.
- **C0 slice (1.1 GHz): signed off.** `SIGNOFF PASS hhd_slice-c0`, release 1.1 run
  ending 02:29: one round on B0 (1,248 swapped, 186 resized, 4 moved, 507 SLVT
  or 1.5%), +27.7 ps setup, +10.1 ps hold, 0.77% static drop, 84.7 mW,
  1100.1 Mpps, every bench and netlist run passing
  (`eco/rounds_hhd_slice_c0.rst`, `runs/c0-eco.rst`).
- **C0 top (1.1 GHz): signed off.** `SIGNOFF PASS hhd_top-c0`, release 1.1 run
  ending 03:07: one round on B0 (182 swapped, 35 resized, 3 moved, 104 SLVT),
  +19.2 ps setup, +10.3 ps hold, 1.26% static drop (2.03% with the slice),
  512.9 mW, 1100.1 Mpps.
- **Own checks** of the release build pass: scan shift through all eight chains
  of both levels, no unknown control output after reset, flat timing in both
  modes and all six placements of A0 (+45.8 / +10.0 ps), B0 at 1000 ps
  (+19.9 / +10.4 ps) and C0 at 909.09 ps (+13.4 / +10.4 ps), the clock report,
  the Vt share, the header latency (slice 5 on edge 8 of 9), and equivalence of
  every ECO round with A0. The counter RAM model's directed run
  (`make model-collision`) passes at 1041.6, 1000 and 909.09 ps, and fails
  as it must on the model as it was before its fix.
- **D0 slice (1.1 GHz, full layer): signed off.** `SIGNOFF PASS
  hhd_slice-d0`, release 1.2 run ending 07:19, equal to the recorded run ending
  05:43 (files of commit c44a6dc): +20.0 ps
  setup, +9.9 ps hold, no SLVT, 0.58% static drop, 85.3 mW, 25 spare groups
  (275 cells) within 24.6 um of every design cell (`runs/d0-signoff.rst`).
- **D0 top (1.1 GHz, full layer): signed off.** `SIGNOFF PASS hhd_top-d0`,
  release 1.2 run ending 08:27, equal to the recorded run ending 06:28 (files of
  commit 22c0e75): +35.6 ps
  setup, +13.8 ps hold, no SLVT, 1.27% static drop (1.85% with the slice),
  517 mW, 14 spare groups and the ID's 16 tie-cell pairs, reading 0x4844_0D00.
- **D1 top (1.1 GHz, metal only): signed off.** `SIGNOFF PASS hhd_top-d1`, release
  1.3 run ending 20:33, equal to the recorded whole run ending 2026-12-26 15:24
  (12 cores), on the layout with the changed nets on M2 to M4: +35.6 ps setup, +13.8 ps hold, 1.27%
  static drop (1.85% with the slice), 516.8 mW, and `frozen` against D0's
  released top with no cell added, removed, resized or moved. 14 spare cells in
  three groups and the ID's bit-0 pair were rewired; only the 35 nets whose pins changed differ from D0's DEF, no
  clock net among them, and the masks that differ are M2 to M4 and V1 to V4,
  none at or below M1 and V0 (`runs/d1-eco.rst`). The slice level of D1 is D0's
  slice, signed off by D0's run of the same files. D1's own checks pass on that
  layout: crossing skew -6.4 to +4.2 ps at SS and -7.1 to +7.1 ps at FF, clock
  pins at most 71.8 ps, flat timing +31.0 / +12.4 ps, scan shift, header latency
  and the spare report.
- **D0's own targets** pass on those layouts: clock pins at most 59.0 ps (slice)
  and 71.8 ps (top) at SS against the 90 ps limit, `aclk`/`clk` crossing skew
  -6.2 to +4.2 ps at SS and -7.1 to +7.1 ps at FF on every register pair,
  buffers and delay cells on shift-only paths 59 (slice, A0 160) and 224 (top, A0
  2,139), counted by path on the release 1.2 layouts, no signal wire on M1, and
  the other own checks as for A0 (`runs/d0-clocks.rst`, `runs/d0-scan.rst`,
  `runs/d0-spares.rst`).
- **Outline.** 952.668 x 159.300 um (5.98:1), slices 144.612 x 149.310 um. The
  height is derived from the area at 52% and the ratio (specification, Outline)
  and is the block's fixed height for chip integration.
- **Size.** About 220,000 placed cells against the estimate of 137,000, with the
  planned two count-min rows; `ROWS` = 1 is rejected (specification, Size and
  row count).
- **RTL frozen** at commit 370104a.

Open items:

- The bench's eleven runs take 40.2 to 52.5 s of processor time together in
  release 1.3's runs (44.7 to 60.5 s in release 1.2's), and D1's twelve 49.4 s
  in its release run and 51.3 and 60.4 s in its two recorded runs, against the
  40 s that sign-off advises (`signoff/pending`,
  `runs/bench-time.rst`). CI, with D1's bench in it, passed in 955 s, 922 s
  and 1056 s on an idle machine (commits 6ef83e0, 400d3c3 and f69e7ca), and in
  745 s and 766 s on a 15-core machine (commits 0694fcd and 007a626).
- Sign-off's DRC samples windows of each layout. Seven draws on the slice and
  three on the top found no violation (`runs/drc-draws.rst`), but no deck run
  over a whole layout was completed.
- Top mutants 4, 7 and 19 still count as survivors in sign-off's draw, in D0 and
  D1 alike. Formal proofs, now on Z3, show them equivalent (`make
  mutant-proofs`, `runs/top-mutants.rst`), with a few steps argued by reading.
- The top's spare reach is 22.1 um outside the south strip and 79 um inside it.
  Between the channels the strip holds only repeaters and ties, so it has no
  spare groups beyond those under the channels, and its reach is reported and
  not held (review finding D2).
- The bound on the walk of a full window, 19,845 cycles, so windows of 20,064
  cycles or more, is counted with the rules in specification, Walk length;
  no walk that long was simulated (`runs/walk-length.rst`).
- D1's frozen table excepts the 32 rewired nets from its M1 comparison, because
  sign-off counts each new V1 via as a change of M1. The project's mask
  comparison holds the M1 mask for them (`runs/d1-eco.rst`).

## Targets and results

Figures are sign-off's unless marked "flow" (the layout tool's extraction) or
"own" (the project's scripts).

| Target | Limit | A0 slice | A0 top | B0 slice | B0 top | C0 slice | C0 top | D0 slice | D0 top | D1 top |
|---|---|---|---|---|---|---|---|---|---|---|
| clock | 1041.6, 1000, 909.09 ps | met | met | met | met | met | met | met | met | met |
| setup slack, SS | >= 0 | +47.4 ps | +68.8 ps (slice views) | +28.4 ps | +27.2 ps | +27.7 ps | +19.2 ps | +20.0 ps | +35.6 ps (slice views) | +35.6 ps (slice views) |
| hold slack, FF | >= 0 | +10.1 ps | +10.3 ps | +10.1 ps | +10.3 ps | +10.1 ps | +10.3 ps | +9.9 ps | +13.8 ps | +13.8 ps |
| flat timing, six slices (own) | >= 0 | | +45.8 / +10.0 ps | | +19.9 / +10.4 ps | | +13.4 / +10.4 ps |  | +31.0 / +12.4 ps | +31.0 / +12.4 ps |
| static IR drop, chip-fed | 1% slice, 2% top, 3% sum | 0.67% | 1.13% (sum 1.80%) | 0.70% | 1.17% (sum 1.87%) | 0.77% | 1.26% (sum 2.03%) | 0.58% | 1.27% (sum 1.85%) | 1.27% (sum 1.85%) |
| power on the workload | | 76.1 mW | 461 mW (block) | 78.5 mW | 476 mW (block) | 84.7 mW | 513 mW (block) | 85.3 mW | 517 mW (block) | 517 mW (block) |
| leakage, TT | | 2.198 mW | | 2.198 mW | | 2.203 mW | | 2.206 mW |  |  |
| throughput (bench) | >= 960 / 1000 / 1100 Mpps | 960.06 Mpps | 960.06 Mpps | 1000 Mpps | 1000 Mpps | 1100.1 Mpps | 1100.1 Mpps | 1100.1 Mpps | 1100.1 Mpps | 1100.1 Mpps |
| bench, all runs | pass | pass | pass | pass | pass | pass | pass | pass | pass | pass (12 runs) |
| SLVT share (own) | <= 35% | 0% | 0% | 0.05% | 0% | 1.5% | 0.5% | 0% | 0% | 0% |
| added or moved in ECO | <= 4% of A0 | | | 0 (56 swapped) | 0 | 4 (0.01%) | 3 (0.01%) | new layout | new layout | 0 (metal only) |
| mutants caught, all / control | >= 85% / 70% | 90% / 80% | 90% / 100% | 90% / 80% | 90% / 100% | 90% / 80% | 90% / 100% | 90% / 80% | 90% / 100% | 90% / 100% |
| line / branch coverage | >= 90% | 99.4% / 99.3% | 99.6% / 99.0% | 99.4% / 99.3% | 99.6% / 99.0% | 99.4% / 99.3% | 99.6% / 99.0% | 99.4% / 99.3% | 99.6% / 99.0% | 99.6% / 99.0% |
| router, DRC, LVS | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean |
| utilization | 52% | 52.6% | | | | | | 52.8% |  |  |
| die area | <= 22,000 / 156,000 um2 | 21,592 um2 | 151,760 um2 | same | same | same | same | same | same | same |
| die ratio (own) | about 6:1 | | 5.98:1 | | | | |  | 5.98:1 | 5.98:1 |
| cells, routed (taps and fill aside) | about 20,000 / 16,600 own | 34,517 | 21,469 own | 34,517 | 21,469 own | 34,517 | 21,469 own | 35,046 + 275 spare | 19,789 own + 154 spare | 19,789 own + 154 spare, 14 in use |
| macros | 102 | 17 per slice | 102 | 102 | 102 | 102 | 102 | 17 per slice | 102 | 102 |
| clock-path slew at SS, every tree pin (own) | <= 90 ps (D0) | | 150.9 ps, no limit | | | | | 59.0 ps | 71.8 ps | 71.8 ps |
| aclk/clk crossing skew, SS and FF (own) | within 10 ps (D0) | | -34.8 / +50.7 ps, no limit | | | | | | -6.2 to +4.2 / -7.1 to +7.1 ps | -6.4 to +4.2 / -7.1 to +7.1 ps |
| buffers and delay cells on shift-only paths (own) | half of A0 (D0) | 160 | 2,139 | | | | | 59 | 224 | 224 |
| spare groups, largest distance (own) | about 25 um (D0) | | | | | | | 25, 24.6 um | 14, 22.1 um outside the strip | 14, 22.1 um outside the strip |
| signal wires on M1 (own) | none (D0) | | | | | | | none | none | none |
| nets that differ from D0 (own) | the rewired nets alone, no clock net (D1) | | | | | | | | | 35, none a clock net |
| masks that differ from D0 (own) | none at or below M1 and V0 (D1) | | | | | | | | | M2 to M4, V1 to V4 (7) |

The A0, B0 and C0 columns come from the whole release runs of the release build
of commit 3cf2502 on 2026-12-26 (ending A0 slice 00:28, A0 top 00:59, B0 slice
01:28, B0 top 02:02, C0 slice 02:29, C0 top 03:07; `runs/release-1.1.rst`), the
own figures from the same build. The D0 columns come from D0's recorded whole
runs of 2026-12-26 (slice ending 05:43, top 06:28; `runs/d0-signoff.rst`) and the
own checks on the same layouts with those runs' parasitics; A0's own figures in
the last five rows were counted on the release 1.1 build for comparison. D0's
spare cells are counted apart from its cells. The D1 column comes from D1's
recorded whole run ending 15:24 on 2026-12-26 (`runs/d1-eco.rst`) and `make
checks-d1` on the same layout and parasitics; release 1.3's runs and own checks
of all nine configurations (`runs/release-1.3.rst`) gave the same figures.
Every figure that passes through an SRAM rests on its typical-only view and is
an estimate.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` (runs `make ci`) | the test command: model self-tests, the counter RAM model's directed run, the testbench, coverage and mutants through sign-off, D0's slice through global placement with its checks and spare cells, equivalence of the placed D0 slice, D1's bench on D1's RTL with its patch applied, early sign-off of both D0 levels |
| `make slice-final slice-views` | the slice from RTL to GDS, then its LEF and Liberty views for the top |
| `make top-final` | the top from RTL to GDS, merged with the slice |
| `make slice-eco top-eco` | the B0 timing ECO on each routed A0 database |
| `make slice-c0 top-c0` | the C0 timing ECO on each routed B0 database |
| `make signoff` | every layout that a part starts from first (A0 with the B0 and C0 ECOs, beside D0), then four parts side by side with at most two whole sign-off runs at once (7 cores each, in the order they ask): A0 with its own checks (`make checks`); B0 and C0, each with its sign-off, flat timing and equivalence with A0; and D0 (`make signoff-d0`) followed by D1 (`make signoff-d1`); then the round records and the release 1.1 checksums |
| `make release` | the same as `make signoff`, with the release bars on each whole run of A0, B0, C0, D0 and D1 |
| `make slice-d0 top-d0` | revision D0: the patched RTL copy, both levels to GDS with spare cells, the ID tie cells, the tracking aclk tree and the chains by clock arrival, and the top's aclk trim on sign-off's parasitics |
| `make signoff-d0` | D0's layouts, their supply feed points, `signoff run` on both D0 levels and D0's own checks (`make checks-d0`) |
| `make released-layouts` | A0, B0 and C0 netlists and DEFs against release 1.1's checksums (`runs/release-1.1.sha256`) |
| `make mutant-proofs` | formal proofs that three surviving top mutants are equivalent (`runs/top-mutants.rst`) |
| `make top-d1` | revision D1: D0 checked against release 1.2's checksums, then the metal-only ECO on D0's top (`flow/metal_eco.tcl`), D1's RTL synthesized for sign-off's comparison, and D1's patched bench |
| `make signoff-d1` | D1's layout, `signoff run` on it and D1's own checks (`make checks-d1`: the DEF and mask comparisons with D0, the spare cells in use and D0's other top checks) |
| `make handoff` | the hand-off views of A0, B0, C0 and D0 at both levels and of D1's top, with the spare-cell lists and D1's masks to order (`doc/integration.rst`) |
| `make cases` | regenerates the testbench's cases from the reference model |
| `make model-collision` | the directed run of the counter RAM model's same-edge check at A0's, B0's and C0's periods, with two bad models that must fail (`runs/c0-eco.rst`) |

The build folder is `build/`; nothing in it is committed.

## Tools needed

- `signoff`, the sign-off command, which judges every level (configurations in
  `signoff/`).
- The synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`.
- OpenROAD (pictures), KLayout (GDS merge), Verilator, Yosys and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hhd_pkg.sv` holds the constants, node table and hash |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the reference model, its self-tests and the case generator |
| `tests/cases/` | cases generated by the model for the testbench |
| `tests/models/` | the counter RAM model's directed run and the two bad models it must reject |
| `constraints/` | SDC by level and mode, D0's with the suffix `_d0` |
| `revisions/` | the patch that makes D0's RTL from the frozen RTL |
| `flow/` | the layout scripts, one per stage, with per-level settings, D0's own settings by stage (`flow/LEVEL/d0/`) and the metal-only ECO with D1's edits (`flow/hhd_top/d1/`) |
| `eco/` | the B0 and C0 timing ECO notes and their per-round records, and D1's patches of the RTL, the reference model and the bench |
| `scripts/`, `mk/` | the project's own checks (floorplan, spare cells, signal layers, scan shift, shift hold cells, unknown outputs, flat timing, clock report, threshold-voltage share) and CI |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table, run records and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
