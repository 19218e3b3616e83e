Medick-HSB integration
======================

``hsb_top`` is placed in the chip as one hard block. Its outline is an L, a rectangle of
3,675.84 x 2,827.44 um whose north-east quarter is left to the rasterizer, and it holds the
four partitions ``u_head0`` to ``u_head3`` and the top's own logic. The rasterizer connects on
the two inner edges of that notch, the four head drivers on the south edge, and the clocks,
resets, register ring and test pins on the west edge. The supply comes in on TopMetal2 at
the strap ends on the west and east edges. Nothing of the block lies in the notch.

This note describes release 1.2. Its clock, timing reference, IR drop, power and scan figures
come from release-1.2, one ``make signoff`` of commit 1bbff45 from a fresh clone. Release
1.2 changed the clock trees of both levels and the seam counters' clock gating; the outline,
pins and supply are those of release 1.1, and the outline and pin figures below come from
release-1.1, the ``make signoff`` run of commit e9b7f84 from a clean checkout (release-1.1a
took the top of that build again from its ECO round at commit 3f68338). The port repairs
after release 1.2 change the ring node's completion latency (interface, Core handshake) and
not the outline, pins or supply; the figures of their layout (runs repair-1 and repair-2)
are in the README and the record *Port repairs run*, and this note's figures have not been
updated to them.
Release 1.1 changed the outline and the partition, so a figure that names release-1 (the
sign-off run of release 1.0, commit 4757224) or an earlier run (top-route-13, top-full-6,
top-place-5, head-full-5) was measured on release 1.0's layout or an earlier one and has not
been measured again on release 1.1's.

Outline
-------

The outline follows from the partition's size, which release 1.1 derived again once tie
cells were shared (*Medick-HSB floorplan*, section Outline). The corners of the L,
counterclockwise from the origin, are (0, 0), (3,675.84, 0), (3,675.84, 1,413.72),
(1,837.92, 1,413.72), (1,837.92, 2,827.44) and (0, 2,827.44), in um. We read them from the
placed top of run release-1.1 (a make signoff from a clean checkout of commit e9b7f84), that is
``build/flow/hsb_top/results/ihp-sg13g2/hsb_top/base/3_place.odb``, and the partition's size
from the routed partition of release-1.1,
``build/flow/hsb_head/results/ihp-sg13g2/hsb_head/eco/6_final.odb``.

============================== =============================================================
Item                           Value
============================== =============================================================
Bounding box                   3,675.84 x 2,827.44 um (10.39 mm2)
Notch                          x from 1,837.92 um, y from 1,413.72 um, 1,837.92 x 1,413.72 um
Die area (L)                   7.79 mm2
Core inset                     3.84 um from the west and east edges and the notch's west
                               edge, 3.78 um (one row) from the south and north edges and the
                               notch's south edge
Partitions                     four ``hsb_head`` of 1,157.28 x 1,179.36 um, all R0
Seed SRAM                      ``RM_IHPSG13_1P_512x32_c2_bm_bist`` against the notch's west
                               edge, its top 1.44 um below the core's north edge
============================== =============================================================

The notch lies outside the block's polygon. The top's database reserves it on every layer
from GatPoly to TopMetal2, so no row, cell, wire or fill of the block is placed there, and
the chip may use it entirely.

Pins
----

Every signal pin is a rectangle of 0.2 x 1.0 um that reaches 1 um in from its edge. Pins on
an edge along x are on Metal2, pins on an edge along y on Metal3. The pins are placed by
``flow/hsb_top/pins.tcl`` from the figures of ``flow/hsb_top/geometry.tcl``. Positions below
are pin centers along the edge, in um, and were checked against the placed database named
above with a short OpenROAD session that lists the block's terminals.

The west edge (x = 0) holds the clocks, resets, ring and test pins, 2.52 um apart, around
the clock pin in the middle of the spine:

