Area recovery: shared ties and the outline of release 1.1
=========================================================

Release 1.0 gave every tie load its own tie cell and sized the partition with them. These
runs share tie cells after global placement and build both levels on the outline derived
again from 53% of the rows (*Medick-HSB floorplan*, sections Outline and Tie cells). The RTL
is release 1.0's. All figures are at the slow corner unless a corner is named.

Shared ties on release 1.0's outline (head-place-3)
---------------------------------------------------

The partition was placed once on the old outline with the flow's tie repair skipped and
``flow/common/ties.tcl`` run after the scan chains are stitched.

.. code-block:: text

   [INFO FLW-0951] tie HIGH: 17 cells before, 631 after, for 4674 pins
   [INFO FLW-0951] tie LOW: 4 cells before, 60 after, for 467 pins
   PARTITION UTILIZATION FAIL: 49.4% of the rows (20031 cells, 446032 um2 in 902493 um2)

The first try of the grouping kept a macro's own box as a keep-out for the ties of its own
pins, so every SRAM pin got a tie of its own (467 low ties). The owner is now left out of
the keep-outs. A box cap of 50 um left 1,231 high ties, 697 of them at a fanout of four,
because the loads of eight flops without a reset often spread wider. The cap is 100 um,
which the antenna rule allows (floorplan notes, Tie cells).

The placement also showed that the scan stitch destroyed the tie on a ``scan_out`` port's
net together with the port's connection. With per-pin ties that tie drove nothing else; a
shared tie at the top also drives the partitions' ``head_id`` and unused neighbor inputs.
The stitch now removes a tie only once nothing else hangs on it.

The new outline (head-place-4)
------------------------------

