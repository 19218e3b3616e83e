Medick-HSB design review
========================

The plan was reviewed before design work, from the requirements and the plan alone. The
review worked concrete cases through the plan step by step and recomputed its budgets, and
it kept only faults that a failing case shows. The plan was then fixed. A second review of
the fixed plan found five more cases, which are rows R2-1 to R2-5. Later work that changes
the architecture gets the same review.

Each row gives the failing case, its severity, the fix now in the plan or the reason for
none, and the testbench run (``+test=NAME``) or layout run or check that covers it. Each fix
names the section of *Medick-HSB interface* (interface) or *Medick-HSB specification*
(specification) that now states it.

The status column gives the state of the covering run or check at the commit that the
README names. The testbench runs are those of the project's own testbench on the RTL; the
layout rows wait for the routed top and flat timing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - Every partition input goes into a flop, so a head acts on ``hd_ready`` a cycle late.
       A ready that falls loses a beat, one that rises repeats a beat and moves
       ``hd_last``, and a bubble after every beat needs 128 cycles for the 64 beats of a
       116-cycle row.
     - high
     - A link FIFO in the top beside each south pin drives the link from flops and is popped
       by ``hdN_ready``. The head feeds it over a credit link (interface, Head-driver links
       and Partition ``hsb_head``).
     - ``+test=ready_random``
     - passes
   * - DR-02
     - The two heads of a seam hold the same weights in separate SRAMs, written by frames at
       least 350 ns apart. A row of that profile in between is blended with new weights in
       one head and old ones in the other, so some pixels are kept by both or by neither.
     - high
     - A bank bit in the mask address. The bank select is in the top, sampled at the row
       strobe and broadcast with the seed, and profiles fall from 64 to 32 (interface, Row
       broadcast and mask banks).
     - ``+test=mask_switch``
     - passes
   * - DR-03
     - A frame spends two ring cycles (100 ns) in a node, but a table read must cross into
       the core, wait for the port, read and cross back, which takes about 230 ns at best.
     - medium
     - Split reads. A read frame starts the access and a later frame collects the data and
       status. The wait for a table port is bounded (interface, Frame and Core handshake).
     - ``+test=workload``, ring readback of every table
     - passes
   * - DR-04
     - Sixteen column nodes 64 pixels apart end at pixel 960, so pixels 960 to 1,023 have no
       node on their right.
     - low
     - That interval reuses the increment of the interval before it (interface, Distortion
       remapper).
     - ``+test=grid_edge``
     - passes
   * - DR-05
     - A frame that arrives while a node's reset synchronizer still holds loses its first
       byte there. The node takes a later byte as the node number, so a write can land in
       the wrong node.
     - high
     - A frame starts only where valid rises after an idle cycle, a frame whose start was
       missed goes no further (see R2-5), and the first accepting ring cycle after
       ``ring_rst_n`` rises is stated (interface, Ring reset alone and Frame start).
     - ``+test=ring_reset``
     - passes
   * - DR-06
     - A ``rast_sof`` at beat 49 of a row leaves head 0 with its whole strip, head 1 with
       part of it and heads 2 and 3 with nothing, so the heads' row counts diverge.
     - medium
     - The aligner pads the row to 116 beats with dose 0, sets ``STATUS.sof_in_row`` and
       starts the panel at a row boundary after the slot check (interface, Rasterizer input).
     - ``+test=sof``, with ``rast_sof`` at beats 1, 50 and 115
     - passes
   * - DR-07
     - A ring reset while the core waits for the grid port clears the address and data, so
       the core writes 0 to ``GRID[0]``. A core reset clears read data before the ring side
       samples it, and a short core reset can be missed, so the access repeats with an OK
       status.
     - medium
     - Address and data in load-enabled registers without reset, copied by the core on the
       request. An access pending across a core reset completes as interface, Core
       handshake, gives, and after a core reset the core waits for the request to fall.
     - ``+test=core_reset``, ``+test=ring_reset``
     - passes
   * - DR-08
     - With a 4-bit value, a 4-bit weight and the rule value < weight, the east head keeps
       at most 15 of 16 values, so the west head keeps one pixel in 16 even at its last
       columns.
     - medium
     - Weight code 15 stands for 16 (interface, Stitch blender).
     - ``+test=code15``
     - passes
   * - DR-09
     - About 320 wires pass between head 0 and head 1 (head 1's beat and row pins, head 0's
       link, the neighbor link, ring and test). They need 1.7 times the 190 horizontal
       tracks of a 40 um channel.
     - high
     - A spine of about 110 um at mid height, part of the top's region, with repeaters and
       pipeline stages (specification, Floorplan).
     - global route of the top with no overflow in the spine, and the floorplan check
     - passes: no overflow in the top's global route (release-1); the plan check covers the partition only
   * - DR-10
     - Three 1,150 um heads and two channels left 40 um of a 3,570 um die for the west
       margin, where head 0's link and the neighbor link need about 121 vertical wires with
       repeaters.
     - high
     - A west margin of about 100 um and a die of about 3,670 x 2,820 um, derived again at
       RTL freeze (specification, Floorplan).
     - global route of the top, and the floorplan check
     - passes: no overflow in the top's global route (release-1); the plan check covers the partition only
   * - DR-11
     - The macro rows use 1,102 of the partition's 1,150 um, which leaves about 99 tracks a
       layer on the north edge for about 180 beat and row pins.
     - medium
     - Beat and row pins on TopMetal1 over the north-east macro, near the corner that faces
       the top's region (specification, Floorplan).
     - pin placement and global route of the partition, and the floorplan check of pin
       sides
     - passes: partition routed and signed off (release-1)
   * - DR-12
     - A neighbor-link hold budget of 0.45 ns covers only the OCV at the slow corner. With
       head 2's tap 100 ps late, flat hold on a head 1 to head 2 link fails by about 0.1 ns.
     - medium
     - A hold budget for each corner made of OCV, tap spread and the measured flop offset,
       with the link flops at equal tree depth (specification, Clocking plan).
     - flat timing across both levels at both corners
     - passes: flat hold +0.008 ns at the fast corner (release-1)
   * - DR-13
     - The top's stock TopMetal2 straps, fed at their ends over half-spans of 1.8 mm, drop
       about 1.1%, while the partition drops a few tenths of a percent. A split of the 3%
       that gives the top the smaller share fails there.
     - low
     - 1% to the partition and 2% to the top, with the strap width sized for it
       (specification, Power grid and IR drop).
     - ``ir`` in the sign-off run of each level
     - passes: ``ir`` passes on both levels (release-1)
   * - R2-1
     - A ring access started while the core is in reset raises a request. After the reset
       the core waits for the request to be low before it takes one, so the request is
       never served and the node stays busy.
     - high
     - A core reset sets a ring-domain core-down flag in every node. While it is set the
       node completes every access as interface, Core handshake, gives, and it clears once
       the core is out of reset and has seen the request low.
     - ``+test=core_reset``
     - passes
   * - R2-2
     - Offsets extrapolated past the last grid node, or from steep grid data, can leave the
       legal range. A row offset of 7 reads the slot that the next row is overwriting.
     - medium
     - The integer row offset is saturated to 0 to 6 rows and the column offset to -32 to
       +31 pixels (interface, Distortion remapper).
     - ``+test=grid_edge``
     - passes
   * - R2-3
     - A head sees only 7 bits of the row index, which wrap every 128 rows. It cannot tell a
       wrap from the start of a panel, so it cannot decide which earlier rows read as 0.
     - high
     - A panel-start flag in the ``row_`` group, and a count in each head of the rows since
       it, saturating at 7 (interface, Distortion remapper and Partition ``hsb_head``).
     - ``+test=workload``, a 136-row panel followed by a new one
     - passes
   * - R2-4
     - Software that rewrites the old mask bank soon after switching ``MASK_BANK`` can change
       weights that a row strobed before the switch still uses, in one head of a seam
       before the other.
     - medium
     - ``STATUS.bank_busy`` in the top shows which banks rows in flight still use, and
       software waits until the old bank is not busy (interface, Row broadcast and mask
       banks).
     - ``+test=bank_busy``
     - passes
   * - R2-5
     - A node that leaves a ring reset in the middle of a frame passes the frame's tail on.
       The next node saw valid low while the first was in reset, so it takes the tail as a
       new frame.
     - high
     - A node that leaves reset while valid is high holds its output valid low until it
       has seen an idle input cycle (interface, Frame start).
     - ``+test=ring_reset``
     - passes

