Medick-HSB specification
========================

Medick-HSB is the exposure data path of the panel direct-imaging ASIC. It takes one raster
stream of 4-bit dose pixels from the rasterizer, cuts every row into four overlapping head
strips, blends each overlap so that the two heads of a seam expose complementary pixels,
corrects each head's optical distortion and sends each strip to its head driver. We build it
in IHP SG13G2 for 115 MHz at the slow corner (1.08 V, 125 C), a period of 8.695 ns.

The design has two levels. The top, ``hsb_top``, holds the input aligner, the row sequencer
with the seed table, the head-driver link FIFOs, the top ring node, reset and test control,
and the clock H-tree. The partition, ``hsb_head``, is hardened once and placed four times in
the same orientation. What is seen at the ports and registers of both levels, and the
bit-exact rules of the blender and the remapper, are given in *Medick-HSB interface*. This
note gives the design behind them and does not repeat them.

Data flow and rates
-------------------

A row is 3,712 pixels, sent by the rasterizer as 116 beats of 32 pixels (128 bits). Head
``i`` takes the 1,024 pixels that start at panel column ``896i``. Since 896 pixels are
exactly 28 beats, every strip starts on a beat boundary and is input beats ``28i`` to
``28i + 31``. Each of the three seams is 128 pixels, or four whole beats (28 to 31, 56 to 59
and 84 to 87), which the two heads of the seam take in the same cycle.

======================================= ======================================
Quantity                                Value
======================================= ======================================
Head strip                              1,024 pixels, 32 input beats
Link beat                               16 pixels, 64 bits
Link beats per head and row             64
Row time at full rate                   116 cycles, 1.009 us
Input rate at full rate                 3.68 Gpixel/s, 14.7 Gbit/s
======================================= ======================================

The data flow is as follows:

- The aligner registers the stream, counts beats and broadcasts every beat on one 128-bit
  bus to all four heads with its beat number. Each head takes its own 32 beats by
  ``head_id``, which the top ties for each instance.
- Flow control is per row. Inside a row the heads never stall the aligner. At a row boundary
  the aligner holds ``rast_ready`` low until every head raises ``slot_ready``.
- When the aligner takes beat 0 of a row, the row sequencer reads the row seed from the seed
  table and samples the mask bank. Seed, row index, bank and the panel-start flag reach the
  four heads in the same cycle as beat 0, at most 5 cycles after the beat was taken. The
  beat bus is delayed to match, so a head never sees a beat before its row's seed.
- Each head blends its overlap beats, writes its 32 beats into its line buffer, reads back
  one remapped 16-pixel group a cycle and sends 64 link beats a row through its output
  buffer to the top's link FIFO.

Per-row budget
~~~~~~~~~~~~~~

The line buffer has four SRAM ports (two 2P macros). A write beat is four 32-bit words, two
even and two odd, so it takes all four ports. A 16-pixel output group at any pixel alignment
spans three words, so a read takes three ports. Writes therefore have priority and reads
stall in write cycles. Within the 116 cycles of a row a head spends:

=================================== ==========
Use                                 Cycles
=================================== ==========
Line-buffer writes                  32
Line-buffer reads                   64
Spare, for pipeline bubbles         20
=================================== ==========

Reads stall in the 32 write cycles of a row, and in that time a head driver takes about 18
beats. The output buffer therefore holds ``OUTBUF_DEPTH`` + 8 entries. The 8 fixed entries
and the top's link FIFO carry the link through the write cycles, so throughput does not
depend on ``OUTBUF_DEPTH`` anywhere in its accepted range of 8 to 16.
A head driver must take 64 beats every 116 cycles on average. If it takes fewer, the output
buffer and then the row slots fill, and the aligner waits at the next row boundary. Full rate
needs a driver that is ready at an even pace of at least 64 cycles in 116, as a serializer at
the data rate is; with its ready cycles bunched the row time is not specified.

Top units
---------

- The input aligner registers the stream and cuts rows. A ``rast_sof`` on beat 0 starts a
  panel. A ``rast_sof`` inside a row ends that row early. The aligner then pads the rest of
  the row with dose 0, sets ``STATUS.sof_in_row`` and starts the new panel at a row boundary
  after the usual slot check. After a core reset it discards beats up to the first one
  with ``rast_sof``.
- The row sequencer owns the seed table, ``MASK_BANK`` and ``STATUS.bank_busy``, and drives
  the ``row_`` group of every head.
- Each head-driver link has a FIFO of 8 entries in the top, placed beside its south pins. It
  drives ``hdN_valid``, ``hdN_data`` and ``hdN_last`` from flops, is popped by
  ``hdN_ready``, and returns one credit pulse to its head for every entry freed. Every
  partition input goes into a flop, so a head would see a ready one cycle late. The FIFO
  keeps that delay inside a credit loop and away from the head driver.
