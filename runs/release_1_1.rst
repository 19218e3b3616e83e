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
target check failed the insertion limit at the slow corner. Both are described below.
Release 1.1 is therefore not signed off at the top, and its own checks do not all pass.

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
the latest flop arrived at 4.645 ns. Every group now arrives about 0.8 ns later, with the
partition clock pins at 3.47 to 3.50 ns. The balance in the clock stage, the ECO round and
the final fix only ever adds delay, so the latest group sets where all the others end.
Which group or branch of the new outline set the 0.8 ns has not been found yet. The
stage reports of the clock tree and of each balance step must be read for it. Skew and flat
timing still pass, so the fix is to cut the latest branch and balance the rest to it, not
to add margin.

Not run or not checked
----------------------

- A whole top sign-off run against the recorded figures, and ``signoff run --release`` on
  either level. The top's ``--release`` run was started on the same build and stopped
  before it ended.
- ``make handoff`` and ``make handoff-repeat`` on this build.
- ``reference_arrival.tcl``, which would show whether the flat reference still trails the
  views' reference at the slow corner after the views took the H-tree's clock edge. Flat
  setup passes at +0.045 ns with the fix stage's 0.05 ns margin, so the margin is not
  measured against the cause here.
- The kit's extra DRC rules at the top.
