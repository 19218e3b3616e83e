Release 1.1 run
===============

Run release-1.1 built commit e9b7f84 from a fresh clone with an empty build folder and
8 threads, on a new machine with nothing cached::

    make signoff THREADS=8

It started at 09:12 and ended at 14:48 (5 h 36 min) with ``EXIT 2`` and two parts listed as
failed::

    signoff-top FAILED
    check-clock-targets FAILED

The top's sign-off failed only ``record``, which held release 1.0's figures, and the clock
target check failed the insertion limit at the slow corner. Both are described below. The
cause of the late insertion was found and repaired, and run release-1.1a took the top of
this build again from its ECO round: its own checks all pass, and the release runs of both
levels end in SIGNOFF PASS (sections Run release-1.1a, Release runs and Hand-off below).

=========================================== ========= =====================================
Stage                                       Ended     Took
=========================================== ========= =====================================
Partition to placement and clock tree       09:16     4 min
Partition global route                      09:25     9 min
Partition detailed route and GDS            10:06     41 min
Partition ECO round, routed views           10:37     31 min
Partition sign-off (``-j 4``)               11:33     55 min, beside the top's flow
Top to placement and clock tree             10:47     10 min
Top global route                            10:54     7 min
Top detailed route (three antenna rounds)   12:10     76 min
Top ECO round                               13:27     77 min with its GDS
Top final fix stage with its own check      14:00     33 min
Top sign-off (``-j 8``)                     14:35     35 min
Flat timing, clock targets, link budgets    14:48
=========================================== ========= =====================================

The clone lay outside the project's own folder, so sign-off's ``lock`` check was not
applicable in these runs (``not applicable: lock``). ``signoff lock`` run from the project
passed.

Partition
---------

``signoff run signoff/hsb_head.toml -j 4 --out build/signoff/head_full``::

    PASS  slack        36 of 36 items passed, 762 s
    PASS  drc          3 of 3 items passed, 3192 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_row_cycles=116 synth_cells=17212 die_area_um2=1.3648e+06 core_area_um2=1.3362e+06
      cell_area_um2=5.0037e+05 wire_length_um=1.3994e+06 power_mw=11.249 period_ns=8.695
      setup_slack_ns=0.068845 hold_slack_ns=0.011694 timed_endpoints=21382
    SIGNOFF PASS hsb_head: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures equal those of head-full-9, so the partition's flow repeats exactly from a clean
clone. The mutant notes say that 90.0% of the mutants are caught by the design's own bench.

Top
---

``signoff run signoff/hsb_top.toml -j 8 --out build/signoff/top_full``::

    PASS  antenna      1 of 1 items passed, 203 s
    PASS  lvs          11 of 11 items passed, 1411 s
    PASS  drc          3 of 3 items passed, 2107 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    FAIL  record       11 of 16 items passed, 0 s
            fail cell_area_um2: 3.6445e+05, recorded as 3.8498e+05 (within 7.7e+03)
            fail core_area_um2: 1.0344e+07, recorded as 1.125e+07 (within 2.25e+05)
            fail die_area_um2: 1.0393e+07, recorded as 1.1302e+07 (within 2.26e+05)
            fail excepted_endpoints: 398, recorded as 390 (within 0.02)
            fail wire_length_um: 2.9586e+06, recorded as 3.0411e+06 (within 6.08e+04)
    figures: bench_row_cycles=116 synth_cells=7113 die_area_um2=1.0393e+07 core_area_um2=1.0344e+07
      cell_area_um2=3.6445e+05 wire_length_um=2.9586e+06 power_mw=60.853 period_ns=8.695
      setup_slack_ns=0.17337 hold_slack_ns=0.020152 timed_endpoints=17291
    SIGNOFF FAIL hsb_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The top's rows of runs/signoff.csv still held release 1.0's figures, since no whole top run
on the new outline had ended before. Every other check passed, ``antenna`` included, which
now covers the nets into the heads with the gate areas of the partition's LEF. The figures
were then recorded from the same build with ``signoff run signoff/hsb_top.toml -j 3 --only
placement,routing,exceptions,slack,power,size,constrained,bench --record --out
build/signoff/top_record``, which printed the same figures. A whole top run that reads them
(``record`` and the rest) has not been made yet.

Project's own checks
--------------------

================================= ============================ ============================
Check                             slow                         fast
================================= ============================ ============================
Flat setup / hold (ns)            +0.045 / +0.071              +2.555 / +0.012
Tap arrival spread (ps)           29                           23
Insertion (ns), limit 5.1         **5.503, fails**             2.523
``clk`` skew (ns)                 0.771 over 22,505 flops      0.331
``ring_clk`` skew (ns)            0.733 over 589 flops         0.308
Hold buffers, top / partition     0.94% / 1.75%                0.94% / 1.75%
================================= ============================ ============================

