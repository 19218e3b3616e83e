Port repairs run
================

Four faults of release 1.2's RTL were found at the ports and in the crossings of the core
reset (design review, rows R5-1 to R5-4):

- Short runs of ring bytes addressed to a node, each followed by one idle cycle, held the
  node's pending access off, because the completion stayed frozen from the end of one run
  into the start of the next. After 40 runs of five bytes a collect still read busy.
- The core reset changed ``core_down`` and ``request`` between ring edges, and both reached
  the ring node's completion flops and the data register's clock gate without a
  synchronizer.
- The flops that drive the mask, grid and seed macros' enable, write and address were
  cleared asynchronously, each at its own point of the reset tree, so a reset during a
  waiting table write could write at a mixed address.
- At ``OUTBUF_DEPTH`` = 8 a head driver that is ready in 64 evenly spread cycles of 116
  lost throughput: the line buffer's 32 write cycles stall the reads, and the driver takes
  about 18 beats in that time.

The tests came first (commit 7aa66c6) and failed on release 1.2's RTL: ``+test=short_runs``
in all five nodes (status 81, expected 82) and ``make check-throughput`` in 32 of its 64
runs, every run at depths 8 and 12. The repair is commit 7203df6.

Cycles a row from row 8 to row 39 over the eight phases of ``make check-throughput``:

======= ================= ================= =================
Depth   Ideal FIFO,       Top link FIFO,    Both FIFOs,
        release 1.2 RTL   release 1.2 RTL   7203df6
======= ================= ================= =================
8       127.55 to 127.58  129.39            116.00
12      119.39 to 119.48  121.68 to 121.74  116.00
16      116.00            116.00            116.00
24      116.00            116.00            116.00
======= ================= ================= =================

First layout, stopped
---------------------

A first ``make signoff THREADS=8`` of the repair started at 01:47 and was stopped at 02:43,
in the top's flow, because the new ``+test=core_reset`` failed on its RTL::

    ERROR at 1135103.1 ns: node 2 address 000001cc reads 1141a858 (error 0) after the core resets, expected 590b2784

Each wrong word was the data of a write that its node had reported as ended with an error.
The completion saw ``core_down`` through its synchronizer, two edges late, while the
request was raised on ``core_down`` itself. A short reset that ended while a frame held the
completion left a window in which the node raised the request and failed the access at one
edge, and the core then made the write. The repair adds ``core_lost``, which keeps the
failure and holds the request low until the access ends, and raises the request only on
the synchronized flag. The bench then passed all 14 runs.

Run repair-1
------------

