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
