Medick-HSB floorplan
====================

The top ``hsb_top`` is an L: a 1.3:1 rectangle without its north-east quarter, which is the
rasterizer's. Heads 1, 2 and 3 sit in a row along the south edge, and head 0 sits above head
1, so the notch's two inner edges face the top's own logic. All four heads are placed R0.
Every size below follows from the partition's width ``w`` and height ``h`` as its LEF gives
them. The flow computes the same figures from the LEF in ``flow/hsb_top/geometry.tcl``, so
the outline is fixed simply by freezing the partition at 53% utilization.

.. code-block:: text

       +------------------------+
       | north margin    [seed] |
       |  +--------+  top's     |
       |  | head 0 |  region    |          notch
       |  |        |            |     (rasterizer)
       |  +--------+   aligner  *<- rasterizer pins
   W ->|  spine ---------------------*-----------------+
   pins|  +--------+  +--------+  +--------+           |
       |  | head 1 |  | head 2 |  | head 3 |           |
       |  +--------+  +--------+  +--------+           |
       |  south band: link FIFOs                       |
       +-----------------------------------------------+
          hd0  hd1         hd2         hd3  (south pins)

Outline
-------

The die is set by the longer of two chains. Across the south half we need the west margin,
three heads, two channels and the east margin. Up each half of the height we need the south
band, a head and the spine, since the notch's south edge is the spine's north edge and head
0 sits on the spine's north edge. With ``r`` the row height (3.78 um) and ``S`` the south
band rounded up to rows:

.. code-block:: text

   width_min  = 100 + 3 w + 2 x 40 + 13.84
   height_min = 2 (S + h + 110)
   H = max(width_min / 1.3, height_min), with H / 2 rounded up to rows
   W = 1.3 H, with W / 2 rounded up to sites (0.48 um)
   west margin = W - 13.84 - w - 2 x pitch,  pitch = w + 40, both rounded down to 9.12 um

======================== ============ ===================================================
Item                     Figure       Reason
======================== ============ ===================================================
Plain channel            40 um max.   limit of the specification
West margin, least       100 um       head 0's link and the neighbor link (121 wires)
East margin              13.84 um     core inset and halo only, nothing of the top lies
                                      east of head 3
South band               120 um       one link FIFO beside each head's south pins
Spine                    110 um       about 320 wires, 1.7 times a 40 um channel
Aspect                   1.3:1        specification
Head halo, hard          10 um        keeps cells off the partitions' edge pins
======================== ============ ===================================================

The south band is new against the first estimate. A link FIFO holds 8 entries of 66 bits,
about 36,000 um2 of cells in the first synthesis before scan and about 44,000 um2 with scan
flops. A band of 80 um, which holds a FIFO only when it is spread under the whole width of its
head, was tried first. The FIFOs then stretched over about 1 mm, and head 1's FIFO spilled into
the west margin, where head 0's FIFO must sit. Once head 0's FIFO was held there, head 1's
FIFO was pushed apart and its control paths missed the period by up to 11 ns at placement.
We therefore keep each FIFO within about 700 um of its pins. At the placement
density of 60% it needs 105 um of rows, and with the 10 um halo and the core's inset of one
row the band is 120 um. The first estimate left about 20 um there.

Release 1.0's partition (1,150.08 x 1,239.84 um) left the height chain binding by 134 um
of die height. Once tie cells were shared, the partition needed 60,600 um2 less row area,
and we chose its shape so that the two chains meet (*Medick-HSB budgets*, section Outline).
Both are given below. Figures in the second column come from ``geometry.tcl`` on the new
partition's LEF (outline report of the top's floorplan step).

======================== ========================== ========================== ==============================
Figure                   Release 1.0                Now                        From
======================== ========================== ========================== ==============================
Partition ``w`` x ``h``  1,150.08 x 1,239.84 um     1,157.28 x 1,179.36 um     53% of the rows
``width_min``            3,644.08 um                3,665.68 um                100 + 3 w + 80 + 13.84
``width_min / 1.3``      2,803.14 um                2,819.75 um
``height_min``           2,941.60 um                2,820.64 um                2 x (120.96 + h + 110)
Die rectangle            3,833.28 x 2,948.40 um     3,675.84 x 2,827.44 um     ``H / 2`` rounded up to rows
Rectangle area           11.30 mm2                  10.39 mm2                  8.0% smaller
Die (L) area             8.48 mm2                   7.79 mm2                   three quarters of the rectangle
West margin              291.84 um                  109.44 um                  the width left, down to 9.12 um
Spine                    113.40 um                  113.40 um                  rounded to rows
North margin             234.36 um                  234.36 um                  ``H / 2`` minus a head
Head pitch, channel      1,185.60 um, 35.52 um      1,194.72 um, 37.44 um      ``w + 40`` down to 9.12 um
======================== ========================== ========================== ==============================

