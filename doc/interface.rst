Medick-HSB interface
====================

This note gives everything that is seen at the ports of ``hsb_top`` and of the partition
``hsb_head``, and at the register ring. A pixel is a 4-bit dose value. A row is 3,712 pixels,
sent as 116 beats of 32 pixels. Times are in cycles of ``clk`` (core) or ``ring_clk`` (ring),
and an edge is a rising edge.

Clocks, resets and modes
------------------------

=============== ========== ============================= ================
Port            Direction  Function                      Mode ``shift``
=============== ========== ============================= ================
``clk``         in         core clock, 115 MHz           25 MHz
``ring_clk``    in         register ring clock, 20 MHz   25 MHz
``rst_n``       in         core reset, active low        held high
``ring_rst_n``  in         ring reset, active low        held high
``scan_en``     in         scan shift enable             1
``test_mode``   in         test mode                     1
``scan_in``     in [3:0]   scan chain inputs             chain data
``scan_out``    out [3:0]  scan chain outputs            chain data
=============== ========== ============================= ================

The two clocks are asynchronous to each other. Both resets are asynchronous inputs and are
synchronized for deassertion, by two flops, inside every level that uses them. In
``test_mode`` the synchronizers are bypassed so that the reset pins control the flops
directly. Chains 0 to 2 hold ``clk`` flops and chain 3 holds ``ring_clk`` flops. In
``func``, ``scan_en`` and ``test_mode`` are 0.

In what follows, edge E1 of a clock after a reset rises is the first edge at which the reset
pin is sampled high, and E2, E3 and so on follow it.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` low clears the whole data path: the aligner, the row sequencer, the line buffers,
the remappers, the output buffers, the link FIFOs and all core-domain status registers.
``MASK_BANK`` returns to 0. The seed, mask and grid tables keep their contents, since SRAMs
have no reset, and ring-domain state is kept.

- ``rast_ready`` and every ``hdN_valid`` are 0 while ``rst_n`` is low. ``rast_ready`` is 0
  up to and including E6 and 1 right after E6, so the first beat is taken at E7.
- After a core reset the aligner discards beats until one with ``rast_sof`` = 1. That beat
  is beat 0 of row 0 of a new panel. Discarded beats are accepted (``rast_ready`` = 1) and
  have no effect.
- A ring access that is pending when ``rst_n`` falls, or is started while the core is in
  reset or has not yet seen the request line low since it left reset, completes as given in
  `Core handshake`_.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` low clears every ring node, ``ring_out_valid`` and ``ring_out_data``. The data path runs on, and
core-domain registers and tables are kept. A core-domain access already in progress is
completed by the core and its result is dropped. A frame whose first byte is sampled at E4
or later, with ``ring_in_valid`` low at the edge before it, is executed. A frame that was
already running when the node left reset is dropped at that node (see `Frame start`_).
These rules hold at the ring ports of either level.

Rasterizer input
----------------

================ ========== =========================================================
Port             Direction  Function
================ ========== =========================================================
``rast_data``    in [127:0] 32 pixels; pixel ``k`` of the beat in bits ``4k+3:4k``
``rast_valid``   in         beat valid
``rast_sof``     in         first beat of a panel
``rast_ready``   out        beat taken at an edge where valid and ready are 1
================ ========== =========================================================

Pixel ``k`` of beat ``b`` of a row is panel column ``32b + k``. Every row has 116 beats.
The aligner counts beats itself, so the source sends no beat index. ``rast_sof`` is read on
every accepted beat.

- At a row boundary (before beat 0 of each row) ``rast_ready`` stays low until all four
  heads raise ``slot_ready``. Inside a row, ``rast_ready`` stays high.
- ``rast_sof`` with beat 0 starts a panel: the row index returns to 0.
- ``rast_sof`` on beat ``b`` > 0 ends the current row early. The aligner takes that beat and
  holds it, drops ``rast_ready``, sends beats ``b`` to 115 of the current row with all
  pixels 0, and sets ``STATUS.sof_in_row`` in the top node. After the usual slot check it
  sends the held beat as beat 0 of row 0 of a new panel and raises ``rast_ready`` again.
  That row's seed and bank are taken when the held beat is sent.
  ``rast_ready`` comes from a flop and never depends on ``rast_valid`` or ``rast_sof`` in
  the same cycle.
- The row index is 16 bits and wraps, with no effect but on the seed address and the mask
  profile.

Head strips
~~~~~~~~~~~

