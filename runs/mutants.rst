Testbench mutants
=================

``signoff run ... --only mutants`` draws 30 mutants over all modules and 20 more in control
logic. The bars are 85% and 70%.

============= ========================= ========================= ==================
Level         First draw (01321bf RTL)  After the new tests       Bar
============= ========================= ========================= ==================
hsb_top all   24 of 30, fail            27 of 30                  26 of 30
hsb_top ctrl  17 of 20                  17 of 20                  14 of 20
hsb_head all  27 of 30                  28 of 30                  26 of 30
hsb_head ctrl 18 of 20                  19 of 20                  14 of 20
============= ========================= ========================= ==================

The "after" figures are from run ci-de42396 (``.ci/run`` on a clean clone of de42396).
The top's draws changed between the two columns because the link FIFO's text changed; 17
mutants that change only a RAM's idle pins or unused reads were set aside and redrawn.

New tests
---------

- ``core_reset`` reads the top's ``STATUS`` right after a core reset inside a row.
- ``ready_random`` carries every seam counter past 255.
- ``mask_switch`` bounds mask and grid reads over the ring while the data path holds the
  port.
- A bench of one ``hsb_head`` (``tb/hsb_head_tb.sv``) drives its neighbor links with words
  on time, early, late, mis-tagged, missing and over-full, which the top's pins cannot do.

Survivors and why
-----------------

- Mask SRAM and line-buffer read enables held high during writes: the macro then shows the
  written word, which no flop that feeds an output loads.
- Line-buffer capture flops loaded on extra cycles load the same word.
- ``core_ready`` stuck at 1 in the ring node lets the ring side see the core leave reset up
  to one core cycle sooner, inside a window that the interface leaves open.
- A grid or mask access over the ring delayed by one to two core cycles: a ring cycle of
  unknown phase cannot resolve it at the pins.
- A seam counter's clear stuck at 1 in its low byte: it shows only at saturation, after
  2^32 counts.

``ring_out_data`` without its reset survived the first draw, since the interface left the
value open. The interface now says that the ring reset clears it, and the testbench checks
it on every ring cycle in reset. A copy of the RTL with that reset removed fails
``+test=ring_reset`` with "ring_out_data is not 0 while ring_rst_n is low"; the real RTL
passes.

Gated seam counters
-------------------

With the seam counters clock gated (80b3d61), ``make function`` drew 27 of 30 and 17 of 20
on the partition and passed on both levels. One new survivor is equivalent:
``count_moved`` stuck at 1 opens the successor's gate in every cycle, which is what the
counter did before it was gated. Only the power changes, and no pin shows it. The known
survivor with a seam counter's clear stuck at 1 was drawn again at the top.

Ring node, core reset and output buffer repairs
-----------------------------------------------

With the repairs of review rows R5-1 to R5-4, ``make function`` drew new mutants, since the
text of eight modules changed, and passed on both levels. Seven survivors are of the kinds
above: the mask SRAM's read enable held during writes (both levels), a seam counter's clear
stuck at 1, ``core_ready`` stuck at 1, ``count_moved`` stuck at 1, and the grid fetch's
yield to a waiting ring access taken out, which delays that access by a few core cycles.
Two are new:

- ``low_sum[8]`` inverted in the seam counter's saturation test changes the count only
  once the upper 24 bits are full, after about 2^32 counts.
- ``grid_closing`` stuck at 0 changes nothing, because the head's registers clear
  ``grid_req`` at the edge that ends ``grid_done``, so the port never sees the old request
  again. The flag is kept for a request that a later change may hold longer.

