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

The pictures show the routed partition (`make picture-head`, run repair-1 at ad0e07e,
whose partition release-1.4 built again with equal figures) and the routed top after its
final fix stage (`make picture-top-routed`, run antenna-1 at e1a3c6c, whose final database
release-1.4 built again byte for byte).

**Status: release 1.4 (commit b282343) is signed off at both levels, and its GDS passes
the stricter antenna check.** One `make signoff THREADS=8` of that commit from a fresh
clone with an empty build folder (run release-1.4) ended in SIGNOFF PASS on the partition
(29 checks, with `record`) and the top (31 checks, with `lock`, `levels` and `record`), and
every own check passed, the GDS antenna check of both levels among them. The partition's
run found no locked files to compare with, so its `lock` is not applicable there.
`signoff run --release` passes on both levels of that build (30 and 31 checks, `lock`
included), and `make handoff-repeat` on the two release runs gives HANDOFF REPEAT PASS.
Release 1.4 is release 1.3's design with diodes that the final fix stage adds at the top
(section Antennas in the GDS). The top GDS of release 1.3 (commit 15d13f7) holds the
antenna fault that release 1.4 repairs.

## Targets and results

| Target | Specification | Release 1.4 (release-1.4) | Release 1.3 (repair-3) |
|---|---|---|---|
| Clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C | partition +0.088 / +0.026 (setup slow / hold fast); top +0.084 / +0.061; flat +0.142 slow / +0.031 fast | partition +0.088 / +0.026; top +0.051 / +0.061; flat +0.113 slow / +0.031 fast |
| Row time | at most 116 input cycles | 116 (bench); 116 at `OUTBUF_DEPTH` 8, 12, 16 and 24 with a paced driver (`make check-throughput`) | 116 (bench and `make check-throughput`) |
| Cells | about 76,000 as placed, 17 SRAM macros | 17,209 + 7,144 at synthesis; 22,565 a routed partition, 14,436 in the routed top, 104,696 in all | 17,209 + 7,144; 22,565 a routed partition, 14,115 in the routed top, 104,375 in all |
| Standard-cell area | | partition 485,336 um2, top 340,120 um2 | partition 485,336 um2, top 338,373 um2 |
| Utilization of the partition's rows | 53% within one point | 53.2% (`make check-clock-targets`) | 53.2% |
| Partition outline, die | | 1,157.28 x 1,179.36 um; die rectangle 3,675.84 x 2,827.44 um, 10.39 / 7.79 mm2 of rectangle / L | as release 1.4 |
| Wire length | | partition 1.397 m, top 2.896 m | partition 1.397 m, top 2.892 m |
| Setup / hold uncertainty | 250 ps / 50 ps | in every SDC; `sdc` passes on both levels | as release 1.4 |
| Tap arrival spread | 100 ps at both corners | 35 ps slow, 60 ps fast | 33 ps slow, 61 ps fast |
| Insertion delay | 5.1 ns, clock pin to any flop | 4.167 ns slow, 1.778 ns fast | 4.164 ns slow, 1.776 ns fast |
| Skew across the hierarchy | 0.8 ns | `clk` 0.770 / 0.305 ns, `ring_clk` 0.516 / 0.211 ns | `clk` 0.771 / 0.304 ns, `ring_clk` 0.510 / 0.210 ns |
| Hold buffers | under 10% of cell area | partition 3.08% (917 cells), top 1.51% (320 cells) | partition 3.08%, top 1.52% |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.051%, top 0.431% (`VSS`) | partition 0.051%, top 0.431% |
| Power, workload at the typical corner | release 1.2: top at most 52.58 mW, clock cells of both levels at most 20.07 mW | partition 7.877 mW, top 39.047 mW; clock cells 13.63 mW | partition 7.877 mW, top 39.039 mW; clock cells 13.62 mW |
| Antennas in the GDS, stricter count | the kit's Ant.b limit of 200, up to 220 accepted | no marker over 220; worst 211.36 in the partition, 201.73 at the top (`make check-antenna-gds`) | not run in repair-3; the ECO round's GDS, built again in run antenna-1, has `u_link3/hold4352/A` at 261.05 |
| Mutants, coverage | 85% of 30, 70% of 20; 90% of lines and branches | partition 96.7% and 85.0%, lines 99.7%, branches 99.1%; top 93.3% and 90.0%, lines 99.8%, branches 99.3% | as release 1.4 (top control mutants 90.0%) |