- The top ring node (node 0) holds the top's registers and the seed table port, and a
  register returns head 3's ring output to the west pins.
- The top also holds the reset synchronizers of both domains and the test control
  (``scan_en`` and ``test_mode``).

Head units and memories
-----------------------

Each partition contains the following units:

=================== ================================================== ===================
Unit                Function                                           Memory
=================== ================================================== ===================
Beat input          registers the beat bus and the ``row_`` group      none
Stitch blender      draws a 4-bit value per pixel from the row seed    boundary mask,
                    and the panel column, compares it with the         1P 512x32
                    feather weight and zeroes dropped overlap pixels
Line buffer         eight row slots, write priority, three-word reads  two 2P 512x32
Remapper            interpolates the offset field and shifts the read  offset grid,
                    words to the output group                          1P 256x32
Dose checker        exchanges overlap decisions with both neighbors    flop FIFOs
                    and counts pixels kept by both or by neither
Output buffer       ``OUTBUF_DEPTH`` + 8 entries of 64 data bits and   flops
                    ``hd_last`` onto the credit link
Ring node           registers, table access and status, with the       none
                    core handshake
=================== ================================================== ===================

The design holds 17 SRAM macros, all behind the wrappers in ``rtl/common``:

================ ============ ======= ================== ===================================
Table            Macro        Count   Size (um)          Address
================ ============ ======= ================== ===================================
Seed table       1P 512x32    1, top  416.64 x 191.34    row index mod 512
Boundary mask    1P 512x32    4       416.64 x 191.34    bank, row index mod 32, overlap word
Line buffer      2P 512x32    8       685.49 x 219.77    row slot and word, even and odd
                                                         words in separate macros
Offset grid      1P 256x32    4       416.64 x 118.78    row node and column node
================ ============ ======= ================== ===================================

Stitch blender
~~~~~~~~~~~~~~

The hash is a multiplier-free xor-shift of the row seed and the panel column, so both heads
of a seam draw the same value for the same pixel. It uses the column before any remap. One
mask word holds eight 4-bit weight codes, one for each group of 4 pixels, so an overlap beat
needs one mask read. The mask is addressed by the bank, a profile of row index mod
32 and the overlap word, which makes 2 x 32 x 8 = 512 words. Head 0 has no west overlap and
head 3 no east overlap, so those beats pass whole without a mask read.

The bank bit exists so that software can rewrite one set of weights while rows use the
other. The bank select lives in the top and is sampled at the row strobe, so the two heads
of a seam switch weights in the same row.

Line buffer
~~~~~~~~~~~

A row slot is 1,024 pixels of 4 bits, which is 128 words, and eight slots fill the 1,024
words of the two macros. Even words are in one macro and odd words in the other. Eight slots
are needed because the remapper looks back up to 6 rows, so the row being read and the 6
before it must stay while the next row is written.

The 2P macro's clock-to-output is 6.62 ns at the slow corner. After the 250 ps uncertainty
that leaves about 1.8 ns of the period for wire and setup, so the read data go straight into
registers and the shift by the column offset is done in the next stage.

Distortion remapper
~~~~~~~~~~~~~~~~~~~

The offset grid holds 16 column nodes, 64 pixels apart, by 16 row nodes, 8 rows apart and
periodic over 128 rows, which is 256 words. The remapper interpolates between row nodes once
per column interval, which costs two grid reads every four output cycles, and along the row
by an increment per output group. Pixels 960 to 1,023 lie past the last column node and
reuse the increment of the interval before it. One integer row and column offset serves
each 16-pixel group, and pixels are resampled at the nearest position, never blended. The
two multiplies of the interpolation are pipelined, since they and the line-buffer read are
the critical paths of the head.

Dose checker and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both heads of a seam decide on the same broadcast beats, so their decision words are nearly
aligned in time. Each side has a receive FIFO of 8 words that absorbs the skew, and a word
that finds it full is dropped and flagged. The neighbor links carry no logic and have no
ready.

The output buffer is a flop FIFO of ``OUTBUF_DEPTH`` + 8 entries, and ``OUTBUF_DEPTH`` is the
design's sizing parameter (see `Sizes and margins`_). It feeds the top's link FIFO over the credit link, starting with 8 credits,
one for each entry of the link FIFO.

Register ring
-------------