The chains now differ by less than a um, and the rounding of ``H / 2`` up to whole rows
decides the rest. The locked die area goals (11,302,043 um2 for the rectangle and
1,425,920 um2 for the partition) are release 1.0's figures, and the new outline lies
within both.

With a west margin of 109.44 um, head 0's link FIFO no longer fits as a square at the foot
of the margin. It takes the margin's width less the head halo (95.6 um) and, at 60% of its
cells as placed (40,760 um2 with shared ties), about 710 um of height beside head 1. Its far
end then lies about 720 um from the south pins, where a FIFO in the south band reaches about
420 um, so its control paths are longer than those of the other FIFOs. The margin's other
wires (head 0's link and the neighbor link to head 1) cross it on the upper layers.

Placements
----------

Heads and the seed SRAM are found by master (``hsb_head``, the SRAM macro) and the heads'
numbers by their instance names ``u_head0`` to ``u_head3``.

=============== ====================================== =============================
Object          Origin (lower left)                    Orientation
=============== ====================================== =============================
Head 1          (west margin, ``S``)                   R0
Head 2          head 1 + (pitch, 0)                    R0
Head 3          head 1 + (2 pitch, 0)                  R0
Head 0          (west margin, ``H / 2``)               R0
Seed SRAM       flush with the notch's west edge and   R0, pins facing south
                the core's north edge
=============== ====================================== =============================

The head pitch (1,194.72 um) and the west margin are multiples of 9.12 um, the least common
multiple of the site width (0.48 um) and the TopMetal1 pitch (2.28 um). The partitions' own
TopMetal1 pins then stand on the top's TopMetal1 tracks. With origins on the site grid
alone, those pins stood 0.12 to 0.60 um off the top's tracks, and the detailed router of an
ECO found no access point on one of them (DRT-1231 at ``u_head1/in_data[68]``).

The seed SRAM (416.64 um wide) is as wide as the top's region north of the inner corner,
and it blocks Metal2 to Metal4 over its whole width. It first sat 120 um above the inner
corner, where the beat bus from the aligner climbs to head 0's beat pins. That bus then had
only TopMetal1 to cross it, and the region north of the corner carried 6,500 of the global
route's overflow. It now sits in the region's north-east corner, past the end of the bus,
flush with both core edges, because a narrower strip of rows beside it would get no TopMetal1
strap. The notch's west edge stays free for the rasterizer pins, and the aligner keeps its
place at the inner corner.

Each link FIFO is placed as a compact block beside its south pins, and the top's other logic
gets fences where the wiring would pull it away:

======================================= ======================================================
Fence                                   Box
======================================= ======================================================
``u_link0``                             foot of the west margin, its full width, as high as
                                        the FIFO needs at 60% density
``u_link1..3``                          south band, centered on the south pins, as wide as the
                                        FIFO needs at 60% density
``u_broadcast0``                        150 um wide east of head 0's halo, 300 um high around
                                        its beat pins
``u_broadcast1..3``                     spine, from 300 um west to 150 um east of the head's
                                        beat pins
``u_sequencer``, ``u_regs``, ``u_node`` the top's region east of head 0, below the box of
                                        ``u_broadcast0``, since the detailed placer cannot
                                        serve overlapping regions
======================================= ======================================================

The fences are inclusive regions. They are made right after global placement, because the
global placer counts every fixed cell of the die against each region and diverges
(GPL-0304). A link FIFO is then packed into its box afresh: its cells are dealt into columns
by their global x, and within a column by their global y. This keeps the global placer's
order but not its shape. Head 0's FIFO is pulled towards head 0's driver pins, 1.4 mm
away, and a FIFO scaled into its box as a whole kept that slant and legalized into a
triangle. The other fenced modules are moved into their box as a whole, squeezed only along
an axis where they do not fit. The detailed placer legalizes each module inside its region.

Head 0's row pins on its north edge and the seed SRAM pull the sequencer, the register block
and the ring node into the north margin above head 0. Their wires to the spine then cross
head 0, where no vertical layer is free, so they are held east of head 0. For the same reason
the top's scan segment is walked zone by zone (north half, spine, south band, foot of the
west margin), so that no chain runs across a partition.