Release 1.4's figures come from run release-1.4 (`make signoff THREADS=8` of commit
b282343 from a fresh clone, record *Antennas in the GDS*, section Run release-1.4, from a clean checkout): its
sign-off runs `build/signoff/head_full` and `build/signoff/top_full` and the own checks
that it ran, with `make check-throughput` and `make function` in CI. Release 1.3's come
from run repair-3 (`make signoff THREADS=8` of commit 15d13f7 from a fresh clone, record
*Port repairs run*). The routed cell counts leave out
fill cells and macros and count the diodes. Release 1.2's figures are in record *Release
1.2 run* in `runs/`, and release 1.1's in record *Release 1.1 run*.

## Antennas in the GDS

Sign-off's `antenna` check reads a partition or an SRAM as its abstract, and the kit's deck
counts a net as protected once any diffusion joins it, on any layer. Neither shows a gate
whose lower metal reaches a diode or driver only through a higher layer. `make
check-antenna-gds` runs a stricter copy of the kit's deck on each level's GDS with the
partitions and SRAMs merged in, and stands in for that part. An Ant.b ratio up to 220 is
accepted in this count and listed. Everything else fails it (`flow/check/README.rst`,
section Antennas).

The final fix stage gives every gate that a partition drives a diode in its row within
2 um, where its row has room, and one to every partition input left without one and to
every seed SRAM input (`flow/hsb_top/late_diodes.tcl`). The cause and the runs are in
record *Antennas in the GDS*.

| GDS antenna check, release-1.4 | Markers over 220 | Accepted, 200 to 220 | Worst |
|---|---|---|---|
| Partition (`eco/6_final.gds`) | 0 | 5 nets, 4 of them SRAM inputs | 211.36, Metal4, an input of the odd line-buffer SRAM |
| Top before the final fix (`eco/6_final.gds`, run antenna-1, the same database) | 1 gate, `u_link3/hold4352/A` | 3 top gates, 1 seed SRAM input, 1 gate behind a partition input, and the partition's 5 | 261.05, Metal3 |
| Top (`fix/6_final.gds`) | 0 | 3 top gates, 1 gate behind a partition input, and the partition's 5 | 211.36 in the partition, 201.73 at the top |

## Port repairs

Commit 7203df6 repairs four faults of release 1.2's RTL, each with a test that failed on
the old RTL first (commit 7aa66c6, design review rows R5-1 to R5-4, record *Port repairs
run*):

- A run of ring bytes shorter than a frame no longer holds a pending access off in the
  addressed node (`+test=short_runs`, every node).
- The ring node's completion takes `core_down` and `request` through synchronizers, so an
  access pending at a core reset completes at a ring edge as the interface gives in section
  Core handshake, and a flag holds the failure and the request until the access ends
  (`+test=core_reset`).
- Every flop that drives a table macro's enable, write or address clears at a clock edge,
  so a core reset cannot write a table at a mixed address.
- The output buffer holds `OUTBUF_DEPTH` + 8 entries, which carry a paced head driver
  through the line buffer's write cycles at every accepted depth. The delivered depth is
  16, which keeps release 1.2's 24 entries and size (`make check-throughput`).

The documents state the error completion's latency and the buffer's sizing, and commit
329e9a0 closes ten gaps of the interface and the specification.

The layout of the repairs needed two changes of the top's flow (design review rows R5-5 and
R5-6, record *Port repairs run*, run repair-2):