=========================== ========== ====================== ========
Ports                       Direction  Position y (um)        Layer
=========================== ========== ====================== ========
``scan_in[0]`` to [3]       in         1,324.26 to 1,331.82   Metal3
``scan_out[0]`` to [3]      out        1,334.34 to 1,341.90   Metal3
``ring_rst_n``              in         1,344.42               Metal3
``rst_n``                   in         1,346.94               Metal3
``scan_en``                 in         1,349.46               Metal3
``test_mode``               in         1,351.98               Metal3
``ring_clk``                in         1,354.50               Metal3
``clk``                     in         1,357.02               Metal3
``ring_in_valid``           in         1,359.54               Metal3
``ring_in_data[0]`` to [7]  in         1,362.06 to 1,379.70   Metal3
``ring_out_valid``          out        1,382.22               Metal3
``ring_out_data[0]`` to [7] out        1,384.74 to 1,402.38   Metal3
=========================== ========== ====================== ========

The rasterizer pins start 6 um from the notch's inner corner, with half of the beat on each
inner edge. They are 0.96 um apart on the notch's south edge (y = 1,413.72) and 0.84 um apart
on its west edge (x = 1,837.92).

=========================== ========== ==================== ============================ ========
Ports                       Direction  Edge                 Position (um)                Layer
=========================== ========== ==================== ============================ ========
``rast_ready``              out        notch's south edge   x 1,843.92                   Metal2
``rast_sof``                in         notch's south edge   x 1,844.88                   Metal2
``rast_valid``              in         notch's south edge   x 1,845.84                   Metal2
``rast_data[0]`` to [63]    in         notch's south edge   x 1,846.80 to 1,907.28       Metal2
``rast_data[64]`` to [127]  in         notch's west edge    y 1,419.72 to 1,472.64       Metal3
=========================== ========== ==================== ============================ ========

Each head-driver link leaves the south edge (y = 0) on Metal2 at 0.96 um, below its head's
driver pins, and head 0's at the west end. Within a link the order from west to east is
``hdN_last``, ``hdN_ready``, ``hdN_valid`` and ``hdN_data[0]`` to ``hdN_data[63]``, 67 pins
over 63.36 um.

======== ========================================
Link     x of the pin centres (um), release-1.1
======== ========================================
``hd0``  13.84 to 77.20
``hd1``  791.04 to 854.40
``hd2``  1,986.24 to 2,049.60
``hd3``  3,180.48 to 3,243.84
======== ========================================

The partitions' x origins lie on a 9.12 um grid, so that their TopMetal1 pins stand on the
top's vertical TopMetal1 tracks. Their y origins follow the rows. The positions were read from the placed top of release-1.1. The top's LEF in
the hand-off is the reference for every position.

The north edge, the east edge and the notch's edges carry no other signal pin.

Port timing
-----------

The top's constraints (``flow/sdc/hsb_top_base.sdc``) give each port group a budget for the
part of the path outside the block:

================================================ ============== ========== ========== ========
Ports                                            Clock          Max (ns)   Min (ns)   Load
================================================ ============== ========== ========== ========
``rast_data``, ``rast_valid``, ``rast_sof`` (in) ``clk``        3.3        0.0
``rast_ready`` (out)                             ``clk``        3.3        0.0        10 fF
``hdN_ready`` (in)                               ``clk``        4.6        0.0
``hdN_data``, ``hdN_valid``, ``hdN_last`` (out)  ``clk``        4.6        0.0        20 fF
``ring_in_*`` (in), ``ring_out_*`` (out)         ``ring_clk``   25.0       0.0        10 fF
``scan_in[2:0]``, ``scan_out[2:0]``, ``func``    ``clk``        4.35       0.0        10 fF
``scan_in[3]``, ``scan_out[3]``, ``func``        ``ring_clk``   4.35       0.0        10 fF
every signal port, mode ``shift``                its domain's   16.0       0.0        10 fF
================================================ ============== ========== ========== ========

Every input is timed as driven by an ``sg13g2_buf_4``. The chip's drivers and loads must be
no weaker and no heavier than these, or the block must be timed again with the real ones.
``rast_ready`` and every head-driver output come straight from flops, while ``hdN_ready``
passes through the link FIFO's read logic before its flops. The ring ports get half of the
50 ns ring period. The same budgets apply at every corner. The block's own checks add the
setup uncertainty of 250 ps and the hold uncertainty of 50 ps, so the budgets are free of
them.

