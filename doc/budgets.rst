Medick-HSB budgets
==================

These notes derive the outline of ``hsb_head`` and the timing budgets at its ports, and give
the margin that each budget keeps in the signed-off partition. The constraints that carry
them are ``flow/sdc/hsb_head_base.sdc`` (functional timing, read by the ``func`` mode and by
the flow) and ``flow/sdc/hsb_head_shift.sdc``. The partition was signed off with them in run
head-full-5 (SIGNOFF PASS), and head-full-6, head-full-7 and release 1.0's run release-1
repeated that run from an empty build folder with every recorded figure equal. Times are at the slow corner unless a corner is named, and
``T`` is the core period of 8.695 ns.

Outline
-------

The partition's least width is set by the macro rows. Each row holds one 2P 512x32 SRAM
(685.49 um) on the west and one 1P SRAM (416.64 um) on the east. Between the south macros
we keep a gap for the 67 head-driver pins, which alternate between Metal2 and Metal4 at
0.48 um, so they take 32.2 um. With the core margins of 2 x 4.80 um this gives a least
width of 1,150.08 um, which release 1.0 used.

We count utilization as the placed standard-cell area over the area of the rows, which
leaves out the SRAMs and their halos, and we size the rows for 53% at placement. The clock
tree and hold repair come later and add about five points.

Release 1.0 sized its rows with one tie cell for each flop without a reset (5,141 cells,
37,300 um2), because every flop of the kit has a reset pin and the flow gave each pin its
own tie. Tie cells are now shared after global placement (*Medick-HSB floorplan*, section
Tie cells), which leaves about 690 of them. The partition was placed once on the old outline to
measure the area that remains.

============================================ ============== ==============
Item                                         Release 1.0    Now
============================================ ============== ==============
tie cells at placement                       5,141          691
placed standard-cell area                    478,151 um2    446,032 um2
row area needed at 53%                       902,170 um2    841,570 um2
============================================ ============== ==============

The area fixes the product of the core's width and height. The shape is chosen so that the
width and height chains of the L outline meet (*Medick-HSB floorplan*, section Outline):
with ``w`` and ``h`` the partition's width and height, they balance where
``3 w = 2.6 h + 406.66`` um. The macros and their halos take 494,276 um2 of the core at
any width from 1,150 to 1,160 um, so the rows are ``(w - 9.6) (h - 15.12) - 494,276``. At
the least width the rows need ``h`` = 1,186.4 um while the chains balance at 1,170.6 um, so
the height chain would bind. A wider partition lets both meet:

============================================ ============== ==============
Item                                         Release 1.0    Now
============================================ ============== ==============
die width, 9.60 + a multiple of 0.48 um      1,150.08 um    1,157.28 um
core height, whole rows of 3.78 um           324 rows       308 rows
die height, core + 2 x 7.56 um               1,239.84 um    1,179.36 um
partition area                               1,425,915 um2  1,364,850 um2
row area                                     902,493 um2    839,369 um2
placed on this outline                       53.0%          53.1%
============================================ ============== ==============

The 7.2 um of extra width widens the gap between the macros of each row to 45.55 um. The
rows that the halos leave in those gaps are 5.5 um wide and cross no TopMetal1 strap, so
the flow removes every row shorter than the strap pitch (75.6 um).

The outline is fixed from here on, since the four placements at the top are built on it.
It is 4.3% smaller than release 1.0's.

Pin plan
--------

The top has only TopMetal2 over a partition, and it runs east to west, so the top reaches a
TopMetal1 pin only from outside the outline. Every pin therefore sits on an edge. The clock
pin was first planned as an area pin at the center, reached from TopMetal2 by a via, but the
top's detailed router found no access point on it (DRT-0073) however large the pin and its
opening in the obstruction were, so it moved to the west edge.

=================================================== ===== =========== =========================
Ports                                               Count Layer       Place
=================================================== ===== =========== =========================
``in_*``, ``row_*``, ``slot_ready``                 179   TopMetal1   north edge, east end
``hd_*``                                            67    Metal2, 4   south edge, macro gap
``west_*``, ring in, resets, test, ``head_id``      74    Metal3      west edge, logic band
``east_*``, ``ring_out_*``, ``scan_out``            67    Metal3      east edge, logic band
``clk``                                             1     Metal5      west edge, mid-height
=================================================== ===== =========== =========================