- The clock balance of the ECO round and the final fix stage chooses the four partition
  branches' stages together, once, from one timing of sign-off's extraction, for the
  smallest tap spread at the worse corner (`flow/hsb_top/clock_eco.tcl`). The rule it
  replaces did not converge once the taps came 129 ps apart.
- The final fix stage reads the SDC again after the balance, so that the port budgets count
  from the register nearest the balanced tree's mean arrival, and repairs setup to 0.1 ns
  and hold to 0.08 ns.

No ECO script or metal patch of an earlier layout exists: the repairs went through a new
layout of both levels, and the tree holds no script that the new layout no longer needs.

## Release 1.1

Release 1.1 recovers area with the RTL of release 1.0 unchanged. Nearby tie loads now share
one tie cell, placed at their center after global placement by the project's own repair
script (`flow/common/ties.tcl`, fanout at most 8, wire box at most 100 um half-perimeter),
which takes a partition from 5,141 tie cells to 676. The partition was sized again at 53% of
its rows and reshaped so that the width and height chains of the L meet: 1,157.28 x
1,179.36 um in place of 1,150.08 x 1,239.84 um, and a die rectangle of 3,675.84 x
2,827.44 um (10.39 mm2, 7.79 mm2 of L) in place of 3,833.28 x 2,948.40 um (11.30 mm2,
8.48 mm2). The derivation is in the floorplan notes (section Outline) and the specification
(section RTL freeze). The release also folds in the findings on release 1.0:

- `scan_in[3]` has one hold budget, on the ring budget of its chain, in the SDC and the
  partition's sign-off configuration.
- Each corner has its own hold budget on the neighbor and ring links, from the flat clock
  paths of the links (`make check-link-budget` compares them with the built layout).
- The partition views take the H-tree's clock edge at the clock pin, where they had an
  ideal edge, which is what made flat timing's reference register arrive 0.054 ns after the
  views' one in release-1. The final fix stage's setup margin is 0.05 ns, and the remaining
  gap is 0.038 ns at the slow corner (`reference_arrival.tcl` on release-1.1a).
- The final fix stage and the ECO round share one file of steps, and the partition views
  and the hand-off share one abstract writer, whose LEF carries each pin's antenna gate and
  diffusion area, so the top's `antenna` check covers the nets into the heads. An output
  pin's diffusion then counts on every layer, so the nets out of the heads are judged by
  the GDS antenna check (section Antennas in the GDS).
- `make handoff-repeat` builds the hand-off twice on one build and compares the manifests.
- Releases are named by commit, and the repository has no tags.
- The top's ECO keeps the global route of every clock net that its edits leave alone. Its
  full global route had sent one net of the top's tree round head 2 (0.550 pF against
  0.095 pF), the east half of the top's groups came 1 ns late, and the final fix delayed
  everything else after them: insertion was 5.503 ns in release-1.1 and is 4.591 ns in
  release-1.1a (record *Release 1.1 run*, section Insertion at the slow corner).
- A stage that finds its inputs unchanged notes the commit beside its stamp, so that the
  hand-off can name one commit for stages built at different commits with the same inputs.

## Release 1.2

Release 1.2 recovers clock power at both levels with the function unchanged. The
specification's section Clock power gives the breakdown, the derivations and the targets.
Release note:

- Power on the workload at the typical corner: the top's `power_mw` (four partitions and
  the top) falls from 58.42 to 38.88 mW (-33%, target at most 52.58 mW), and the clock
  buffers, repeaters, delay stages and dummy loads of both levels from 28.67 to 13.55 mW
  (-53%, target at most 20.07 mW).
- The partition's tree is sized from the slew limit: clusters of 8 within 150 um,
  `sg13g2_buf_4` levels and leaves, `sg13g2_buf_8` only at the roots, no dummy loads, and
  hold repaired with 0.08 ns of margin before routing.