The register ring is a byte-wide bus with a valid, on its own 20 MHz clock ``ring_clk``,
asynchronous to the core. It runs from the west pins through the top node and heads 0 to 3,
and back through the top to the west pins. A frame is eight bytes and spends two ring
cycles in a node. The frame format, the register map and the exact cycle rules are in
*Medick-HSB interface*, section Register ring.

- A table access cannot finish within the two ring cycles that a frame spends in a node,
  because it must cross into the core, wait for the table port and cross back. Reads are
  therefore split. A read frame starts the access, and a later frame collects the data and
  the status from the node's data register.
- Every access to the core domain crosses by a request and acknowledge pair through
  ``hsb_sync2`` synchronizers. Address, write data and read data sit in load-enabled
  registers without reset, and the core copies them when it first sees the request. A reset
  of either domain then cannot change the data that the other side is about to use.
- The data path has priority at a table port and holds it for at most 4 consecutive core
  cycles, so the wait of a ring access for its port is bounded.
- A frame starts only where valid rises after at least one idle ring cycle. A node that
  missed a frame's start holds the rest of that frame back.

Clocks, resets and modes
------------------------

=============== ================ ================== ==================
Clock           Port             Mode ``func``      Mode ``shift``
=============== ================ ================== ==================
``clk``         ``clk``          8.695 ns (115 MHz) 40 ns (25 MHz)
``ring_clk``    ``ring_clk``     50 ns (20 MHz)     40 ns (25 MHz)
=============== ================ ================== ==================

The two clocks are asynchronous. Every crossing is a listed synchronizer or a qualified
handshake through one. Setup uncertainty is 250 ps and hold uncertainty 50 ps on both clocks
in both modes. Ring ports get 50% of the ring period.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are asynchronous
inputs, and every level that uses one synchronizes its deassertion through
``hsb_reset_sync``. A reset of one domain alone behaves as follows:

- A core reset clears the data path and the core-domain registers, and keeps the tables and
  the ring state. A ring access pending across it, or started during it, completes as
  *Medick-HSB interface* gives in section Core handshake, and never hangs.
- A ring reset clears the ring nodes and leaves the data path running.
- No port accepts a transfer while the logic behind it is in reset, so ``rast_ready``, every
  ``hdN_valid`` and ``ring_out_valid`` are low. The first cycle in which each port accepts
  again is given in *Medick-HSB interface*, section Clocks, resets and modes.

In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clock pins run at 25 MHz. We
use four scan chains. Chains 0 to 2 hold ``clk`` flops and chain 3 holds ``ring_clk`` flops,
so no chain crosses a domain and no lockup latch is needed. In ``test_mode`` the reset
synchronizers pass the reset pin straight to the flops.

Every register bank with an enable is clock gated through ``hsb_clock_gate``, a wrapper
around ``sg13g2_slgcp_1`` whose test enable is driven by ``scan_en`` or ``test_mode``. The
SRAM wrappers tie the ``*_DLY`` pins to 1 and the BIST pins off.

Rules from the second review
----------------------------

A second review of the plan added five rules. They are stated in full in *Medick-HSB
interface* and listed here with the hazard that each removes.

- **Core-down flag.** A core reset asynchronously sets a ring-domain flag in every node.
  While it is set, the node holds its request low, and the pending access and every new
  one complete as *Medick-HSB interface* gives in section Core handshake. The completion
  logic sees the flag through a synchronizer. It is cleared through a synchronizer once the core
  is out of reset and has seen the request low. Without it, a ring access started during a
  core reset hangs its node.
- **Offset saturation.** The integer row offset is saturated to 0 to 6 rows and the integer
  column offset to -32 to +31 pixels. Extrapolated offsets in the last grid interval could
  otherwise leave that range and read the slot that is being written.
- **Panel-start flag.** The ``row_`` group carries a panel-start flag, and each head counts
  the rows since it, saturating at 7. The head needs this because its 7-bit row index wraps
  every 128 rows, and a wrap must not read as a new panel.
- **Bank busy.** ``STATUS.bank_busy`` in the top shows, for each mask bank, whether a row
  in flight still uses it. After changing ``MASK_BANK``, software waits until the old bank
  is no longer busy before it rewrites that bank.
- **Missed frame start.** A node that leaves reset while valid is high holds its output
  valid low until it has seen an idle input cycle. The tail of a frame cut by a ring reset
  then cannot look like a new frame to the next node.

Floorplan
---------

The outline is an L, a rectangle of 1.3:1 whose north-east quarter belongs to the
rasterizer. The rasterizer pins sit on the notch's two inner edges, the four head-driver
links on the south edge in head order from west to east, and the clock and ring pins on the
west edge. The partition placements are identical in shape and orientation.

