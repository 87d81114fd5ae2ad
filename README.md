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

![Routed top level, six slices between the west and east ends](runs/top_routed.png)

The specification, the interface and the integration notes are in `doc/`. The tools
that the flow names, their versions and which step each runs are in `tools/`.

## Status

Nothing is signed off at every level yet.

- **A0 slice (960 MHz): signed off.** The whole sign-off of the routed slice passed
  every check (`SIGNOFF PASS hhd_slice`, run of 03:17 at commit d497255, record
  `runs/slice-signoff-a0.rst`).
- **A0 top: not signed off.** Its whole sign-off passed 27 checks, slack,
  equivalence, bench, gate simulation, mutants, power and IR among them, and
  failed DRC on 50 M4 spacing markers along the candidate RAM's pin column inside
  each slice, which the slice's sampled DRC did not cover. The electrical check
  fails on ten slice input pins (268 ps of slew against 251 ps). Both need a slice
  fix and rebuild, and stand in `signoff/pending` with the 7.1:1 outline.
- **B0 (1.0 GHz): not signed off.** The ECO closed the slice with 40 threshold
  swaps and no added or moved cell, and the top needs none (`eco/README.rst`).
  Sign-off ran on B0 in groups of checks only; no whole run has been made.
- **Size.** The block is about 227,000 cells as placed against the estimate of
  137,000, with the planned two count-min rows; the specification's section on
  size and row count gives the reason and the figures.
- **RTL frozen** at commit 370104a with the outline in the specification.

The project's own checks (`make checks`: scan shift through every chain, unknown
control outputs after reset, flat timing across the levels, clock report, Vt
share) ran on the layouts of 02:46 (`mk/checks.mk`); flat hold then missed by
1.8 ps at the slice-to-reporter border, and was not run again on the final A0
layout. The B0 flat timing met (+20.5 ps setup, +6.4 ps hold).

## Targets and results

Figures are sign-off's unless the source says otherwise. "Flow" figures come
from the layout tool's own extraction.

| Target | Limit | A0 slice | A0 top | B0 slice | B0 top |
|---|---|---|---|---|---|
| clock | 1041.6 ps A0, 1000 ps B0 | met | met | met | met |
| setup slack, SS, worst mode | >= 0 | +33.1 ps | +79.7 ps (through slice views) | +24.8 ps (groups) | +38.1 ps (groups) |
| hold slack, FF, worst mode | >= 0 | +9.2 ps | +11.0 ps | +9.2 ps (groups) | +11.0 ps (groups) |
| flat timing, six slices | >= 0 | -1.8 ps hold (layouts of 02:46) | | +20.5 / +6.4 ps | |
| static IR drop | 1% slice, 2% top | 0.69% | 1.39% | 0.72% (groups) | not run |
| power on the workload | | 76.4 mW | 463 mW (block) | | |
| throughput (bench) | >= 960 Mpps | 960.06 Mpps | 960.06 Mpps | 1000 Mpps | |
| SLVT share | <= 35% | 0% | 0% | 0.04% | 0% |
| added or moved in ECO | <= 4% | | | 0 of 1,373 allowed (40 swapped) | 0 of 851 |
| mutants caught, all / control | >= 85% / 70% | 90% / 80% | 86.7% / 95% | | |
| line / branch coverage | >= 90% | 99.4% / 99.3% | 99.6% / 99.0% | | |
| router, DRC, LVS | clean | clean | router clean, LVS clean, DRC 50 markers (open) | DRC, LVS clean | not run |
| utilization | 52% | 52.4% | | | |
| die | about 6:1 | 158.65 x 136.08 um | 1040.47 x 146.07 um (7.1:1, open) | same | same |
| cells (placed, taps and fill aside) | about 20,000 / 16,600 own | 34,326 | 21,293 own | 34,326 | 21,293 own |
| macros | 102 | 17 per slice | 102 | 102 | 102 |
| count-min rows | 2 planned | 2 | 2 | 2 | 2 |

The top's figures come from its whole sign-off run of 05:11 at commit c282d3e (`SIGNOFF FAIL hhd_top`: 27 checks passed, DRC failed, electrical open; record `runs/top-signoff-a0.rst`). B0 figures
marked "groups" come from `signoff run --only` groups on the B0 configurations
(`runs/b0-eco.rst`). Every figure that passes through an SRAM rests on its
typical-only view and is an estimate.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` (runs `make ci`) | the test command: model self-tests, the testbench, coverage and mutants through sign-off, the slice through global placement with its checks, equivalence of the placed slice, early sign-off of both levels |
| `make slice-final slice-views` | the slice from RTL to GDS, then its LEF and Liberty views for the top |
| `make top-final` | the top from RTL to GDS, merged with the slice |
| `make slice-eco top-eco` | the B0 timing ECO on each routed A0 database |
| `make signoff` | every level to GDS, then `signoff run` on each level in turn and the project's own checks (`make checks`) |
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