Run repair-1 is ``make signoff THREADS=8`` of a work tree whose RTL, flow scripts,
constraints and sign-off configurations equal those of commit 7203df6 (its testbench was
still release 1.2's), started at 02:44 with an empty build folder. At 04:48 its parent
``make signoff`` was stopped, so that the sign-off runs and own checks would run with the
new testbench instead; its ``make top-fix`` went on to the end.

=========================================== ========= ======================================
Stage                                       Ended     Took
=========================================== ========= ======================================
Partition synthesis and floorplan           02:44     under 1 min
Partition placement, tree, global route     02:51     7 min
Partition detailed route                    03:22     31 min
Partition GDS                               03:25     3 min
Partition ECO round                         03:41     16 min
Partition routed views                      03:44     3 min
Top synthesis to global route               03:53     9 min
Top detailed route with 5 antenna rounds     05:46     1 h 53 min
Top GDS                                     05:49     3 min
Top ECO round, 5 antenna rounds             06:51     1 h 2 min
Top final fix stage                         06:59     failed (FLW-0951)
=========================================== ========= ======================================

The top's detailed route took three times as long as in release-1.2, on a machine loaded
by other work. Its first pass ended with 0 violations after 19 min, and the stock antenna
repair then found 85, 53, 39, 16 and 8 nets in five rounds, each a new routing pass of 10
to 18 min, and left 16 nets for the ECO round and the final fix stage. In the fifth round
one maze-routing worker of the router's guide-tiles pass ran alone on one thread for about
20 minutes (``FlexDR::guideTilesFlow``, ``FlexGridGraph::search`` in a stack sample)::

    [INFO DRT-0199]   Number of violations = 66.
    [INFO DRT-0195] Start 4th guides tiles iteration.

The top's ECO round's antenna repair found 41, 12, 6 and 2 nets and ended with none::

    ECO: 0 nets over an antenna rule after 5 rounds of repair

The final fix stage then stopped in its clock balance::

    Clock ECO round 0: target 3.757 ns, partitions 3.757 3.687 3.628 3.723, groups control 3.486, aligner 3.410, ...
    Clock ECO round 1: target 3.757 ns, partitions 3.757 3.776 3.721 3.723, groups control 3.569, aligner 3.485, ...
    Clock ECO round 2: target 3.757 ns, partitions 3.757 3.776 3.819 3.813, groups control 3.659, aligner 3.575, ...
    Clock ECO round 29: target 3.757 ns, partitions 4.630 4.658 4.701 4.694, groups control 3.659, ...
    [ERROR FLW-0951] clock ECO: groups and partitions still apart after 30 rounds

The four taps started 129 ps apart (3.628 to 3.757 ns), against 27 ps in release-1.2's
run. A branch that trails the latest by over half a stage takes a stage of about 0.095 ns
(design review, row R4-4), and with the taps that far apart each stage put its branch past
the others, so from round 2 on the partitions took turns to pass each other and rose above
the target by about 0.1 ns a round, while the groups stopped just under it. The rule needs a
stop for a branch that is already at or past the target; it was not changed in this run.
The top's sign-off and every top-level own check therefore did not run. The repaired RTL
changes the top's own netlist only in the ring node, the aligner, the row sequencer and the
top's registers; why the taps came 129 ps apart, and why the top's route needed five
antenna rounds, was not found.

Partition stages rebuilt by mistake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 04:41 a ``make picture-head`` from a second checkout of the same files rebuilt the
partition's floorplan, placement, tree and global route in repair-1's build folder, at 4
threads, and was stopped in detailed route. A stage's stamp hashes its inputs' paths as
well as their content, and the stamp paths are absolute, so that checkout found every stage
after synthesis out of date. The GDS, the ECO round and the routed views were not touched.
``make route THREADS=8`` from repair-1's work tree then built those stages again (04:59 to
05:31), and the new ``5_route.odb`` equals byte for byte the ``6_1_fill.odb`` that the
final stage had taken from the first build; the COMPONENTS and NETS of its DEF equal
those of ``6_final.def``. Every later stage then found its inputs unchanged.

Sign-off
--------

``signoff run signoff/hsb_head.toml -j 4 --record --out build/signoff/head_record``, from
a checkout of 329e9a0 (the new testbench runs included) on repair-1's build::

    PASS  slack        36 of 36 items passed, 674 s
    PASS  bench        13 of 13 items passed, 1174 s
    PASS  rtl          7 of 7 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 2948 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hsb_head: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition's worst setup slack is +0.088 ns (release 1.2: +0.032 ns) and hold +0.026 ns
at the fast corner (+0.028 ns). ``rtl`` again rests 2 of 16,044 compare points on random
cycles (the two ``none_increment[1]``). A sign-off run of repair-1's partition from the
work tree, with release 1.2's testbench, was stopped after it started, in favor of this one.

The top has no sign-off run.

Own checks
----------

