# Tavua-HHD

Tavua-HHD finds two-dimensional hierarchical heavy hitters in the IPv4 header
stream of a carrier DDoS-scrubbing ASIC. Every core cycle it takes one header
(source, destination, length), adds the length to count-min counters at the 24
prefix-pair nodes of the /0../32 lattice, and at the end of each window reports
up to 16 heavy prefix pairs with their discounted byte counts to the mitigation
engine. It is built in ASAP7 as a top level, `hhd_top`, with six placements of one
hardened partition, `hhd_slice`, each holding 16 counter register files and one
candidate RAM (102 macros). Revision A0 closes at 960 MHz; revision B0 is a timing
ECO on the routed A0 database at 1.0 GHz.

![Routed top level at 952.7 x 159.3 um, six slices between the west and east ends](runs/top_routed.png)

The specification, the interface and the integration notes are in `doc/`. The tools
that the flow names, their versions and which step each runs are in `tools/`.

## Status

Release 1.0 is commit 6aa6c8c. From a clean checkout of it, `make release`
(`make signoff` with `--release` on each whole run) rebuilt both levels to GDS
and gave `SIGNOFF PASS` on all four configurations, one at a time, on
2026-12-25 between 12:46 and 14:49, with the project's own checks, the B0 ECOs
and their equivalence with A0 in the same command (`runs/release-1.0.rst`). A0
and B0 are signed off at both levels. The commits after the release add the
mutant proofs, a CI step for them and records, and drop a project row from the
pending list; none changes the RTL, the testbench, the constraints, the flow or
a sign-off configuration. Figures below name the run that gave them; the run records are
in `runs/`.

- **A0 slice (960 MHz): signed off.** `SIGNOFF PASS hhd_slice`, release run of
  13:10: +47.4 ps setup, +10.1 ps hold, 0.67% static drop fed by the top's M7
  straps, 76.1 mW.
- **A0 top (960 MHz): signed off.** `SIGNOFF PASS hhd_top`, release run of 13:46,
  with the slice's run of 13:10 found for the same GDS: +68.8 ps setup and
  +10.3 ps hold through the slice views, DRC and LVS clean, 1.13% static drop
  (1.80% with the slice) at 461 mW.
- **B0 slice (1.0 GHz): signed off.** `SIGNOFF PASS hhd_slice-b0`, release run of
  14:13: one ECO round of 56 threshold swaps (17 SLVT, 0.05%), no cell added or
  moved, proved equal to the A0 netlist; +28.2 ps setup, +10.1 ps hold, 1000 Mpps
  (`eco/rounds_hhd_slice.rst`).
- **B0 top (1.0 GHz): signed off.** `SIGNOFF PASS hhd_top-b0`, release run of
  14:48: it meets 1000 ps as routed in A0, so no ECO round changes it; +27.2 ps
  setup, +10.3 ps hold, 1.17% static drop (1.87% with the slice), 1000 Mpps.
- **Own checks** in the same command pass: scan shift through all eight chains
  of both levels, no unknown control output after reset, flat timing of A0
  (+45.8 ps setup at SS, +10.0 ps hold at FF) and of B0 at 1000 ps (+19.6 ps,
  +10.4 ps), both modes and all six placements, the clock report, the Vt share
  and a header's latency to the counter writes (slice 5 on edge 8 of the 9
  allowed).
- **Layouts.** The release build's layouts equal those of the earlier whole runs
  byte for byte (`runs/release-1.0.rst`, `runs/clean-rebuild.rst`).
- **Outline.** 952.668 x 159.300 um (5.98:1), slices 144.612 x 149.310 um. The
  height is derived from the area at 52% and the ratio (specification, Outline)
  and is the block's fixed height for chip integration.
- **Size.** About 220,000 placed cells against the estimate of 137,000, with the
  planned two count-min rows; `ROWS` = 1 is rejected (specification, Size and
  row count).
- **RTL frozen** at commit 370104a.

Open items, none of which fails sign-off:

- The bench's eleven runs take 54 to 56 s together in the release runs, against
  the 40 s that sign-off advises (`signoff/pending`, `runs/bench-time.rst`).