Head ``i`` (0 to 3) takes panel columns ``896i`` to ``896i + 1023``, which are input beats
``28i`` to ``28i + 31``. Head column ``c`` (0 to 1,023) is panel column ``896i + c``. Beats
28 to 31, 56 to 59 and 84 to 87 are overlap beats that two heads take in the same cycle.

Head-driver links
-----------------

================ ========== =========================================================
Port             Direction  Function
================ ========== =========================================================
``hdN_data``     out [63:0] 16 pixels; pixel ``j`` in bits ``4j+3:4j``
``hdN_valid``    out        beat valid
``hdN_last``     out        last beat of a row
``hdN_ready``    in         beat taken at an edge where valid and ready are 1
================ ========== =========================================================

``N`` is 0 to 3, one link per head. Every output of the link comes straight from a flop in
the top's link FIFO, and ``hdN_ready`` may change in any cycle. Each head sends every row of
the panel in row order, as 64 beats; beat ``k`` holds output pixels ``16k`` to ``16k + 15``
of the row, and beat 63 has ``hdN_last`` = 1. A row is sent only after the head's 32 input
beats of that row have been taken. Output rows of a head follow its input rows one for one. Valid and data
hold while ready is 0. ``hdN_data`` is undefined from a core reset until the first beat.

Register ring
-------------

================== ========== ==========================================
Port               Direction  Function
================== ========== ==========================================
``ring_in_data``   in [7:0]   frame byte
``ring_in_valid``  in         byte valid
``ring_out_data``  out [7:0]  frame byte, after passing every node
``ring_out_valid`` out        byte valid
================== ========== ==========================================

The ring has no flow control. Its nodes are, in ring order, node 0 (the top node) and nodes
1 to 4 (heads 0 to 3). Every node passes each byte on two ``ring_clk`` cycles later, and a
register in the top returns head 3's output to the west pins. A byte sampled from
``ring_in`` at edge ``t`` is launched on ``ring_out`` at edge ``t + 10``, so a receiver
samples it at edge ``t + 11``.

Frame
~~~~~

A frame is eight bytes on eight consecutive cycles with valid high.

====== ========================================================================
Byte   Contents
====== ========================================================================
0      node number (0 to 4; any other value addresses no node)
1      bits 7:6 operation, bits 5:4 zero, bits 3:0 address bits 11:8
2      address bits 7:0
3      data bits 31:24
4      data bits 23:16
5      data bits 15:8
6      data bits 7:0
7      status, replaced by the addressed node (the sender sends 0)
====== ========================================================================

============ ===============================================================
Operation    Meaning
============ ===============================================================
``00``       collect: start nothing; return the data register and status
``01``       read: return as collect, then start a read of the address
``10``       write: start a write of the data bytes to the address
``11``       reserved: treated as collect
============ ===============================================================

Bits 5:4 of byte 1 are ignored. A write of 1 to a read-only bit of a ``STATUS`` register
changes nothing.

A node that is not addressed passes the frame unchanged. The addressed node replaces the
data bytes of a collect or read frame by its data register as it was when the frame arrived,
and replaces byte 7 by the status below in every frame. A write frame's data bytes pass
unchanged.

=====  ==========  ==================================================================
Bit    Name        Meaning
=====  ==========  ==================================================================
7      executed    1: this node took the frame
6:3    —           0
2      error       the last completed access ended with an error
1      done        the last access has completed (it is no longer pending)
0      busy        an access was pending when this frame arrived, so a read or write
                   in this frame was not started
=====  ==========  ==================================================================

Bits 2:0 describe the node's state when the frame arrived. Software starts an access, then
sends collect frames until ``done`` = 1, and reads the data of a read from that frame's data
bytes. An access started by a frame is pending from byte 7 of that frame on.

Frame start
~~~~~~~~~~~

A node takes a byte as byte 0 only where valid is high after at least one cycle with valid
low, seen by that node since it left reset. A run of valid bytes shorter than eight is not
executed and is passed on. Bytes after the eighth in one run are passed on unchanged.

A node that leaves reset while valid is high has missed that frame's start. It holds its
output valid low until it has seen a cycle with valid low, so the rest of the frame goes no
further and has no effect in any node.

Core handshake
~~~~~~~~~~~~~~

A read or write of a register or table crosses into the core domain by a request and
acknowledge pair through two-flop synchronizers. The address, write data and read data are
held in load-enabled registers without reset, and the core copies the address and data in
the cycle in which it first sees the request.

- The node raises its request only while the synchronized acknowledge is low. It lowers it
  when it sees the acknowledge high, and the access is then done.