- The seam counters are clock gated (RTL change after freeze, for this power report): 228
  flops of each partition that took a new value in under 1% of the workload's cycles. The
  locked testbench, coverage, mutants, equivalence, scan shift and four-state pass.
- The top's groups are fed over TopMetal from feed buffers in the spine above the H-tree's
  columns, delay cells (`sg13g2_dlygate4sd3_1`, `sg13g2_dlygate4sd1_1`, `sg13g2_buf_1`)
  stand ahead of the taps and branches in place of `sg13g2_buf_16` stages, and the ring
  node's groups are balanced. `sg13g2_buf_16` in the top's clock falls from 319 to 77.
- The final fix stage puts diodes beside the inputs of the cells that it adds before its
  route and keeps clock nets on TopMetal in the antenna rounds' global route, so the trunk
  of the H-tree stays on TopMetal (the tap spread was 121 ps without it in a preview).
- The top's supply pins are written by one step, one shape a strap end.
- New reports: `make check-clock-power` (clock power by part and cell, the free flops'
  activity, the release's targets), `make report-clock-wire` (clock wire by layer, delay
  cells on the link inputs) and `make report-release-table` (the before-and-after table of
  two builds), each shown failing on a bad input.
- The scan chain check traces clocks through delay cells, which the partition's balance
  now puts on clock nets.
- A review of the changed clock plan found six faults (design review, section Review of
  the release 1.2 clock plan); the release run covers each.

Before and after, from release-1.1r (a clean `make signoff` of release 1.1's commit
7881e9c) and release-1.2, by `make report-release-table`; the full table, with power by
kind and clock cells by type at each level, is in record *Release 1.2 run*:

| Figure | Release 1.1 (release-1.1r) | Release 1.2 (release-1.2) | Change |
|---|---|---|---|
| Top `power_mw`, four partitions and top | 58.421 mW | 38.879 mW | -33% |
| Partition `power_mw` | 11.249 mW | 7.786 mW | -31% |
| Top's own cells | 13.425 mW | 7.735 mW | -42% |
| Clock cells of both levels | 28.667 mW | 13.549 mW | -53% |
| Clock cells, partition / top | 4.712 / 9.817 mW | 2.343 / 4.179 mW | -50% / -57% |
| Partition clock cells by type | 1,812 `buf_8`, 231 small inverters | 1,251 `buf_4`, 162 `buf_8`, 6 `buf_1`, 2 `dlygate4sd1` | |
| Top clock cells by type | 319 `buf_16`, 1,106 `buf_8`, 565 inverters | 77 `buf_16`, 184 `buf_8`, 906 `buf_4`, 97 `buf_1`, 20 delay cells | |
| Partition flops on the free tree | 722, 3.481 mW | 502, 2.371 mW | |
| Leakage, partition / top | 7.63 / 5.40 uW | 6.90 / 4.67 uW | |
| Clock wire, partition | 255,085 um | 256,776 um | +1% |
| Clock wire, top | 238,684 um (TopMetal1 2,811, TopMetal2 5,639) | 219,078 um (TopMetal1 8,000, TopMetal2 12,232) | -8% |
| Link inputs with two delay cells | 51 of 54 | 54 of 54 | |
| Hold buffers, partition / top | 1.75% / 0.75% | 2.41% / 1.43% | |
| Sign-off setup / hold, partition | +0.069 / +0.012 ns | +0.032 / +0.028 ns | |
| Sign-off setup / hold, top | +0.204 / +0.027 ns | +0.113 / +0.032 ns | |
| Flat setup slow / hold fast | +0.167 / +0.012 ns | +0.067 / +0.032 ns | |
| Insertion, slow / fast | 4.591 / 2.019 ns | 3.826 / 1.580 ns | |
| Tap spread, slow / fast | 29 / 27 ps | 27 / 50 ps | |
| Skew `clk`, slow / fast | 0.606 / 0.289 ns | 0.700 / 0.357 ns | |
| Skew `ring_clk`, slow / fast | 0.696 / 0.317 ns | 0.529 / 0.226 ns | |
| IR drop, top `VSS` | 0.941% at a `buf_16` of the tree to the link 3 groups (2483, 1108) | 0.434% at a far-leaf repeater of the link 3 groups (2483, 858) | |
| IR drop, partition `VSS` | 0.057% at a tree buffer (662, 658) | 0.028% at the `clk` root buffer (582, 673) | |

