Runs
====

One row for each run that decided something. Figures are at the slow corner
(1.08 V, 125 C) in mode ``func`` unless the row says otherwise. Placement timing has ideal
clocks, placement parasitics, 5% derates, 250 ps setup uncertainty, scan flops and clock
gates. Overflow is the global router's after five rounds (``make route-probe-top``) up to
top-place-5, and after 30 rounds from then on. Runs on a working tree name the commit that
holds the same files.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - head-place-1
     - hsb_head
     - working tree after 01321bf (RTL of 01321bf; flow files changed before their first commit)
     - placement
     - +0.233
     - 0
     - -0.655 (before the tree)
     - not run
     - not run
     - 24,484
     - 478,853
   * - head-place-2
     - hsb_head
     - 52f3837 (repeated exactly by ci-de42396)
     - placement
     - +0.483
     - 0
     - -0.656 (before the tree)
     - not run
     - not run
     - 24,482
     - 478,751
   * - ci-de42396 (placement part)
     - hsb_head
     - de42396
     - placement, plan check, early sign-off
     - +0.483
     - 0
     - -0.656 (before the tree)
     - not run
     - not run
     - 24,482
     - 478,751
   * - head-route-1
     - hsb_head
     - working tree after 393f7f6 (the route hooks of the commit that adds this row)
     - routed, GDS
     - +0.479 (fast +1.170)
     - 0
     - -0.743 (fast -0.323)
     - 0
     - 0 (router)
     - 27,368
     - 534,510
   * - head-route-2
     - hsb_head
     - working tree after 4166711 (SRAM clock branches and the first ECO stage)
     - routed, ECO, GDS; sign-off run stopped during drc
     - sign-off slack passes
     - 0
     - sign-off slack passes
     - 0
     - 0 (router)
     - not counted
     - not measured
   * - head-route-3
     - hsb_head
     - e8dfd74 (frozen RTL, clock pin on the west edge, ECO with antenna repair)
     - routed, ECO, GDS, views; whole sign-off run (head-full-3)
     - +0.037 (fast +0.999)
     - 0
     - +0.138 (fast +0.025)
     - 0
     - drc: see head-full-3
     - 27,044
     - 532,364
   * - top-route-1
     - hsb_top
     - working tree after d6407ae (partition clock pin at its center)
     - clock tree; global route stopped at pin access (DRT-0073)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - about 14,500
     - not measured
   * - top-route-2
     - hsb_top
     - working tree after 0ae55e3 (stand-in partition views, tree nets with the tree builder's wider rule)
     - clock tree; global route stopped by hand after 25 rounds
     - 0 at placement
     - 0 at placement
     - -0.225 at placement
     - about 11,300 (round 25)
     - not run
     - 12,509 placed
     - not measured
   * - top-route-3
     - hsb_top
     - f1c5cdc (stand-in partition views, tree nets without a wider rule)
     - clock tree; global route failed after 30 rounds
     - 0 at placement
     - 0 at placement
     - -0.225 at placement
     - 6,057
     - not run
     - 12,509 placed
     - not measured
   * - head-full-5
     - hsb_head
     - 77c3991 (head-route-3's routed database with the ECO of 0f500f3, which sizes up SRAM input drivers)
     - whole sign-off run: SIGNOFF PASS, drc 3,384 s (head-full-4 before it failed only on a stale pending row)
     - +0.037 (sign-off)
     - 0
     - +0.007 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 16,200 as sign-off counts them (buffers and ties aside)
     - 532,380
   * - top-route-4
     - hsb_top
     - working tree of 0f500f3 (stand-in partition views, aligner at the inner corner); scratch folder
     - clock tree, global route; stopped in the H-tree guide hook
     - not timed
     - not timed
     - not timed
     - 3 placed, 0 after the tree
     - not run
     - 12,516 placed
     - not measured
   * - top-route-5
     - hsb_top
     - 0f500f3 (routed partition views of head-full-4)
     - detailed route reached 0 violations; stopped for the new clock tree
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - not counted
     - not measured
   * - top-route-6, top-full-1
     - hsb_top
     - 59b736a (group taps in the top's clock tree)
     - routed, ECO, GDS; sign-off run of every check but drc (top-full-1)
     - -0.051 (recovery -1.099)
     - -0.051 setup and -10.470 recovery, in all
     - sign-off hold passes; flat -0.393 (fast -0.253)
     - 0
     - 0 (router); sign-off drc not run
     - 17,239 routed, partitions aside (1,931 diodes, 3,555 ties)
     - 364,961
   * - top-eco2-1
     - hsb_top
     - 4bd41bb (a second ECO round, since taken out)
     - ECO round on top-full-1's extraction; stopped at the placement check (DPL-0033)
     - -1.099 before the round
     - not read
     - +0.019 before the round
     - 0
     - not written
     - not written
     - not written
   * - top-whole-1
     - hsb_top
     - 7c5191f (worktree with copies of top-route-6's result)
     - whole sign-off run with --record; stopped after 75 minutes (lvs error for want of the partition's report in the worktree, a drc deck killed out of memory)
     - not read
     - not read
     - not read
     - not read
     - not finished
     - not read
     - not read
   * - top-drc-1
     - hsb_top
     - 7c5191f (the same worktree, with the partition's sign-off output)
     - sign-off drc alone on top-route-6's ECO layout; 8 of 9 decks ended, extra4 still running after 4 h at landing
     - not run
     - not run
     - not run
     - not run
     - 0 markers in the 8 decks that ended
     - not run
     - not run
   * - top-route-7, top-full-2
     - hsb_top
     - d4245c7 (gate taps, ring tap, fanout split, clock balance on the extraction; routed views on sign-off's extraction)
     - routed, ECO round 1 (the whole top routed again), GDS; sign-off run of every check but drc (top-full-2)
     - -1.671 (recovery); setup repaired
     - -60.48 recovery, in all
     - -0.058 fast (4 endpoints in the ring node); flat the same
     - 0
     - 0 (router); sign-off drc not run
     - 17,842 as sign-off places them, partitions aside
     - 371,439
   * - top-whole-2
     - hsb_top
     - faada0c (the kit's extra DRC rules left out, ``[decks] extra_rules = false``)
     - whole sign-off run with ``--record`` on top-route-7's first ECO round (35 min)
     - -1.671 (recovery), as top-full-2
     - -60.48 recovery, in all
     - -0.058 fast, as top-full-2
     - 0
     - 0 markers (main rules; extra rules not run)
     - 17,842
     - 371,439
   * - top-route-8, top-probe-1
     - hsb_top
     - working tree between faada0c and ba98854, without ``leaf_eco.tcl`` (ring flops' tree rebuilt, repair at half the limits, new buffers sized by span)
     - ECO round 1, GDS; sign-off parasitics, slack, clocks, electrical, antenna (top-probe-1)
     - +0.133 (recovery passes)
     - 0
     - +0.017
     - 0
     - 0 (router)
     - not counted
     - not measured
   * - top-route-9, top-full-3
     - hsb_top
     - ba98854 (far clock pins get their own leaves)
     - ECO round 1, GDS; whole sign-off run with ``--record``, SIGNOFF OPEN (43 min)
     - +0.060
     - 0
     - -0.021 fast (2 scan inputs); flat -0.050 fast
     - 0
     - 0 (router); sign-off drc passes (main rules)
     - 18,084
     - 383,965
   * - top-route-9 round 2, top-probe-3
     - hsb_top
     - ba98854 (``make top-eco2``, 0.2 of the tracks held back)
     - ECO round 2, GDS; sign-off parasitics, slack, clocks, electrical, antenna (top-probe-3)
     - -0.150 (3 endpoints from ``hd3_ready``)
     - -0.375
     - -0.022 fast (1 endpoint)
     - 0
     - 0 (router)
     - not counted
     - not measured
   * - head-full-6
     - hsb_head
     - ba98854 (the partition's flow unchanged since 77c3991 but for the top's ECO options)
     - rebuilt on another machine from an empty build folder (``make views-routed THREADS=8``, 35 min); whole sign-off run: SIGNOFF PASS, 29 checks, drc 1,286 s, every recorded figure equal to head-full-5
     - +0.037 (sign-off)
     - 0
     - +0.007 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 16,200 as sign-off counts them (buffers and ties aside)
     - 532,380
   * - top-route-10, top-full-4
     - hsb_top
     - ba98854
     - rebuilt from an empty build folder (``make top-eco THREADS=8``, 70 min), the same leaf and ring ECO lines as top-route-9; whole sign-off run on a copy of its ECO results (variant ``eco_r9``, 25 min): SIGNOFF OPEN, 29 passed, every figure equal to top-full-3
     - +0.060
     - 0
     - -0.021 fast (2 scan inputs); flat -0.050 fast
     - 0
     - 0 (router); sign-off drc passes (main rules)
     - 18,084
     - 383,965
   * - top-route-11, top-probe-4
     - hsb_top
     - 6ceba76 with ``TOP_RING_PINS=1`` (run before the switch was added, with the chains always on)
     - ECO round 1 with repeaters to every partition ring_clk pin, GDS; sign-off parasitics, slack, clocks, electrical, antenna (top-probe-4)
     - -0.254 (4 endpoints from ``hd1_ready``)
     - -0.522
     - -0.003 fast (1 scan input)
     - 0
     - 0 (router)
     - not counted
     - not measured
   * - top-route-11 round 2, top-probe-5
     - hsb_top
     - 6ceba76 with ``TOP_RING_PINS=1`` (``make top-eco2``)
     - ECO round 2, GDS; sign-off parasitics, slack, clocks, electrical, antenna (top-probe-5); every clock target passes
     - -0.707 (8 endpoints from ``hd2_ready``)
     - -2.308
     - passes
     - 0
     - 0 (router)
     - not counted
     - not measured
   * - head-full-7
     - hsb_head
     - f816e7d (the partition's flow unchanged since 77c3991 but for the top's ECO options)
     - rebuilt on a new machine from an empty build folder (``make views-routed THREADS=8``, 30 min); whole sign-off run (``make signoff-head THREADS=4``, 25 min): SIGNOFF PASS, 30 checks with the locked die area goal, every recorded figure equal to head-full-5
     - +0.037 (sign-off)
     - 0
     - +0.007 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 16,200 as sign-off counts them
     - 532,380
   * - top-route-12
     - hsb_top
     - f816e7d
     - ring flops' tree, ring pin repeaters and far leaves in the clock stage; routed, first ECO round, GDS; stopped by a working-tree change before its fix stage
     - -0.136 on the extraction after the ECO round
     - -0.294
     - -0.038 on the extraction after the ECO round
     - 0
     - 0 (router)
     - not counted
     - not measured
   * - top-probe-6
     - hsb_top
     - f816e7d
     - top-route-12 routed before its ECO, on sign-off's extraction, one corner a session: the ``hd2_ready`` hold path traced to a 1.5 mm unbuffered clock wire into link FIFO 2's tap
     - -0.944 (before the ECO)
     - not measured
     - -0.030 fast at ``hd2_ready`` (-0.048 worst)
     - 0
     - not run
     - not counted
     - not measured
   * - top-probe-7, top-probe-8
     - hsb_top
     - 9524e7b and 9717882 (``final_fix.tcl`` run by hand on a copy of top-route-12's ECO result)
     - final fix stage, incremental route of 139 and 79 nets; sign-off parasitics, slack, electrical, clocks; own clock targets and flat timing on top-probe-8
     - +0.017 (probe-8; probe-7 -0.022)
     - 0
     - +0.012 (probe-8); flat +0.004 fast
     - 0
     - 0 (router)
     - not counted
     - not measured
   * - top-route-13, top-full-5
     - hsb_top
     - 2073ca2 to the route, 3d715f6 ECO round, 0406188 fix stage, sign-off at 7578a02 (a worktree of main with a build folder of its own)
     - heads on the 9.12 um origin grid, tap repeater chains; routed, ECO round, final fix stage, GDS; whole sign-off run with ``--record``
     - +0.036 (sign-off)
     - 0
     - +0.007 fast (sign-off); flat +0.007 fast
     - 0
     - 0 (router)
     - see runs/signoff.csv
     - see runs/signoff.csv
   * - top-route-13 fix 2, top-full-6
     - hsb_top
     - d0fcef5 (fix stage again on top-route-13's ECO result, in a third worktree)
     - final fix stage with setup repaired to 0.1 ns, GDS; whole sign-off run with ``--record``; own checks all pass, flat timing at both corners included
     - +0.108 (sign-off); flat +0.054
     - 0
     - +0.008 fast (sign-off); flat +0.008 fast
     - 0
     - 0 (router); sign-off drc passes (main rules)
     - 17,865 (fill aside, 2,287 diodes)
     - see runs/signoff.csv
   * - release-1
     - hsb_head
     - 4757224 (release 1.0; fresh clone, empty build folder)
     - ``make signoff THREADS=8``: routed, ECO round, views, whole sign-off run, then ``signoff run --release``; same layout as head-full-7
     - +0.037 (sign-off)
     - 0
     - +0.007 (sign-off)
     - 0
     - 0 (router); sign-off drc passes with the kit's extra rules
     - 27,257 (fill aside)
     - 532,380 (sign-off)
   * - release-1
     - hsb_top
     - 4757224 (release 1.0; fresh clone, empty build folder)
     - ``make signoff THREADS=8``: routed, ECO round, final fix stage, whole sign-off run, own checks, then ``signoff run --release`` and ``make handoff`` (runs/release.rst); same layout as top-route-13 fix 2
     - +0.108 (sign-off); flat +0.054
     - 0
     - +0.008 fast (sign-off); flat +0.008 fast
     - 0
     - 0 (router); sign-off drc passes (main rules)
     - 17,865 (fill aside, 2,287 diodes)
     - 384,980 (sign-off)
   * - top-place-1
     - hsb_top
     - working tree after 01321bf (stand-in partition views; flow files changed before their first commit)
     - placement
     - -2.163
     - -17.67
     - -0.555 (before the tree)
     - 17,979
     - not run
     - 13,262
     - 313,198
   * - top-place-5
     - hsb_top
     - 52f3837
     - placement
     - 0 (worst +1.03)
     - 0
     - -0.24 (before the tree)
     - 4,530
     - not run
     - 12,672
     - 307,042
   * - head-place-3
     - hsb_head
     - working tree after 652c494 (shared ties on release 1.0's outline)
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 20,035
     - 446,032 (49.4% of the old rows)
   * - head-place-4
     - hsb_head
     - 8265c59
     - placement on 1,157.28 x 1,179.36 um (first try stopped on unpowered rows in the macro gaps)
     - +0.406
     - 0
     - -0.656 (before the tree)
     - not run
     - not run
     - 20,023
     - 445,891 (53.1%)
   * - head-route-4 to head-route-6
     - hsb_head
     - working trees after 55cc487 and bc21256
     - global route 0 overflow after 27 rounds; with the new link budgets the antenna reroute failed at 30 rounds; 50 rounds passed, detailed route stuck at 2 to 9 TopMetal1 shorts, stopped
     - +0.018 at global route
     - 0
     - not judged
     - 0 (27 and 45 rounds)
     - 2 to 9 (router), stopped
     - not counted
     - not measured
   * - head-route-7
     - hsb_head
     - working tree after bc21256 (pins a free track from the straps)
     - routed 0 violations; ECO round stopped in its incremental global route (GRT-0232)
     - not timed
     - not timed
     - not timed
     - 0 (45 rounds)
     - 0 (router)
     - not counted
     - not measured
   * - head-route-8, head-full-8, head-full-9
     - hsb_head
     - 6d8985f (north pin buffers below their pins)
     - routed, ECO, views; whole sign-off run: every check passes but ``record`` (figures of release 1.0); figures recorded, then head-full-9: SIGNOFF PASS
     - +0.069 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0 (43 rounds)
     - 0 (router); sign-off drc passes
     - not counted
     - 500,373 (sign-off)
   * - top-place-6, top-place-7
     - hsb_top
     - 8265c59 (placed partition views)
     - placement on 3,675.84 x 2,827.44 um; top-place-7 puts ties in their loads' fence
     - 0
     - 0
     - -0.275 (before the tree)
     - 228 (probe, 30 rounds)
     - not run
     - 9,297
     - not measured
   * - top-route-14
     - hsb_top
     - working tree after 6d8985f (routed partition views of head-route-8)
     - clock tree; global route with a third held back: 144 overflow after 30 rounds
     - not timed
     - not timed
     - not timed
     - 144
     - not run
     - not counted
     - not measured

   * - release-1.1 (partition)
     - hsb_head
     - e9b7f84 (fresh clone, ``make signoff THREADS=8``)
     - routed, ECO, views; sign-off: SIGNOFF PASS (figures of head-full-9)
     - +0.069 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0 (42 rounds)
     - 0; sign-off drc passes
     - 22,801
     - 500,373 (sign-off)
   * - release-1.1 (top), top_record
     - hsb_top
     - e9b7f84 (same run)
     - routed, ECO, final fix; sign-off passes every check but ``record`` (release 1.0's figures); figures recorded; insertion 5.503 ns at slow fails the clock targets
     - +0.173 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0 (19 rounds)
     - 0; sign-off drc passes
     - 14,705
     - 364,449 (sign-off)
   * - release-1.1a (top), top_record, top_release
     - hsb_top
     - 3f68338 (release-1.1's build, from the ECO round: ``make top-fix signoff-top THREADS=8``); release run from the project folder at 3f68338, with the figures just recorded in runs/signoff.csv not yet committed
     - ECO with clock routes kept, final fix; sign-off passes all but ``record``; figures recorded; ``--release`` SIGNOFF PASS (31 checks); insertion 4.591 ns at slow passes
     - +0.204 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0 (19 rounds, base route unchanged)
     - 0; sign-off drc passes
     - 14,610
     - 358,720 (sign-off)
   * - head_release
     - hsb_head
     - 3f68338 (release-1.1's build)
     - ``signoff run --release``: SIGNOFF PASS (30 checks)
     - +0.069
     - 0
     - +0.012
     - 0 (42 rounds)
     - 0
     - 22,801
     - 500,373
   * - release-1.1r
     - both
     - 7881e9c, fresh clone, ``make signoff THREADS=8``
     - sign-off of both levels and every own check, ``EXIT 0``; the breakdown of release 1.1's power (record *Clock power*)
     - partition +0.068, top as release-1.1a
     - 0
     - partition +0.012
     - 0 (42 rounds)
     - 0
     - 22,801 and 14,610
     - 500,370 and 358,720
   * - head-power-1
     - hsb_head
     - dd2d6eb with the gated seam counters (80b3d61)
     - routed; ECO stopped in global route (GRT-0232) after 192 hold buffers
     - not run
     - not run
     - -0.133 before the ECO (extraction, fast)
     - 0 (30 rounds)
     - not run
     - not run
     - not run
   * - head-power-2
     - hsb_head
     - f50b4c3 (hold margin 0.08 ns, SRAM clock buffers kept)
     - sign-off: all pass but ``electrical`` (fanout 16 on two gated trees' roots) and ``record``; power 7.642 mW
     - +0.007
     - 0
     - +0.030
     - 0 (35 rounds)
     - 0; sign-off drc passes
     - not counted
     - 477,100
   * - head-power-3
     - hsb_head
     - 72c407c, fresh clone
     - global route stage stopped (GRT-0232) after its 80 hold buffers
     - not run
     - not run
     - not run
     - 0 (26 rounds), then congestion in the antenna reroute
     - not run
     - not run
     - not run
   * - top-power-1
     - hsb_top
     - top scripts of 54de7c6 against head-power-2's views
     - final fix and sign-off: fails ``gatesim``, ``clocks`` (port skew 0.532 ns), ``levels``, ``record``; power 38.36 mW; clock targets fail (skew, insertion 5.101 ns, tap spread 100 ps)
     - +0.052 (sign-off)
     - 0
     - +0.006 (sign-off); flat -0.019 fast
     - 0
     - 0; sign-off drc passes
     - not counted
     - 331,890
   * - head-power-4
     - hsb_head
     - 124471f, fresh clone
     - global route stage stopped in the antenna reroute (GRT-0232); run again from its clock stage with Metal5 at full tracks (f412477): passes in 2 rounds
     - not run
     - not run
     - not run
     - 0 (34 rounds), then 1 in the antenna reroute; 0 (2 rounds) with Metal5 full
     - not run
     - not run
     - not run
   * - head-power-5
     - hsb_head
     - f412477, fresh clone
     - routed views and sign-off: every check passes but ``record``; power 7.786 mW
     - +0.032
     - 0
     - +0.028
     - 0 (2 rounds)
     - 0; sign-off drc passes
     - not counted
     - 482,360
   * - top-power-2
     - hsb_top
     - 40cfd90 (top of head-power-5's clone), against head-power-5
     - final fix and sign-off: fails ``levels`` and ``record`` only; power 38.89 mW; tap spread 121 / 111 ps fails, every other clock target, flat timing, link budgets and clock power pass
     - +0.100 (sign-off); flat +0.067
     - 0
     - +0.032 (sign-off); flat +0.032 fast
     - 0
     - 0; sign-off drc passes
     - not counted
     - 336,687
   * - top-power-2b
     - hsb_top
     - top-power-2's ECO result, final fix with diodes at new cells' inputs
     - final fix; sign-off parasitics, slack, clocks, electrical, antenna pass; tap spread 27 / 50 ps
     - flat +0.067
     - 0
     - flat +0.032 fast
     - 0
     - not run
     - not counted
     - not counted
   * - top-power-2c
     - hsb_top
     - top-power-2's ECO result, 2b with incremental antenna rounds
     - final fix; tap spread 85 / 89 ps (trunk on Metal3 again)
     - flat +0.067
     - 0
     - flat +0.032 fast
     - 0
     - not run
     - not counted
     - not counted
   * - top-power-2d
     - hsb_top
     - as 2c, cells held before the incremental route
     - final fix; tap spread 85 / 89 ps (trunk 1,873 um below TopMetal)
     - flat +0.067
     - 0
     - flat +0.032 fast
     - 0
     - not run
     - not counted
     - not counted
   * - top-power-2e
     - hsb_top
     - top-power-2's ECO result, diodes at every gate of the changed nets
     - final fix; trunk 1,870 um below TopMetal after two stock antenna rounds; not timed
     - not run
     - 0
     - not run
     - 0
     - not run
     - not counted
     - not counted
   * - top-power-2f
     - hsb_top
     - top-power-2's ECO result, 2b's diodes and clock nets on TopMetal in the antenna rounds' global route
     - final fix; sign-off parasitics, slack, clocks, electrical, antenna pass; tap spread 27 / 50 ps
     - flat +0.067
     - 0
     - flat +0.032 fast
     - 0
     - not run
     - not counted
     - not counted
   * - release-1.2
     - both
     - 1bbff45, fresh clone, ``make signoff THREADS=8`` (148 min); record runs and ``--release`` runs at a599fe8 on its build
     - sign-off of both levels; every own check; scan checks failed in the chain trace and passed at a599fe8; ``--release``: SIGNOFF PASS on both levels; hand-off built twice and equal
     - partition +0.032, top +0.113, flat +0.067
     - 0
     - partition +0.028, top +0.032, flat +0.032 fast
     - 0 (2 rounds), top 0 (15 rounds)
     - 0
     - 22,420 and 13,904
     - 482,362 and 336,900
   * - repair-0
     - both
     - work tree with the RTL of the first port repair (before ``core_lost``), ``make signoff THREADS=8``
     - stopped in the top's flow after 56 min, when ``+test=core_reset`` failed on that RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - not counted
     - not measured
   * - repair-1
     - both
     - work tree with the RTL, flow and sign-off files of 7203df6, empty build folder, ``make signoff THREADS=8``; partition sign-off from 329e9a0 on its build
     - partition: routed, ECO, views, SIGNOFF PASS (``head_record``); top: routed, ECO round clean of antennas, final fix stage failed (FLW-0951)
     - partition +0.088
     - 0
     - partition +0.026 fast
     - partition 0
     - partition 0
     - 22,565 (partition)
     - 485,336 (partition)
   * - repair-2
     - hsb_top
     - work tree at 0e86512, 45a8eeb and ad0e07e on repair-1's build: the top's ECO round and three final fix stages; sign-off at ad0e07e
     - final fix 1: hold -0.021 ns at sign-off's slack check; final fix 2: SIGNOFF PASS, setup +0.009 ns; final fix 3: SIGNOFF PASS (``top_record``), every own check passes
     - top +0.051, flat +0.113
     - 0
     - top +0.061 fast, flat +0.031 fast
     - ECO 0
     - 0
     - 14,115 (top)
     - 338,373 (top)
   * - repair-3
     - both
     - 15d13f7 from a fresh clone with an empty build folder, ``make signoff THREADS=8``; ``--release`` runs on its build
     - SIGNOFF PASS on both levels (``head_full``, ``top_full``) with ``record``, every own check passes; ``--release`` SIGNOFF PASS on both levels
     - partition +0.088, top +0.051, flat +0.113
     - 0
     - partition +0.026, top +0.061, flat +0.031 fast
     - ECO 0
     - 0
     - 22,565 and 14,115
     - 485,336 and 338,373
   * - antenna-1
     - both
     - partition from the tree of 32429c4, top from 351cfa2 on and its final fix at e1a3c6c, empty build folder, 8 threads; parts by their own targets
     - SIGNOFF PASS on both levels (``head_full``, ``top_full``) with ``record``, every own check passes; GDS antenna check: top before the final fix 261.05 (fail), after it no marker over 220
     - partition +0.088, top +0.084, flat +0.142
     - 0
     - partition +0.026, top +0.061, flat +0.031 fast
     - ECO 0
     - 0
     - 22,565 and 14,436
     - 485,336 and 340,120
   * - release-1.4
     - both
     - b282343 from a fresh clone with an empty build folder, ``make signoff THREADS=8``; ``--release`` runs and hand-off on its build
     - SIGNOFF PASS on both levels (``head_full``, ``top_full``) with ``record``, every own check passes, GDS antenna check passes on both levels; ``--release`` SIGNOFF PASS on both levels; databases byte-identical to antenna-1's
     - partition +0.088, top +0.084, flat +0.142
     - 0
     - partition +0.026, top +0.061, flat +0.031 fast
     - ECO 0
     - 0
     - 22,565 and 14,436
     - 485,336 and 340,120

Records
-------

- `Partition placement <head_place.rst>`_: head-place-1 and head-place-2.
- `Top placement <top_place.rst>`_: top-place-1 to top-place-5.
- `Partition clock tree and routing <head_route.rst>`_: head-route-1 to head-route-3, and
  the signed-off run head-full-5.
- `Top clock tree and routing <top_route.rst>`_: the global-route probes, top-route-1 to
  top-route-7, the top's sign-off runs top-full-1 and top-full-2, the second ECO round
  top-eco2-1, the stopped whole run top-whole-1, the drc run top-drc-1, the whole run top-whole-2, top-route-8 and top-route-9 with the whole run top-full-3.
- `Release 1.0 <release.rst>`_: release-1, the ``make signoff`` run of release 1.0 with
  its ``--release`` runs, the hand-off and the H-tree rebuilt from the placed top.
- `Area recovery <area_recovery.rst>`_: release 1.1's shared ties and new outline,
  head-place-3 to head-route-8 with the sign-off runs head-full-8 and head-full-9, top-place-6, top-place-7
  and the top's route on the new die.
- `Release 1.1 run <release_1_1.rst>`_: release-1.1, the ``make signoff`` run of commit
  e9b7f84 from a fresh clone, the cause of its late clock insertion, release-1.1a (the top
  again from its ECO round), the release runs of both levels and the hand-off.
- `Clock power <clock_power.rst>`_: release-1.1r and its breakdown, the partition's clock
  stage tries head-cts-A to -M, head-power-1 to head-power-5, the partition's global route,
  the top's clock stage tries top-power-cts-1 to -3, top-power-1 through sign-off, and
  top-power-2 with the final fix stage's tries top-power-2b to -2f.
- `Release 1.2 run <release_1_2.rst>`_: release-1.2, the ``make signoff`` run of commit
  1bbff45 from a fresh clone, its record and release runs, the before-and-after table
  against release-1.1r and the hand-off.
- `Testbench mutants <mutants.rst>`_: the mutant draws before and after the survivors were
  answered.
- `Port repairs run <port_repairs.rst>`_: the four RTL faults and their tests, repair-0,
  repair-1 with the partition's sign-off, the partition stages rebuilt by mistake, the
  top's stopped final fix stage, repair-2 with the new clock balance, three final fix
  stages and the top's sign-off, and repair-3, the ``make signoff`` run of release 1.3
  (commit 15d13f7) from a fresh clone, with its release runs and hand-off.
- `Antennas in the GDS <antenna.rst>`_: the antenna fault of release 1.3's top GDS, its
  cause, the final fix stage's diodes, run antenna-1 with its sign-off and GDS antenna
  checks, and release-1.4, the ``make signoff`` run of release 1.4 (commit b282343) from a
  fresh clone, with its release runs and hand-off.
