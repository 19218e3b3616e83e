Top clock tree and routing
==========================

Global route of the placed top
------------------------------

The five-round probe of run top-place-5 showed 4,530 overflow. With the flow's own 30 rounds
the same placement ends at 633, so most of what the short probe showed over the partitions
was rip-up that had not finished. ``make route-probe-top`` now runs 30 rounds.

================================================= ===== ===== ===== ===== ===== ===== =======
Layer adjustments (30 rounds, top-place-5)         M2    M3    M4    M5    TM1   TM2   Total
================================================= ===== ===== ===== ===== ===== ===== =======
0.3 on every layer                                 34    151   101   166   29    152   633
0.3, TopMetal2 free                                39    121   105   195   38    155   653
the partition's 0.65, 0.5 and 0.15                 177   362   134   271   109   591   1,644
the same, TopMetal1 and TopMetal2 free             81    266   104   244   78    206   979
================================================= ===== ===== ===== ===== ===== ===== =======

The top keeps 0.3 on every layer (``flow/hsb_top/global_route.tcl``). Of the 633, about 326
was the ideal ``clk`` net reaching each partition's clock pin at its center, which the
H-tree replaces, and about 250 lay at the inner corner, where the input aligner had been
spread along the spine and pushed into two wedges beside the corner. A fence that packs
the aligner into a square at the corner cleared the corner, but the layer assignment then
piled about 60 neighbor-link and ring wires onto Metal4 in the strip east of head 0
(1,626 overflow on Metal4), which was not understood in time, so that fence is not in the
flow.

Clock pin access
----------------

The first top run through the H-tree stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_head0/clk (hsb_head).
   [ERROR DRT-0073] No access point for u_head1/clk (hsb_head).

The partition's clock pin was an area pin of 1.64 x 3.28 um on TopMetal1 at its center,
which the top can reach only by a via from TopMetal2. ``pin_access`` found no access point
with the pin widened to 3.28 um or to 4.56 x 8 um, with the obstruction around it removed,
or with ``-via_access_layer`` and the via-in-pin layers set. The pin moved to the west edge
at mid-height, on Metal5 (row L-1 of the review table), and the H-tree now comes down the
column west of each partition.