- Sign-off's DRC samples windows of each layout. Seven draws on the slice and
  three on the top, the release runs' and others after them, found no
  violation (`runs/drc-draws.rst`), but no deck run over a whole layout was
  completed.
- Top mutants 4, 7 and 19 still count as survivors in sign-off's draw. They were
  proved equivalent with formal tools after the release (`make mutant-proofs`,
  `runs/top-mutants.rst`), with a few steps argued by reading.

## Targets and results

Figures are sign-off's unless marked "flow" (the layout tool's extraction) or
"own" (the project's scripts).

| Target | Limit | A0 slice | A0 top | B0 slice | B0 top |
|---|---|---|---|---|---|
| clock | 1041.6 ps A0, 1000 ps B0 | met | met | met | met |
| setup slack, SS | >= 0 | +47.4 ps | +68.8 ps (through slice views) | +28.2 ps | +27.2 ps |
| hold slack, FF | >= 0 | +10.1 ps | +10.3 ps | +10.1 ps | +10.3 ps |
| flat timing, six slices (own) | >= 0 | | +45.8 / +10.0 ps | | +19.6 / +10.4 ps |
| static IR drop, chip-fed | 1% slice, 2% top, 3% sum | 0.67% | 1.13% (sum 1.80%) | 0.70% | 1.17% (sum 1.87%) |
| power on the workload | | 76.1 mW | 461 mW (block) | 78.5 mW | 476 mW (block) |
| throughput (bench) | >= 960 / 1000 Mpps | 960.06 Mpps | 960.06 Mpps | 1000 Mpps | 1000 Mpps |
| SLVT share (own) | <= 35% | 0% | 0% | 0.05% | 0% |
| added or moved in ECO | <= 4% | | | 0 (56 swapped) | 0 |
| mutants caught, all / control | >= 85% / 70% | 90% / 80% | 90% / 100% | 90% / 80% | 90% / 100% |
| line / branch coverage | >= 90% | 99.4% / 99.3% | 99.6% / 99.0% | 99.4% / 99.3% | 99.6% / 99.0% |
| router, DRC, LVS | clean | clean | clean | clean | clean |
| utilization | 52% | 52.6% | | | |
| die area | <= 22,000 / 156,000 um2 | 21,592 um2 | 151,760 um2 | same | same |
| die ratio (own) | about 6:1 | | 5.98:1 | | |
| cells, routed (taps and fill aside) | about 20,000 / 16,600 own | 34,517 | 21,469 own | 34,517 | 21,469 own |
| macros | 102 | 17 per slice | 102 | 102 | 102 |

All four columns come from the release runs of commit 6aa6c8c (slice 13:10,
top 13:46, B0 slice 14:13, B0 top 14:48; `runs/release-1.0.rst`), the own
figures from the same `make release`. Every figure that passes through an SRAM
rests on its typical-only view and is an estimate.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` (runs `make ci`) | the test command: model self-tests, the testbench, coverage and mutants through sign-off, the slice through global placement with its checks, equivalence of the placed slice, early sign-off of both levels |
| `make slice-final slice-views` | the slice from RTL to GDS, then its LEF and Liberty views for the top |
| `make top-final` | the top from RTL to GDS, merged with the slice |
| `make slice-eco top-eco` | the B0 timing ECO on each routed A0 database |
| `make signoff` | every level to GDS, `signoff run` on each A0 level in turn, the project's own checks (`make checks`), then the B0 ECOs, their sign-off, flat timing and equivalence with A0, and the round records |
| `make release` | the same as `make signoff`, with the release bars on each whole run |
| `make mutant-proofs` | formal proofs that three surviving top mutants are equivalent (`runs/top-mutants.rst`) |
| `make handoff` | the hand-off views of A0 and B0 at both levels (`doc/integration.rst`) |
| `make cases` | regenerates the testbench's cases from the reference model |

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
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, one per stage, with per-level settings |
| `eco/` | the B0 timing ECO notes and its per-round record |
| `scripts/`, `mk/` | the project's own checks (floorplan, scan shift, unknown outputs, flat timing, clock report, threshold-voltage share) and CI |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table, run records and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