Changes that layout and sign-off runs forced
--------------------------------------------

These came from runs, not from a review, and change the plan. They have not had a review of
their own yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L-1
     - The partition's clock pin, an area pin on TopMetal1 at its center that the H-tree
       reaches on TopMetal2, gets no access point from the top's detailed router
       (DRT-0073), so the top cannot be routed.
     - high
     - The clock pin moves to mid-height of the partition's west edge, on Metal5, and each
       H-tree branch comes down the column west of its partition (specification, Clocking
       plan).
     - top routing, ``check-clock-targets``
     - passes: top routed and signed off (release-1), tap spread 28 / 43 ps
   * - L-2
     - A register with an asynchronous reset behind a clock gate is not cleared in
       simulation when the reset is low from time zero, because no edge reaches it. The
       link FIFO's slot pointers then start anywhere, and gate-level runs from random
       starts send link beats before any row and read a wrong ``ROW_COUNT``.
     - high
     - Registers with a reset stay on the free clock with an enable. The testbenches drop
       both resets just after time zero, as at power-up.
     - ``gatesim`` in sign-off, from random starts and from all ones
     - passes: ``gatesim`` on both levels (release-1)
   * - L-3
     - One conventional tree for every flop of the top, grown from the branch point, cannot
       reach the link FIFOs under the partitions by the partitions' insertion. The tree
       builder's buffers over a partition are legalized into the spine, and the top's flops
       arrived from 1.45 to 4.79 ns, against about 2.5 ns for the partitions' flops.
     - high
     - A tap buffer at each group of the top's flops, with its own tree, fed by a tree from
       the branch point, and delay buffers after the taps and in every partition branch
       alike until the means meet (specification, Clocking plan).
     - ``check-clock-targets`` at the top
     - passes: ``clk`` skew 0.597 / 0.324 ns across both levels (release-1)
   * - L-4
     - The tree builder's leaf on the spine drove the taps of link FIFOs 2 and 3 in the
       south band over 1.5 and 2.5 mm of unbuffered wire. Wire delay shrinks less than cell
       delay at the fast corner, so groups balanced at the slow corner came apart at the
       fast one, and ``hd2_ready`` missed hold by 30 ps against the budgets' reference.
     - high
     - A tap farther than 300 um from its tree buffer gets repeaters at most 400 um apart,
       along an L path or down a channel (specification, Clocking plan).
     - sign-off ``slack`` at the fast corner, ``check-clock-targets``
     - passes (release-1)
   * - L-5
     - The heads' origins lay on the site grid but not on the TopMetal1 pitch, so the
       partitions' TopMetal1 pins stood 0.12 to 0.60 um off the top's tracks. An ECO's
       detailed route stopped on one of them (DRT-1231).
     - medium
     - Head origins on multiples of 9.12 um; the rows left east of head 3 are removed
       (floorplan notes, Placements).
     - the top's routing and its final fix stage
     - passes: routed, final fix stage routed its changed nets (release-1)

