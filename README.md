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

The pictures are the routed top of run top-route-6 (`make picture-top-routed`, flow of
59b736a) and the routed partition of head-full-5 (`make picture-head`, head-route-3 with the
ECO of 0f500f3). Figures below come from commit 77c3991 for the partition and 59b736a for
the top, and name their runs.

**Status: not signed off.** The RTL is frozen. The partition is signed off: its whole
`signoff run` (head-full-5) ends in SIGNOFF PASS. The top is routed to GDS with the real
partition views and has been through every sign-off check but DRC (top-full-1). Its
antenna, electrical, slack and clocks checks fail, and so do flat timing, tap spread at the
slow corner, skew across both levels, the stricter antenna check and the top's scan shift
in Icarus. Every miss is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | partition: sign-off `slack` passes all 36 items, worst setup +0.037 ns, worst hold +0.007 ns. Top: setup -0.051 ns (one input path) and recovery -1.099 ns (core reset to link FIFO 0); hold passes. Flat across both levels: setup -1.099 ns (the same recovery), hold -0.393 ns slow and -0.253 ns fast | head-full-5 (77c3991); top-full-1, `check-flat` (59b736a) |
| Row time | at most 116 input cycles (goal `bench_row_cycles`) | 116 (workload run) | head-full-5 |
| Cells | about 76,000 as placed, 17 SRAM macros | 75,982 at the frozen first synthesis (4 x 17,216 + 7,118); as built, 27,257 a routed partition (5,141 tie cells) and 17,239 in the routed top (1,931 antenna diodes, 3,555 tie cells), 126,267 in all, fill aside | synthesis: head-route-3, top-route-6; routed: head-full-5, top-route-6 |
| Setup / hold uncertainty | 250 ps / 50 ps | in every SDC; sign-off `sdc` passes on both levels | head-full-5, top-full-1 |
| Tap arrival spread | 100 ps at both corners | 114 ps slow, 78 ps fast, with extracted parasitics | top-full-1 (`check-clock-targets`) |
| Insertion delay | 5.1 ns, clock pin to any flop | 4.803 ns slow, 2.103 ns fast, across both levels | top-full-1 |
| Skew across the hierarchy | 0.8 ns | `clk` 2.184 ns slow, 0.956 ns fast; `ring_clk` 1.030 ns slow, 0.572 ns fast | top-full-1 |
| Hold buffers | under 10% of cell area | partition 1.47% (478 cells); top 4.03% (904 cells) | top-full-1 |
| Static IR drop | 3% per rail (1% partition, 2% top) | sign-off `ir` passes on both levels: partition 0.052% VSS, 0.036% VDD; top 0.333% VSS, 0.366% VDD (55.1 mW on the workload at typical) | head-full-5, top-full-1 |
| Mutants | 85% of 30, 70% of 20 | sign-off `mutants` passes on both levels | head-full-5, top-full-1 |
| Coverage | 90% of lines and branches | sign-off `coverage` passes on both levels; CI: top 99.75% and 99.29%, head 99.65% and 99.07% | head-full-5, top-full-1, ci-e8dfd74 |

head-full-5 is `signoff run signoff/hsb_head.toml --record --out build/signoff/head_full`
(58 minutes); runs/signoff.csv holds its figures. top-full-1 is `signoff run
signoff/hsb_top.toml --only` every check but `drc`, `--out build/signoff/top_full`, on the
top's ECO database. The own checks ran on those two runs' outputs. The other runs are
recorded in `runs/`.

## Closed and open

Closed:
- Specification, interface, review table, budgets and floorplan notes in `doc/`. RTL freeze
  is declared in the specification (section RTL freeze), with the partition outline and the
  L outline derived from 53.0% utilization.
- RTL of both levels, the reference model and the self-checking testbench, a partition bench
  for the neighbor-link faults, and coverage in CI.
- The partition from RTL to GDS and sign-off: scan, clock tree with the SRAMs on the register
  tree, routing, a routed ECO stage (`make eco`) that also sizes up slow SRAM input drivers,
  and its timing views, each corner in a session of its own (`make views-routed`). Its whole
  sign-off run passes (head-full-5).
