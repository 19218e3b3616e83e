Release 1.2 run
===============

Run release-1.2 built commit 1bbff45 from a fresh clone with an empty build folder and
8 threads, with nothing else on the machine, in a folder where sign-off's ``lock`` check
applies::

    git clone <project> src && cd src
    make signoff THREADS=8

It started at 11:02 and ended at 13:30 (148 min) with ``EXIT 2`` and four parts listed as
failed::

    signoff-head FAILED
    check-scan-head FAILED
    check-scan-top FAILED
    signoff-top FAILED

Both sign-off runs failed only on what the record held: the partition's ``record``
(release 1.1's figures) and the top's ``levels`` (the partition's run said FAIL) and
``record``. ``lock`` passed on both levels. The scan checks stopped in their chain trace
before any simulation: the clock of chain 0 reached ``delaybuf_50_clk_cell03149``, an
``sg13g2_dlygate4sd1_1`` that the partition's balance put on a clock net, and the trace
accepted only buffers, inverters and clock gates on a clock path. Commit a599fe8 lets the
trace pass delay cells as it passes buffers; both scan checks then passed on the release
run's databases (section Scan shift). Every other own check passed at the first try.

=========================================== ========= =====================================
Stage                                       Ended     Took
=========================================== ========= =====================================
Partition synthesis to clock tree           11:04     2.5 min
Partition global route (2 extra rounds)     11:06     2 min
Partition detailed route                    11:29     24 min
Partition GDS, ECO round, routed views      11:41     12 min
Partition sign-off (``-j 4``)               12:12     31 min, beside the top's flow
Four-state simulation                       12:12
Top synthesis to clock tree                 11:45     4 min
Top global route (15 extra rounds)          11:48     3 min
Top detailed route                          12:27     39 min
Top GDS and ECO round                       13:03     36 min
Top final fix stage with its own check      13:10     7 min
Top sign-off (``-j 8``)                     13:24     14 min
Flat timing, clock targets, link budgets,   13:30     6 min
clock power, clock wire
=========================================== ========= =====================================

The times are the stage stamps' and reports' modification times. Release 1.1's clean run
(release-1.1r, same machine) took 149 min.

Sign-off
--------

``signoff run signoff/hsb_head.toml -j 4 --out build/signoff/head_full`` (from ``make
signoff``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1843 s
    PASS  drc          3 of 3 items passed, 1869 s
    FAIL  record       13 of 16 items passed, 0 s
    figures: bench_row_cycles=116 synth_cells=17280 die_area_um2=1.3648e+06 core_area_um2=1.3362e+06
      cell_area_um2=4.8236e+05 wire_length_um=1.3936e+06 power_mw=7.7858 period_ns=8.695
      setup_slack_ns=0.032407 hold_slack_ns=0.027878 timed_endpoints=21428 exceptions=16
      excepted_endpoints=588 max_delays_ns=8.695
    SIGNOFF FAIL hsb_head (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/hsb_top.toml -j 8 --out build/signoff/top_full``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 852 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       12 of 16 items passed, 0 s
    figures: bench_row_cycles=116 synth_cells=7113 die_area_um2=1.0393e+07 core_area_um2=1.0344e+07
      cell_area_um2=3.369e+05 wire_length_um=2.8482e+06 power_mw=38.879 period_ns=8.695
      setup_slack_ns=0.11283 hold_slack_ns=0.032146 timed_endpoints=17285 exceptions=12
      excepted_endpoints=386 max_delays_ns=8.695
    SIGNOFF FAIL hsb_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

The partition's figures equal head-power-5's (a build of f412477 in another clone). The
top's clock targets and flat timing equal top-power-2f's (the same final fix stage tried on
top-power-2's ECO result); its sign-off setup slack is +0.113 ns against top-power-2's
+0.100 ns, and its power 38.879 mW against 38.89 mW.

Record and release runs
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off writes figures into runs/signoff.csv only in a run of its own, never in a release
run. The figures were recorded from the release build, at commit a599fe8 (whose change
reaches only the scan check and the release table), with ``--record`` and the checks that
measure them::

    signoff run signoff/hsb_head.toml -j 8 --record --only bench,size,placement,routing,power,slack,exceptions,record --out build/signoff/head_record
    signoff run signoff/hsb_head.toml -j 4 --record --only clocks,constrained,sdc,record --out build/signoff/head_record2
    signoff run signoff/hsb_top.toml -j 6 --record --only bench,size,placement,routing,power,slack,exceptions,clocks,constrained,sdc,record --out build/signoff/top_record

Each printed the same figures as the ``make signoff`` run. The release runs followed, on
the same build from the same folder, so ``lock`` ran and ``record`` read the figures just
written (committed with this record)::

    signoff run signoff/hsb_head.toml -j 8 --release --out build/signoff/head_release
      PASS  lock         3 of 3 items passed, 0 s
      PASS  drc          3 of 3 items passed, 286 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  record       16 of 16 items passed, 0 s
      figures: bench_row_cycles=116 synth_cells=17280 die_area_um2=1.3648e+06 core_area_um2=1.3362e+06
        cell_area_um2=4.8236e+05 wire_length_um=1.3936e+06 power_mw=7.7858 period_ns=8.695
        setup_slack_ns=0.032407 hold_slack_ns=0.027878 timed_endpoints=21428 exceptions=16
        excepted_endpoints=588 max_delays_ns=8.695
      SIGNOFF PASS hsb_head: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/hsb_top.toml -j 8 --release --out build/signoff/top_release
      PASS  lock         3 of 3 items passed, 0 s
      PASS  drc          3 of 3 items passed, 1076 s
              note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
      PASS  levels       1 of 1 items passed, 0 s      (build/signoff/head_release/report.json says PASS)
      PASS  goals        2 of 2 items passed, 0 s
      PASS  record       16 of 16 items passed, 0 s
      figures: bench_row_cycles=116 synth_cells=7113 die_area_um2=1.0393e+07 core_area_um2=1.0344e+07
        cell_area_um2=3.369e+05 wire_length_um=2.8482e+06 power_mw=38.879 period_ns=8.695
        setup_slack_ns=0.11283 hold_slack_ns=0.032146 timed_endpoints=17285 exceptions=12
        excepted_endpoints=386 max_delays_ns=8.695
      SIGNOFF PASS hsb_top: 31 passed; not applicable: frozen, rebuilt, faults

They took 6 and 18 minutes (14:12 to 14:18, 14:26 to 14:44). The partition's equivalence
check passed with a note that 2 of its 16,029 compare points
(``u_dose_checker.u_east.none_increment[1]`` and the west one) rest on 20,000 random cycles,
not a proof.

Project's own checks
--------------------

From ``make signoff`` on the release build (``make check-flat check-clock-targets
check-link-budget check-clock-power report-clock-wire``):

================================= ============================ ============================
Check                             slow                         fast
================================= ============================ ============================
Flat setup / hold (ns)            +0.067 / +0.169              +2.435 / +0.032
Tap arrival spread (ps), 100      27                           50
Insertion (ns), limit 5.1         3.826                        1.580
``clk`` skew (ns), 0.8            0.700 over 22,537 flops      0.357
``ring_clk`` skew (ns), 0.8       0.529 over 589 flops         0.226
Hold buffers, top / partition     1.43% / 2.41%                1.43% / 2.41%
================================= ============================ ============================

The other checks printed::

    FOURSTATE PASS: no control output unknown in 900 core cycles from reset
    PARTITION UTILIZATION PASS: 53.3% of the rows (20079 cells, 446997 um2 in 839369 um2), target 53% within one point
    LINK BUDGET PASS: top slow, every link and chain input's minimum delay covers its measured clock skew
    LINK BUDGET PASS: top typ, ...
    LINK BUDGET PASS: top fast, ...
    Clock cells of both levels: 4 x 2.343 + 4.179 = 13.549 mW, target 20.066 mW
    Top power_mw 38.879, target 52.579
    CLOCK POWER PASS: top, 1334 clock cells and 3617 clock loads, table in build/flatcheck/power/top.tsv
    CLOCK WIRE PASS: head, 1644 clock nets, 256776.0 um of clock wire
    CLOCK WIRE PASS: top, 1409 clock nets, 219077.6 um of clock wire

The final fix stage printed the H-tree's spine nets: the trunk 1,522 um on TopMetal and
420 um below, the branches to heads 1 and 3 1,197 and 694 um on TopMetal (8 and 629 um
below), and the branches to heads 0 and 2 wholly below TopMetal (1,203 and 1,204 um), as
the ECO's route left them. The fix stage balances on the ECO's extraction, and the tap
spread is 27 ps.

Scan shift
~~~~~~~~~~

At commit a599fe8, on the release run's ECO database of the partition and final database
of the top (``make check-scan-head check-scan-top`` with ``SCAN_HEAD_DB`` and
``SCAN_TOP_DB`` as ``make signoff`` sets them)::

    chain 0: 1622 flops on clk, not inverting
    chain 1: 1624 flops on clk, not inverting
    chain 2: 1621 flops on clk, not inverting
    chain 3: 116 flops on ring_clk, not inverting
    SCAN HEAD PASS in both simulators
    SCAN TOP PASS in both simulators

Before and after
----------------

Generated by ``python3 flow/check/release_table.py release-1.1r BUILD_1_1R release-1.2
build`` (``make report-release-table``) from the clean run of release 1.1's commit 7881e9c
(release-1.1r, record *Clock power*) and this run. Power is sign-off's per-instance power on
the workload at the typical corner, grouped by ``make check-clock-power``; clock wire and
link delay cells are ``make report-clock-wire`` on each level's final database; timing,
area, leakage and IR drop are sign-off's figures and items; the clock targets are ``make
check-clock-targets``. Sums over the power table's rows, each rounded to 0.1 uW, can differ
from the check's own totals in the last digit.

========================================== ============================================================================== ============================================================== ======
Figure                                     release-1.1r                                                                   release-1.2                                                    Change
========================================== ============================================================================== ============================================================== ======
Top power_mw, four partitions and top (mW) 58.421                                                                         38.879                                                         -33%
Partition power_mw (mW)                    11.249                                                                         7.786                                                          -31%
Top's own cells (mW)                       13.425                                                                         7.735                                                          -42%
Clock cells of both levels (mW)            28.667                                                                         13.549                                                         -53%
Clock cells, partition (mW)                4.712                                                                          2.343                                                          -50%
Clock cells, top (mW)                      9.817                                                                          4.179                                                          -57%
Leakage, partition / top (uW)              7.63 / 5.40                                                                    6.90 / 4.67
Cell area, partition / top (um2)           500,373 / 358,720                                                              482,362 / 336,900
Sign-off setup / hold, partition (ns)      +0.069 / +0.012                                                                +0.032 / +0.028
Sign-off setup / hold, top (ns)            +0.204 / +0.027                                                                +0.113 / +0.032
Flat setup slow / hold fast (ns)           +0.167 / +0.012                                                                +0.067 / +0.032
Insertion, slow / fast (ns)                4.591 / 2.019                                                                  3.826 / 1.580
Tap spread, slow / fast (ps)               29 / 27                                                                        27 / 50
Skew clk, slow / fast (ns)                 0.606 / 0.289                                                                  0.700 / 0.357
Skew ring_clk, slow / fast (ns)            0.696 / 0.317                                                                  0.529 / 0.226
Hold buffers, partition                    1.75% (536 cells)                                                              2.41% (712 cells)
Hold buffers, top                          0.75% (168 cells)                                                              1.43% (299 cells)
Link inputs with 1 / 2 delay cells (of 54) 3 / 51                                                                         0 / 54
IR drop VDD, partition                     0.042% at clkbuf_leaf_88_clk_regs (626, 654)                                   0.030% at clkbuf_0_clk_regs (572, 670)
IR drop VSS, partition                     0.057% at clkbuf_5_5_0_clk_regs (662, 658)                                     0.028% at clkbuf_regs_0_clk (582, 673)
IR drop VDD, top                           0.321% at htree_branch1_delay14259 (1315, 1361)                                0.232% at htree_branch0_eco1_2 (1310, 1361)
IR drop VSS, top                           0.941% at clkbuf_2_2_1_htree_top_clk_pin_htree_tap_link3_gates_r1 (2483, 1108) 0.434% at clkbuf_1_0_0_htree_tap_link3_clk_far1_r0 (2483, 858)
========================================== ============================================================================== ============================================================== ======

Partition clock wire (um), by layer

========== ============ =========== ======
Layer      release-1.1r release-1.2 Change
========== ============ =========== ======
Metal2     66,896       64,349      -4%
Metal3     116,530      114,792     -1%
Metal4     48,295       51,707      +7%
Metal5     23,299       25,833      +11%
TopMetal1  65           95          +47%
all layers 255,085      256,776     +1%
========== ============ =========== ======

Top clock wire (um), by layer

========== ============ =========== ======
Layer      release-1.1r release-1.2 Change
========== ============ =========== ======
Metal2     87,949       75,063      -15%
Metal3     107,086      99,538      -7%
Metal4     16,753       11,919      -29%
Metal5     18,446       12,325      -33%
TopMetal1  2,811        8,000       +185%
TopMetal2  5,639        12,232      +117%
all layers 238,684      219,078     -8%
========== ============ =========== ======

Partition (each of four): clock network by kind (count, mW with the wire's share in brackets)

======== =========================== =================== ===================
Clock    Kind                        release-1.1r        release-1.2
======== =========================== =================== ===================
clk      SRAM clock buffers          4, 0.041 (0.004)    4, 0.041 (0.004)
clk      SRAMs                       4, 1.875 (0.000)    4, 1.875 (0.000)
clk      clock gates                 91, 0.164 (0.000)   99, 0.176 (0.000)
clk      delay stages of the balance 27, 0.361 (0.078)   23, 0.256 (0.088)
clk      dummy loads                 94, 0.276 (0.000)   0, 0.000 (0.000)
clk      dummy loads, gated          161, 0.001 (0.000)  0, 0.000 (0.000)
clk      flops behind a clock gate   4137, 0.649 (0.000) 4365, 0.648 (0.000)
clk      flops on the free tree      722, 3.481 (0.000)  502, 2.371 (0.000)
clk      leaf buffers                138, 1.988 (0.321)  65, 0.788 (0.264)
clk      leaf buffers, gated         918, 0.182 (0.040)  966, 0.125 (0.039)
clk      other clock loads           0, 0.000 (0.000)    2, 0.000 (0.000)
clk      tree stages                 111, 1.706 (0.373)  85, 1.049 (0.362)
clk      tree stages, gated          545, 0.101 (0.019)  241, 0.046 (0.017)
ring_clk clock gates                 3, 0.001 (0.000)    3, 0.001 (0.000)
ring_clk delay stages of the balance 0, 0.000 (0.000)    1, 0.003 (0.001)
ring_clk dummy loads                 2, 0.000 (0.000)    0, 0.000 (0.000)
ring_clk dummy loads, gated          1, 0.000 (0.000)    0, 0.000 (0.000)
ring_clk flops behind a clock gate   77, 0.009 (0.000)   77, 0.009 (0.000)
ring_clk flops on the free tree      39, 0.045 (0.000)   39, 0.045 (0.000)
ring_clk leaf buffers                8, 0.025 (0.010)    8, 0.019 (0.009)
ring_clk leaf buffers, gated         18, 0.002 (0.000)   18, 0.001 (0.000)
ring_clk tree stages                 13, 0.029 (0.005)   7, 0.014 (0.005)
ring_clk tree stages, gated          3, 0.000 (0.000)    3, 0.000 (0.000)
======== =========================== =================== ===================

Partition (each of four): clock cells by type (count, mW)

==================== ============ ===========
Cell                 release-1.1r release-1.2
==================== ============ ===========
sg13g2_buf_1         0, 0.000     6, 0.015
sg13g2_buf_4         0, 0.000     1251, 1.525
sg13g2_buf_8         1812, 4.659  162, 0.794
sg13g2_dlygate4sd1_1 0, 0.000     2, 0.008
sg13g2_inv_1         179, 0.007   0, 0.000
sg13g2_inv_2         20, 0.011    0, 0.000
sg13g2_inv_4         32, 0.036    0, 0.000
==================== ============ ===========

Top's own: clock network by kind (count, mW with the wire's share in brackets)

======== ====================================== =================== ===================
Clock    Kind                                   release-1.1r        release-1.2
======== ====================================== =================== ===================
clk      H-tree partition branches              16, 0.441 (0.112)   10, 0.308 (0.107)
clk      H-tree top branch                      1, 0.031 (0.013)    1, 0.111 (0.086)
clk      H-tree trunk                           2, 0.116 (0.064)    2, 0.113 (0.061)
clk      SRAMs                                  1, 0.047 (0.000)    1, 0.047 (0.000)
clk      clock gates                            47, 0.093 (0.003)   47, 0.092 (0.003)
clk      delay stages of the balance            158, 3.358 (0.291)  86, 0.688 (0.183)
clk      dummy loads                            12, 0.004 (0.000)   0, 0.000 (0.000)
clk      dummy loads, gated                     551, 0.009 (0.000)  0, 0.000 (0.000)
clk      far-leaf repeaters                     97, 2.307 (0.630)   32, 0.542 (0.162)
clk      flops behind a clock gate              3295, 1.675 (0.000) 3295, 1.661 (0.000)
clk      flops on the free tree                 190, 0.923 (0.000)  190, 0.915 (0.000)
clk      group feeds and entry stages           0, 0.000 (0.000)    20, 0.310 (0.212)
clk      group leaves                           28, 0.540 (0.201)   28, 0.397 (0.172)
clk      group leaves, gated                    793, 0.649 (0.171)  794, 0.436 (0.156)
clk      group taps                             35, 0.714 (0.031)   47, 0.331 (0.105)
clk      group tree stages below the tap        57, 0.882 (0.247)   53, 0.607 (0.208)
clk      group tree stages below the tap, gated 158, 0.193 (0.044)  141, 0.143 (0.043)
clk      other clock loads                      0, 0.000 (0.000)    2, 0.000 (0.000)
clk      top tree to the group taps             13, 0.364 (0.188)   0, 0.000 (0.000)
ring_clk clock gates                            3, 0.001 (0.000)    3, 0.001 (0.000)
ring_clk delay stages of the balance            0, 0.000 (0.000)    3, 0.002 (0.000)
ring_clk dummy loads                            1, 0.000 (0.000)    0, 0.000 (0.000)
ring_clk dummy loads, gated                     1, 0.000 (0.000)    0, 0.000 (0.000)
ring_clk flops behind a clock gate              77, 0.006 (0.000)   77, 0.006 (0.000)
ring_clk flops on the free tree                 48, 0.054 (0.000)   48, 0.054 (0.000)
ring_clk other clock loads                      1, 0.000 (0.000)    0, 0.000 (0.000)
ring_clk ring_clk leaves                        15, 0.053 (0.004)   15, 0.045 (0.005)
ring_clk ring_clk leaves, gated                 18, 0.001 (0.000)   18, 0.001 (0.000)
ring_clk ring_clk tree stages                   31, 0.154 (0.056)   31, 0.146 (0.056)
ring_clk ring_clk tree stages, gated            3, 0.000 (0.000)    3, 0.000 (0.000)
======== ====================================== =================== ===================

Top's own: clock cells by type (count, mW)

==================== ============ ===========
Cell                 release-1.1r release-1.2
==================== ============ ===========
sg13g2_buf_1         0, 0.000     97, 0.225
sg13g2_buf_16        319, 6.966   77, 1.730
sg13g2_buf_4         0, 0.000     906, 1.275
sg13g2_buf_8         1106, 2.838  184, 0.866
sg13g2_dlygate4sd1_1 0, 0.000     16, 0.061
sg13g2_dlygate4sd3_1 0, 0.000     4, 0.023
sg13g2_inv_1         563, 0.013   0, 0.000
sg13g2_inv_2         2, 0.001     0, 0.000
==================== ============ ===========

The script ended ``RELEASE TABLE PASS: release-1.2 against release-1.1r``.

``make report-release-table-fails`` shows the table failing when the tap spread line is
taken out of the slow corner's clock target log.

Hand-off
--------

At commit e5669b7, which records the release, ``make views-routed top-fix THREADS=8`` found
every stage's inputs unchanged and noted the commit beside each stamp, and the hand-off was
built twice on the release build from the two release runs (14:52 to 15:08)::

    make handoff-repeat HANDOFF_THREADS=4 HANDOFF_HEAD_OUT=build/signoff/head_release \
      HANDOFF_TOP_OUT=build/signoff/top_release HANDOFF_HEAD_RUN=release-1.2 HANDOFF_TOP_RUN=release-1.2
    HANDOFF PROVENANCE PASS: commit e5669b780cc973fa092fde5e6ba67485a3c45d28
    HANDOFF PASS: build/handoff, 34 files of commit e5669b7
    handoff 1 took 454 s
    handoff 2 took 445 s
    HANDOFF REPEAT PASS: 15 made files equal (0 apart from volatile lines), 19 copied files equal (0 apart from volatile lines)

The manifest names each stamp with the commit that built it and the commit at which it was
found current, for example ``stamp top:fix build/flow/hsb_top/stamps/fix 1bbff45... clean
current at e5669b7...``, and both sign-off runs with their verdict (PASS). The hand-off's
H-tree table gives 9 or 10 ``sg13g2_buf_16`` a branch (17 or 18 in release-1.1a), 3,228 to
4,517 um of wire counted from the root, and 1.462 to 1.489 ns from root to tap at the slow
corner (spread 27 ps; 50 ps at the fast corner).

Not run or not checked
----------------------

- The kit's extra DRC rules, which sign-off leaves out of a release of over 10,000 cells.
- The scan checks of ``make signoff`` failed in the release run itself, on the chain trace
  (above); they passed at a599fe8 on the same databases, in a run of their own.
- The branches of the H-tree to heads 0 and 2 leave TopMetal2 in the ECO, which routes every
  net again; why the stock antenna round reroutes the trunk was not found (record *Clock
  power*, section Top against head-power-5).