The north macros leave no room between them for the beat and row pins, so these are
TopMetal1 pins on the north edge, above the mask SRAM and the north line-buffer SRAM. A pin
is 1.64 um wide and needs 1.64 um of space, which is more than the 2.28 um track pitch, so
the pins take every second track (4.56 um). They keep 1.64 um and one free track from the
2.2 um supply straps, which stand two to every 75.6 um. Without the free track, the first pin
of release 1.1 stood 2.18 um from a VSS strap at the core's east edge, and the global router
found no way south for its net there. Packed westward from the eastmost track inside the core,
the 179 pins reach from x = 188.42 um to 1,148.30 um, and each is 3.28 um deep. In order
from the corner they are ``in_valid``, ``in_beat``, ``in_data``, the ``row_*`` ports and
``slot_ready``.

The head-driver pins alternate between Metal2 and Metal4 at 0.48 um, so that neighbors on
one layer are two tracks apart. Side pins are 0.84 um apart on Metal3. The clock pin sits on
the Metal5 track at mid-height of the west edge (y = 589.68 um), so that the branches to
head 0 and head 1 drop equally far from the spine.

The floorplan check holds the placed design to this plan: each group on its edge and layer,
the beat and row pins on tracks with no free track left between them and the corner, and no
signal pin above TopMetal1.

Port budgets
------------

Every partition input but ``head_id`` goes into a flop and every output comes from one, so a
port path inside the partition is a buffer and a wire. We give that part 1.6 ns (``A``),
about twice what the first placement needed from a TopMetal1 pin over the mask SRAM to its
flop (0.85 ns). With the pins on the north edge, inputs took up to 0.52 ns and outputs up to
1.07 ns (``slot_ready``, the westmost pin). A port delay is counted from the mean clock
arrival at the partition's registers, so the insertion delay cancels and only offsets
between clock arrivals remain.

The external delay of a port is then ``T - 0.25 - A = 6.845`` ns, where 0.25 ns is the
setup uncertainty. The rest of the period belongs to the other end:

- Top flop to partition flop (``in_*``, ``row_*``, ``hd_credit``). The top gets
  6.845 - 0.4 = 6.445 ns for its clock-to-output, the spine wires and their repeaters. The
  0.4 ns is kept for the offset between the top's register tree and the partitions' mean.
- Partition flop to top flop (``hd_*``, ``slot_ready``). The same split holds. The top's
  link FIFO sits beside the south pins, so its share is mostly wire.
- Partition flop to partition flop (``west_*``, ``east_*``). Both ends are inside
  partitions and the top adds wires alone. The path loses the arrival difference of two
  partitions' flops at setup: 0.45 ns of OCV, 0.10 ns of tap spread and 0.10 ns of flop
  offset. The receiving end gets 2.25 ns instead of 1.6 ns, because it also holds the hold
  buffers of the next paragraph, and its input delay is 6.195 ns. The top wires then get
  8.695 - 0.25 - 0.65 - 1.6 - 2.25 = 3.945 ns, which covers the 2.4 mm link from head 0
  to head 1 with repeaters.

Neighbor links
~~~~~~~~~~~~~~

Hold on the neighbor links is carried by the receiving partition, because the top puts no
logic on them. The neighbor inputs therefore get a negative minimum delay, which the
partition covers with hold buffers of its own. The partition's own hold check already times
its capture flop late and its reference register early, 5% each way, so the budget covers
only what lies outside the partition:

- the tap spread, since the capturing partition's pin may be clocked later than the
  launching one's;
- 5% OCV on the top's part of both clock paths, from the last buffer that they share
  (``htree_trunk`` for ``clk``) to the two partition pins;
- the lead of the launching flop over the capturing partition's reference register, each
  counted from its own partition pin;
- any growth of the capture flop's insertion at the top over the partition alone.

The launching flop's clock-to-output and the top's wires are left out, as margin.