- The top from RTL to GDS (`make top-eco`): the input aligner packed at the inner corner,
  which took the global route from 6,057 overflow to none (`runs/top_route.rst`), antenna
  diodes beside every partition pin, the H-tree with equal branches and guides, a tap for
  each group of the top's flops, and the routed ECO.
- The H-tree as a script (`flow/hsb_top/htree.tcl`) that reads the partition placements and
  pins and places every buffer, with equal buffers and wire on every branch.
- The project's own checks, each shown failing on a bad input: flat timing and clock targets
  (`flow/check/README.rst`), an antenna check with a stricter copy of the kit's deck,
  four-state reset simulation, scan shift simulation (on the routed netlists of both levels
  in `make signoff`), plan check. Scan shift passes on the routed partition in both
  simulators and on the routed top in Verilator.

Open (all in `signoff/pending`, run top-full-1 unless named):
- Top `antenna`: 9 beat-bus nets break the Metal3 rule (worst ratio 948 against 200) after
  eight rounds of diode repair.
- Top `electrical`: slew on 97 pins (worst 6.13 ns on the ring reset into heads 2 and 3),
  capacitance on 50 and fanout on 40 clock buffers (32 against 8 at the first level of the
  gated trees). The ECO repaired on the extraction before it, and the buffers it added were
  then routed longer than it had assumed.
- Top `slack`: recovery -1.099 ns from the core reset synchronizer to link FIFO 0 at the
  die's far corner, and setup -0.051 ns from `hd2_ready`.
- Top `clocks`: port skew 0.907 ns against 0.5, because each link FIFO's ungated flops hang
  directly under its tap while the gated ones are one tree deeper; and 1.0 ns of clock slew
  on 30 `ring_clk` pins, whose leaf buffer was legalized 1.3 mm away. The early ungated
  flops also give most of the skew across both levels (`clk` 2.184 ns slow), and the flat
  hold misses at the `hd3` outputs, whose port budgets count from the mean arrival of all
  registers. The `ring_clk` tree at the top is still one tree for the whole die.
- Tap spread 114 ps at the slow corner, against 100 ps.
- Top `drc`: not run. The deck reads the die flat; the partition's run alone took 56
  minutes. So no whole `signoff run` of the top has completed.
- 5,141 tie cells a partition (one per reset pin of a flop without a reset) keep the cells
  as built well over the 76,000 of the plan.
- The stricter antenna check passes on the partition, with 96 markers between 200 and 216.5
  (up to 220 may stand, as sign-off's notes say), and fails on the top: 132 of 242 markers
  over that, the worst at a ratio of 995.7 beside broadcast stage 0.
- Scan shift on the routed top: Icarus with the kit's zero-delay models loses bits on chains
  0 and 3, while Verilator passes all four. A race behind clock paths of very different depth
  is suspected and not shown.
- A second ECO round on the first round's extraction, meant for the electrical misses,
  stopped at the placement check after its fill (three overlaps, DPL-0033) and is not in the
  flow. `eco.tcl` never unlocks the cells that it locks around its detailed placement
  (`isFixed` is true for LOCKED), so 16,161 cells of the first round's result stay LOCKED,
  and the second round resized three of them in place (`runs/top_route.rst`).
- The top has no recorded figures in `runs/signoff.csv`; they come from its first whole run.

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
| `make top-place`, `make top-final`, `make top-eco` | the top through placement, to GDS, and its ECO |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks |
| `make check-flat`, `make check-clock-targets` | flat timing and the clock, hold-buffer and utilization targets |
| `make check-plan`, `make check-fourstate`, `make check-scan-head`, `make check-scan-top` | plan check, four-state and scan shift simulations |
| `make check-antenna-head`, `make check-antenna-top` | the stricter antenna check on each level's GDS |
| `make picture-head`, `make picture-top-routed` | the layout pictures |

Runs and their records are in `runs/`.