The budgets count from a clock arrival, not from the clock pin. The SDC takes the words
``-clock clk -reference_pin PIN`` from the sign-off command's SDC procedure ``at_mean_arrival``, which picks
the top's register whose ``clk`` arrival lies nearest the mean arrival of all the top's own
registers, at each corner. The partitions' registers are not part of that mean. The
rasterizer and the head serializers share the chip's clock tree with the block
(*Medick-HSB specification*, section Clocking plan), so insertion cancels when the chip
clocks their port registers at that arrival, which is the chip's latency to the ``clk``
pin plus the reference arrival. The external part of each path (clock to output, wire,
and setup at the far end) must then fit in the budget, and its minimum delay must be at
least 0 ns. An offset between the chip's port registers and the reference arrival moves
time between setup and hold, and the chip's timing must count it. Sign-off's clock check
holds every port register of the top within 0.5 ns of the mean arrival, and it passes in
release-1.2 (0.264 ns at the slow corner, 0.127 ns at the fast one; 0.182 and 0.090 ns in
release-1.1a).

In release-1.2 the mean clock arrival of the top's registers is 3.280 ns after the ``clk``
pin at the slow corner and 1.318 ns at the fast one (4.009 and 1.755 ns in release-1.1a).
The reference register is the one nearest that mean. It
depends on the top's clock tree as routed and balanced, and sign-off's timing reports it at
each corner with the register that it picked.

Clocks
------

=============== =========== ============== =============== =====================================
Pin             ``func``    ``shift``      Layer, place    Tree in the block
=============== =========== ============== =============== =====================================
``clk``         115 MHz     25 MHz         Metal3, west,   H-tree to the four partition clock
                (8.695 ns)                 y = 1,357.02    pins, taps for the top's groups
``ring_clk``    20 MHz      25 MHz         Metal3, west,   ordinary tree in each partition, a
                (50 ns)                    y = 1,354.50    repeater beside each partition's
                                                           pin, and a tree of its own for the
                                                           top's ring node
=============== =========== ============== =============== =====================================

The two clocks are asynchronous to each other, and every crossing inside the block is a
synchronizer or a handshake through one. In ``shift`` the tester runs both at 25 MHz with no
fixed phase.

The clock targets were measured across both levels with extracted parasitics
(``make check-clock-targets`` on the sign-off runs of release-1.2):

======================= =========== =========== ========== ==================
Figure                  Slow        Fast        Limit      Run
======================= =========== =========== ========== ==================
``clk`` insertion       3.826 ns    1.580 ns    5.1 ns     release-1.2
Tap spread              27 ps       50 ps       100 ps     release-1.2
``clk`` skew            0.700 ns    0.357 ns    0.8 ns     release-1.2
``ring_clk`` skew       0.529 ns    0.226 ns    0.8 ns     release-1.2
======================= =========== =========== ========== ==================

Insertion runs from the ``clk`` pin to any flop of either level. The tap spread is the
spread of arrivals at the first cells behind the four partitions' clock pins, and skew is
the spread of arrivals over all flops of a clock in both levels.

Every figure is within its limit at both corners. The insertion of ``ring_clk`` is not among the checked items and was not recorded. The
figures are timed with an ``sg13g2_buf_4`` driving each clock pin, as the constraints drive
every input. The block's own ``clk`` tree starts at a root buffer beside the pin.

Power and ground
----------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The grids of the two
levels are:

========================== =========================================== ==========================
Level, layer               Straps                                      Where
========================== =========================================== ==========================
top, TopMetal2             5.0 um wide, 50.4 um pitch per net, VDD and whole die, partitions
                           VSS 25.2 um apart, horizontal, run to the   included
                           outline
top, TopMetal1             2.2 um wide, 75.6 um pitch                  the top's own regions
top, Metal5                2.2 um wide, 15.12 um pitch                 over the seed SRAM
top and partition, Metal1  0.44 um rails                               every row
partition, TopMetal1       2.2 um wide, 75.6 um pitch, its supply      whole partition
                           pins
partition, Metal5          2.0 um wide, 10.0 um pitch                  over its four SRAMs
========================== =========================================== ==========================

Over a partition only vias join the top's TopMetal2 to the partition's TopMetal1 pins
(``flow/hsb_top/pdn.tcl``, ``flow/hsb_head/pdn.tcl``).

The chip grid feeds the block only where its TopMetal2 straps meet the outline. Each strap
end is a supply pin on TopMetal2, 5 um wide and 5 um long. ``VSS`` straps are centered at
y = 13.78 + 50.4 k um and ``VDD`` straps at y = 38.98 + 50.4 k um.