The other checks printed::

    FOURSTATE PASS: no control output unknown in 900 core cycles from reset
    PARTITION UTILIZATION PASS: 53.1% of the rows (20001 cells, 445715 um2 in 839369 um2), target 53% within one point
    SCAN HEAD PASS: every chain delivered its pattern after exactly its length   (both simulators)
    SCAN TOP PASS: every chain delivered its pattern after exactly its length    (both simulators)
    LINK BUDGET PASS: top slow, every link and chain input's minimum delay covers its measured clock skew
    LINK BUDGET PASS: top typ, ...
    LINK BUDGET PASS: top fast, ...

Insertion at the slow corner
----------------------------

The clock target check reads, at the slow corner::

    clk top: 3485 flops, late arrival 4.732 to 5.503 ns, mean 5.103 ns
    clk head0: 4651 flops, late arrival 5.082 to 5.485 ns, mean 5.268 ns
    clk head3: 4651 flops, late arrival 5.053 to 5.466 ns, mean 5.244 ns
    u_head0/clk: 3.500 ns
    FAIL insertion: top slow, 5.503 ns from the clk port at u_broadcast0/in_valid$_DFF_PN0_/CLK (both levels), limit 5.1 ns

In release-1 the partitions' flops had a mean of about 4.40 ns and the top's 4.346 ns, and
the latest flop arrived at 4.645 ns. Every group arrived about 0.8 ns later here, with the
partition clock pins at 3.47 to 3.50 ns. The balance in the clock stage, the ECO round and
the final fix only ever adds delay, so the latest group sets where all the others end.

Cause
~~~~~

The balance lines of each stage's log name the group that set the target. The clock stage
ended with every group and the partitions' flops at 3.43 to 3.60 ns (estimated), and the
ECO round, on the extraction of the routed top, with all of them at 3.97 to 4.05 ns (target
4.009 ns). The final fix stage, on the extraction of the ECO's result, then read::

    Clock ECO round 0: target 5.181 ns, partitions 4.048 4.036 4.047 4.009, groups control 4.101,
      link3 5.181, link2 5.055, link1 4.162, link0 4.140, aligner 5.006, ... broadcast2_gates 5.019, ...
    Clock ECO: 144 delay stages in 12 rounds

The east half of the top's groups (``link2``, ``link3``, ``aligner`` and the gates of
``broadcast2`` and ``broadcast3``) came about 1 ns after the rest, and the fix stage put 12
stages of ``sg13g2_buf_16`` after each partition branch and every other tap to meet them. A
walk from each late tap back to ``htree_top`` on the sign-off extraction found 0.52 ns of
wire between ``clkbuf_1_1_0_htree_top_clk`` and ``clkbuf_1_1_1_htree_top_clk``, two spine
buffers 414 um apart, on the branch that feeds all of the east groups. Their net
``clknet_1_1_0_htree_top_clk`` had 0.095 pF and 435 ohm in the extraction of the routed top
and 0.550 pF and 2,232 ohm in that of the ECO's result. Its guides in the ECO's database run
west along the spine to x = 1,296 um, down to the south band on Metal4, east along it on
Metal5 to x = 2,462 um and back up to the spine: the ECO routes every net globally again,
and its new global route sent this net round head 2. Of the 25 clock nets whose capacitance
grew most by ratio between the two extractions, every other one stayed under 0.065 pF.

Repair
~~~~~~

The ECO now keeps the global route of every clock net that its edits do not touch
(``flow/hsb_top/eco_edits.tcl`` notes each clock net's pins and guides before any edit, and
``flow/hsb_top/eco_guides.tcl`` restores the guides of each one whose pins, masters and
places are unchanged after the new global route). This changes only the top's ECO stage and
what follows it. Run release-1.1a below took the top again from its ECO round.

Run release-1.1a: the top again from its ECO round
--------------------------------------------------

Run release-1.1a built commit 3f68338 on the build of release-1.1, in the same clone, with
8 threads::

    make top-fix THREADS=8
    make signoff-top SIGNOFF_JOBS=8
    make check-flat; make check-clock-targets; make check-link-budget
    make check-scan-top SCAN_HEAD_DB=... SCAN_TOP_DB=...    (the routed partition and the fixed top)

