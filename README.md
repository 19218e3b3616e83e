# Medick-HSB multi-head stitching blender

Medick-HSB is the exposure data path of a panel direct-imaging ASIC in IHP SG13G2 at 115 MHz.
It takes one raster stream of 4-bit dose pixels (128 bits a cycle), cuts every row into four
overlapping head strips, blends the overlaps so that neighboring heads expose complementary
pixels, corrects each head's optical distortion from an offset grid, and sends each strip to
its head driver. A register ring on its own 20 MHz clock programs the seed, mask and grid
tables. The design has two levels: the top `hsb_top` and the partition `hsb_head`, hardened
once and placed four times, with 17 SRAM macros in all.

![Routed partition hsb_head: four SRAMs along the north and south edges, logic between](doc/images/hsb_head_routed.png)

The picture is the routed partition of run head-route-3 (`make picture-head`, flow and RTL of
commit e8dfd74). The placed top is in `doc/images/hsb_top_placed.png` (run top-place-5).

**Status: not signed off.** The RTL is frozen. The partition is routed to GDS and its whole
sign-off run has completed. It missed one slew limit at an SRAM pin, which stays open, and
gate-level runs of the workload from random starts, which pass since the bench was fixed.
The top is placed and has its H-tree and clock tree, but its global route still overflows, so
it has no routing, GDS or sign-off run yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | partition: sign-off `slack` passes all 36 items (setup, hold, recovery, removal, both modes, slow, typical and fast corners); flat timing of the partition alone +0.037 ns setup, +0.138 / +0.025 ns hold (slow / fast). Top: placed WNS 0, TNS 0 (ideal clocks) | head-full-3; top-route-3 |
| Row time | at most 116 input cycles (goal `bench_row_cycles`) | 116 (workload run) | ci-e8dfd74 |
| Cells | about 76,000 as placed, 17 SRAM macros | 75,982 at the frozen first synthesis (4 x 17,216 + 7,118); as built, 27,044 a routed partition (4,674 tie cells) and 12,509 in the placed top, about 120,700 | synthesis: top-route-3 and head-route-3; routed: head-route-3 |
| Setup / hold uncertainty | 250 ps / 50 ps | in every SDC; sign-off `sdc` passes on the partition, early sign-off on both levels | head-full-3, ci-e8dfd74 |
| Tap arrival spread | 100 ps at both corners | 2 ps at the slow corner with placement parasitics (estimate); not measured with extracted parasitics | top-route-3 |
| Insertion delay | 5.1 ns, clock pin to any flop | partition alone 2.188 ns slow, 0.890 ns fast; across both levels not measured | head-full-3 (`check-clock-targets`) |
| Skew across the hierarchy | 0.8 ns | partition alone 0.437 ns slow, 0.160 ns fast (`clk`); across both levels not measured | head-full-3 |
| Hold buffers | under 10% of cell area | partition 1.47% (478 cells); top not routed | head-full-3 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition: sign-off `ir` passes; top not measured | head-full-3 |
| Mutants | 85% of 30, 70% of 20 | top 28 of 30 and 17 of 20; head 28 of 30 and 19 of 20 | ci-e8dfd74 |
| Coverage | 90% of lines and branches | top 99.75% and 99.29%; head 99.65% and 99.07% | ci-e8dfd74 |

Run ci-e8dfd74 is `.ci/run` (`make ci`) on a clean clone of commit e8dfd74 with an empty HOME;
it passed in 13.2 minutes. head-full-3 is `signoff run signoff/hsb_head.toml --out
build/signoff/head_full` on the database of head-route-3, with the bench of e8dfd74;
gatesim-head is `signoff run --only gatesim` on the same database with the bench of 0ae55e3.
The other runs are recorded in `runs/`.

## Closed and open

Closed:
- Specification, interface, review table, budgets and floorplan notes in `doc/`. RTL freeze
  is declared in the specification (section RTL freeze), with the partition outline and the
  L outline derived from 53.0% utilization.
- RTL of both levels, the reference model and the self-checking testbench, a partition bench
  for the neighbor-link faults, and coverage in CI.
- The partition from RTL to GDS: scan, clock tree with the SRAMs on the register tree,
  routing, a routed ECO stage (`make eco`) and its timing views, each corner in a session of
  its own (`make views-routed`). Its whole sign-off run (head-full-3, 3,566 s of DRC
  included) passes 26 checks; of the rest, `gatesim` passes all 18 runs with the fixed bench
  (gatesim-head), `record` had no row yet and now has one, and `electrical` stays open.
- The H-tree as a script (`flow/hsb_top/htree.tcl`) that reads the partition placements and
  pins and places every buffer, with equal buffers and wire on every branch, and guides that
  keep each branch on its layers; the top's own tree delayed to the partitions' flops.
- The project's own checks, each shown failing on a bad input: flat timing and clock targets
  (`flow/check/README.rst`), four-state reset simulation, scan shift simulation, plan check.

Open:
- The top's global route overflows: 1,617 after 30 rounds on the placed top, and 6,057 after
  the clock tree (run top-route-3, `runs/top_route.rst`), mostly in the notch and over head
  2. The top has no detailed routing, GDS or sign-off run, so flat timing, tap spread,
  insertion and skew across both levels are not measured.
- The partition's `electrical` check: the mask SRAM's `A_MEN` sees 0.634 ns of slew against
  its 0.595 ns limit (listed in `signoff/pending`). The whole run after the bench fix has not
  been repeated; only its `gatesim` check was.
- The top's run used stand-in partition views: the views of the previous partition route with
  its clock pin moved by hand to where the current partition has it. The current views differ
  from them by 20 ps of insertion.
- About 4,700 tie cells a partition (one per reset pin of a flop without a reset) keep the
  cells as built well over the 76,000 of the plan.
- Antenna diodes beside the partition's pins at the top, and the top's scan shift simulation
  on routed netlists, are not done.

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
| `make check-plan`, `make check-fourstate`, `make check-scan-head` | plan check, four-state and scan shift simulations |
| `make picture-head`, `make picture-top` | the layout pictures |

Runs and their records are in `runs/`.
