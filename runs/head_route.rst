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

Run head-route-2: SRAMs on the register tree, and the routed ECO
----------------------------------------------------------------

The four SRAMs' clock pins now come off the clock net before the tree is built
(``flow/hsb_head/cts_pre.tcl``), and after it each SRAM gets a buffer of its own, driven from
the input net of the leaf buffer nearest its clock pins (``flow/hsb_head/cts.tcl``):

.. code-block:: text

   clkbuf_sram_0: u_remap_path/u_line_buffer/u_even/u_macro A_CLK B_CLK from clkbuf_leaf_33_clk_regs, 45.565 um away
   clkbuf_sram_2: u_remap_path/u_offset_interp/u_grid/u_macro A_CLK from clkbuf_leaf_14_clk, 143.08 um away

The first attempt stopped with ``EST-0104 inconsistent parasitics state``, because the
buffers were added after the placement estimate; the hook now estimates again.

A new stage, ``make eco`` (``flow/common/eco.tcl``), takes the routed database with
sign-off's own extraction of it (``signoff run ... -D variant=base --only parasitics``),
repairs setup and hold at both corners, buffers scan outputs, legalizes only new and resized
cells, reroutes the nets that changed and writes the ``eco`` variant, which sign-off reads.
Its first run stopped in ``check_placement``: two resized cells overlapped their neighbors,
since they had been locked with the unchanged cells. Resized cells now move.

========================================= ====================== =========================
Figure                                    Before the ECO         After
========================================= ====================== =========================
Setup WNS, both corners in one session    -0.074 ns              +0.025 ns (the repair's
                                                                 own estimate)
Hold WNS, both corners in one session     -0.051 ns              +0.030 ns (the same)
Sign-off ``slack``, 36 items              not run                all pass
Cells changed, nets rerouted                                     51 cells, 107 nets
========================================= ====================== =========================

A whole sign-off run of the ECO's database (``build/signoff/head_full``, stopped by hand
during ``drc`` once the RTL had to change) gave:

- pass: lock, design, size, structure, equiv, crossings, grid, placement, bench, slack (all
  36 items, setup and hold in both modes at all three corners), corners, macros, coverage
  (99.7% of lines, 99.1% of branches), routing, constrained, clocks, exceptions, sdc, rtl,
  lvs, mutants;
- fail: antenna (one net rerouted by the ECO, ratio 447 on Metal3), parasitics (6 nets with
  partial parasitics), electrical (``scan_out[3]`` without a buffer), gatesim (all runs);
- error: power and ir, because an ECO buffer's name held brackets that the netlist and the
  extraction wrote differently.

The ECO now repairs antennas after routing, names its buffers without brackets, finds the
scan output's driver rather than any buffer on the net, and also reroutes the nets of cells
whose pins the repair swapped. gatesim failed from every random start: registers with a
reset behind closed clock gates kept their start values (row L-2 of the review table), which
changed the RTL and made this database obsolete before ``drc`` had finished.

Run head-route-3: the frozen RTL, the clock pin on the west edge
----------------------------------------------------------------

The partition was built again from synthesis with the frozen RTL (row L-2 of the review
table) and the clock pin on the west edge (row L-1), through the ECO with antenna repair,
and signed off as a whole (run head-full-3, ``make signoff-head``).

The ECO found hold at -0.090 ns before it, changed 227 cells and rerouted 390 nets. Its
first route left 14 antenna violations, which the repair rounds cleared.

================================ ============================================================
Check of head-full-3             Result
================================ ============================================================
lock, design, size, structure    pass
placement, crossings, equiv      pass
antenna, parasitics              pass (both failed in head-route-2)
slack                            pass, all 36 items
electrical                       fail: ``u_stitch_blender/u_mask/u_macro/A_MEN`` slew
                                 0.634 ns at the slow corner, limit 0.595 ns
bench, coverage, mutants         pass
gatesim                          16 of 18: the workload run failed from random starts on
                                 a mask word that it read back without having written it
grid, routing, power, ir, rtl    pass
lvs, clocks, constrained, sdc    pass
drc                              pass (the kit's decks, 3,566 s)
record                           error: ``runs/signoff.csv`` had no row for ``hsb_head``; a
                                 later run with ``--record`` wrote it
levels, goals, faults, frozen    not applicable
================================ ============================================================

The run's figures: worst setup slack +0.037 ns and worst hold slack +0.007 ns over both modes
and the three corners, 17,212 cells at synthesis, 532,370 um2 of cells, 1,434,500 um of
wire, 11.44 mW on the workload at the typical corner. Its verdict was FAIL on gatesim,
electrical and record.

The gatesim miss was the bench's: it expected words that no write had reached to read 0,
which holds only from a start of zeros. The bench now checks only written words (commit
0ae55e3), and ``signoff run --only gatesim`` on the same database (run gatesim-head) passes
all 18 runs, on the synthesized and the final netlist, from three random starts and from all
ones.

The project's own checks on this run, the partition alone (``make check-flat
check-clock-targets FLAT_LEVEL=head``):

.. code-block:: text

   FLAT TIMING PASS: head slow, setup 0.037 ns (TNS 0.000), hold 0.138 ns (TNS 0.000), 0 unannotated drivers
   FLAT TIMING PASS: head fast, setup 0.999 ns (TNS 0.000), hold 0.025 ns (TNS 0.000), 0 unannotated drivers
   PASS insertion: head slow, 2.188 ns from the clk port ... limit 5.1 ns
   PASS skew/clk: head slow, 0.437 ns over 4859 flops of the partition alone, limit 0.8 ns
   PASS hold_buffers/head: head slow, 1.47% of cell area (478 hold buffers, 7806 of 532364 um2), limit under 10%
   PARTITION UTILIZATION PASS: 53.0% of the rows (24474 cells, 478151 um2 in 902493 um2), target 53% within one point

The SRAM pin slew and the signed-off partition
----------------------------------------------

The electrical miss was one pin: the mask SRAM's ``A_MEN``, driven by an ``sg13g2_nand2_1``
158 um away, at 0.634 ns against its 0.595 ns limit at the slow corner. The ECO's
``repair_design`` counted it and changed nothing; in the ECO's own session, on sign-off's
extraction, the slew read 0.511 ns, under the margin it repairs to. The ECO now sizes up the
driver of every SRAM input whose slew is over 0.5 ns (``flow/common/eco.tcl``, commit
0f500f3). Rerun from head-route-3's routed database:

.. code-block:: text

   ECO: u_stitch_blender/u_mask/u_macro/A_MEN at 0.511029 ns, u_stitch_blender/_1682_ sg13g2_nand2_1 to sg13g2_nand2_2
   ECO: 228 cells new, moved or resized, 392 nets to route again

The whole sign-off run on the result, head-full-4, failed only because the pending row of
the fixed slew was still there. With the row gone, head-full-5 (``--record``) passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 468 s
   PASS  drc          3 of 3 items passed, 3384 s
   SIGNOFF PASS hsb_head: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The worst SRAM input slew is now 0.4225 ns (``A_ADDR[2]`` of the grid SRAM). Setup and hold
stayed at +0.037 and +0.007 ns. The routed partition has 27,257 cells, fill aside (5,141 tie
cells, 217 diodes).