Review of the release 1.1 floorplan
-----------------------------------

Release 1.1 shares tie cells and derives the outline again (*Medick-HSB floorplan*, sections
Outline and Tie cells). One reviewer who had no part in the change got the requirements and
the changed plan, and worked area, pins, routing density, channels, the H-tree, the south
band and IR drop through it. The rows below are the faults that the review showed. It found
the outline's figures, the channel width, the H-tree's branch lengths, the pin counts and
the IR estimate sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R3-1
     - With a west margin of 109.44 um, head 0's link FIFO becomes a column 95.6 um wide
       and about 710 um high. Its far end lies about 720 um from the south pins, not at the
       reach of a FIFO in the south band (about 420 um), as the notes first said.
     - medium
     - The notes state the column's real reach. The fence still sizes the column at 60% of
       the FIFO's cells as placed (40,760 um2 with shared ties), and the FIFO's control
       paths are timed at placement and after routing.
     - top placement timing, sign-off ``slack`` of the top
     - passes: top sign-off ``slack`` (release-1.1, and the release run of release-1.1a)
   * - R3-2
     - The same rows hold real logic where release 1.0 had 7.8% of its cell area in tie
       cells, and the partition is 60 um shorter, so wiring demand per row area rises by
       about 8%. The zero overflow of release 1.0 does not carry over.
     - medium
     - Measured, not assumed: the partition's global route needed 27 rounds of rip-up (3
       in release 1.0), and the reroute after the antenna diodes stopped on one gcell above
       the north SRAMs' gap within the stock 30 rounds. The flow now allows 50 rounds.
     - partition global route and detailed route
     - passes: 0 overflow after 43 rounds, ECO reroute and sign-off ``routing`` pass (head-full-9)
   * - R3-3
     - A tie for a partition's or macro's pins is placed at their center, inside the
       block, and legalizes outside its halo. Head 3's 27 constant ``east_in`` pins face a
       margin with no rows, so their ties land in the south band, about 600 um away.
     - medium
     - The placement step reports every tie's reach after legalization. Ties whose loads
       share a fence join it, which cut the ties reaching over 200 um from 122 to 9. The
       four ties of head 3's ``east_in`` pins stay about 600 um from them, since no row lies
       nearer; the partition's abstract now carries its input gate areas, so the top's
       antenna check covers those nets.
     - tie reach in the placement log, sign-off ``antenna`` of the top
     - passes: top sign-off ``antenna`` (release-1.1, and the release run of release-1.1a)
   * - R3-4
     - The budgets note put the partition's clock pin at y = 619.92 um, the mid-height of
       release 1.0's partition. On the new outline that is 30 um off mid-height.
     - low
     - The pin is placed by query at mid-height (589.68 um); the note gives the new figure.
     - floorplan check, H-tree branch report
     - fixed in the note
   * - R3-5
     - The note's span of the north pin row (to x = 1,143.74 um) is release 1.0's. The wider
       core admits tracks further east.
     - low
     - The pins are placed by query from the core's east edge; the note gives the new span.
     - floorplan check
     - fixed in the note
   * - R3-6
     - The rows give 53.14% against the 53% target.
     - low
     - None: the target is 53% within one point, and 309 rows would give 52.87% with a
       taller partition and a larger die.
     - ``check-clock-targets``, item utilization
     - passes: 53.1% (head-route-8's placement)

Review of the release 1.2 clock plan
------------------------------------

Release 1.2 changes the clock trees of both levels for power (specification, sections
Clocking plan and Clock power). One reviewer who had no part in the change got the
requirements and the changed plan, and worked the tap spread at both corners with the new
delay cells, OCV on the neighbor and ring links, IR drop at the clock repeaters, scan shift
at 25 MHz, ``ring_clk``, the views' insertion and the gated seam counter through it, on the
clock-stage logs of the top and the routed partition of head-power-2. The rows below are
the faults that the review showed. It found the clock-stage tap spread (7 ps), the ``clk``
link budgets (at least 0.118 ns to spare), the IR drop at the feeds and repeaters, the
partition's shift hold, the views' insertion as a reference, and the gated counter sound.
It compared the gated counter with the ungated one cycle by cycle over 200,000 cycles in
Icarus with clears, saturation, resets and test enable. No routed top with the new clock
existed at the time, so the flat figures were not worked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R4-1
     - With ``sg13g2_buf_4`` ends on the partitions' ``ring_clk`` pins, the top drives the
       pins as weakly as the partition's own timing assumes. ``ring_in`` and ``scan_in[3]``
       then need -0.443, -0.399 and -0.370 ns of hold budget (slow, typical, fast) against
       -0.40, -0.35 and -0.35 ns.
     - high
     - The ``ring_clk`` pin chains stay ``sg13g2_buf_16``.
     - ``check-link-budget`` at three corners
     - closed: passes at three corners in release-1.2
   * - R4-2
     - The partitions' ring flops move about 0.74 ns later with ``sg13g2_buf_4`` chains,
       and the top's nearest ring group barely moves, which takes ``ring_clk`` skew to at
       least 0.85 ns at the slow corner. The ring tree's groups have 0 to 2 repeaters, not
       equal paths.
     - high
     - The ring chains stay ``sg13g2_buf_16``, and delay cells ahead of each ring group's
       hub balance the groups at the clock stage and on the ECO's extraction.
     - ``check-clock-targets``, item ``skew/ring_clk``, both corners
     - closed: 0.529 / 0.226 ns in release-1.2
   * - R4-3
     - Leaves sized down to ``sg13g2_buf_2`` after the balance spread the partition's flop
       arrivals from 0.394 to 0.563 ns and its ring flops' from 0.073 to 0.181 ns at the
       slow corner, and left 0.141 ns of clock slew at the typical corner against 0.15.
     - medium
     - Leaves stop at ``sg13g2_buf_4``.
     - partition sign-off ``clocks`` and ``electrical``, ``check-clock-targets``
     - closed: partition sign-off ``clocks`` and ``electrical`` pass in release-1.2
   * - R4-4
     - The ECO's branch stage adds 0.094 ns at the slow corner, not the 0.07 ns that its
       stop rule assumed, so two branches 1 ps apart could end 93 ps apart.
     - medium
     - A branch takes a stage only when it trails the latest branch by over half a stage,
       or when all four trail the target by a whole stage. This rule did not converge on
       the layout of the port repairs and was replaced (row R5-5).
     - ``check-clock-targets``, item ``tap_spread``, both corners
     - closed: 27 / 50 ps in release-1.2; replaced by R5-5
   * - R4-5
     - Groups and partitions are balanced at the slow corner. Delay cells scale by 2.2 to
       2.3 between the corners and the partition's insertion by 2.47, so the groups end
       about 0.07 to 0.12 ns after the partitions at the fast corner, which takes hold
       from partition-to-top paths.
     - low
     - None in the tree: the top's hold repair works at the fast corner on the
       extraction, and flat timing judges those paths.
     - ``check-flat`` at the fast corner
     - closed: flat hold +0.032 ns at the fast corner in release-1.2
   * - R4-6
     - The top's clock-stage figures were made against release 1.1's partition views.
     - low
     - The top is built against the new partition's views before any figure is quoted.
     - the release run
     - closed: release-1.2 builds the top against its own partition

Ring node, core reset and output buffer repairs
-----------------------------------------------

Four faults of the release 1.2 RTL were found at the ports and in the crossings of the core
reset, after layout, and two faults of the top's final fix stage in the layout of their
repair. Each row gives the failing case and the repair. Rows R5-2 and R5-3 are timing
hazards of the reset, which a zero-delay simulation cannot show.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R5-1
     - A read is pending in node 1. Runs of five bytes to node 1, each followed by one idle
       cycle, keep the node frozen, since a run that ends early leaves the frame active up
       to the idle cycle and the next run's byte 0 freezes the node again. A collect after
       40 such runs still reads busy, 242 ring cycles after byte 7.
     - high
     - The node freezes its completion only while a byte of a frame to it is in its input
       stage (interface, Frame start and Core handshake).
     - ``+test=short_runs``, every node, runs of 1 to 7 bytes
     - passes
   * - R5-2
     - The core reset sets ``core_down`` and clears ``request`` between ring edges, and both
       reached the next state of ``pending``, ``done_flag``, ``error_flag`` and the data
       register's clock gate. A reset in the setup window of a ring edge could clear
       ``pending`` without ``done``, so software polling for ``done`` waits forever, or
       report a dropped write as done without error.
     - high
     - The completion logic takes ``core_down`` and ``request`` through two-flop
       synchronizers in the ring domain, and the request toward the core keeps its
       asynchronous clear. The access then completes at a ring edge as interface, Core
       handshake, gives. A flag set while the synchronized ``core_down`` is high keeps the
       failure, and holds the request low, until the access ends. Without
       it, a short reset that ended while a frame held the completion let the node raise
       the request and fail the access at one edge, and the core then made the write.
     - ``+test=core_reset``, with a collect at that edge in every node
     - passes
   * - R5-3
     - A ring write to the idle mask bank waits behind a data-path read when ``rst_n``
       falls. ``beat_valid`` clears before ``mask_req``, so the macro's write enable rises
       while its address moves from the data path's to the ring's, and a clock edge then
       writes at an address made of bits of both, possibly in the active bank. The grid and
       seed ports have the same structure.
     - high
     - Every flop that drives a table macro's enable, write or address clears at a clock
       edge: ``beat_valid``, the mask port's wait flags and ``mask_req``; the grid fetch
       state, the grid port's flags and ``grid_req``; the aligner's row start and panel
       flags, the seed port's flags, the next seed index and ``seed_req``. The line buffers
       need nothing, since their contents are cleared data anyway.
     - ``+test=core_reset``, table contents read back after resets during table writes
     - passes
   * - R5-4
     - With ``OUTBUF_DEPTH`` = 8 and a driver ready in 64 evenly spread cycles of 116, rows
       start about 127 cycles apart. In the 32 write cycles of a row the reads stall and the
       driver takes about 18 beats, more than the output buffer and the top's link FIFO
       hold with the credit loop's latency.
     - medium
     - The output buffer holds ``OUTBUF_DEPTH`` + 8 entries, and the delivered depth is 16,
       which keeps the 24 entries of release 1.2 (specification, Per-row budget and Sizes
       and margins).
     - ``make check-throughput``, depths 8, 12, 16 and 24, both link FIFO models
     - passes: 64 of 64 runs
   * - R5-5
     - The top's final fix stage stopped in its clock balance (FLW-0951) after the layout of
       the repairs: a branch took a stage whenever it trailed the latest branch by half a
       stage, so with the four taps 129 ps apart the partitions passed each other in turn
       and ran past the target.
     - high
     - The four branches' stages are chosen together, once, from one timing of the
       extraction, for the smallest tap spread at the worse corner (specification,
       section Clock); the groups then take stages up to a fixed target.
     - ``check-clock-targets``, item ``tap_spread``, both corners
     - passes: tap spread 33 / 61 ps (repair-2)
   * - R5-6
     - The final fix stage timed the port budgets from the register that the SDC picked
       before the clock balance, 0.14 ns later than the one sign-off picks after it, and
       its new clock nets count no wire. A rasterizer input then missed hold by 0.021 ns at
       sign-off.
     - high
     - The stage reads the SDC again after the balance and repairs hold to 0.08 ns.
     - sign-off ``slack`` of the top
     - passes: top sign-off setup +0.051 ns, hold +0.061 ns (repair-2)

Raised and not a fault
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 40 18 8

   * - Case
     - Reason for no fix
     - Covered by
     - Status
   * - Subtracting about 5 ns of clock insertion from the 4.6 ns output budget of the
       head-driver links leaves no time for the path.
     - Port budgets count from the mean clock arrival at the port registers, since the
       rasterizer and the head serializers share the chip's clock tree, so insertion
       cancels. The plan keeps the top's port registers near that mean, and the
       integration notes give their arrival.
     - ``clocks`` in the sign-off run of the top
     - passes (top-full-6)
