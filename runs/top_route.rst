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

H-tree and the top's clock tree
-------------------------------

Runs top-route-2 and top-route-3 built the top against stand-in partition views: the views of
head-route-2 with the clock pin moved by hand to the west edge, where head-route-3 has it.
The routed views of head-route-3 came later and differ from them by 20 ps of insertion
(1.351 against 1.371 ns at the slow corner); their pins are the same.

``htree.tcl`` gave every branch the same 1,887 um: 1,189.92 um along the spine, 676.62 um
down or up the column and 20.42 um into the pin. With placement parasitics and TopMetal
resistance for the clock wires, the taps arrived at 0.746 to 0.749 ns at the slow corner.
The top's own tree, grown below the fifth buffer, reached its flops at a mean of 2.530 ns,
later than the partitions' flops (taps plus 1.371 ns), so ``cts.tcl`` put buffers into every
branch alike:

.. code-block:: text

   Partition flops 2.118 ns, top flops 2.530 ns after 0 delay stages
   Partition flops 2.213 ns, top flops 2.530 ns after 1 delay stages
   Partition flops 2.307 ns, top flops 2.530 ns after 2 delay stages
   Partition flops 2.402 ns, top flops 2.530 ns after 3 delay stages
   Tap arrivals 1.125 1.125 1.127 1.125 ns
   Partition flops 2.496 ns, top flops 2.530 ns after 4 delay stages

These are estimates with placement parasitics; nothing has been extracted at the top yet.

Global route after the clock tree
---------------------------------

The placed top alone (run top-route-2's ``3_place.odb``, the probe's 30 rounds) overflowed
1,617 times, against 633 for top-place-5, where the partition views had no clock tree and
the RTL was older. After the clock tree the overflow grew, most of it in the notch, which
lies outside the die and has no capacity, and over head 2, where only TopMetal2 is free:

============================================ ========= ========= ========= =========
Overflow after round                         5         10 or 15  20        30
============================================ ========= ========= ========= =========
top-route-2, tree nets with a wider rule     9,934     6,626     not read  stopped
                                                                           (11,341
                                                                           at 25)
top-route-3, no wider rule                   9,842     5,548     1,808     6,053
of which in the notch (top-route-3)          2,789     1,378     336       2,066
of which over the partitions (top-route-3)   5,538     2,300     257       3,193
============================================ ========= ========= ========= =========

The tree builder gives the top's roughly 1,500 clock nets a wider rule by default. Without
it (``-apply_ndr none``) the overflow fell to 1,808 by round 20 and rose again to 6,053 at
round 30, where the global route stopped the flow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          478502        149335           31.21%             1 /  2 / 870
   Metal3          574496        188822           32.87%             5 /  1 / 2022
   Metal4          478310         86208           18.02%             2 /  3 / 400
   Metal5          566649        107602           18.99%             4 /  1 / 901
   TopMetal1          92963          6666            7.17%             1 /  2 / 460
   TopMetal2          55761          4684            8.40%             2 /  1 / 1404
   Total          2246681        543317           24.18%            15 / 10 / 6057

So the top has no detailed route. The nets in the notch are the beat bus
and its repair buffers and two H-tree branches, which the global router moves north out of
the crowded spine under the notch; the H-tree's guides are only redrawn after global
routing.

What is left for the top's route:

- The placement itself overflows 1,617 times. The beat bus to heads 2 and 3 and its repair
  buffers crowd the spine under the notch, and the router moves nets into the notch and
  across head 2 on TopMetal2, where only one or two tracks a gcell are free between the
  straps.
- The clock tree's 1,500 nets add about 4,400 more. The top's tree needs fewer, longer nets
  (a larger buffer distance) or its own layers, and the H-tree's guides should be drawn
  before global routing, so that its branches leave the spine's tracks to the data.
- The aligner fence that cleared the inner corner, and the Metal4 pile-up it caused east of
  head 0, remain to be looked at together.