We measured these terms on every hold path from a flop of one head to a flop of another in
the flat timing of release-1, on sign-off's extraction of both levels, with
``flow/check/link_budget.tcl`` (see `Measuring the link budgets`_). The worst path of each
group gives, in ns:

=========== ============== ======== ====== ====== ====== ======= ======== ========
Corner      Inputs         Top path Tap    OCV    Lead   Growth  Needed   Margin
=========== ============== ======== ====== ====== ====== ======= ======== ========
slow        ``east_in``    4.240    0.026  0.212  0.155  -0.029  -0.352   0.697
slow        ``scan_in[2]`` 4.254    0.037  0.213  0.202  -0.025  -0.400   0.596
slow        ``ring_in``    1.139    0.151  0.057  0.048  -0.071  -0.168   0.562
typical     ``east_in``    2.776    0.041  0.139  0.097  -0.015  -0.255   0.419
typical     ``scan_in[2]`` 2.788    0.053  0.139  0.125  -0.009  -0.287   0.365
typical     ``ring_in``    0.738    0.098  0.037  0.033  -0.038  -0.119   0.341
fast        ``east_in``    1.974    0.040  0.099  0.058  -0.005  -0.187   0.263
fast        ``scan_in[2]`` 1.984    0.051  0.099  0.074  -0.002  -0.205   0.236
fast        ``ring_in``    0.511    0.068  0.026  0.014  -0.018  -0.083   0.216
=========== ============== ======== ====== ====== ====== ======= ======== ========

"Top path" is the top's part of both clock paths together, "Needed" the least minimum delay
that the path allows, taken from its early and late arrivals, and "Margin" the launching
flop's clock-to-output and the wire to the pin. The four terms are nominal and add up to
the needed figure within 0.03 ns. The chain inputs are worst because the last flop of a chain
segment leads the neighbor's reference register by up to 0.20 ns. The capture flops sit slightly earlier at the
top than in the partition alone, which is timed with an ``sg13g2_buf_4`` on its clock pin.
``scan_in[3]`` lies within 0.01 ns of ``ring_in``.