- Heads 1, 2 and 3 sit in a row along the south edge. Head 0 sits in the west half of the
  north-west quarter, above head 1. The notch pushes the fourth head there, away from the
  symmetric position.
- The top's logic region fills the rest of the north-west quarter, along the notch's west
  edge and down to its inner corner. The aligner and the seed SRAM sit at the inner corner,
  next to the rasterizer pins.
- A spine runs east to west at mid height, between head 0 and head 1 and along the notch's
  south edge above heads 2 and 3. It is part of the top's region and holds the repeaters
  and pipeline stages of the beat broadcast, the ``row_`` group, the ring, head 0's link and
  the head 0 to head 1 neighbor link.
- A west margin carries head 0's link down to the west end of the south edge. The neighbor
  link from head 0 to head 1 is the longest, at about 2.4 mm.
- The plain channels between heads 1, 2 and 3 are at most 40 um wide.

Inside a partition, one 2P macro and the mask macro sit along the north edge with pins
facing south, and the other 2P macro and the grid macro along the south edge, flipped, with
pins facing north. Logic fills the band between them. The beat and row pins sit on
TopMetal1 over the north-east macro, near the corner that faces the spine (or the top's
region, for head 0). Head-driver pins are on the south edge in the gap between the south
macros, neighbor pins on the west and east edges, and the clock pin on Metal5 at mid-height
of the west edge.

The main floorplan figures are derived as follows. They are first estimates, and the
partition shape and the outline are derived again at RTL freeze from 53% utilization in the
partitions (*Medick-HSB floorplan*, section Outline).

======================== ========================= =============================================
Item                     Figure                    Derivation
======================== ========================= =============================================
Macro row width          1,102.13 um               685.49 (2P) + 416.64 (1P), both rows
Partition                about 1,150 x 1,280 um    macro rows plus halos, and 53% utilization
Partition logic band     about 840 um high         1,280 minus two 2P macros of 219.77
Partition pins, north    about 180                 128 beat bits, beat number, valid, ``row_``
                                                   group and ``slot_ready``
North edge room          about 48 um               1,150 minus 1,102, about 99 tracks a
                                                   layer, so the pins go on TopMetal1 over the
                                                   north-east macro
Die rectangle            about 3,670 x 2,820 um    width from the south row, height from 1.3:1
South row                3,630 um of 3,670         100 um west margin, 3 x 1,150 um heads,
                                                   2 x 40 um channels
Spine                    about 110 um              320 wires need 1.7 times the 190 tracks of a
                                                   40 um channel, and 110 um gives about 520
West margin              about 100 um              121 vertical wires (67 of head 0's credit
                                                   link, 54 of the neighbor link) and repeaters
South margin             about 20 um               half height of 1,410 minus a head and the
                                                   spine
======================== ========================= =============================================

The link FIFOs of heads 1 to 3 must sit beside their south pins, in the top's region. Each
holds 520 flops, about 40,000 um2 of cells by our estimate, which needs a strip about 60 um
deep along a head at 60% utilization. The south margin of about 20 um does not give that, so
this point is open. The outline derived at RTL freeze must make room for these FIFOs, for
example by a deeper south margin and a shorter partition.

Clocking plan
-------------

The clock H-tree carries ``clk`` from the west pin to the four partition clock pins and to
the top's own tree. It is a script that reads the partition placements and pin positions
from the database and places every buffer and route from them.

- The root buffer is at the pin. A trunk of two buffers runs east along the spine to a
  branch point midway between the west margin's column and the channel west of head 3,
  which puts it above the channel west of head 2.
- Four branches leave the branch point, one for each partition. The partition's clock pin is
  on its west edge at mid-height, so each branch runs along the spine, turns down (or up,
  for head 0) the column west of its partition, in a channel or in the west margin, and
  steps into the pin. The drop is the same for head 0 as for the heads below the spine,
  because the spine lies midway between their pins.
- Every branch has a start buffer and a corner buffer in the spine above its column, all of
  one type (``sg13g2_buf_16``). Its start buffer stands as far from the column as makes every
  branch equally long. Buffers sit only in the spine and the margins, never in a plain
  channel.
- The spine's segments run on TopMetal2, the columns on TopMetal1 and the last step into
  the pin on Metal5. The H-tree does not cross a partition. The plan had it reach an area
  pin at each partition's center on TopMetal2, but the top's detailed router finds no access
  point on such a pin (DRT-0073), so the pins moved to the west edge.