Commit 3f68338 changes only ``eco_edits.tcl`` and ``eco_guides.tcl``, which only the top's
ECO stage reads, so every stage before it reported ``inputs unchanged`` and the partition,
its views and its sign-off run of release-1.1 stand. The ECO stage ran from 16:04 to 17:42
(98 min with the extraction of the routed top and its GDS) and the final fix stage to 18:03
(21 min). The ECO log reads::

    ECO: 1414 clock nets with a global route noted
    Clock ECO: 36 delay stages in 4 rounds
    ECO: 0 global routing overflow markers in .../eco_congestion.rpt
    ECO: 1225 of 1414 clock nets keep their global route
    ECO: 0 nets over an antenna rule after 5 rounds of repair

and the final fix stage's balance, on the extraction of the ECO's result::

    Clock ECO round 0: target 4.209 ns, partitions 4.059 4.047 4.075 4.012, groups control 4.073,
      link3 4.209, link2 4.032, link1 4.151, link0 4.117, aligner 4.067, ... aligner_gates 4.056
    Clock ECO: 27 delay stages in 2 rounds

Every group and partition now came within 0.20 ns of the others after the ECO, in place of
1.17 ns, and the fix stage added 27 delay stages in place of 144.
``clknet_1_1_0_htree_top_clk`` kept its spine route (its capacitance no longer stands among
the 25 largest growths by ratio between the two extractions).

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/hsb_top.toml -j 8 --out build/signoff/top_full`` passed every check
but ``record``::

    PASS  drc          3 of 3 items passed, 2726 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 396, recorded as 398 (within 0.02)
            fail power_mw: 58.421, recorded as 60.853 (within 1.22)
    figures: bench_row_cycles=116 synth_cells=7113 die_area_um2=1.0393e+07 core_area_um2=1.0344e+07
      cell_area_um2=3.5872e+05 wire_length_um=2.9416e+06 power_mw=58.421 period_ns=8.695
      setup_slack_ns=0.20406 hold_slack_ns=0.027201 timed_endpoints=17290
    SIGNOFF FAIL hsb_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The workload's power fell by 2.4 mW with 117 fewer delay stages of ``sg13g2_buf_16`` in