For the budget we take the worst path of each corner with its tap term at the limit, 0.10 ns
for ``clk`` (the specification's spread) and 0.30 ns for ``ring_clk``, whose tree at the top
is an ordinary one and is not balanced to the H-tree. The result is rounded down to a
multiple of 0.05 ns:

========== =========== ============ =========== ============ ============ ===========
Corner     ``clk``     with 0.10    budget      ``ring_clk`` with 0.30    budget
           needed      tap          (ns)        needed       tap          (ns)
========== =========== ============ =========== ============ ============ ===========
slow       -0.400      -0.464       -0.50       -0.168       -0.361       -0.40
typical    -0.287      -0.335       -0.35       -0.119       -0.348       -0.35
fast       -0.205      -0.255       -0.30       -0.083       -0.332       -0.35
========== =========== ============ =========== ============ ============ ===========

Release 1.0 had -0.65 ns (slow and typical) and -0.40 ns (fast) on the ``clk`` links and
chains, and -0.85 and -0.60 ns on the ring inputs. That derivation counted 5% OCV on the
whole insertion of both ends, which the partition's own check already counts inside the
partition, and the typical corner took the slow corner's budget.

Sign-off times one corner a session with the same constraints, and the constraints read the
corner's role from ``SIGNOFF_ROLE`` (slow, typical or fast), so every corner gets its own
budget. A ``[[timing.port]]`` entry of the sign-off configuration holds every corner at once,
so it carries the fast corner's minimum delays, the least negative. Sign-off's ``sdc`` check
then holds each corner's minimum delay at or below them. The flow times both corners in one
session and cannot give an input delay by corner, so it takes the fast corner's budget,
where hold binds. A hold buffer is about 2.5 times slower at the slow corner than at the
fast one (0.77 ns against 0.31 ns for the ``sg13g2_dlygate4sd3_1`` before
``link_word_q[4]``), so padding that meets the fast corner meets the slow one as well.

The signed-off layout, timed on sign-off's extraction, puts the link flops here (offset from
the mean arrival of the partition's ``clk`` registers, positive when later):

=================================== ====================== ======================
Flops                               Slow (ns)              Fast (ns)
=================================== ====================== ======================
launch ``east_out_word``, ``_tag``  +0.179 to +0.184       +0.071 to +0.074
launch ``east_out_valid``           -0.034                 -0.013
launch ``west_out_word``, ``_tag``  +0.068 to +0.072       +0.022 to +0.024
launch ``west_out_valid``           -0.135                 -0.055
capture ``east_in_*``               -0.171 to -0.033       -0.067 to -0.011
capture ``west_in_*``               +0.011 to +0.038       +0.003 to +0.011
=================================== ====================== ======================

The early ``east_in`` capture flops cost setup, which the margins below show.

Ring and scan ports
~~~~~~~~~~~~~~~~~~~

The ring and scan chain 3 run on ``ring_clk``, and ``scan_in[3]`` takes the ring budget
above. Scan chains 0 to 2 pass from head to head over wires like the neighbor links and take
the neighbor budget. The budgets of all ports are then (minimum delays slow, typical and
fast):

============================================= ========== ========== ================== ==========
Ports                                         Clock      input max  input min          output max
============================================= ========== ========== ================== ==========
``in_*``, ``row_*``, ``hd_credit``            clk        6.845      0.0
``hd_*``, ``slot_ready``                      clk                                      6.845
``west_*``, ``east_*``                        clk        6.195      -0.50/-0.35/-0.30  6.845
``scan_*[2:0]``                               clk        6.195      -0.50/-0.35/-0.30  6.845
``ring_in_*``, ``ring_out_*``, ``scan_*[3]``  ring_clk   25.0       -0.40/-0.35/-0.35  25.0
============================================= ========== ========== ================== ==========

Output minimum delays are 0, since the far end carries hold. The ring ports get half the
ring period, as at the top. In the ``shift`` mode every port gets 16 ns each way at the
40 ns shift period, with the same minimum delays.

Margins at sign-off
-------------------

Sign-off times every port against these budgets in both modes at the slow, typical and fast
corners. The budgets count from the ``clk`` arrival at the register nearest the mean of the
partition's registers at each corner, with an ``sg13g2_buf_4`` driving the clock pin:

========== ======================= ==========================
Corner     ``clk`` arrival (ns)    ``ring_clk`` arrival (ns)
========== ======================= ==========================
slow       1.877                   1.085
typical    1.167                   0.674
fast       0.774                   0.439
========== ======================= ==========================

The worst slack of each port group in mode ``func`` with release 1.0's budgets is below.
Setup at the typical corner lies between the other two and is left out. Hold at the typical
corner is shown, because release 1.0 gave that corner the slow corner's minimum delays.

==================================== ========== ========== ========== ========== ==========
Ports                                Setup      Setup      Hold       Hold       Hold
                                     slow (ns)  fast (ns)  slow (ns)  typ. (ns)  fast (ns)
==================================== ========== ========== ========== ========== ==========
``in_data``                          0.070      0.999      0.200      0.108      0.043
``in_beat``, ``in_valid``            0.588      1.234      0.240      0.130      0.056
``row_*``                            0.159      1.025      0.200      0.109      0.042
``hd_credit``                        0.453      1.193      0.501      0.258      0.128
``hd_data``, ``_valid``, ``_last``   0.519      1.202      0.498      0.283      0.167
``slot_ready``                       0.627      1.246      0.770      0.425      0.250
``west_in_*``                        0.162      1.413      0.508      0.061      0.069
``east_in_*``                        0.037      1.372      0.574      0.099      0.093
``west_out_*``                       0.713      1.272      0.446      0.244      0.137
``east_out_*``                       0.620      1.225      0.486      0.270      0.157
``scan_in[2:0]``                     0.221      1.444      0.436      0.007      0.033
``scan_out[2:0]``                    0.972      1.349      0.320      0.173      0.098
``ring_in_*``                        22.014     23.692     0.873      0.181      0.049
``ring_out_*``                       23.935     24.454     0.506      0.281      0.164
``scan_in[3]``                       22.515     23.822     0.767      0.155      0.072
``scan_out[3]``                      24.202     24.531     0.426      0.239      0.140
==================================== ========== ========== ========== ========== ==========

We read the table as follows:

- Setup binds at the neighbor inputs. ``east_in_word`` keeps 0.037 ns, the partition's worst
  setup slack, because its capture flops stand up to 0.171 ns ahead of the mean and so use
  nearly all of the 2.25 ns that the receiving end gets. ``in_data`` keeps 0.070 ns of its
  1.6 ns.
- Hold bound on the chain and neighbor inputs at the typical corner, which took the slow
  corner's -0.65 ns with cells that are faster than at the slow corner. ``scan_in[2:0]``
  kept 0.007 ns there, the partition's worst hold slack. At the fast corner
  ``scan_in[2:0]`` kept 0.033 ns and the broadcast inputs 0.042 ns.
- Every output keeps at least 0.519 ns of setup at the slow corner, so its path inside uses
  at most 1.08 ns of ``A``.
- In mode ``shift`` the hold margins are the same, and every port keeps more than 21 ns of
  setup at the 40 ns shift period.

These figures come from the timing reports of a whole sign-off run of the partition at
commit f816e7d (``make signoff-head``). It ends in SIGNOFF PASS, and its ``record`` check
finds every recorded figure equal to head-full-5's, among them the worst setup (+0.037 ns,
slow) and the worst hold (+0.007 ns, typical). Release-1, the ``make signoff`` run of
release 1.0 (commit 4757224), built the same partition again, and the budget tables of its
hand-off (``budgets/hsb_head_func_slow.txt`` and ``_fast.txt``) give the same worst margin
for every port group at the slow and fast corners.