- The data path has priority at a table port. It holds a table port for at most 4
  consecutive core cycles, so a ring access waits at most 4 core cycles for its port.
- ``rst_n`` low asynchronously sets a ring-domain flag in every node. While the flag is set
  the node holds its request low. The node's completion logic sees the flag through a
  two-flop synchronizer, and it completes the pending access and every new one with
  ``error`` = 1 at the third ``ring_clk`` edge after ``rst_n`` falls, or once a frame to the
  node that is passing then has gone. An access whose acknowledge the node has taken before
  then completes without error. The flag is cleared through a synchronizer once the core is out of
  reset and has seen the request low. A core reset pulse shorter than a ring cycle sets the
  flag too.
- After a core reset the core takes no request until its synchronized request has been low
  for one cycle.
- A ring reset clears the request. The core finishes an access that it has already copied,
  raises its acknowledge and lowers it again when it sees the request low.

An access completes within 16 ring cycles of byte 7 of the frame that started it, or 24 for
the first access after a ring reset.

Register map
~~~~~~~~~~~~

Addresses are 32-bit word addresses. An address not listed, or a write to a read-only
register, completes with ``error`` = 1 and changes nothing.

Top node (node 0):

============ ============== ======== ===================================================
Address      Name           Access   Contents
============ ============== ======== ===================================================
``0x000``    ``ID``         RO       ``0x48530100``
``0x001``    ``MASK_BANK``  RW       bit 0: mask bank for the next row strobes (reset 0)
``0x002``    ``STATUS``     RO/W1C   bit 0 ``sof_in_row`` (sticky, write 1 to clear);
                                     bit 1 ``bank_busy[0]``; bit 2 ``bank_busy[1]``;
                                     bit 3 bank of the latest row strobe
``0x003``    ``ROW_COUNT``  RO       rows started since the core reset (32 bits, wraps)
``0x200``    ``SEED[k]``    RW       seed table, ``k`` = 0 to 511 at ``0x200 + k``
============ ============== ======== ===================================================

Head nodes (nodes 1 to 4):

============ ============== ======== ===================================================
Address      Name           Access   Contents
============ ============== ======== ===================================================
``0x000``    ``ID``         RO       ``0x48530110 + head_id``
``0x002``    ``STATUS``     RO/W1C   sticky, write 1 to clear: bit 0 west link
                                     overflow; bit 1 east link overflow; bit 2 west tag
                                     mismatch; bit 3 east tag mismatch
``0x004``    ``WEST_BOTH``  RO/WC    west seam pixels kept by both heads
``0x005``    ``WEST_NONE``  RO/WC    west seam pixels kept by neither head
``0x006``    ``EAST_BOTH``  RO/WC    east seam pixels kept by both heads
``0x007``    ``EAST_NONE``  RO/WC    east seam pixels kept by neither head
``0x008``    ``ROWS_OUT``   RO       rows whose last beat has left the partition on the
                                     credit link (32 bits, wraps)
``0x100``    ``GRID[n]``    RW       offset grid, ``n`` = 0 to 255 at ``0x100 + n``
``0x200``    ``MASK[m]``    RW       boundary mask, ``m`` = 0 to 511 at ``0x200 + m``
============ ============== ======== ===================================================

The four counters are 32 bits and saturate. A write of any value clears a counter (WC). All
core-domain registers are cleared by ``rst_n``. Bits not listed read 0, and a write to them
changes nothing.

Row broadcast and mask banks
----------------------------

When the aligner takes beat 0 of a row, the row sequencer reads ``SEED[row_index mod 512]``
and samples ``MASK_BANK``. Seed, row index, bank and the panel-start flag reach all four
heads in the same cycle, together with beat 0 of that row, at most 5 cycles after the beat
was taken.

Software changes the mask weights as follows. It writes the new weights into the idle bank
of every head, writes ``MASK_BANK``, and then waits until ``STATUS.bank_busy`` of the old
bank reads 0 before it writes that bank again. ``bank_busy[b]`` is 1 from the strobe of a row
that uses bank ``b`` until the last beat of the last such row has passed the stitch blender
of every head. A write to a bank that a row in flight still uses gives unspecified pixels in
that row's overlaps, and nothing else.

Stitch blender
--------------

For each pixel of an overlap beat the head draws a 4-bit value from the row seed and the
panel column ``x`` (12 bits, before any remap). With ``<<`` and ``>>`` as logical shifts of a
32-bit word and ``+`` modulo 256:

.. code-block:: text

   a = seed ^ (x << 20) ^ x
   a = a ^ (a << 13)
   a = a ^ (a >> 17)
   a = a ^ (a << 5)
   s = a[7:0] + a[23:16]
   value = s[7:4] ^ a[31:28]

The mask word for an overlap beat is read at address ``{bank, row_index[4:0], o}``, where
``o`` is 0 to 3 for head beats 0 to 3 (west overlap) and 4 to 7 for head beats 28 to 31
(east overlap). Bits ``4g+3:4g`` of the word are the weight code of pixel group ``g`` (pixels
``4g`` to ``4g+3`` of the beat). Code ``w`` stands for the weight ``W = w`` for 0 to 14 and
``W = 16`` for 15.

- West overlap: the pixel is kept when ``value < W``.
- East overlap: the pixel is kept when ``value >= W``.
- A pixel that is not kept becomes 0. Pixels outside the overlaps are kept.
- Head 0 has no west overlap and head 3 no east overlap: those beats are kept whole and no
  mask read is made.

With the same words in head ``i``'s east half (``o`` = 4 to 7) and head ``i+1``'s west half
(``o`` = 0 to 3), the two heads keep complementary pixels.

Line buffer
-----------

Each head writes its 32 blended beats of a row into the next row slot of its line buffer,
128 bits a cycle. Slots are used in turn, by the head's own count of rows taken since the
core reset, so a panel start does not move the slot order and the last rows of the previous
panel are read out whole. ``slot_ready`` is high while the head can take a new row: a head
may be writing row ``r + 1`` while it still reads row ``r``, but not row ``r + 2``. Writes
have priority over reads at the SRAM ports, so reads stall during the 32 write cycles.

Distortion remapper
-------------------

Output pixel ``c`` of row ``r`` is the blended input pixel at column ``c + dx`` of row
``r - dy``. One ``(dy, dx)`` pair serves each group of 16 output pixels.

Grid word ``GRID[16k + j]`` belongs to row node ``k`` (rows ``8k`` to ``8k + 7``, periodic
over 128 rows) and column node ``j`` (head column ``64j``). Bits 31:16 are the row offset and
bits 15:0 the column offset, each a signed two's complement number with 8 fraction bits. A
positive row offset looks back.

For output row ``r`` let ``k = r[6:3]``, ``k1 = (k + 1) mod 16`` and ``f = r[2:0]``, and for
each column node ``j`` and each of the two offsets separately:

.. code-block:: text

   V(j) = 8 * G(k, j) + (G(k1, j) - G(k, j)) * f                (11 fraction bits)
   group g = 0 to 63, j = g >> 2, p = g & 3
   D = V(j + 1) - V(j)    for j < 15
   D = V(15) - V(14)      for j = 15 (pixels 960 to 1,023 reuse the last increment)
   W(g) = 4 * V(j) + D * p                                      (13 fraction bits)
   offset = floor((W(g) + 4096) / 8192)

The integer row offset ``dy`` is then saturated to 0 to 6, and the integer column offset
``dx`` to -32 to +31. Arithmetic is exact, with no intermediate rounding.

A source pixel reads as 0 when its column lies outside 0 to 1,023, or when ``dy`` is larger
than the number of rows of the current panel before row ``r``. Each head counts rows since
the last row with the panel-start flag, saturating at 7, for this rule.

Dose checker
------------

Each head sends the decisions of its overlap pixels to the neighbor that shares them. The
128 pixels of a seam (four overlap beats) make eight 16-bit words: word ``w`` holds the
decisions of seam pixels ``16w`` to ``16w + 15``, bit ``b`` for pixel ``16w + b``, and a 1
means kept. Its tag is ``{row_index[6:0], w[2:0]}``. Words go out in order, at most one a
cycle.

A head pairs each word from a neighbor with its own word for the same seam, in order. It
compares the tags, sets the sticky tag-mismatch bit when they differ, and adds the number of
pixels kept by both heads and by neither to the seam's counters. A receive FIFO of 8 words
on each side absorbs a skew of up to 8 words between the heads; a word that finds its FIFO
full is dropped and sets the sticky overflow bit. Head 0's west link and head 3's east link
are tied off. A head never sends on a link for which it has no seam, and ignores every word
that arrives on it.

Where requests meet
-------------------

================================== =========================================================
Requests                           Outcome
================================== =========================================================
data path and ring access at one   the data path goes first; the ring access waits at most 4
table port                         core cycles
``MASK_BANK`` write and a row      a row whose beat 0 the aligner took before the write
strobe                             reached the core uses the old bank, a later one the new
                                   bank; for a row taken in the same cycle the order is free,
                                   but all four heads use the same bank