- The top's own flops hang on a fifth buffer at the branch point. Each group of them (a
  link FIFO, a broadcast stage, the aligner, the control region) has a tap buffer at its
  center with a conventional tree below it, and the group's clock gates have a tap of their
  own. The taps are fed over TopMetal like the partitions: a feed buffer in the spine above
  one of the H-tree's columns drives a TopMetal1 run up or down the column and a TopMetal2
  run across to the taps at their height, through an entry stage beside each tap. Each
  column has one feed for the taps above the spine and one for those below, and a column
  is chosen only where its run crosses no partition. The column west of head 2 also serves
  the top's region above the spine, since head 0 ends west of it. A feed buffer is the
  smallest that keeps 0.25 ns of slew at the slow corner on its wire. The longest feed,
  about 2.5 mm of TopMetal, has under 40 ohm against a few hundred for its driver, so no
  feed needs a repeater.
- A tap farther than 300 um from the tree buffer that drives it, and every partition's
  ``ring_clk`` pin, gets a chain of ``sg13g2_buf_16`` repeaters at most 400 um apart, along an
  L path or down a channel or the west margin. A flop farther than 300 um from its tree
  buffer gets a leaf near it.
- Delay stages go ahead of each tap, between its entry stage and the tap, and ahead of
  every partition branch's start buffer alike, until each group's mean arrival and the
  partitions' (the tap's arrival plus the partition's own mean flop insertion, which its
  views state from sign-off's extraction) match the latest of them. Coarse steps are
  ``sg13g2_dlygate4sd3_1`` and fine ones ``sg13g2_buf_1`` (section Clock power). This is
  done on estimates at the tree stage, then on sign-off's extraction of the routed top in
  its ECO and again in its final fix stage, which add stages to each group and each branch
  separately. On the routed top a branch's stage is an ``sg13g2_buf_16`` after its start
  buffer, which takes over the start buffer's TopMetal wire, so that the wire keeps its
  route; such a stage adds about 0.092 ns at the slow corner and 0.040 ns at the fast one.
  A stage between two ``sg13g2_buf_16`` can also be made an ``sg13g2_buf_4``, which adds
  about 0.054 and 0.019 ns more. The routed branches do not track between the corners, so
  the four branches' stages are chosen together, once, from one timing of the extraction:
  the choice with the smallest tap spread at the worse corner, plus a tenth of the
  partitions' delay past the target, that leaves the partitions between 0.1 ns before the
  target and 0.3 ns after it. The groups then take stages until each is within half a fine
  step of the later of the target and the partitions' mean.
- ``ring_clk`` gets an ordinary tree in each partition. In the top, a tree from the
  ``ring_clk`` pin feeds a repeater chain to a buffer beside each partition's ``ring_clk``
  pin, along the spine and the margins, and a ring tap at the center of the top's ring node
  flops. Below that tap the flops are split into groups at every gap of over 300 um, and
  each group gets repeaters, a hub and leaves of at most 8 flops. The groups lie at
  different distances from the tap, so delay cells ahead of each hub bring every group
  within 0.1 ns of the latest one, at the clock stage and again on the ECO's extraction (in
  release 1.1 the nearest group came 0.68 ns before the farthest). One delay stage at the
  ring tap holds the top's ring flops inside the partitions' range of ``ring_clk`` arrivals.
- These structures are built in the clock stage, from the placed database, before the
  delay balance and the repair. The tree builder's wires are estimated at 1.1 ohm/um and
  0.16 fF/um, as sign-off's extraction gave the top's tree nets.

============================================== ================== =================================
Target                                         Limit              Release-1, slow / fast
============================================== ================== =================================
Arrival spread at the four taps, both corners  100 ps             28 / 43 ps
Insertion delay, clock pin to any flop         5.1 ns             4.645 / 2.045 ns
Skew at flops across both levels               0.8 ns             ``clk`` 0.597 / 0.324 ns,
                                                                  ``ring_clk`` 0.496 / 0.215 ns
Hold buffers                                   10% of cell area   top 1.53%, partition 1.47%
============================================== ================== =================================

The measured figures come from ``make check-clock-targets`` on the sign-off extraction of
release-1, the ``make signoff`` run of release 1.0 (commit 4757224).

Port budgets count from the mean clock arrival at the port registers, since the rasterizer
and the head serializers share the chip's clock tree, so the top's port registers must sit
close to that mean. The integration notes give that arrival.

The neighbor links decide hold. They launch and capture at the ends of different branches,
and 5% OCV on about 5 ns of unshared clock path costs about 0.45 ns of hold at the slow
corner and about 0.2 ns at the fast one. The receiving partition's neighbor inputs carry a
hold budget for each corner made of that OCV, the 100 ps tap spread and the measured arrival
difference between the launching and capturing flops. The link flops sit at the same depth
of the partition's tree. The figures are in *Medick-HSB budgets*, section Neighbor links.