We timed release-1's partition again with the budgets of this note, by ``signoff run
signoff/hsb_head.toml --only corners,parasitics,slack,sdc,constrained,exceptions``. Every
check passes, ``sdc`` included. The layout still holds the hold buffers that release 1.0's
budgets asked for, so setup is unchanged, and the hold of the link and chain inputs grows by
the change of their budgets:

==================================== ========== ========== ==========
Ports, hold with these budgets       Slow (ns)  typ. (ns)  Fast (ns)
==================================== ========== ========== ==========
``west_in_*``                        0.658      0.361      0.169
``east_in_*``                        0.723      0.399      0.193
``scan_in[2:0]``                     0.586      0.307      0.133
``ring_in_*``                        1.323      0.681      0.299
``scan_in[3]``                       1.217      0.655      0.322
==================================== ========== ========== ==========

The partition's worst hold slack is then +0.025 ns at the fast corner, on a path inside that
no port budget reaches, where release-1 had +0.007 ns at the typical corner. A partition
built with these budgets needs less hold padding on its link inputs, and has not been run.

Measuring the link budgets
--------------------------

``flow/check/link_budget.tcl`` measures the terms of `Neighbor links`_ on the sign-off runs
of both levels, one corner a session. It runs first on the partition alone
(``BUDGET_LEVEL=head``), where it writes the late clock of every capture flop behind a link,
chain or ring input, the early clock of the reference registers and the arrival at the first
cells behind the clock pins. It then runs flat (``BUDGET_LEVEL=top``) and splits every hold
path from a flop of one head to a flop of another. It fails when the constraints' minimum
delay of a group at that corner is above what the group's worst path allows::

  for corner in slow typ fast; do
    for level in head top; do
      BUDGET_LEVEL=$level BUDGET_CORNER=$corner BUDGET_HEAD_OUT=build/signoff/head_full \
      BUDGET_TOP_OUT=build/signoff/top_full BUDGET_TABLE=build/budgets/links_$corner.tsv \
      sta -no_splash -no_init -threads 4 -exit flow/check/link_budget.tcl
    done
  done

Each flat run writes every path with its terms beside the table (``links_CORNER.tsv.flat``).
On release-1 it passes at all three corners with the budgets above. With the fast budget of
the links set to 0.0 ns in a copy of the constraints (``BUDGET_SDC_DIR``) it fails on
``west_in``, ``east_in`` and ``scan_in[2:0]`` at the fast corner.

Ports without a clocked budget
------------------------------

- ``rst_n`` and ``ring_rst_n`` assert asynchronously and leave reset through the
  synchronizers. They keep a bound of one core period and no hold check.