Setup margin fell at both levels. The partition's worst path at sign-off is now a neighbor
link input (`east_in_word[2]` to the east dose checker's link register, +0.032 ns), whose
input delay is the link budget's, and the top's a ready input into link FIFO 1 (+0.113 ns).
`clk` skew is set by the top's own flops, which arrive from 3.127 to 3.826 ns at the slow
corner (3.985 to 4.591 ns in release-1.1a's run); the partitions' flops span 3.159 to
3.691 ns (`make check-clock-targets`).

## Closed and open

Closed:
- Release 1.4, commit b282343: one `make signoff THREADS=8` from a fresh clone with an empty
  build folder (run release-1.4, EXIT 0, 5 h 18 min). SIGNOFF PASS on the partition (29
  checks with `record`, `lock` not applicable) and the top (31 checks with `lock`, `levels`
  and `record`). Every own check of `make signoff` passes: four-state simulation, scan
  shift of both levels in both simulators, flat timing at both corners, the clock targets,
  utilization, link budgets at three corners, clock power, clock wire and the GDS antenna
  check of both levels. Its databases are byte-identical to run antenna-1's.
  `signoff run --release` passes on both levels, and `make handoff-repeat` on the two
  release runs gives HANDOFF REPEAT PASS (34 files of commit b282343).
- The antenna fault of release 1.3's top GDS (`u_link3/hold4352/A`, 261 on Metal3 in the
  stricter count): the final fix stage's diodes repair it, and release 1.4's top GDS has
  no marker over 220 (section Antennas in the GDS, record *Antennas in the GDS*).
- `make check-antenna-gds` on both levels in `make signoff`, with its bad cases in CI
  (`make check-antenna-gds-fails`: a gate whose diode joins on Metal4 fails, and passes the
  kit's deck; the same gate joined on Metal1 passes).
- Specification, interface, review table, budgets, floorplan and integration notes in `doc/`,
  with the release 1.1 outline, the review of the changed floorplan (design review, section
  Review of the release 1.1 floorplan) and the review of the release 1.2 clock plan.
- RTL of both levels, the reference model and the self-checking testbench (the model
  equals the locked one), a partition bench for the neighbor-link faults, and coverage in
  CI.
- The port repairs of 7203df6 (design review rows R5-1 to R5-4), each with a test that
  failed on release 1.2's RTL: `+test=short_runs`, the error latency and table read-back of
  `+test=core_reset`, and `make check-throughput` (in CI). `make function` passes on both
  levels with the repaired RTL.
- Release 1.3, commit 15d13f7: one `make signoff THREADS=8` from a fresh clone with an empty
  build folder, in a folder where sign-off's `lock` check applies (run repair-3, EXIT 0, 4 h
  36 min). SIGNOFF PASS on the partition (30 checks) and the top (31 checks) with `lock`,
  `levels` and `record`; every own check of `make signoff` passes: four-state simulation,
  scan shift of both levels in both simulators, flat timing at both corners, the clock
  targets, utilization, link budgets at three corners, clock power and clock wire.
  `signoff run --release` passes on both levels of that build, and `make handoff-repeat` on
  the two release runs gives HANDOFF REPEAT PASS (34 files of commit 15d13f7, every file
  equal in the two builds).
- The repaired partition: built again by run repair-1 and signed off (SIGNOFF PASS, 29
  checks, `build/signoff/head_record`), with the scan shift of its routed netlist in both
  simulators (`make check-scan-head` on the ECO's database) and the partition-alone clock
  targets and utilization.
- The repaired top: run repair-2's ECO round and final fix stage at ad0e07e, signed off
  (SIGNOFF PASS, 30 checks, `build/signoff/top_record`), with every own check of the top on
  the two sign-off runs: flat timing at both corners, tap spread, insertion, skew of `clk` and
  `ring_clk` at both corners, hold buffers and utilization, the link budgets at three
  corners, the clock power targets (clock cells of both levels 13.62 mW against at most
  20.07 mW, top `power_mw` 39.04 mW against at most 52.58 mW), the clock wire report, and
  the top's scan shift in both simulators (`make check-scan-top` on the final fix
  database).
- The final fix stage's clock balance converges (review row R5-5) and its port budgets
  follow the balanced tree (row R5-6).
- The hand-off of the repaired design, from head_record and top_record (`make handoff` at
  bdff7d2, HANDOFF PASS, 34 files).
- The interface and specification gaps of commit 329e9a0 (access bound, row group timing,
  data after a failed read, unlisted bits, and the others listed there).
- Release 1.2 built by one `make signoff` of commit 1bbff45 from a fresh clone with an empty
  build folder, where sign-off's `lock` check applies (release-1.2, 148 min at 8 threads).
  `signoff run --release`: SIGNOFF PASS on both levels, with `lock`, `levels` and `record`.
- Release 1.2's power targets: top `power_mw` 38.879 mW against at most 52.58 mW, clock
  cells of both levels 13.549 mW against at most 20.07 mW (`make check-clock-power`).
- Every own check on release-1.2: flat timing at both corners, tap spread, insertion, skew
  of `clk` and `ring_clk` at both corners, hold buffers, utilization, the link budgets at
  three corners, the four-state simulation, and the scan shift of both levels in both
  simulators (run at a599fe8 on the release databases, see Open).
- The top's tree no longer reaches its groups through a Metal2 to Metal5 tree with
  repeaters: the groups are fed over TopMetal, the top's worst `VSS` drop fell from 0.941% to
  0.434%, and `sg13g2_buf_16` in the top's clock from 319 to 77.
- The H-tree's trunk stays on TopMetal through the final fix stage (tap spread 27 / 50 ps).
- One supply pin shape a strap end at the top, written by one step.
- `ring_clk` skew back to 0.529 ns at the slow corner (0.696 ns in release 1.1): the ring
  pin chains stay `sg13g2_buf_16` and the ring node's groups are balanced.
- Release 1.1 (partition release-1.1, top release-1.1a) stays buildable from its commit
  (Commands).
- `make handoff-repeat`, `make check-link-budget`, `make check-clock-power`, `make
  report-clock-wire` and `make report-release-table`, each shown failing on a bad input, and
  the hand-off's check of stage commits shown failing on stamps of another commit.

Open:
- Five nets of the partition lie from 202.88 to 211.36 in the stricter antenna count, all
  accepted under 220. Four are inputs of the line-buffer SRAMs (`A_DIN` and `B_DIN` bits),
  whose own wire takes up to 35% of the limit, and one is the hold cell
  `u_remap_path/u_line_buffer/u_odd/hold4068` on `write_data[98]`. The partition's SRAM
  inputs have no diodes of their own, because adding them would route the partition
  again.
- After the final fix stage's legalization, 226 gates that a partition drives still have no
  diode in their row within 2 um, for want of a free site there. The stricter count passes
  all of them in release 1.4, but a new route can join a far diode only through a higher
  layer again, as it did for `hold4352`.
- `clk` skew across the levels is 0.770 ns at the slow corner against 0.8 ns in release 1.4
  (0.700 ns in release 1.2). The top's flops span 3.492 to 4.167 ns (the latest
  `u_broadcast1/row_strobe`) and the partitions' 3.397 to 3.935 ns. The final fix stage
  times the groups' new delay stages without their wires, and the two ahead of the
  aligner's gate tap came 0.067 ns later at sign-off than it timed them; whether the
  latest top flops owe their place to that was not examined.