``SEED[k]`` write and the row      the row's read goes first and sees the old word; a write
start that reads ``SEED[k]``       completed earlier is seen
``GRID`` write during traffic      the rows in flight when the write reaches the core, and
                                   the row after them, may use old words, new words or a
                                   mix; software writes the grid while the data path is idle
                                   when this matters
``MASK`` write to a bank in use    see `Row broadcast and mask banks`_
line-buffer write and read         the write goes first and the read stalls
sticky status bit set and cleared  the bit stays set
in one cycle
counter cleared and incremented    the counter holds that cycle's increment
in one cycle
``rast_sof`` inside a row          see `Rasterizer input`_
================================== =========================================================

A collect or read frame returns the data of the last completed read. That register has no
reset, so its value before the first read is undefined. After a read that ends with an error
the data bytes are undefined until the next read that ends without one. After a ring reset
``error``, ``done`` and ``busy`` are 0. A run of valid bytes shorter than eight starts no access, but if
it addressed the node its data bytes may already have been replaced.

The dose checker pairs words within a row. At a row's first overlap word of a seam, any of
the previous row's own words of that seam still unpaired are discarded.

A head lowers ``slot_ready`` when beat 0 of its strip reaches its line buffer. The aligner
reads ``slot_ready`` at the next row boundary, so the delay from the aligner taking a beat
to the head's line buffer, plus the return of ``slot_ready``, must stay under 32 cycles.

Partition ``hsb_head``
----------------------

Every partition input goes into a flop, and every output comes from one, except the clocks,
the resets, ``scan_en``, ``test_mode``, ``head_id`` and the scan ports.

Each partition has four scan chains and the top adds its own segment to each. Top chain
``k`` runs from ``scan_in[k]`` through chain ``k`` of heads 0, 1, 2 and 3 in turn, then
through the top's own flops of that domain, to ``scan_out[k]``. In the RTL the scan outputs
are tied to 0, and the flow stitches the chains.

==================== ========== ==============================================================
Port                 Direction  Function
==================== ========== ==============================================================
``clk``              in         core clock
``ring_clk``         in         ring clock
``rst_n``            in         core reset, raw, synchronized inside
``ring_rst_n``       in         ring reset, raw, synchronized inside
``scan_en``          in         scan shift enable
``test_mode``        in         test mode
``scan_in``          in [3:0]   scan chain inputs
``scan_out``         out [3:0]  scan chain outputs
``head_id``          in [1:0]   head number, tied in the top
``in_valid``         in         beat bus valid
``in_beat``          in [6:0]   input beat number 0 to 115
``in_data``          in [127:0] input beat
``row_strobe``       in         row start, with beat 0 of the row on the beat bus
``row_seed``         in [31:0]  row seed
``row_index``        in [6:0]   row index within the panel, bits 6:0
``row_first``        in         the row is the first row of a panel
``row_bank``         in         mask bank of the row
``slot_ready``       out        a row slot is free
``west_in_valid``    in         word from the west neighbor
``west_in_word``     in [15:0]
``west_in_tag``      in [9:0]
``west_out_valid``   out        word to the west neighbor
``west_out_word``    out [15:0]
``west_out_tag``     out [9:0]
``east_in_valid``    in         word from the east neighbor
``east_in_word``     in [15:0]
``east_in_tag``      in [9:0]
``east_out_valid``   out        word to the east neighbor
``east_out_word``    out [15:0]
``east_out_tag``     out [9:0]
``hd_valid``         out        link beat to the top's link FIFO
``hd_data``          out [63:0]
``hd_last``          out
``hd_credit``        in         one pulse for each entry freed in the top's link FIFO
``ring_in_valid``    in         ring byte in
``ring_in_data``     in [7:0]
``ring_out_valid``   out        ring byte out
``ring_out_data``    out [7:0]
==================== ========== ==============================================================

``row_seed``, ``row_index``, ``row_first`` and ``row_bank`` are read only in the cycle of
``row_strobe``.

The partition starts with ``LINK_CREDITS`` = 8 credits and spends one on each ``hd_valid``
beat. The top's link FIFO for each head holds 8 entries. The beat bus carries every beat of
the row, and a head takes those with ``in_beat`` from ``28 * head_id`` to
``28 * head_id + 31``. ``in_valid`` may be low inside a row when the rasterizer pauses.