the clock tree (clock power of this run 9.91 mW; release-1.1's was not kept), and two
fewer endpoints fall under the exceptions. The figures were recorded from
this build from the project folder (``signoff run signoff/hsb_top.toml -j 4 --only
placement,routing,exceptions,slack,power,size,constrained,bench --record --out
build/signoff/top_record``), and the release run below reads them.

Own checks on release-1.1a
~~~~~~~~~~~~~~~~~~~~~~~~~~

================================= ============================ ============================
Check                             slow                         fast
================================= ============================ ============================
Flat setup / hold (ns)            +0.167 / +0.071              +2.485 / +0.012
Tap arrival spread (ps)           29                           27
Insertion (ns), limit 5.1         4.591                        2.019
``clk`` skew (ns)                 0.606 over 22,505 flops      0.289
``ring_clk`` skew (ns)            0.696 over 589 flops         0.317
Hold buffers, top / partition     0.75% (168) / 1.75% (536)    0.75% / 1.75%
================================= ============================ ============================

The clock target check reads at the slow corner::

    clk top: 3485 flops, late arrival 3.985 to 4.591 ns, mean 4.209 ns
    clk head0: 4651 flops, late arrival 4.071 to 4.474 ns, mean 4.257 ns
    clk head3: 4651 flops, late arrival 4.046 to 4.459 ns, mean 4.238 ns
    u_head0/clk: 2.489 ns
    PASS insertion: top slow, 4.591 ns from the clk port at u_broadcast1/row_strobe$_DFF_PN0_/CLK (both levels), limit 5.1 ns
    CLOCK TARGETS PASS: top slow

The partition clock pins now see the edge at 2.47 to 2.49 ns, one ns earlier. The link
budgets pass at the slow, typical and fast corners, the top's scan shift passes in both
simulators, and the partition's utilization is 53.1%. The partition's scan shift and the
four-state simulation were not run again, since their inputs did not change; their
release-1.1 results stand.

Reference registers
~~~~~~~~~~~~~~~~~~~

``reference_arrival.tcl`` at the slow corner (``BUDGET_LEVEL=top`` and ``views``) on
release-1.1a::

    flat reference u_broadcast3/in_data[92]$_DFF_P_/CLK: late 4.2469 ns, nominal 4.0446 ns (mean of all flops 4.0449 ns)
    views reference u_link3/gen_slot[3].entry_q[19]$_DFF_P_/CLK: late 4.2094 ns, nominal 4.0089 ns (mean of the top's flops 4.0089 ns)
    difference: 0.0375 ns late
    partitions' flops as the views model them: mean late 4.2635 ns, 0.0542 ns after the top's

The flat reference register, the flop nearest the mean of both levels' flops, trails the
views' one, nearest the mean of the top's flops alone, by 0.038 ns (0.054 ns in release-1),
because the partitions' flops end the balance 0.04 to 0.06 ns after the top's: the balance
stops once each group is within half a delay stage (0.05 ns) of the target. The final fix
stage's 0.05 ns setup margin covers the 0.038 ns, and flat setup passes at +0.167 ns.

Release runs
~~~~~~~~~~~~

Both release runs were made from the project folder with ``build`` linked to release-1.1's
build, so sign-off's ``lock`` check ran (commit 3f68338; the top's run read
runs/signoff.csv with the figures just recorded, committed with this record)::

    signoff run signoff/hsb_head.toml -j 6 --release --out build/signoff/head_release
      PASS  record       16 of 16 items passed, 0 s
      figures: ... cell_area_um2=5.0037e+05 wire_length_um=1.3994e+06 power_mw=11.249 period_ns=8.695
        setup_slack_ns=0.068845 hold_slack_ns=0.011694 timed_endpoints=21382 exceptions=16 excepted_endpoints=592
      SIGNOFF PASS hsb_head: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/hsb_top.toml -j 8 --release --out build/signoff/top_release
      PASS  drc          3 of 3 items passed, 2151 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        2 of 2 items passed, 0 s
      PASS  record       16 of 16 items passed, 0 s
      figures: ... cell_area_um2=3.5872e+05 wire_length_um=2.9416e+06 power_mw=58.421 period_ns=8.695
        setup_slack_ns=0.20406 hold_slack_ns=0.027201 timed_endpoints=17290 exceptions=12 excepted_endpoints=396
      SIGNOFF PASS hsb_top: 31 passed; not applicable: frozen, rebuilt, faults

They took about 20 and 36 minutes. Each printed the same figures as the run before it on the
same build. Sign-off's clock check reads a port skew of 0.182 ns on ``clk`` at the slow
corner (limit 0.5 ns) and a mean clock arrival of the top's registers of 4.009 ns.

Hand-off
~~~~~~~~

The hand-off's provenance check took one build commit for every stamp, and the partition's
stamps name e9b7f84 and the top's ECO and fix stamps 3f68338. Commit 6539ca6 lets a stage
that finds its inputs unchanged note the current commit beside its stamp
(``STAMP.current``), and the check accept a stamp so noted at the build commit. Before the
stages were run at 6539ca6, the check failed as it must::

    HANDOFF FAIL: head:eco: built at e9b7f84... clean, not at 6539ca6... clean, and not found current at 6539ca6... either
    HANDOFF FAIL: head:views_routed: built at e9b7f84... clean, not at 6539ca6... clean, and not found current at 6539ca6... either
    HANDOFF FAIL: top:fix: built at 3f68338... clean, not at 6539ca6... clean, and not found current at 6539ca6... either

``make top-fix THREADS=8`` at 6539ca6 then found all 18 stages' inputs unchanged, ran none
and noted the commit, and the hand-off was built twice on that build from the two release
runs::

    make handoff-repeat HANDOFF_THREADS=4 HANDOFF_HEAD_OUT=build/signoff/head_release \
      HANDOFF_TOP_OUT=build/signoff/top_release HANDOFF_HEAD_RUN=release-1.1 HANDOFF_TOP_RUN=release-1.1a
    HANDOFF PASS: build/handoff, 34 files of commit 6539ca6
    handoff 1 took 623 s
    handoff 2 took 651 s
    HANDOFF REPEAT PASS: 15 made files equal (0 apart from volatile lines), 19 copied files equal (0 apart from volatile lines)

The manifest names each stamp with the commit that built it and the commit at which it was
found current, for example ``stamp top:fix build/flow/hsb_top/stamps/fix 3f68338... clean
current at 6539ca6...``. ``make handoff-repeat-fails`` on the same build passed: the
comparison failed on the top's slow timing model with one digit changed. The hand-off's
H-tree table gives 17 or 18 ``sg13g2_buf_16`` a branch, 3,553 to 4,766 um of wire and
2.423 to 2.452 ns from root to tap at the slow corner (spread 29 ps).

Not run or not checked
----------------------

- One ``make signoff`` from a clean checkout of the commit that is released. The partition
  comes from release-1.1 (e9b7f84, clean clone) and the top from release-1.1a (3f68338 on
  the same build); every stage before the top's ECO found its inputs unchanged.
- The partition's scan shift and the four-state simulation were not run again on
  release-1.1a, whose change does not reach them.
- The kit's extra DRC rules, which sign-off leaves out of a release of over 10,000 cells.
