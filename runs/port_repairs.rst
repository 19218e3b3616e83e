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
still release 1.2's), started at 02:44 with an empty build folder.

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
Top detailed route                          not ended over 1 h 50 min, see below
=========================================== ========= ======================================

The top's detailed route ended its first pass with 0 violations after about 1 h 20 min,
three times as long as in release-1.2, while other work loaded the machine. The stock
antenna repair then found 8 nets and started its second and third rounds of routing. In
the third round the router reached 66 violations after its fourth optimization pass::

    [INFO DRT-0199]   Number of violations = 66.
    [INFO DRT-0195] Start 4th guides tiles iteration.

and from 05:21 spent over 20 minutes on one thread in a single maze-routing worker of that
guide-tiles pass (``FlexDR::guideTilesFlow``, ``FlexGridGraph::search`` in a stack sample).
The run was stopped there so that the work could land; the top's final, ECO and fix stages,
its sign-off and every top-level own check did not run. The same stage took 39 min in all
in release-1.2 on the same top flow, so the cause is not known: the repaired RTL changes
the top's netlist only in the ring node, the aligner, the row sequencer and the top's
registers.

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

- Everything above the partition: the top's route, ECO and fix stages, its sign-off, flat
  timing, tap spread, insertion and skew across levels, link budgets at three corners,
  clock power, the top's scan shift, the hand-off and its repeat.
- The access completion bound of the interface (16 ring cycles after byte 7, 24 for the
  first access after a ring reset) has no committed test. A scratch testbench of one
  repaired ring node, not kept, with a core that answers 0 to 9 core cycles after it takes
  the access, saw completion 5 to 7 ring edges after the edge that samples byte 7, and 7 for
  a first access after a short ring reset.
- The resets' timing hazards of rows R5-2 and R5-3 are closed by structure; no simulation
  with delays or metastability was run on them.