============================================ ================================================
Check                                        Result on repair-1
============================================ ================================================
``make check-throughput``                    64 of 64 runs at 116.00 cycles a row
``make check-throughput-fails``              64 of 64 runs fail, as required
``make function`` (both levels)              pass (top bench 14 runs, partition 13)
Seeds 2 to 7 of ``short_runs``,              pass, in a scratch Verilator build of the
``core_reset``, ``ring_reset``, ``workload`` bench with sign-off's options
``make check-fourstate``                     pass (in repair-1's ``make signoff``)
``make check-scan-head`` on the ECO database pass in Verilator and Icarus, 4 chains
``check-clock-targets FLAT_LEVEL=head``      pass: hold buffers 3.08% (917 cells), skew of
                                             the partition alone ``clk`` 0.506 / 0.216 ns,
                                             ``ring_clk`` 0.169 / 0.062 ns (slow / fast)
Partition utilization                        53.2% of the rows, target 53% within one point
Flat timing, tap spread, link budgets,       not run: no routed top
clock power, top scan shift
============================================ ================================================

Before and after
----------------

Partition figures from sign-off (release-1.2's recorded figures against head_record):

=============================== ================ ================
Figure                          release-1.2      repair-1
=============================== ================ ================
Cells at synthesis              17,280           17,209
Routed cells                    22,420           22,565
Cell area                       482,362 um2      485,336 um2
Wire length                     1.394 m          1.397 m
Setup slack, slow               +0.032 ns        +0.088 ns
Hold slack, fast                +0.028 ns        +0.026 ns
Power, workload, typical        7.786 mW         7.877 mW
IR drop, worst rail             0.030%           0.051%
Hold buffers                    2.41%            3.08%
Timed endpoints                 21,428           21,421
=============================== ================ ================

Not run or not checked
----------------------

- Everything above the partition after the top's ECO round: the final fix stage, sign-off, flat
  timing, tap spread, insertion and skew across levels, link budgets at three corners,
  clock power, the top's scan shift, the hand-off and its repeat.
- The access completion bound of the interface (16 ring cycles after byte 7, 24 for the
  first access after a ring reset) has no committed test. A scratch testbench of one
  repaired ring node, not kept, with a core that answers 0 to 9 core cycles after it takes
  the access, saw completion 5 to 7 ring edges after the edge that samples byte 7, and 7 for
  a first access after a short ring reset.
- The resets' timing hazards of rows R5-2 and R5-3 are closed by structure; no simulation
  with delays or metastability was run on them.

Run repair-2
------------

Run repair-2 takes repair-1's build again from the top's ECO round, with the clock balance
of commit 0e86512 (design review, row R5-5) and the final fix stages of 45a8eeb and ad0e07e
(row R5-6). Its work tree is a checkout of those commits at the path where repair-1 was
built, since a stage's stamp holds its inputs' absolute paths (README, Open).

A first ``make top-fix THREADS=8``, from a checkout at another path on the same build
folder, found every stage after the partition's synthesis out of date. It built the
partition's floorplan again and was stopped a minute into the placement, whose results it
had already deleted. From the work tree at repair-1's path the partition's floorplan and
placement were built again (07:33 to 07:36), and every later stage of both levels found its
inputs unchanged. Of the 20,022 cells of the rebuilt placement, 17,200 stand with the same
master and place in the partition's clock-tree database; the other 2,822 are ones that the
tree stage moves, resizes or removes. That agrees with the deleted placement but does not
prove it equal; no later stage reads the placement except ``check-clock-targets``, whose
utilization is 53.2% as on repair-1.

=========================================== ========= ==========================================
Stage                                       Ended     Result
=========================================== ========= ==========================================
Partition floorplan and placement, again    07:36     every later stage unchanged
Top ECO round (0e86512)                     08:19     44 min; 12,265 nets routed again; antenna
                                                      rounds found 201, 49, 14 and 3 nets, none
                                                      left
Final fix 1 (0e86512)                       08:27     its ``fix_check``: ``slack`` fails, hold
                                                      -0.021 ns at the slow corner
Final fix 2 (45a8eeb)                       08:52     72 hold buffers; ``fix_check`` passes
Top sign-off of final fix 2                 09:33     SIGNOFF PASS, 30 checks, setup +0.009 ns
                                                      (``top_record_2a``)
Final fix 3 (ad0e07e)                       09:52     ``fix_check`` setup +0.051, hold +0.061 ns
Top sign-off of final fix 3                 10:32     SIGNOFF PASS, 30 checks (``top_record``)
=========================================== ========= ==========================================

Clock balance
~~~~~~~~~~~~~

The stages are chosen from one timing of sign-off's extraction at both corners (section
Clock of the specification). Partition pin arrivals, with the partition's 1.995 ns of
insertion at the slow corner and without it at the fast one::

    ECO round, before:   slow 3.243 3.221 3.329 3.201   fast 0.662 0.651 0.717 0.635
    ECO round, chosen:   17 sg13g2_buf_16 stages and 2 sg13g2_buf_4, 22 ps / 21 ps apart
    After the ECO route: slow 3.521 3.537 3.654 3.674   fast 0.751 0.742 0.867 0.853   (153 / 125 ps)
    Final fix, chosen:   2 sg13g2_buf_16 stages and 2 sg13g2_buf_4, 29 ps / 66 ps apart
    Sign-off, pins:      slow 1.678 1.706 1.673 1.694   fast 0.820 0.818 0.879 0.866   (33 / 61 ps)

The final fix's choice held to within 4 ps at the slow corner and 5 ps at the fast one. The
ECO round's did not: after its route, branches 2 and 3 came 0.13 ns later than branches 0
and 1. The ECO round routes every net globally again, and a branch net whose driver a stage
has replaced gets a new route. The spine nets' wire on TopMetal and below it, by the final
fix stage's measure of the database's wires (um)::

                     base route       after the ECO round
    htree_trunk_clk  666 / 1,301      991 / 970
    htree_branch0    812 / 468        930 / 303
    htree_branch1    659 / 598        1,200 / 5
    htree_branch2    959 / 268        152 / 1,168
    htree_branch3    739 / 547        493 / 830

Neither route keeps the spine on TopMetal2 as the H-tree guides draw it; why the router
leaves the guides was not found. The groups were brought within half a fine step of the
target (3.744 ns) in four rounds, 17 delay stages. The two stages ahead of the aligner's
gate tap came 0.067 ns later at sign-off than the stage timed them, since their new nets
count no wire there (row R5-6).

Dry runs of the balance on repair-1's ECO result, which repair-1's final fix had failed on,
chose one stage and three swaps for 43 / 26 ps and timed 48 / 27 ps after them; a trial of
the whole final fix stage on that result, outside the build, routed its changed nets with no
antenna fault. Neither result was used.

Final fix stages
~~~~~~~~~~~~~~~~

Final fix 1 left one rasterizer input short of hold at sign-off::

    fail hold/func/slow_1p08V_125C: -0.021068 ns (at least 0), rast_data[92] to u_aligner/a_data_q[92]$_DFF_P_/D

The stage had timed that path at +0.18 ns. Its SDC had picked the port budgets' reference
register (``u_node/access_wdata[11]``) before the balance, which delayed that register's
group by 0.14 ns; sign-off picks ``u_aligner/beat_data[4]`` on the finished layout. Final
fix 2 reads the SDC again after the balance and repairs hold to 0.08 ns (72 hold buffers).
Its sign-off passed with +0.009 ns of setup at ``rast_valid`` into the aligner's count, a
path that the stage had kept at 0.05 ns or more. Final fix 3 repairs setup to 0.1 ns and
keeps 0.08 ns of setup for hold cells.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hsb_top.toml -j 8 --record --out build/signoff/top_record``, from the
work tree at ad0e07e on repair-2's build, after final fix 3::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 325 s
    PASS  ir           2 of 2 items passed, 1005 s
    PASS  lvs          11 of 11 items passed, 1478 s
    PASS  mutants      2 of 2 items passed, 1669 s
    PASS  drc          3 of 3 items passed, 2114 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_row_cycles=116 synth_cells=7144 die_area_um2=1.0393e+07 core_area_um2=1.0344e+07
      cell_area_um2=3.3837e+05 wire_length_um=2.8919e+06 power_mw=39.039 period_ns=8.695
      setup_slack_ns=0.05101 hold_slack_ns=0.06101 timed_endpoints=17294 exceptions=12
      excepted_endpoints=386 max_delays_ns=8.695
    SIGNOFF PASS hsb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``levels`` read head_record's PASS. The worst setup path is ``rast_valid`` into the aligner's
count at the slow corner (+0.051 ns), the worst hold a path at the fast corner (+0.061 ns).
Mutants: 28 of 30 caught (93.3%), control 19 of 20 (95%); lines 99.8%, branches 99.3%.
IR drop: ``VSS`` 0.431% at a far-leaf repeater of the link 3 groups, ``VDD`` 0.230%. The
sign-off of final fix 2 (``top_record_2a``) passed the same 30 checks with setup +0.009 ns
and hold +0.062 ns; its own checks gave the clock figures below as well.

Own checks of the top
~~~~~~~~~~~~~~~~~~~~~

At ad0e07e with ``SIGNOFF_HEAD_OUT=build/signoff/head_record
SIGNOFF_TOP_OUT=build/signoff/top_record``:

============================================ ================================================
Check                                        Result
============================================ ================================================
``make check-flat``                          pass: setup +0.113 ns slow, hold +0.031 ns fast
``make check-clock-targets``                 pass: tap spread 33 / 61 ps (slow / fast);
                                             insertion 4.164 / 1.776 ns; ``clk`` skew
                                             0.771 / 0.304 ns; ``ring_clk`` 0.510 / 0.210 ns;
                                             hold buffers top 1.52% (320), partition 3.08%;
                                             utilization 53.2%
``make check-link-budget``                   pass at the slow, typical and fast corners
``make check-clock-power``                   pass: clock cells of both levels 4 x 2.421 +
                                             3.941 = 13.623 mW (target 20.066), top
                                             ``power_mw`` 39.039 (target 52.579)
``make report-clock-wire``                   partition 254,378 um, top 211,420 um
``make check-scan-top`` (final fix database) pass in Verilator and Icarus, 4 chains
``make picture-top-routed``                  ``doc/images/hsb_top_routed.png``
============================================ ================================================

The top's ``clk`` flops span 3.489 to 4.164 ns at the slow corner and the partitions' 3.393
to 3.929 ns, which sets the skew at 0.771 ns against 0.8.

Hand-off
~~~~~~~~

From the work tree at bdff7d2, whose changes since ad0e07e are documents and records::

    make handoff HANDOFF_HEAD_OUT=build/signoff/head_record HANDOFF_TOP_OUT=build/signoff/top_record \
      HANDOFF_BUILD_COMMIT=ad0e07e HANDOFF_HEAD_RUN=repair-1 HANDOFF_TOP_RUN=repair-2
    HANDOFF PASS: build/handoff, 34 files of commit bdff7d2

Before and after, top
~~~~~~~~~~~~~~~~~~~~~

=============================== ================ ================
Figure                          release-1.2      repair-2
=============================== ================ ================
Cells at synthesis              7,113            7,144
Routed cells (no fill, macros)  13,904           14,115
Cell area                       336,900 um2      338,373 um2
Wire length                     2.848 m          2.892 m
Setup slack, slow               +0.113 ns        +0.051 ns
Hold slack                      +0.032 ns        +0.061 ns
Flat setup slow / hold fast     +0.067 / +0.032  +0.113 / +0.031 ns
Power, workload, typical        38.879 mW        39.039 mW
Clock cells of both levels      13.549 mW        13.623 mW
Tap spread, slow / fast         27 / 50 ps       33 / 61 ps
Insertion, slow / fast          3.826 / 1.580 ns 4.164 / 1.776 ns
Skew ``clk``, slow / fast       0.700 / 0.357 ns 0.771 / 0.304 ns
Skew ``ring_clk``, slow / fast  0.529 / 0.226 ns 0.510 / 0.210 ns
IR drop, ``VSS``                0.434%           0.431%
Hold buffers, top               1.43%            1.52%
=============================== ================ ================

Not run or not checked, repair-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No ``make signoff`` of one commit from a clean checkout and no ``--release`` run of the
  repaired design. The hand-off was built once, not repeated.
- The rebuilt partition placement was compared with the clock-tree database only, not with
  the deleted placement.
- ``make check-fourstate`` ran in repair-1's ``make signoff``, on the same RTL, and not again.

Run repair-3, from a clean checkout
-----------------------------------

Run repair-3 built commit 15d13f7 (the repaired RTL, repair-2's flow and the documents of
the port repairs) from a fresh clone with an empty build folder and 8 threads, in a folder
where sign-off's ``lock`` check applies::

    git clone <project> src && cd src
    make signoff THREADS=8

It started at 12:46 and ended at 17:22 (4 h 36 min) with ``EXIT 0``: no part failed. The
stage times are the stage stamps' and reports' modification times:

=========================================== ========= =====================================
Stage                                       Ended     Took
=========================================== ========= =====================================
Partition synthesis and floorplan           12:46     under 1 min
Partition placement, tree, global route     12:54     8 min
Partition detailed route                    13:20     27 min
Partition GDS                               13:22     2 min
Partition ECO round                         13:35     13 min
Partition routed views                      13:37     2 min
Partition sign-off (``-j 4``)               14:30     52 min, beside the top's flow
Top synthesis to global route               13:45     8 min
Top detailed route with its antenna rounds  15:29     1 h 44 min
Top GDS                                     15:32     2 min
Top ECO round                               16:26     54 min
Top final fix stage                         16:41     15 min
Top sign-off (``-j 8``)                     17:11     30 min, beside the scan checks
Flat timing, clock targets, link budgets,   17:22     11 min
clock power, clock wire
=========================================== ========= =====================================

Every stage stamp names commit 15d13f7 with a clean work tree. A continuous integration run
of the same commit (``.ci/run`` on a clean clone with an empty ``HOME``) ran beside the
partition's flow from 12:46 and passed in 793 s.

Sign-off
~~~~~~~~

``signoff run signoff/hsb_head.toml -j 4 --out build/signoff/head_full`` (from ``make
signoff``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3083 s
    PASS  drc          3 of 3 items passed, 3146 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_row_cycles=116 synth_cells=17209 die_area_um2=1.3648e+06 core_area_um2=1.3362e+06
      cell_area_um2=4.8534e+05 wire_length_um=1.3972e+06 power_mw=7.8774 period_ns=8.695
      setup_slack_ns=0.087872 hold_slack_ns=0.026261 timed_endpoints=21421 exceptions=16
      excepted_endpoints=592 max_delays_ns=8.695
    SIGNOFF PASS hsb_head: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/hsb_top.toml -j 8 --out build/signoff/top_full``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1264 s
    PASS  drc          3 of 3 items passed, 1785 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_row_cycles=116 synth_cells=7144 die_area_um2=1.0393e+07 core_area_um2=1.0344e+07
      cell_area_um2=3.3837e+05 wire_length_um=2.8919e+06 power_mw=39.039 period_ns=8.695
      setup_slack_ns=0.05101 hold_slack_ns=0.06101 timed_endpoints=17294 exceptions=12
      excepted_endpoints=386 max_delays_ns=8.695
    SIGNOFF PASS hsb_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compares with the figures that head_record and top_record wrote into
runs/signoff.csv, and passes on both levels: every figure of repair-3 equals repair-1's
(partition) and repair-2's (top).

Own checks
~~~~~~~~~~

From ``make signoff``:

================================= ============================ ============================
Check                             slow                         fast
================================= ============================ ============================
Flat setup / hold (ns)            +0.113 / +0.122              +2.534 / +0.031
Tap arrival spread (ps), 100      33                           61
Insertion (ns), limit 5.1         4.164                        1.776
``clk`` skew (ns), 0.8            0.771 over 22,537 flops      0.304
``ring_clk`` skew (ns), 0.8       0.510 over 614 flops         0.210
Hold buffers, top / partition     1.52% / 3.08%                1.52% / 3.08%
================================= ============================ ============================

The other checks printed::

    FOURSTATE PASS: no control output unknown in 900 core cycles from reset
    SCAN HEAD PASS in both simulators
    SCAN TOP PASS in both simulators
    PARTITION UTILIZATION PASS: 53.2% of the rows (20018 cells, 446609 um2 in 839369 um2), target 53% within one point
    LINK BUDGET PASS: top slow, every link and chain input's minimum delay covers its measured clock skew
    LINK BUDGET PASS: top typ, ...
    LINK BUDGET PASS: top fast, ...
    Clock cells of both levels: 4 x 2.421 + 3.941 = 13.623 mW, target 20.066 mW
    Top power_mw 39.039, target 52.579
    CLOCK WIRE PASS: head, 1640 clock nets, 254377.9 um of clock wire
    CLOCK WIRE PASS: top, 1418 clock nets, 211420.3 um of clock wire

These equal the own checks of repair-2 on head_record and top_record.

Release runs
~~~~~~~~~~~~

On repair-3's build, from the same clone at 15d13f7, the partition's run first (16:48 to
17:11, beside the top's sign-off of ``make signoff``) and the top's after it (17:11 to
17:40)::

    signoff run signoff/hsb_head.toml -j 4 --release --out build/signoff/head_release
      PASS  lock         3 of 3 items passed, 0 s
      PASS  drc          3 of 3 items passed, 1037 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  goals        1 of 1 items passed, 0 s
      PASS  record       16 of 16 items passed, 0 s
      figures: (as head_full above)
      SIGNOFF PASS hsb_head: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/hsb_top.toml -j 8 --release --out build/signoff/top_release
      PASS  lock         3 of 3 items passed, 0 s
      PASS  drc          3 of 3 items passed, 1657 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  levels       1 of 1 items passed, 0 s      (build/signoff/head_release/report.json says PASS)
      PASS  goals        2 of 2 items passed, 0 s
      PASS  record       16 of 16 items passed, 0 s
      figures: (as top_full above)
      SIGNOFF PASS hsb_top: 31 passed; not applicable: frozen, rebuilt, faults

The mutant draws of the release runs bind on the design's own bench alone: the partition's
``all`` group 93.3% (28 of 30) and its control group 80.0% (16 of 20) by that bench,
against 85% and 70%. The
top's draw in repair-3 caught 28 of 30 and 18 of 20 control mutants (93.3% and 90.0%);
repair-2's caught 19 of 20 control mutants.

Layout pictures
~~~~~~~~~~~~~~~

``flow/common/layout_picture.py``, run by hand with the settings of ``make picture-head``
and ``make picture-top-routed`` on repair-3's partition ECO GDS and top final fix GDS,
wrote pictures that ``cmp`` finds byte-identical to ``doc/images/hsb_head_routed.png`` and
``doc/images/hsb_top_routed.png`` (made from repair-1 and repair-2).

Hand-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

From the same clone at 15d13f7, on repair-3's build and its two release runs (17:40 to
18:00)::

    make handoff-repeat HANDOFF_THREADS=4 HANDOFF_HEAD_OUT=build/signoff/head_release \
      HANDOFF_TOP_OUT=build/signoff/top_release HANDOFF_HEAD_RUN=repair-3 HANDOFF_TOP_RUN=repair-3
    HANDOFF PROVENANCE PASS: commit 15d13f70a108d480da76eece15cba67f339a3515
    HANDOFF PASS: build/handoff, 34 files of commit 15d13f7
    handoff 1 took 551 s
    handoff 2 took 612 s
    HANDOFF REPEAT PASS: 15 made files equal (0 apart from volatile lines), 19 copied files equal (0 apart from volatile lines)

The manifest names each stamp with the commit that built it, for example ``stamp top:fix
build/flow/hsb_top/stamps/fix 15d13f70a108d480da76eece15cba67f339a3515 clean``, and both
release runs with their verdict (PASS).

Not run or not checked, repair-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's extra DRC rules, which sign-off leaves out of a release of over 10,000 cells.
- repair-3's databases were compared with repair-1's and repair-2's through their figures
  and pictures only; the earlier builds were no longer on the machine, so no database, DEF
  or netlist was compared byte for byte.
- The H-tree branch table (``make htree-table``) was not made on repair-3's final database.
