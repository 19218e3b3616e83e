Partition clock tree and routing
================================

Run head-route-1 took ``hsb_head`` from its placed database (head-place-2) through the clock
tree, global and detailed routing, fill and GDS (``make final``). Each corner was timed in a
session of its own with the func SDC (``make timing-cts``, ``timing-grt``, ``timing-final``).

Global route overflow
---------------------

The first global route stopped with 84 overflows, 79 of them on Metal5, all on ``in_*`` and
``row_*`` nets above the north SRAMs. Those pins take every second TopMetal1 track, and the
shared layer adjustment held back 30% of every layer, so the nets had no way south on
TopMetal1. A hook before global route (``flow/hsb_head/global_route.tcl``) now gives
TopMetal1 all its tracks and holds back Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15.
With TopMetal1 alone changed the overflow was already 0. Placement is unchanged.

Figures
-------

===================================== ====================== ========================
Stage (parasitics)                    Setup WNS slow / fast  Hold slow / fast
===================================== ====================== ========================
placement (ideal clocks)              +0.483 / not timed     -0.656 / not timed
clock tree (placement estimate)       +0.061 / +0.999 ns     +0.058 / -0.002 ns
global route (route guides)           +0.045 / +1.024 ns     -0.369 / -0.174 ns
routed (extracted)                    +0.479 / +1.170 ns     -0.743 / -0.323 ns
===================================== ====================== ========================

- Routed: ``clk`` insertion from the pin to the flops 1.256 to 1.790 ns (slow) and 0.543 to
  0.777 ns (fast); skew 0.534 / 0.234 ns. ``ring_clk`` skew 0.164 / 0.070 ns.
- 27,368 cells, 534,510 um2, of which 232 hold buffers (0.71% of cell area).
- Detailed route: violations 6,464, 1,342, 915, 47, 0 in 22 minutes; antenna repair needed
  two more rounds (12, then 2 violations). End: 0 router markers, 0 antenna violations,
  1,448,625 um of wire.

Hold at the SRAM inputs
-----------------------

The routed hold misses sit at SRAM inputs, for example ``u_ring_node/access_wdata[27]`` to
the grid SRAM's ``A_DIN[27]``, and the line buffer's ``A_ADDR``. The SRAMs need 0.881 ns of
hold at the slow corner, and the tree builder clocks them about 0.3 ns after the launching
flops from its separate macro branch. The placement estimate made those wires slower than
they are, so hold repair at the tree stage passed them. Not fixed yet: the next run hangs the
SRAM clock pins on the register tree after the tree is built, and repairs hold on extracted
parasitics.

Sign-off
--------

A whole ``signoff run signoff/hsb_head.toml`` on this database had printed these before the
session ended: pass for lock, design, size, placement, antenna, equiv, routing, bench, rtl,
power, grid and lvs; fail for structure (``unread_input: row_seed[27]``, the seed bit that
the hash never reads) and crossings (208 crossings with no ``[[crossing]]`` entry yet).
Timing, drc, ir, clocks, electrical, mutants, coverage and gatesim had not finished.
