# Medick-HSB multi-head stitching blender

Medick-HSB is the exposure data path of a panel direct-imaging ASIC in IHP SG13G2 at 115 MHz.
It takes one raster stream of 4-bit dose pixels (128 bits a cycle), cuts every row into four
overlapping head strips, blends the overlaps so that neighboring heads expose complementary
pixels, corrects each head's optical distortion from an offset grid, and sends each strip to
its head driver. A register ring on its own 20 MHz clock programs the seed, mask and grid
tables. The design has two levels: the top `hsb_top` and the partition `hsb_head`, hardened
once and placed four times, with 17 SRAM macros in all.

![Routed top hsb_top: the L outline with head 0 above head 1 and heads 1 to 3 along the south edge](doc/images/hsb_top_routed.png)

![Routed partition hsb_head: four SRAMs along the north and south edges, logic between](doc/images/hsb_head_routed.png)

The pictures are the routed top after its final fix stage (`make picture-top-routed`, run
top-route-13, whose layout release-1 built again exactly) and the routed partition
(`make picture-head`, head-full-5, likewise built again by release-1). Every figure below
comes from release-1, the `make signoff` run of release 1.0 (commit 4757224), recorded in
`runs/release.rst`.

**Status: release 1.0, signed off at both levels.** `make signoff THREADS=8` from a fresh
clone of 4757224 with an empty build folder ended without a failed part in 1 h 43 min. The
partition's `signoff run` and the top's end in SIGNOFF PASS (30 and 31 checks, the locked
die area goals and the top's `record` and `levels` included), and so does
`signoff run --release` on each level. The project's own checks pass on the same build:
flat timing across both levels at both corners, every clock target at both corners, hold
buffers, utilization, the four-state reset simulation and the scan shift through every
chain of both levels in both simulators. `make handoff` then built all 34 hand-off files
from that run. `signoff/pending` is empty. The kit's extra DRC rules are left out at the
top, as the release bar leaves them out above 10,000 cells.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | partition: sign-off `slack` passes all 36 items, worst setup +0.037 ns, worst hold +0.007 ns. Top: sign-off setup +0.108 ns, hold +0.008 ns. Flat across both levels: setup +0.054 ns slow, hold +0.008 ns fast | release-1 (`signoff run` of both levels, `check-flat`) |
| Row time | at most 116 input cycles (goal `bench_row_cycles`) | 116 (workload run) | release-1 |
| Cells | about 76,000 as placed, 17 SRAM macros | 75,982 at the frozen first synthesis (4 x 17,216 + 7,118); as built, 27,257 a routed partition (5,141 tie cells) and 17,865 in the routed top (2,287 antenna diodes), 126,893 in all, fill aside | synthesis: head-route-3 and release-1 (`synth_cells` 17,212 and 7,113); routed: release-1 |
| Setup / hold uncertainty | 250 ps / 50 ps | in every SDC; sign-off `sdc` passes on both levels | release-1 |
| Tap arrival spread | 100 ps at both corners | 28 ps slow, 43 ps fast, with extracted parasitics | release-1 (`check-clock-targets`) |
| Insertion delay | 5.1 ns, clock pin to any flop | 4.645 ns slow, 2.045 ns fast, across both levels | release-1 |
| Skew across the hierarchy | 0.8 ns | `clk` 0.597 ns slow, 0.324 ns fast; `ring_clk` 0.496 ns slow, 0.215 ns fast | release-1 |
| Hold buffers | under 10% of cell area | partition 1.47% (478 cells); top 1.53% (365 cells) | release-1 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.052% (`VSS`), top 0.372% (`VDD`); sign-off `ir` passes on both levels | release-1 |
| Die area (locked goal) | 11,302,043 um2 top, 1,425,920 um2 partition | 1.1302e7 um2 and 1.4259e6 um2; sign-off `goals` passes | release-1 |
| Mutants | 85% of 30, 70% of 20 | sign-off `mutants` passes on both levels | release-1 |
| Coverage | 90% of lines and branches | sign-off `coverage` passes on both levels | release-1 |

release-1's sign-off runs are `signoff run signoff/hsb_head.toml -j 4 --out
build/signoff/head_full` and `signoff run signoff/hsb_top.toml -j 8 --out
build/signoff/top_full`, both started by `make signoff`. Their figures equal those recorded
in runs/signoff.csv by head-full-5 and top-full-6, since release-1 built the same layouts
(runs/release.rst).

## Release 1.0

Release 1.0 (commit 4757224) contains the RTL and testbench, constraints by
mode, the flow of both levels with the partition's ECO round and the top's ECO round and
final fix stage, the sign-off configuration with the locked limits, and `make handoff`,
which builds the hand-off views of both levels from a `make signoff` run of that commit.
It rests on release-1: SIGNOFF PASS at both levels, with and without `--release`, and every
own check passing. It leaves open the items below. The records and documents after that
commit change no design or flow file.

## Closed and open

Closed:
- Specification, interface, review table, budgets, floorplan and integration notes in `doc/`.
  RTL freeze is declared in the specification (section RTL freeze), with the partition
  outline and the L outline derived from 53.0% utilization; both outlines are locked goals.
- RTL of both levels, the reference model and the self-checking testbench, a partition bench
  for the neighbor-link faults, and coverage in CI.
- The partition from RTL to GDS and sign-off (SIGNOFF PASS in release-1, with and without
  `--release`; before it head-full-5 and head-full-7).
- The top from RTL to GDS and sign-off (SIGNOFF PASS in release-1, with and without
  `--release`; before it top-full-5 and top-full-6). The clock
  stage builds the H-tree, a tap for each group of the top's flops with repeater chains to
  far taps, the ring flops' own tree, repeaters to every partition's `ring_clk` pin and
  leaves for far clock pins. The heads stand on a 9.12 um origin grid, so that their
  TopMetal1 pins sit on the top's tracks. One routed ECO round balances the clock groups on
  sign-off's extraction and routes the whole top again; the final fix stage
  (`make top-fix`) then balances, sizes and repairs hold on the extraction of that route,
  routes only the nets that it changed, and extracts and times its own result.
- Flat timing across both levels passes at both corners (release-1).
- The project's own checks, each shown failing on a bad input: flat timing and clock targets
  (`flow/check/README.rst`), four-state reset simulation, scan shift simulation (on the
  routed netlists of both levels in `make signoff`), plan check.
- The H-tree as a script (`flow/hsb_top/htree.tcl`) that reads the partition placements and
  pins and places every buffer; `make htree` rebuilds it from the placed database alone.
  On release-1's placed top it placed the ten H-tree buffers exactly where the release has
  them (runs/release.rst).
- `make handoff` assembles the hand-off views of both levels and fails on a missing part or
  on a database of another commit. It built all 34 files from release-1.
- `make signoff` from a clean checkout of one commit (release-1), and release 1.0.
- The stricter antenna check of earlier runs was removed: it ran an edited copy of the
  kit's deck, and sign-off's own `antenna` check judges antennas (`flow/check/README.rst`).

Open:
- The kit's extra DRC rules have not run to the end on the top (top-drc-1, on an older
  layout, ended 8 of 9 decks with no marker).
- Insertion at the slow corner is 4.645 ns against 5.1; the clock balance only ever adds
  delay, so each balancing stage eats into that margin.
- 5,141 tie cells a partition (one per reset pin of a flop without a reset) keep the cells
  as built well over the 76,000 of the plan.
- The flat timing reference register arrives 0.054 ns after the partition views' reference
  at the slow corner. The final fix stage's 0.1 ns setup margin covers the gap, and its
  cause is not removed (runs/top_route.rst).
- The final fix stage and the ECO script share much of their code, and so do the pin-window
  code of the partition views and the top's abstract. Merging them changes stage inputs of
  both levels, so it waits for the next release.

## Commands

The project needs these installed tools: `signoff` (the sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, partition flow through placement with the plan check, early sign-off of both levels, four-state and scan simulations |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make place`, `make final`, `make eco` | partition through placement, to GDS, and the routed ECO |
| `make views-routed` | the routed partition's LEF and Liberty, one corner a session |
| `make top-place`, `make top-final`, `make top-eco`, `make top-fix` | the top through placement, to GDS, its ECO round and its final fix stage |
| `make handoff`, `make htree`, `make htree-table` | the hand-off views, the H-tree rebuilt from the placed top, the H-tree's branch table |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks |
| `make check-flat`, `make check-clock-targets` | flat timing and the clock, hold-buffer and utilization targets |
| `make check-plan`, `make check-fourstate`, `make check-scan-head`, `make check-scan-top` | plan check, four-state and scan shift simulations |
| `make picture-head`, `make picture-top-routed` | the layout pictures |

Releases are named by their commit, and the repository has no tags. Release 1.0 is built
again from a checkout of its commit with `build` empty or linked to a new folder, so that
every stage runs and stamps its result with that commit:

```
git checkout 4757224
make signoff
make handoff
```

A later commit that changes only documents, tests or the hand-off scripts can hand off that
build with `HANDOFF_BUILD_COMMIT=4757224`. `make handoff-repeat` runs the hand-off twice on
one build and fails if the two manifests differ in any file.

Runs and their records are in `runs/`.
