Partition placement
===================

Runs head-place-1 and head-place-2 placed ``hsb_head`` on its designed floorplan (1,150.08 x
1,239.84 um, SRAM rows north and south) with scan flops swapped in before the grid and the
chains stitched after global placement.

Constraint fault found at the first placement
---------------------------------------------

With a clocked input budget on ``head_id`` the first timing report showed:

.. code-block:: text

   worst slack max -3.33
   head_id[1] -> u_stitch_blender/u_mask/u_macro/A_MEN
   head_id[1] -> u_beat_input/beat_valid

The RTL uses ``head_id`` directly in the beat selection, the mask enable and the ring node's
number. The top ties it for each instance, so it is static. The interface now lists it among
the partition ports that need not go into a flop, and the SDC bounds it by one period with
no hold check, with the reason written above the exception.

Figures
-------

========================== ================ ================
Figure                     head-place-1     head-place-2
========================== ================ ================
Worst setup slack          +0.233 ns        +0.483 ns
TNS                        0                0
Worst hold, before tree    -0.655 ns        -0.656 ns
Cells                      24,484           24,482
Of which tie cells         5,141            5,141
Utilization of the rows    53.1%            53.0%
========================== ================ ================

head-place-2 moved the beat and row pins from TopMetal1 area pins over the north-east SRAM
to TopMetal1 pins on the north edge, one on every second track, so that the top can reach
them (the top's global route could not reach area pins set eight deep). Pin-to-flop time on
the inputs fell from 0.85 to 0.52 ns.

The worst paths in head-place-2 are port paths: ``hd_credit`` into ``credit_return``
(+0.483 ns, a 6.845 ns budget plus a ``buf_1`` driving 0.094 pF), then ``slot_ready`` and
``hd_data`` outputs. The worst register-to-register path (+0.597 ns) runs from the ring
node's address register through the register block's decode to the dose counters, behind
two chains of fanout buffers.

The hold misses are the neighbor-link and scan inputs against their negative minimum
budgets, and the SRAM data pins' hold against ideal clocks. Both belong to hold repair after
the clock tree, which was not run here.

Open
----

- 5,141 of the 24,482 placed cells are tie cells, one for each reset pin of a flop without a
  reset: ORFS's ``repair_tie_fanout`` makes one tie per load, with any fanout setting.
  Grouping them by position eight at a time would leave 644 ties (measured on this
  placement, not implemented).
- Seed bit 27 reaches no output of the hash as the specification defines it, and the line
  buffer's top four bits of the third word are never used, so synthesis removes 10 flops.
