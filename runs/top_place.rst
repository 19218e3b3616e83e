Top placement
=============

Runs top-place-1 to top-place-5 placed ``hsb_top`` on its L outline against the partition's
views. The first used stand-in views of the planned partition size, the last the views that
the partition flow writes from its placed database.

Cause and fix
-------------

top-place-1 failed setup only in head 0's link FIFO:

.. code-block:: text

   u_link0/count_q[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.051   10.215   -2.163 (VIOLATED)
   u_link0/write_ptr_q[2]$_DFFE_PN0P_/D                  8.067    9.187   -1.120 (VIOLATED)

Two causes added up. In the RTL, ``hd0_ready``, which has already used 4.6 ns outside,
reached the FIFO's count, both pointers, the slot gate enables and the output multiplexer
in its cycle, and met ``hd_valid`` from head 0's output flop about 1.5 mm away. In the
layout, the fence made after global placement moved the FIFO as a whole into the corner of
the west margin, where it ended as a triangle.

The FIFO now registers the credit link's input first, loads its output register only from
the store, and lets the ready drive only the pop, the valid flag and one gate enable. The
flow packs each FIFO into a compact box beside its south pins, by columns of the global
placement's x. The seed SRAM moved to the north-east corner of the top's region, where it
no longer blocks Metal2 to Metal4 across the region, and the sequencer, register block and
top ring node are held together east of head 0.

=========================================================== ============ ==========
Run                                                         Worst setup  Overflow
=========================================================== ============ ==========
top-place-1, head 0's FIFO in a triangle                    -2.16 ns     17,979
FIFOs packed, with the RTL change                           +0.73 ns     13,219
seed SRAM moved                                             +0.74 ns     8,188
partition views, beat pins on its north edge                +0.52 ns     4,957
top-place-5, control logic fenced, scan walked by zone      +1.03 ns     4,530
=========================================================== ============ ==========

The RTL change and the FIFO packing went in together, so their separate effects were not
measured.

Figures of top-place-5
----------------------

- Die: 3,833.28 x 2,948.40 um rectangle without its north-east quarter, 8.48 mm2. West
  margin 289.44 um, spine 113.40 um.
- 12,672 cells, 307,042 um2, 12.6% of the top's 2.43 mm2 of rows.
- Worst setup slack +1.03 ns (seed SRAM read into ``u_sequencer/row_seed``); TNS 0.
- Top scan segments: 1,163, 1,161, 1,161 and 125 flops on chains 0 to 3.

Open
----

- Global route still overflows (4,530 after five rounds). About 2,100 lies over head 0,
  where no vertical layer is free to the top: repair buffers on the row broadcast land in
  the north margin and their nets drop across head 0 to the spine, and head 0's ring pins on
  its west edge are reached across it from the ring node east of it. About 1,060 lies over
  heads 1 and 2, 520 in the spine by the inner corner and 470 north of it.
- The fences are made after global placement, since the global placer diverged (GPL-0304)
  with any region. Regions that the placer accepts were not tried.
- Clock tree, H-tree, routing and IR were not run.