- The ECO round's balance chose stages for 22 ps of tap spread, and after its route the
  taps were 153 ps apart at the slow corner: the round routes every net globally again, and
  branches 2 and 3 then ran 1,168 and 830 um below TopMetal (268 and 547 um in the route
  before it). The final fix stage brought the taps to 33 / 61 ps. Why the router leaves
  the H-tree's TopMetal2 guides was not found.
- The release 1.2 items below were measured on release 1.2's build and have not been
  measured again on the repaired RTL, except where the table of targets gives a figure.
- A stage of the build is stamped with the hash of its inputs' paths as well as their
  content, and the paths are absolute, so a checkout in another folder rebuilds every stage
  after synthesis: a build continues only from a work tree at the path that made it. Twice
  a make from another checkout rebuilt partition stages in repair-1's build folder and was
  stopped: once in detailed route, and once in placement after it had deleted the placement,
  which was then built again from the right path (record *Port repairs run*, runs repair-1
  and repair-2).
- Release 1.1 has not been built by one `make signoff` from a clean checkout of one
  commit. The partition comes from such a run of commit e9b7f84 and the top from that build
  taken again from its ECO round at commit 3f68338, whose change reaches only the top's ECO
  stage; every earlier stage found its inputs unchanged. Such a run takes about 5.5 hours on
  this machine.