Clock power
-----------

Release 1.1 spends most of its power on clocks. ``make check-clock-power`` groups sign-off's
power of each instance on the workload (typical corner) by clock, by the part of the clock
network that a cell belongs to, and by cell. One partition of release 1.1 (11.25 mW):

=============================================== ======= ========== =====================
Part                                            Cells   Power (mW) Of which wire (mW)
=============================================== ======= ========== =====================
Flops clocked every cycle                       761     3.53
Leaf buffers of the free tree (``buf_8``)       138     1.99       0.32
Free tree above the leaves (``buf_8``)          111     1.71       0.37
SRAMs                                           4       1.88
Flops behind a clock gate                       4,214   0.66
Delay stages of the balance (``buf_8``)         27      0.36       0.08
Dummy loads (27 ``buf_8``, 67 inverters)        94      0.28
Gated trees and their leaves (``buf_8``)        1,463   0.28       0.06
Clock gates                                     91      0.16
``ring_clk`` tree, SRAM clock buffers           52      0.10       0.02
Logic and other cells                                   0.31
=============================================== ======= ========== =====================

The top's own cells of release 1.1 (13.42 mW; sign-off adds each partition's own run to
reach the 58.42 mW of ``power_mw``):

=============================================== ======= ========== =====================
Part                                            Cells   Power (mW) Of which wire (mW)
=============================================== ======= ========== =====================
Delay stages of the balance (``buf_16``)        158     3.36       0.29
Repeaters to far taps, leaves and ring pins     97      2.31       0.63
Group trees, free and gated (``buf_8``)         1,036   2.27       0.66
Flops behind a clock gate                       3,372   1.68
Flops clocked every cycle                       238     0.98
Group taps (``buf_16``)                         35      0.71       0.03
H-tree trunk and branches (``buf_16``)          19      0.59       0.19
Tree builder's tree to the taps (``buf_8``)     13      0.36       0.19
``ring_clk`` tree                               67      0.21       0.06
Clock gates, dummy loads, SRAM                  616     0.16
Logic and other cells                                   0.81
=============================================== ======= ========== =====================