- ``head_id`` is tied in the top for each instance and never changes. It keeps the same
  bound. The RTL uses it in logic without a flop first, so a clocked budget would time a
  path that never toggles.
- ``scan_en`` and ``test_mode`` are held by case analysis in each sign-off mode. The flow
  leaves them free with a 4.35 ns input delay, so that placement and repair see the shift
  paths at the core period.
- Crossings between ``clk`` and ``ring_clk`` are two-flop synchronizers or data held still
  by the handshake. They keep a bound of one core period and no hold check.

Supply
------

The partition takes 1% of the 3% static IR drop that the two levels share on each rail
(*Medick-HSB specification*, section Power grid and IR drop), and its sign-off limits hold it
to that. Sign-off feeds the partition over its TopMetal1 straps, which are its supply pins.
Its ``ir`` check passes in head-full-5 at the workload's 11.44 mW at the typical corner. The
sign-off run at f816e7d measured 0.04% on ``VDD`` and 0.05% on ``VSS``, so the partition
keeps about 0.95% of its share.

Views for the top
-----------------

``make views-routed`` writes the abstract and one timing model for each corner from the
routed partition after its ECO, into a folder of its own that the top's configuration reads.
``make views`` writes the same from the placed database beside the flow's results, for the
top's early runs in CI:

=============================== ==========================================================
File                            Contents
=============================== ==========================================================
``hsb_head.lef``                outline, pins, and an obstruction on every occupied layer
``hsb_head_slow.lib``           timing model at 1.08 V, 125 C
``hsb_head_fast.lib``           timing model at 1.32 V, -40 C
``hsb_head_typ.lib``            timing model at 1.20 V, 25 C
=============================== ==========================================================

Each model is written in an OpenROAD session that holds only its own corner, because with
several corners loaded the fast model takes the slow clock-to-output. The constraints are
the flow's, with the test pins free so that both modes keep their arcs, but without a
driving cell on the clock ports. On a database with a clock tree that driver added 68 ps
(slow) and 25 ps (fast) to every arc of the model.

The obstruction covers each occupied layer except a window of one track pitch around every
pin, the supply straps included. Without the windows it covers the pins too, and the top's
router finds no access to them.

The routed views are timed on sign-off's own extraction of the ECO's layout, with propagated
clocks, so their budgets count from the tree's mean arrival as at sign-off. Beside each model
a file gives the mean ``clk`` arrival at the partition's flops, clock gates left out, which
the top's clock tree and ECO balance the partitions against. On head-full-5's layout it is
1.7615 ns at the slow corner, 0.7505 ns fast and 1.1094 ns typical. These differ from the
arrivals of the sign-off table above, because the views carry no driving cell on the clock
pin and average the flops' late arrivals, while sign-off takes the register nearest the mean
of arrivals midway between early and late. The views of the placed database have ideal
clocks and placement parasitics, and their figures are estimates.

Without a driving cell the views see an ideal edge at the clock pin, while at the top the
H-tree brings a slower one, and the partition's tree is then slower too. We measured this on
release-1 with ``flow/check/reference_arrival.tcl`` (flat on sign-off's extraction of both
levels, and the partition alone with the views' constraints):

=========================================== ============= =============
Figure                                      Slow          Fast
=========================================== ============= =============
edge at the partitions' clock pins          0.108 ns      0.048 ns
views' insertion, ideal edge                1.7615 ns     0.7505 ns
partition alone, with that edge             1.8236 ns     0.7710 ns
partitions' flops, flat, after the views    +0.053 ns     +0.018 ns
=========================================== ============= =============

The last row is the flat mean of the partitions' flops less their pin arrival plus the
views' insertion. The Liberty arcs of the views count from the same ideal edge, since their
clock arcs are scalar and do not follow the slew at the pin.

Release 1.1 therefore writes the views with a clock edge at the pin (``set_input_transition``
in ``flow/sdc/hsb_head_views.sdc``): 0.11 ns slow, 0.07 ns typical and 0.05 ns fast, the
measured edges rounded up. The edge is a budget of the top's clock stage, which must deliver
no slower an edge at each partition pin, and the top's final fix stage then needs only the
margin for routing its changed nets against flat timing's reference.