- The scan checks of release-1.2's `make signoff` failed in the chain trace, which took the
  delay cells of the partition's balance on clock nets for a foreign clock source; commit
  a599fe8 corrects the trace, and both scan checks passed on the release databases in a run
  of their own, not in the release run.
- All 54 neighbor-link inputs carry two delay cells (51 in release-1.1r). One
  `sg13g2_dlygate4sd3_1`, the kit's longest delay cell, does not cover the fast corner's
  hold under the partition's 0.08 ns hold margin. Link budgets derived again from the new
  tree by the budgets' rule (-0.45 / -0.30 / -0.25 ns on `clk`, -0.35 ns on `ring_clk`) are
  not taken, since 0.05 ns less at the fast corner would not let one cell do the work.
- The H-tree's branches to heads 0 and 2 leave TopMetal in the top's ECO, which routes every
  net again (1,203 and 1,204 um below TopMetal in release-1.2); the final fix stage balances
  them on the ECO's extraction. Why the stock antenna round would reroute the trunk, which
  the final fix stage now prevents by holding clock layers, was not found.
- The beat input registers (178 flops a partition, a new word in 13% to 100% of cycles) stay
  on the free clock: they take the broadcast bus at the partition's edge, where no earlier
  enable exists.
- The groups are balanced to the partitions at the slow corner only; at the fast corner
  they may end up to about 0.12 ns after them (review finding R4-5), which flat hold judges
  (+0.032 ns in release-1.2).
- The partition's first global route took 2 extra rounds in release-1.2 (42 in
  release-1.1r) with Metal5 given all its tracks over the north SRAMs; the 24 output-buffer
  entry trees still start from one center.
- Sign-off's equivalence check of the partition rests 2 of its 16,029 compare points
  (`none_increment[1]` of the east and west dose counters) on 20,000 random cycles, not a
  proof; it passes with that note, as in release 1.1.
- The ties of head 3's constant `east_in` pins stand about 600 um from them, since no row
  lies nearer.
- The kit's extra DRC rules have not run on either level: sign-off leaves them out of a
  release of over 10,000 cells, and says so in its `drc` note.

## Commands