The clock buffers, delay stages and dummy loads of one partition take 4.71 mW. Most of it
goes into the buffers themselves rather than into the wire, since every buffer is an
``sg13g2_buf_8``: an ``sg13g2_buf_8`` takes 6.4 uW at 115 MHz on its own and an
``sg13g2_buf_2`` 1.7 uW (slow corner's Liberty). The dummy loads drive nothing.

Sizes
~~~~~

The clock-pin slew limit is 0.15 ns at the typical corner. The slow corner's slew is about
1.5 times the typical one for these buffers, so every leaf is held to 0.18 ns at the slow
corner, which leaves about a fifth for the extraction.

- A leaf ``sg13g2_buf_4`` holds 0.18 ns at the slow corner up to about 100 fF. Eight flops
  have 24 fF of clock pins (eight clock gates 40 fF), which leaves about 60 fF, or about
  400 um of clock wire at 0.145 fF/um, for the cluster's net. The clusters are therefore at
  most 8 sinks and 150 um across.
- A tree buffer drives two branches of at most 200 um, about 60 fF with the next inputs,
  which an ``sg13g2_buf_4`` drives with about 0.13 ns of slew at the slow corner. Only the
  root of each tree is an ``sg13g2_buf_8``.
- After the tree is built, each leaf that the tree builder made an ``sg13g2_buf_8`` becomes
  an ``sg13g2_buf_4`` where that holds its slew. Leaves of ``sg13g2_buf_2`` were tried: their
  delays came apart by load and spread the partition's flop arrivals from 0.394 to
  0.563 ns, while most of them sit behind clock gates and saved little. The SRAMs' own
  clock buffers stay ``sg13g2_buf_8``, since a smaller one clocked a macro after the flops
  that feed it.
- No dummy loads are inserted.
- The top's own trees below the group taps follow the same rules. Its repeaters stay
  ``sg13g2_buf_16``. With ``sg13g2_buf_4`` the ring links' hold budgets lost what the top's
  strong drive of the partitions' ``ring_clk`` pins gives them (0.07 ns at the slow corner),
  and the reset synchronizer, behind two repeaters to far flops, came 0.53 ns after the
  mean of the top's port registers against 0.5 ns allowed (top-power-1).

On the clock stage's estimates, the partition's free tree fell from 4.45 to 2.38 mW at full
clock activity (clusters of 8 within 150 um, ``sg13g2_buf_4`` levels, sized leaves), and the
top's clock cells from 10.50 to 4.41 mW (feeds, delay cells, sized leaves).

Targets
~~~~~~~

Release 1.1's clock buffers, repeaters, delay stages and dummy loads take 28.67 mW,
4 x 4.71 mW in the partitions and 9.82 mW in the top. On the clock stages' estimates the
new trees take 47% off the partition's free tree and 58% off the top's clock cells, and the
dummy loads (0.28 mW a partition) go, so both levels together should come to about
15 mW. The seam counters' gating takes about 228 x 4.6 uW, 1.05 mW, off each partition's
flops. SRAMs (1.88 mW a partition), flops behind gates and the logic are out of reach of
any clock structure, and so are the beat input registers, which take a new bus word
whenever the aligner sends one. The targets of release 1.2, which ``make
check-clock-power`` judges on the top's run:

================================================== ============= ========== ============== ===========
Figure                                             Release 1.1   Estimate   Target         release-1.2
================================================== ============= ========== ============== ===========
Clock cells of both levels (4 partitions and top)  28.67 mW      about 15   at most 20.07  13.55 mW
Top ``power_mw`` with the partitions               58.42 mW      about 41   at most 52.58  38.88 mW
================================================== ============= ========== ============== ===========

Release-1.2 is the release run of release 1.2 (one ``make signoff`` of its commit from a
fresh clone); both targets are met.

Gating
~~~~~~

The flops that no clock gate serves, and the share of the workload's cycles in which they
take a new value (from sign-off's activity, between the busiest flop of a unit and the sum
over its flops), in one partition of release 1.1:

=================================== ====== =====================
Unit                                Flops  Cycles with a change
=================================== ====== =====================
``u_beat_input``                    178    13.4% to 100%
``u_dose_checker``, both seams      124    0% to 18.5%
Seam counters (four of 57 flops)    228    at most 0.2%
``u_remap_path`` and its units      109    0.1% to 61.4%
``u_stitch_blender``                39     0.3% to 9.3%
``u_regs``                          37     0.7% to 2.3%
Ring node, reset synchronizers      7      at most 1.4%
=================================== ====== =====================

The seam counters move only on a clear or an increment, so each counter's count is now
clocked through a gate enabled by either, and its registered successor and all-ones flag
through a second gate enabled in the cycle after the count moved. That takes 228 flops of
each partition off the free clock. The beat input registers take the broadcast bus at the
partition's edge, where no earlier enable exists. The rest are small, or change in many
cycles.

Power grid and IR drop
----------------------

- The partition has Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins, and
  TopMetal1 straps, which are its supply pins. It routes signals on Metal1 to TopMetal1.
- The top has TopMetal2 straps over the whole die, partitions included, joined to the
  partitions' TopMetal1 pins, and TopMetal1, Metal5 and Metal1 in its own regions. The
  TopMetal2 straps leave tracks free for the H-tree.
- The top is fed at the ends of its TopMetal2 straps on the outline, where the chip grid
  joins it.

The static IR drop limit is 3% per rail for the two levels together, since their drops add.
We give 1% to the partition and 2% to the top. The partition drops a few tenths of a percent
from its TopMetal1 pins, while the top's straps carry every head's current over half-spans
of about 1.8 mm. The stock 2.2 um TopMetal2 strap drops about 1.1% there. The drop scales
with the inverse of the width, so straps of 5 um or more bring it to about 0.5% and leave
the rest of the top's 2% for vias and the lower layers. These are estimates, and the strap
width is sized in *Medick-HSB floorplan*, section Power grid.

Sizes and margins
-----------------

======================== ================ =================
Level                    Plan (cells)     Limit file
======================== ================ =================
``hsb_head``, each       about 16,000     32,000
``hsb_top``              about 12,000     24,000
Unique                   about 28,000
As placed, 4 heads + top about 76,000
======================== ================ =================

The output buffer depth moves the size most. An entry is 65 flops with their share of the
read multiplexer, about 130 cells in a head and about 520 as placed (an estimate). The
requirements plan 16 entries and accept 8 to 24. The buffer holds ``OUTBUF_DEPTH`` + 8
entries (see `Per-row budget`_), so ``OUTBUF_DEPTH`` is set from 8 to 16, and each step
moves the total by about 520 cells. We count at the first synthesis of each level, with the
flow's own synthesis script, and set the depth that brings the total of four heads and the
top nearest 76,000 cells. The entry counts below are ``OUTBUF_DEPTH`` + 8.

The first synthesis gives these figures. Cell counts include the SRAM macros; the top's
count leaves out the four head instances.

=============================================== ================================================
Figure                                          Value
=============================================== ================================================
Output buffer cells per entry                   135, from two plain Yosys runs of ``hsb_head``
                                                at 16 and 24 entries (11,154 and 12,237 cells)
``hsb_head`` cells at 24 entries (flow)         17,246, of which 4,985 flops and 96 clock gates
``hsb_head`` cells at 16 entries (flow)         about 16,160, from the per-entry figure
``hsb_top`` cells (flow)                        7,260
Total at 16 entries                             about 71,900
Total at 24 entries                             76,244
``OUTBUF_DEPTH`` set                            16, which gives the 24 entries
=============================================== ================================================

As placed the count is higher than at synthesis. The placed partition holds 24,482 cells,
of which 5,141 are tie cells (one for each reset pin of a flop without a reset) and 3,133
are buffers added by repair. The placed top holds about 12,750 cells. The throughput does
not depend on ``OUTBUF_DEPTH``, so the choice has no functional effect.

Verification plan
-----------------

The specification and a bit-exact reference model come before the RTL. The model computes,
from the input rows and the table contents, every head's link beats and the dose checker's
counts. The self-checking top-level testbench is written from this specification and
*Medick-HSB interface*, independently of the RTL, and compares the RTL with the model.
Every finding of the design review has a run or a check that covers it, listed in
*Medick-HSB design review*.

================== ======================================================================
Run                What it must check
================== ======================================================================
``workload``       sustained traffic at full rate, the row time against 116 cycles (goal
                   ``bench_row_cycles``), ring readback of every table, a panel of 136
                   rows (row index wrap against panel start) followed by a new panel, and
                   the activity for power
``ready_random``   random ``hdN_ready`` on every head, beat count and ``hdN_last`` per row
``mask_switch``    idle bank rewritten during traffic, bank switch, zero checker counts
``grid_edge``      pixels 960 to 1,023 with a non-zero slope, saturated offsets
``ring_reset``     ring reset alone in mid-traffic and mid-frame, frames in and around
                   the first accepting cycle after it
``sof``            ``rast_sof`` at beats 1, 50 and 115, once with ``hd0_ready`` held low
``core_reset``     core reset alone in every phase of the handshake and in mid-traffic,
                   an access in the first cycle after it, the error completion at the
                   third ring edge in every node, every scratch table word read back
                   after resets during seed, grid and mask writes
``short_runs``     runs of 1 to 7 bytes to each node behind a read, then a collect that
                   must find the read done
``code15``         weight code 15, every seam pixel kept by exactly one head
``bank_busy``      ``STATUS.bank_busy`` against rows in flight after a bank switch
================== ======================================================================

The project's own checks cover what the sign-off command does not:

- a scan shift simulation through every chain of both levels,
- a short four-state simulation (Icarus) in which no control output is unknown after reset,
- flat timing across both levels with extracted parasitics at both corners, which also
  measures the tap spread, the insertion and skew across levels and the neighbor-link hold,
- the hold buffer share of cell area,
- the row time of one partition at every accepted ``OUTBUF_DEPTH`` with a driver ready in
  64 evenly spread cycles of 116 (``make check-throughput``).

Sign-off is the ``signoff`` command, configured in ``signoff/`` for ``hsb_head`` and
``hsb_top``. The design is signed off when one rebuild from a clean checkout gives a pass at
both levels and the project's own checks pass.

The testbench runs pass on the RTL, and a bench of one partition adds the neighbor-link
faults that the top's pins cannot reach.

RTL freeze
----------

RTL freeze is declared at the commit that moved the registers with a reset off gated clocks
(row L-2 of *Medick-HSB design review*). Later RTL changes need a reason from a report, a
review or a failing test. At freeze the flow's first synthesis gives 17,216 cells for
``hsb_head`` and 7,118 for ``hsb_top`` (SRAMs included, head instances left out), 75,982
for four heads and the top.

Release 1.0 fixed the partition at 1,150.08 x 1,239.84 um and the L outline in a rectangle
of 3,833.28 x 2,948.40 um (11.30 mm2, 8.48 mm2 of die). Release 1.1 shares tie cells after
global placement, which frees 7% of the partition's cell area, and derives the outline again
with the RTL unchanged:

- The partition is 1,157.28 x 1,179.36 um, placed four times R0, with the frozen RTL placed
  at 53.1% of its rows (*Medick-HSB budgets*, section Outline).
- The L outline follows from that size by the chains of *Medick-HSB floorplan*, section
  Outline, which now meet: a rectangle of 3,675.84 x 2,827.44 um (10.39 mm2) without its
  north-east quarter, 7.79 mm2 of die.

The partition is 4.3% and the rectangle 8.0% smaller than in release 1.0, and both lie
within the locked die area goals, which keep release 1.0's figures. Coverage joins the checks run on every landing.