The plain channels between heads 1, 2 and 3 carry a soft blockage, so that only clock and
repair buffers land there. The notch lies outside the die polygon, so it holds no row, cell
or wire of the top.

Tie cells
---------

Every flop of the kit has a reset pin, so a flop without a reset ties ``RESET_B`` high, and
the SRAMs' test and delay pins are tied as well. The flow's own repair gives every such pin a
tie cell next to it, which cost each partition 5,141 cells and 37,300 um2 in release 1.0.
Both levels now skip that repair (``SKIP_REPAIR_TIE_FANOUT``) and share tie cells after
global placement instead (``flow/common/ties.tcl``, after the scan chains are stitched).

The loads of each constant are cut in two along the longer side of their box, at a
multiple of the fanout cap, until each group meets both caps below and its box reaches over
no macro or partition other than the one whose pins it ties. Pins of a macro or partition
are grouped apart from cell pins. A new tie cell is placed at the center of its group, and
the detailed placer legalizes it.

========================= ========= ==========================================================
Cap                       Value     Reason
========================= ========= ==========================================================
Fanout                    8         Liberty's ``default_max_fanout``, which sign-off's
                                    ``electrical`` check holds on every net
Group box half-perimeter  100 um    antenna: a ``RESET_B`` gate (0.3276 um2) may carry 200
                                    times its area of metal, 327 um of a 0.2 um wire, before
                                    its tie is joined. A tree inside a 100 um box has no
                                    branch longer than about 200 um.
Keep-out                  10 um     a tie net never reaches over a macro or a partition,
                                    halo included
========================= ========= ==========================================================

The tie cell has no timing arc and no capacitance limit in Liberty, so its drive sets no
length. Its output carries 0.39 um2 of diffusion, which protects the net once the route is
complete.

============================== ============== ==================== ===================
Level                          Pins tied      Tie cells, 1.0       Tie cells now
============================== ============== ==================== ===================
``hsb_head``, ``RESET_B`` etc. 4,674 high     4,674                626
``hsb_head``, SRAM pins        467 low        467                  60
``hsb_top``                    3,413 high     3,413                488
``hsb_top``                    142 low        142                  21
============================== ============== ==================== ===================

At the partition, 562 of the 626 high ties drive the full eight pins, and the mean box is
54 um. The distribution of fanout and box size is printed by the placement step and kept in
the run record.

A tie whose loads all lie in one fence (a link FIFO, say) joins that fence, since the
detailed placer otherwise pushes it out of the box. After legalization the placement step
reports each tie's reach, the distance from its output to its farthest load. At the top 9 of
509 ties reach over 200 um. Four of them tie head 3's unused ``east_in`` pins, which face the
east margin, where no row lies, so their ties legalize in the south band about 600 um away.
Those nets are judged by the top's antenna check, which now sees the gate area behind the
partition's pins.

Pins
----

=============================== ============================= ===============================
Ports                           Side                          Place
=============================== ============================= ===============================
``rast_valid``, ``rast_sof``,   notch's south edge, Metal2    from 6 um east of the inner
``rast_ready``,                                               corner, 0.96 um apart
``rast_data[63:0]``
``rast_data[127:64]``           notch's west edge, Metal3     from 6 um above the inner
                                                              corner, 0.84 um apart
``hd1_*`` to ``hd3_*``          south edge, Metal2            centered under the head's
                                                              ``hd_`` pins, 0.96 um apart
``hd0_*``                       south edge, Metal2            west end, from 10 um in
``clk``                         west edge, Metal3             middle of the spine
ring, resets, scan, test        west edge, Metal3             around ``clk``, 2.52 um apart
=============================== ============================= ===============================

Power grid
----------

