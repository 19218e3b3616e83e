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

The pictures are the routed top of run top-route-7 (`make picture-top-routed`, flow of
d4245c7, first ECO round) and the routed partition of head-full-5 (`make picture-head`,
head-route-3 with the ECO of 0f500f3). Figures below come from commit 77c3991 for the
partition and d4245c7 for the top, and name their runs.

**Status: not signed off.** The RTL is frozen. The partition is signed off: its whole
`signoff run` (head-full-5) ends in SIGNOFF PASS. The top is routed to GDS with the real
partition views and has been through every sign-off check but DRC (top-full-2). Its
electrical, slack and clocks checks fail; so do flat timing (the same reset recovery) and
the tap spread at the slow corner among the project's own checks, and the stricter antenna
check. Sign-off's drc on the top has not finished in any run, so no whole run of the top
has completed. Every miss is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | partition: sign-off `slack` passes all 36 items, worst setup +0.037 ns, worst hold +0.007 ns. Top: setup met; recovery -1.671 ns (core reset to the ring node's request synchronizer, 103 endpoints); hold -0.058 ns at fast (4 endpoints in the ring node). Flat across both levels: the same recovery; hold +0.096 ns slow, -0.058 ns fast | head-full-5 (77c3991); top-full-2, `check-flat` (d4245c7) |
| Row time | at most 116 input cycles (goal `bench_row_cycles`) | 116 (workload run) | head-full-5, top-full-2 |
| Cells | about 76,000 as placed, 17 SRAM macros | 75,982 at the frozen first synthesis (4 x 17,216 + 7,118); as built, 27,257 a routed partition (5,141 tie cells) and 17,842 placed in the routed top as sign-off counts them, 126,870 in all, fill aside | synthesis: head-route-3, top-route-7; routed: head-full-5, top-full-2 |
| Setup / hold uncertainty | 250 ps / 50 ps | in every SDC; sign-off `sdc` passes on both levels | head-full-5, top-full-2 |
| Tap arrival spread | 100 ps at both corners | 129 ps slow, 56 ps fast, with extracted parasitics | top-full-2 (`check-clock-targets`) |
| Insertion delay | 5.1 ns, clock pin to any flop | 4.528 ns slow, 1.957 ns fast, across both levels | top-full-2 |
| Skew across the hierarchy | 0.8 ns | `clk` 0.641 ns slow, 0.299 ns fast; `ring_clk` 0.790 ns slow, 0.535 ns fast | top-full-2 |
| Hold buffers | under 10% of cell area | partition 1.47% (478 cells); top 2.40% (551 cells) | top-full-2 |
| Static IR drop | 3% per rail (1% partition, 2% top) | sign-off `ir` passes on both levels: partition 0.052% VSS, 0.036% VDD; top 0.356% (57.5 mW on the workload at typical) | head-full-5, top-full-2 |
| Mutants | 85% of 30, 70% of 20 | sign-off `mutants` passes on both levels | head-full-5, top-full-2 |
| Coverage | 90% of lines and branches | sign-off `coverage` passes on both levels; top 99.75% and 99.29%, head 99.65% and 99.07% | head-full-5, top-full-2, ci-e8dfd74 |

head-full-5 is `signoff run signoff/hsb_head.toml --record --out build/signoff/head_full`
(58 minutes); runs/signoff.csv holds its figures. top-full-2 is `signoff run
signoff/hsb_top.toml -D variant=eco --only` every check but `drc`, `--out
build/signoff/top_full`, on the top's first ECO round of top-route-7 (28 minutes). The own
checks ran on those two runs' outputs. The other runs are recorded in `runs/`.

## Closed and open

Closed:
- Specification, interface, review table, budgets and floorplan notes in `doc/`. RTL freeze
  is declared in the specification (section RTL freeze), with the partition outline and the
  L outline derived from 53.0% utilization.
- RTL of both levels, the reference model and the self-checking testbench, a partition bench
  for the neighbor-link faults, and coverage in CI.
- The partition from RTL to GDS and sign-off: scan, clock tree with the SRAMs on the register
  tree, routing, a routed ECO stage (`make eco`) that also sizes up slow SRAM input drivers,
  and its timing views on sign-off's own extraction, each corner in a session of its own
  (`make views-routed`). Its whole sign-off run passes (head-full-5).
- The top from RTL to GDS (`make top-eco`): the input aligner packed at the inner corner,
  antenna diodes beside every partition pin, the H-tree with equal branches and guides, a tap
  for each group of the top's flops and another for each group's clock gates, a ring tap,
  clock fanout held to 8, and a routed ECO that balances the clock groups and partition
  branches on sign-off's extraction before it repairs (`runs/top_route.rst`).
- Top `antenna` (sign-off) and port skew now pass; skew across both levels, insertion and
  hold buffers pass at both corners.
- The H-tree as a script (`flow/hsb_top/htree.tcl`) that reads the partition placements and
  pins and places every buffer, with equal buffers and wire on every branch.
- The project's own checks, each shown failing on a bad input: flat timing and clock targets
  (`flow/check/README.rst`), an antenna check with a stricter copy of the kit's deck,
  four-state reset simulation, scan shift simulation (on the routed netlists of both levels
  in `make signoff`), plan check. Scan shift passes on the routed partition and the routed
  top in both simulators; Icarus reads the kit's models with 0.1 ns on each flop's Q
  (`tests/scan/README.rst`).

Open (all in `signoff/pending`, run top-full-2 unless named):
- Top `electrical`: slew on 128 pins (worst 4.509 ns) and capacitance on 42 (worst 713.8 fF),
  on repair buffers of nets across the partitions that the ECO placed on the extraction
  before it. A second round on its own extraction (`make top-eco2`) is written, and was
  started and stopped for lack of time; it is not signed off.
- Top `slack`: recovery -1.671 ns from the core reset synchronizer (103 endpoints), on the
  same kind of net; hold -0.058 ns inside the ring node at the fast corner.
- Top `clocks`: clock slew 1.1 ns at typical on 55 `ring_clk` pins of the ring node, whose
  flops the ring tap's tree reaches from a leaf buffer far from them.
- Tap spread 129 ps at the slow corner, against 100 ps. The ECO balanced the branches to
  72 ps on the extraction before it; routing the whole top again moved them.
- Top `drc`: the drc-only run top-drc-1 on top-route-6's layout had finished 8 of 9 decks
  with no marker (the longest after 3 h 38 min) and was still running `extra4` after four
  hours at landing. A whole
  run of the top (top-whole-1) was stopped. So no whole `signoff run` of the top has
  completed, and `runs/signoff.csv` has no figures of the top.
- The stricter antenna check fails on the top: 60 of 190 markers over 1.1 times the limit,
  the worst at a ratio of 301.5 on a gate inside head 3 behind a partition pin (132 and
  995.7 on top-route-6). It passes on the partition.
- 5,141 tie cells a partition (one per reset pin of a flop without a reset) keep the cells
  as built well over the 76,000 of the plan.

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
| `make top-place`, `make top-final`, `make top-eco` | the top through placement, to GDS, and its ECO (`make top-eco2`: a second round, not signed off) |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks |
| `make check-flat`, `make check-clock-targets` | flat timing and the clock, hold-buffer and utilization targets |
| `make check-plan`, `make check-fourstate`, `make check-scan-head`, `make check-scan-top` | plan check, four-state and scan shift simulations |
| `make check-antenna-head`, `make check-antenna-top` | the stricter antenna check on each level's GDS |
| `make picture-head`, `make picture-top-routed` | the layout pictures |

Runs and their records are in `runs/`.