================================ ============ ============ ===================================
Edge                             ``VDD``      ``VSS``      Note
================================ ============ ============ ===================================
west (x = 0), full height        56 pins      56 pins
east (x = 3,675.84), south half  28 pins      28 pins
notch's west edge                none         none         straps end 5 to 43 um short of it
================================ ============ ============ ===================================

Straps in the north half are therefore fed from the west edge alone. The chip grid must
reach every strap end on both edges.

The static IR drop limit is 3% per rail for the two levels together, from the strap ends to
the cells. The partition takes 1% and the top 2% (*Medick-HSB specification*, section Power
grid and IR drop). Neither sign-off configuration names power sources, so sign-off feeds each
level over its own supply pins on its top supply layer, TopMetal1 for the partition and
TopMetal2 for the top.

=================================== ====================== ========================= ===========
Figure                              Partition              Top                       Run
=================================== ====================== ========================= ===========
IR drop limit                       1%                     2%
IR drop, sign-off ``ir``            0.030% (``VDD``)       0.434% (``VSS``)          release-1.2
Power on the workload, typical      7.79 mW                38.88 mW                  release-1.2
=================================== ====================== ========================= ===========

Sign-off counts each partition copy at the top with its own run's power. In release-1.2 the
partition dropped 0.030% on ``VDD`` and 0.028% on ``VSS``, each at a buffer near the root of
its ``clk`` tree. The top dropped 0.232% on ``VDD``, at a cell of the H-tree's branch 0 on the
spine (x = 1,310 um, y = 1,361 um), and 0.434% on ``VSS``, at a far-leaf repeater of the
link 3 groups in the channel between heads 2 and 3 (x = 2,483 um, y = 858 um). In release
1.1 the worst drops were 0.057% and 0.941%, both on ``VSS``.

Keep-outs
---------

- The block uses every routing layer up to TopMetal2, over the partitions too, so no chip
  wire may cross it on any layer.
- The notch is the chip's. The block keeps nothing there.
- The chip must reach the signal pins and the strap ends from outside the outline.

Inside the block the top keeps a hard halo of 10 um around each partition and the seed SRAM,
and a soft blockage in the plain channels between heads 1, 2 and 3. These need nothing from
the chip.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low
and asynchronous. Each level synchronizes their deassertion in two flops on the clock of its
domain, so both clocks must run for a reset to end. The pins carry a bound of one core period
and no clocked budget.

No order between the two resets is needed. Each reset alone behaves as *Medick-HSB
interface* gives it in section Clocks, resets and modes. A ring access that meets a core
reset completes as that document gives in section Core handshake, and never hangs. The
testbench starts by holding both low for 200 ns with both clocks running, then releases
``rst_n`` and after it ``ring_rst_n``.

After ``rst_n`` rises, ``rast_ready`` is 0 up to and including the sixth ``clk`` edge at
which the pin is sampled high, so the first beat is taken at the seventh. The aligner then
discards beats until one with ``rast_sof`` set. After ``ring_rst_n`` rises, a frame whose
first byte is sampled at the fourth ``ring_clk`` edge or later, after an idle cycle, is
executed. The tables keep their contents through a core reset and have no reset of their
own, so software writes the seed, mask and grid tables after power-up before the first
panel.

In ``test_mode`` the synchronizers pass the reset pins straight to the flops. In ``func``,
``scan_en`` and ``test_mode`` must be held at 0.

Register ring and software
--------------------------

The ring is a byte bus with a valid, on ``ring_clk``, with no flow control. A frame is eight
bytes on eight consecutive cycles after at least one idle cycle. It passes node 0 (the top)
and nodes 1 to 4 (heads 0 to 3) and returns to ``ring_out``, so a byte sampled at edge ``t``
is launched at edge ``t + 10``. The frame format, the operations and the register map are
given in *Medick-HSB interface*, section Register ring.

A table access crosses into the core and cannot end within the frame that starts it.
Software therefore starts a read or write and then sends collect frames to the same node
until status bit ``done`` is 1. A read returns its data in the data bytes of that frame. A
ring access waits at most 4 core cycles for its table port.

Software changes the blending weights as follows:

1. It writes the new weights into the idle bank of every head. Bank ``b`` is
   ``MASK[256 b]`` to ``MASK[256 b + 255]``, since the bank is the top bit of the mask
   address.
2. It writes ``MASK_BANK`` in node 0. Rows strobed after the write reaches the core use the
   new bank, and all four heads switch in the same row.
3. It reads ``STATUS`` of node 0 until the ``bank_busy`` bit of the old bank is 0
   (bit 1 for bank 0, bit 2 for bank 1). Only then may it write the old bank again.

``bank_busy[b]`` stays 1 from the strobe of a row that uses bank ``b`` until the last beat of
the last such row has passed the stitch blender of every head. A write to a bank that a row
in flight still uses gives unspecified pixels in that row's overlaps and has no other effect.

Scan and test mode
------------------

The block has four scan chains. Chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of
heads 0, 1, 2 and 3 and then through the top's own flops to ``scan_out[k]``. Chains 0 to 2
hold ``clk`` flops and chain 3 holds ``ring_clk`` flops, so no chain crosses a domain and no
lockup latch is needed.

======= ============ ============ ================== ===================
Chain   Clock        Head flops   Top segment flops  Chain length
======= ============ ============ ================== ===================
0       ``clk``      1,622        1,162              7,650
1       ``clk``      1,624        1,161              7,657
2       ``clk``      1,621        1,162              7,646
3       ``ring_clk`` 116          125                589
======= ============ ============ ================== ===================

The counts are those of the scan shift simulation on the routed netlists of release-1.2
(``make check-scan-head check-scan-top`` at commit a599fe8 on the release databases), which
passes all four chains of both levels in both simulators.

In mode ``shift``, ``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` are held at 1 and
both clocks run at 25 MHz. ``test_mode`` also enables every clock gate and hands the reset
pins to the flops. The SRAMs' BIST pins are tied off inside the block, so the memories have no
test access from the pins.

Hand-off
--------

``make handoff`` (``flow/handoff/handoff.mk``) collects the deliverables of the checked-out
commit into ``build/handoff/``. It builds nothing, and it fails when a stage or a sign-off run
is missing or came from another commit. It takes the partition's ECO layout with its routed
views and the sign-off run in ``build/signoff/head_full``, and the top's final stage with the
sign-off run in ``build/signoff/top_full``.

=================== ======================================================================
Folder              Contents
=================== ======================================================================
``gds``             ``hsb_head.gds`` and ``hsb_top.gds``
``lef``             ``hsb_head.lef`` (the routed views' abstract) and ``hsb_top.lef``
                    (abstract of the top's final database)
``lib``             ``hsb_head`` and ``hsb_top`` at ``slow``, ``typ`` and ``fast``
``verilog``         the final netlist of each level
``spef``            each level's sign-off extraction at the three corners
``sdc``             ``func`` and ``shift`` constraints of both levels, their shared base
                    files and a copy of the sign-off command's SDC procedures that they source
``budgets``         the partition's port budgets and margins, both modes, slow and fast
``clock``           the clock target reports at slow and fast, and the H-tree branch table
``timing``          the flat timing reports at slow and fast
=================== ======================================================================

A manifest names the two sign-off runs and the commit, and gives the source of every file.

The constraints source those procedures by their absolute path in the sign-off installation, so a
tool outside the project must be pointed at the copy. The top's Liberty models are written
without a driving cell on any port, because the model would otherwise count the clock pin's
driver into every arc.

The hand-off's branch table (``clock/htree_branches.txt``) times each H-tree branch on
sign-off's extraction. In the hand-off of release-1.2 each branch holds 9 or 10
``sg13g2_buf_16``, five or six of them delay stages that the ECO and the final fix stage
added at the branch point, and 3,228 to 4,517 um of wire counted from the root with the
shared trunk. The branches to heads 1 and 3 run mostly on TopMetal1 and TopMetal2 (head 3's
with 645 um of Metal5); those to heads 0 and 2 carry 1,032 and 1,240 um of Metal3, where the
ECO routed them again. The root-to-tap delay is 1.462 to 1.489 ns at the slow corner and
0.637 to 0.687 ns at the fast one (spread 27 and 50 ps). In release-1.1a each branch held
17 or 18 ``sg13g2_buf_16`` and took 2.423 to 2.452 ns at the slow corner.