The top has Metal1 rails, TopMetal1 straps (2.2 um, 75.6 um pitch) and Metal5 straps over
the seed SRAM in its own regions, and TopMetal2 straps over the whole die. Over a partition
only vias join the TopMetal2 straps to the partition's TopMetal1 supply pins. The chip grid
feeds the top at the ends of the TopMetal2 straps on the outline, so each strap end on the
die edge is a supply pin. The straps of the north half stop about 40 um short of the notch's
west edge and are fed from the west edge only.

A strap of width ``t`` fed at both ends, with half-span ``L``, carrying the current of a
band as wide as its pitch ``P`` at power density ``p``, drops at its middle

.. code-block:: text

   dV / V = p P Rs L^2 / (2 t V^2)

with ``Rs`` = 0.0145 ohm per square for TopMetal2. A strap fed at one end over ``L`` drops
the same. The plan's figure of about 1.1% for the stock 2.2 um strap at 75.6 um pitch over
1.8 mm implies about 20 mW/mm2, and we size for that.

We give 1% of the top's 2% to the lateral drop in TopMetal2, at twice that power density, so
the straps must drop at most 0.5% at 20 mW/mm2. With ``L`` = 1,966 um (half the width) and
``P`` = 50.4 um this needs ``t`` of 3.9 um at 1.2 V and 4.8 um at 1.08 V. We take 5 um,
which drops 0.39% at 1.2 V and 0.48% at 1.08 V. The other 1% covers the vias and the
TopMetal1 and Metal1 in the top's regions.

The pitch of 50.4 um per net, with VDD and VSS 25.2 um apart, puts a full pair in every
horizontal band of the top's region, the spine and the south band included. A pair blocks about 5
of the 12.6 TopMetal2 tracks in each pitch, so more than half stay free for the H-tree's
spine segments and the top's signals over the partitions.

These figures are estimates. The sign-off ``ir`` check at the workload's power replaces
them.

Placement so far
----------------

The top was synthesized with ``hsb_head`` as a black box and placed through ORFS with the
hooks in ``flow/hsb_top`` (``make top-place``), against the abstract and timing views that
the partition's flow writes from its placed database. The figures below are estimates on
those views, with ideal clocks at the slow corner, 5% derates, placement parasitics, and
scan flops and clock gates in. Hold is not judged before the clock tree. Global route is
judged by ``make route-probe-top``: five rounds of FastRoute on the placed database, with no
detailed routing.

============================== ==============================================================
Figure                         Value
============================== ==============================================================
Cells, top                     12,672 (307,042 um2), 12.6% of the top's 2.43 mm2 of rows
Scan, top segment              1,163, 1,161, 1,161 and 125 flops on chains 0 to 3
Setup WNS / TNS                0 / 0, worst slack +1.03 ns
Worst paths                    seed SRAM read to ``u_sequencer/row_seed[*]``
Hold, before the clock tree    -0.24 ns, into the seed SRAM's data pins (not judged)
Global route, 5 rounds         4,530 overflow
============================== ==============================================================

Each step below was one placement and one global route. The link FIFO step also took in the
FIFO's new input register, so its two causes were not measured apart.

================================================== ============= ==================
Step                                               Worst setup   Overflow
================================================== ============= ==================
First placement, head 0's FIFO in a triangle       -2.16 ns      17,979
Link FIFOs packed, FIFO input register             +0.73 ns      13,219
Seed SRAM in the region's north-east corner        +0.74 ns      8,188
Partition views with beat pins on its north edge   +0.52 ns      4,957
Sequencer, registers and ring node held east of    +1.03 ns      4,530
head 0, top scan walked by zone
================================================== ============= ==================

The first three steps used views written from an earlier placement of the partition, 40 um
taller and with its beat and row pins as area pins eight deep at its north-east corner. The
overflow at those pin corners, about 3,000, went away with the partition's new pins.

Open points
-----------

- About 2,100 of the remaining overflow lies over head 0, where no vertical layer is free
  to the top. Repair buffers on the row broadcast from the sequencer land in the north
  margin above head 0, and their nets drop across head 0 to the spine. Head 0's ring pins on
  its west edge are reached across head 0 from the ring node east of it.
- The rest lies over heads 1 and 2 and in the spine beside the inner corner, where the beat
  bus, the aligner and the row broadcast meet.
- The fences are made after global placement. A region that the global placer accepts was
  not tried.
- The straps of the north half end about 40 um short of the notch's west edge, so only their
  west ends are fed. The sizing above already assumes a half-span of half the die's width.