On 1,157.28 x 1,179.36 um the first placement stopped in the detailed placement hook:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance output294/VSS at location (714.755um, 60.267um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The wider partition opens the gap between the macros of each row to 45.55 um, and the halos
leave rows 5.5 um wide in it that cross no TopMetal1 strap. Rows shorter than the strap
pitch are now removed (93 of them). The placement then gave:

========================= ================ ================
Figure                    release-1        head-place-4
========================= ================ ================
Cells at placement        24,482           20,023
Tie cells                 5,141            686
Placed cell area          478,151 um2      445,891 um2
Rows                      902,493 um2      839,369 um2
Utilization of the rows   53.0%            53.1%
Worst setup, placement    +0.483 ns        +0.406 ns
========================= ================ ================

Of the 626 high ties, 562 drive eight pins. The box half-perimeters were 0 to 20 um for 22,
20 to 40 um for 44, 40 to 60 um for 382, 60 to 80 um for 155 and 80 to 100 um for 23.

The top on the new outline (top-place-6 and top-place-7)
--------------------------------------------------------

.. code-block:: text

   Outline: head 1157.28 x 1179.36 um, die 3675.84 x 2827.44 um, west margin 109.44 um, spine 113.40 um
   [INFO FLW-0946] link FIFO 0: 1289 instances in 95.6 x 710.6 um
   [INFO FLW-0951] tie HIGH: 15 cells before, 488 after, for 3413 pins
   [INFO FLW-0951] tie LOW: 2 cells before, 21 after, for 142 pins

The placed top has 9,297 cells (12,672 in top-place-5) with worst setup slack 0 at
placement. Thirty rounds of FastRoute on it (``make route-probe-top``) left 228 overflow,
against 633 for release 1.0's placement after the same rounds. Most of it lies where the
beat bus, the row broadcast and head 2's beat pins meet beside the inner corner, and over
head 1's east edge.

After legalization 122 of the 509 ties reached a load more than 200 um away. The loads in a
link FIFO's fence had been grouped well, but the tie was not in the fence and the detailed
placer pushed it out. A tie whose loads share a fence now joins it, and 9 ties reach over
200 um (top-place-7). Four of them tie head 3's ``east_in`` pins, which face the east margin
where no row lies, and legalize in the south band about 600 um away.

A clock-tree run on the placed partition's views was stopped: those views carry every flop's
clock pin on ``clk``, so the taps arrived at 3.5 ns against 0.9 ns with the routed views, and
hold repair ran out of buffers (RSZ-0060). The top's tree is built on the routed partition's
views only.

The partition's global and detailed route (head-route-4 to head-route-8)
-------------------------------------------------------------------------

With release 1.0's layer adjustments the partition's first global route needed 27 extra
rounds to reach zero overflow (3 in release 1.0), at 57.5% of Metal2 and 49.4% of Metal3.
After the new link budgets the reroute behind the antenna diodes then stopped:

.. code-block:: text

   [INFO GRT-0015] Inserted 243 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The overflow stood in one column of gcells above the gap between the north SRAMs, on
beat-bus nets. Two experiments on the same clock-tree database:

====================================================== ========================= =========
Setting                                                First route               Result
====================================================== ========================= =========
Metal4 and Metal5 with all their tracks, 30 rounds     31 rounds, 1 overflow     failed
Metal3 at 0.4, Metal5 at 0, 50 rounds                  50 rounds, overflow left  failed
release 1.0's adjustments, 50 rounds                   27 rounds, 0 overflow     passed
====================================================== ========================= =========

The flow now allows 50 rounds (``GLOBAL_ROUTE_ARGS``). Detailed routing of that result
(head-route-6) then hung at 2 to 9 shorts for over 45 iterations, all on TopMetal1 between
``in_valid`` and beat nets:

.. code-block:: text

   violation type: Short
     srcs: net:in_data[5] net:in_valid
     bbox = (1081.3600, 1070.1800) - (1083.0000, 1157.0800) on Layer TopMetal1

The global route had taken ``in_valid`` from its pin at the north-east corner west on Metal5
and down other pins' TopMetal1 tracks in a staircase. On the wider core a VSS strap stands at
the core's east edge (x = 1,151.3 um), 2.18 um from that pin, where release 1.0 had none
within 27 um of its first pin. The pins now keep one free track from every strap, and the run
was stopped.

With the free track, detailed routing reached zero violations in 7 iterations (head-route-7),
but the partition's ECO round then stopped in its incremental global route:

.. code-block:: text

   ECO: 347 cells new, moved or resized, 792 nets changed
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The overflow lay again above the north SRAMs' gap, on beat nets. The global placer had put
each beat pin's input buffer beside its flops, so the pin's net crossed the SRAMs on Metal5,
the only horizontal layer there. The buffers of the 178 beat and row pins now go to the
first row below their pins (``flow/hsb_head/pin_buffers.tcl``), so those nets run straight
down TopMetal1 (head-route-8). The first global route still needed 43 rounds, but the ECO
round's reroute passed:

.. code-block:: text

   [INFO FLW-0915] north pin buffers placed below their pins: 178
   [INFO FLW-0972] tie reach: 676 ties, 0 reach over 200 um
   ECO: 207 cells new, moved or resized, 563 nets changed
   ECO: 0 nets over an antenna rule after 1 rounds of repair

The routed views give a mean ``clk`` arrival of 1.7981 ns (slow), 0.7616 ns (fast) and
1.1310 ns (typical) with the H-tree's edge at the pin, against 1.7615, 0.7505 and 1.1094 ns
with an ideal edge in release-1.

The top's global route (top-route-14)
-------------------------------------

With the routed views the clock stage balanced the partitions and the top's groups to about
3.56 to 3.59 ns at the slow corner (3.83 ns in release 1.0). The top's global route, with a
third of the tracks held back, then failed:

.. code-block:: text

   Total          1886312        450384           23.88%             4 /  4 / 144
   [ERROR GRT-0116] Global routing finished with congestion.

134 overflowing gcells: beat and neighbor nets in the channel between heads 1 and 2 at the
height of head 2's clock pin, head 0's FIFO column in the west margin, the south band beside
head 2's FIFO, and the inner corner. Two runs on the same clock-tree database:

====================================================== ========================= =========
Setting                                                First route               Result
====================================================== ========================= =========
a third held back, 60 rounds                           still rerouting at 23     stopped
a fifth held back, 60 rounds                           19 rounds, 0 overflow     passed
====================================================== ========================= =========

The top now holds a fifth back, in the flow and in the ECO round's full reroute.

The partition's sign-off (head-full-8)
--------------------------------------

``make signoff-head`` on head-route-8 passed every check but ``record``, which held the
figures of release 1.0:

.. code-block:: text

   FAIL  record       11 of 16 items passed, 0 s
           fail cell_area_um2: 5.0037e+05, recorded as 5.3238e+05 (within 1.06e+04)
           fail die_area_um2: 1.3648e+06, recorded as 1.4259e+06 (within 2.85e+04)
   figures: ... setup_slack_ns=0.068845 hold_slack_ns=0.011694 ... power_mw=11.249 ...

The figures were recorded with ``signoff run signoff/hsb_head.toml --only
placement,routing,exceptions,slack,power,size,constrained,bench --record``, which wrote
them to runs/signoff.csv unchanged, and the whole run was repeated: head-full-9 ends in
SIGNOFF PASS with 30 checks passed.

================================ ================ ================
Figure                           release-1        head-full-8
================================ ================ ================
Outline                          1,150.08 x       1,157.28 x
                                 1,239.84 um      1,179.36 um
Die area                         1,425,915 um2    1,364,850 um2
Cells at synthesis               17,212           17,212
Cells at placement               24,482           20,001
Tie cells                        5,141            676
Utilization of the rows          53.0%            53.1%
Standard-cell area, routed       532,376 um2      500,373 um2
Wire length                      1.434 m          1.399 m
Worst setup (sign-off)           +0.037 ns        +0.069 ns
Worst hold (sign-off)            +0.007 ns        +0.012 ns
Power (workload, slow)           11.44 mW         11.25 mW
Mean ``clk`` insertion, slow     1.7615 ns        1.7981 ns (with the H-tree's edge)
================================ ================ ================

Delay on the neighbor links
---------------------------

With the budgets of the link inputs measured again (-0.30 ns at the fast corner), the hold
repair after the tree still gives 37 of the 54 ``west_in`` and ``east_in`` inputs two
``sg13g2_dlygate4sd3_1``, one at the pin and one at the capture flop, and the other 17 one.
We timed every link input on the clock-tree database of release-1.1 (record *Release 1.1 run*) at each corner in a
session of its own, with sign-off's budgets and placement parasitics. A two-cell path at the
fast corner:

.. code-block:: text

   -0.300    0.533 v input external delay
    0.241    0.777 v hold3295/X (sg13g2_dlygate4sd3_1)
    0.063    0.840 v input3/X (sg13g2_buf_1)
    0.275    1.115 v u_dose_checker/u_east/hold3296/X (sg13g2_dlygate4sd3_1)
             0.918 ^ u_dose_checker/u_east/link_tag_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -0.101    0.817   library hold time
             0.299   slack (MET)

Taking one delay cell off each two-cell path would leave hold slack of at least 0.03 ns (the
flow's hold margin) on 1 input, between 0 and 0.03 ns on 11, and a miss of up to 0.041 ns
on 25. The capture flops are clocked 0.035 ns after the mean arrival that the budgets count
from, and ``sg13g2_dlygate4sd3_1``, the kit's longest delay cell, gives 0.23 to 0.28 ns at
the fast corner. One cell therefore cannot do the work on most links, and the flow keeps the
repair's two. At the slow corner the two-cell paths keep setup slack of +0.126 ns or more at
this stage.

Not run or not checked
----------------------

- The whole runs of both levels on the new outline are in the record *Release 1.1 run*. The
  top of release-1.1 missed the clock insertion limit at the slow corner (5.503 ns against
  5.1 ns); the cause, one clock net rerouted round head 2 by the ECO's global route, is
  described there, and release-1.1a, taken again from the ECO round, passes at 4.591 ns.
- The top's final fix stage on the new outline first left six beat-bus nets of the aligners
  over their slew or capacitance limit with their drivers at the largest size. The stage now
  buffers such a net with ``sg13g2_buf_16``, and its own check then passed ``electrical``
  (19 of 19 items).
- One delay cell on the neighbor links was measured, not built (section Delay on the
  neighbor links).
- The grouping of ties was not tried with other caps than a fanout of 8 and 100 um.