The project needs these installed tools: `signoff` (the sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, partition flow through placement with the plan check, early sign-off of both levels, four-state, counter and scan simulations, the GDS antenna check's bad cases |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make place`, `make final`, `make eco` | partition through placement, to GDS, and the routed ECO |
| `make views-routed` | the routed partition's LEF and Liberty, one corner a session |
| `make top-place`, `make top-final`, `make top-eco`, `make top-fix` | the top through placement, to GDS, its ECO round and its final fix stage |
| `make handoff`, `make handoff-repeat`, `make htree`, `make htree-table` | the hand-off views, the hand-off built twice and compared, the H-tree rebuilt from the placed top, the H-tree's branch table |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks |
| `make check-flat`, `make check-clock-targets`, `make check-link-budget` | flat timing, the clock, hold-buffer and utilization targets, and the link hold budgets against the built layout |
| `make check-plan`, `make check-fourstate`, `make check-scan-head`, `make check-scan-top` | plan check, four-state and scan shift simulations |
| `make check-antenna-gds` | the stricter copy of the kit's antenna deck on the GDS of both levels, partitions and SRAMs merged in (`check-antenna-gds-head` and `-top` for one level, `check-antenna-gds-fails` for its bad cases) |
| `make check-clock-power` | the power of each level's clock network by part and cell on sign-off's workload, the free flops' activity, and release 1.2's power targets |
| `make report-clock-wire` | routed clock wire by layer at each level and the delay cells on the partition's link inputs, from the final databases |
| `make report-release-table` | the before-and-after table of this build against another (`RELEASE_BEFORE_BUILD`) |
| `make check-counter` | the gated seam counter against the ungated one, cycle by cycle |
| `make check-throughput` | one partition at `OUTBUF_DEPTH` 8, 12, 16 and 24 with a head driver ready in 64 evenly spread cycles of 116, against 116 cycles a row |
| `make picture-head`, `make picture-top-routed` | the layout pictures |

Releases are named by their commit, and the repository has no tags. A release is built
again from a checkout of its commit with `build` empty or linked to a new folder, so that
every stage runs and stamps its result with that commit. Release 1.0 is commit 4757224.
Release 1.1's databases are those of commit 6539ca6 (the partition built at e9b7f84 and the
top's ECO and fix stages at 3f68338, every stage found current at 6539ca6). Release 1.2's
are those of commit 1bbff45, built by one `make signoff` (release-1.2). Release 1.3's are
those of commit 15d13f7 (repair-3) and release 1.4's those of commit b282343
(release-1.4), each built by one `make signoff` whose sign-off runs pass `record` at that
commit:

```
git checkout b282343      # or 15d13f7 for release 1.3, 1bbff45 for release 1.2, 6539ca6 for release 1.1, 4757224 for release 1.0
make signoff THREADS=8
signoff run signoff/hsb_head.toml -j 4 --release --out build/signoff/head_release
signoff run signoff/hsb_top.toml -j 8 --release --out build/signoff/top_release
make handoff-repeat HANDOFF_THREADS=4 HANDOFF_HEAD_OUT=build/signoff/head_release HANDOFF_TOP_OUT=build/signoff/top_release
```

At 1bbff45 `make signoff` ends as release-1.2 did: runs/signoff.csv still holds release
1.1's figures, so both sign-off runs fail `record` (and the top's `levels`), and the scan
checks' chain trace fails on the delay cells that the partition's balance puts on clock
nets. A checkout of the commit that records release 1.2 builds the same databases, since
none of its changes since 1bbff45 is read by a stage, and its sign-off runs compare with
release 1.2's recorded figures; a whole `make signoff` of that commit has not been run (its
record, release and scan runs were made on release-1.2's build).

A later commit that changes only documents, records, tests or the hand-off scripts can hand
off that build with `HANDOFF_BUILD_COMMIT` set to the release commit. A stage whose inputs a
later commit leaves unchanged does not run again and notes that commit beside its stamp, and
the hand-off accepts a stamp so noted. Release 1.1's hand-off was made with
`make handoff-repeat HANDOFF_HEAD_OUT=build/signoff/head_release HANDOFF_TOP_OUT=build/signoff/top_release`
at commit 6539ca6, and release 1.2's likewise at commit e5669b7 (record *Release 1.2 run*,
section Hand-off). Release 1.3's and 1.4's hand-offs were made at their own commits.

Runs and their records are in `runs/`.
