# Medick-HSB multi-head stitching blender

Medick-HSB is the exposure data path of a panel direct-imaging ASIC in IHP SG13G2 at 115 MHz.
It takes one raster stream of 4-bit dose pixels (128 bits a cycle), cuts every row into four
overlapping head strips, blends the overlaps so that neighboring heads expose complementary
pixels, corrects each head's optical distortion from an offset grid, and sends each strip to
its head driver. A register ring on its own 20 MHz clock programs the seed, mask and grid
tables. The design has two levels: the top `hsb_top` and the partition `hsb_head`, hardened
once and placed four times, with 17 SRAM macros in all.

![Placed top: the L outline, the four heads, the seed SRAM and the link FIFOs](doc/images/hsb_top_placed.png)

The picture is the placed top of run top-place-5 (commit 52f3837), made by `make picture-top`.

**Status: not signed off.** Both levels are placed at full size on their designed
floorplans, and the partition is routed to GDS with hold still open. The top's clock tree,
routing and the whole sign-off runs are not done yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | placed, ideal clocks: head +0.483 ns, top +1.03 ns worst setup slack, TNS 0 at both | head +0.483: ci-de42396; top: top-place-5, 52f3837 |
| Row time | at most 116 input cycles (goal `bench_row_cycles`) | 116 (workload run) | ci-de42396 |
| Cells | about 76,000 as placed, 17 SRAM macros | 76,244 at first synthesis with `OUTBUF_DEPTH` 24; about 110,600 as placed (24,482 a head, of which 5,141 tie cells; 12,672 in the top) | synthesis and head placement: ci-de42396; top: top-place-5, 52f3837 |
| Setup / hold uncertainty | 250 ps / 50 ps | in every SDC; early sign-off (`sdc`, `constrained`, `exceptions`) passes at both levels | ci-de42396 |
| Tap arrival spread | 100 ps at both corners | not measured (no H-tree yet) | |
| Insertion delay | 5.1 ns, clock pin to any flop | not measured | |
| Skew across the hierarchy | 0.8 ns | not measured | |
| Hold buffers | under 10% of cell area | not measured | |
| Static IR drop | 3% per rail (1% partition, 2% top) | not measured; TopMetal2 straps sized at 5 um for 0.39% (estimate in the floorplan note) | |
| Mutants | 85% of 30, 70% of 20 | top 27 of 30 and 17 of 20; head 28 of 30 and 19 of 20 | ci-de42396 |

Run ci-de42396 is `.ci/run` (`make ci`) on a clean clone of commit de42396 with an empty HOME; it passed in 14.5 minutes. The other runs are recorded in `runs/`.

## Closed and open

Closed:
- Specification (`doc/specification.rst`), port and register contract (`doc/interface.rst`),
  review table (`doc/design_review.rst`), partition budgets (`doc/budgets.rst`) and
  floorplan derivation (`doc/floorplan.rst`).
- RTL of both levels, a bit-exact reference model and a self-checking testbench with one run
  or check for each review finding DR-01 to DR-08 and R2-1 to R2-5; a partition bench for the
  neighbor-link faults that the top's pins cannot reach.
- Both levels placed: the partition at 53% utilization of its rows, the top on its L outline
  against the partition's views, both within the placement target (WNS no worse than
  -0.43 ns) at the slow corner.
- CI: function checks and mutants of both levels, the partition flow through placement with
  its own checks, the plan check (shown failing on a flipped SRAM), early sign-off of both
  levels, the four-state reset simulation and the partition's scan shift simulation (each
  shown failing on a bad input; see `tests/fourstate/README.rst` and `tests/scan/README.rst`).

Open:
- The partition is routed to GDS (run head-route-1: no overflow, 0 router markers, 0 antenna
  violations, setup met at both corners) but misses hold at its SRAM inputs: -0.743 ns slow,
  -0.323 ns fast, with extracted parasitics. Its whole sign-off run is not finished, and
  structure and crossings already fail (see `runs/head_route.rst`).
- The top's clock tree and H-tree, its routing and GDS, and every sign-off check of the top
  beyond `lock`, `design`, `bench`, `mutants` and the early checks.
- The top's global route overflows (4,530 after five rounds, run top-place-5).
- Cells as placed are well over the 76,000 of the plan, mostly tie cells (one per reset pin of
  a flop without a reset) and repair buffers.
- Of the project's own checks, flat timing, the clock targets and the hold-buffer share are
  not written yet. The top's scan shift simulation (`make check-scan-top`, 16 to 21 minutes)
  passed on the placed netlists, outside CI, before its time-out was raised; the scan checks
  use netlists from placement, not routed ones. RTL freeze is not declared, and the
  outline is not locked.

## Commands

The project needs these installed tools: `signoff` (the sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks and mutants of both levels, partition flow through placement with the plan check, early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make place` | partition: synthesis, floorplan, placement, placed timing |
| `make check-plan` | holds the placed partition to the floorplan and scan plan |
| `make views` | the partition's LEF and per-corner Liberty for the top |
| `make top-place` | top: synthesis, floorplan and placement against the partition's views |
| `make route-probe-top` | five rounds of global routing of the placed top |
| `make check-fourstate` | four-state simulation: no control output unknown after reset |
| `make check-scan-head`, `make check-scan-top` | scan shift through every chain of the placed partition and top |
| `make picture-top` | the layout picture above |

Runs and their records are in `runs/`.
