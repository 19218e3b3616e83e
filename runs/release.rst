Release 1.0
===========

Release 1.0 is commit 4757224. Run release-1 built it from a fresh clone of
that commit with an empty build folder and 8 threads, and every figure in the README comes
from it::

    make signoff THREADS=8

The target built the partition to its routed views, ran the partition's sign-off beside the
top's flow, and then the top's sign-off beside the scan shift. It started at 23:55 and ended
at 01:38 the next morning (1 h 43 min), and its last line was ``EXIT 0`` with no part listed
as failed.

=========================================== ========= =====================================
Stage                                       Ended     Took
=========================================== ========= =====================================
Partition to GDS, ECO round, routed views   00:21     26 min (detailed route 11 min)
Partition sign-off (``-j 4``)               00:43     23 min, beside the top's flow
Top to GDS                                  00:42     22 min (detailed route 14 min)
Top ECO round                               01:06     24 min
Top final fix stage with its own check      01:16     10 min
Top sign-off (``-j 8``)                     01:34     18 min
Flat timing, clock targets, utilization     01:38     4 min
Scan shift, both levels, both simulators    01:36     19 min, beside the top's sign-off
=========================================== ========= =====================================

The layouts are those of head-full-7 and of top-route-13's second fix stage. The final DEF
and netlist of each level equal those builds' apart from their date lines, and the
partition's LEF and Liberty are the same files. The top's detailed route ended at
2,984,345 um with no violation, as in top-route-13, although top-route-13 had run its
placement and route with 7 threads.

Sign-off
--------

The partition's run (``signoff run signoff/hsb_head.toml -j 4 --out build/signoff/head_full``)::

    PASS  slack        36 of 36 items passed, 774 s
    PASS  drc          3 of 3 items passed, 1367 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_row_cycles=116 synth_cells=17212 die_area_um2=1.4259e+06 ... power_mw=11.439
      period_ns=8.695 setup_slack_ns=0.036581 hold_slack_ns=0.007312 timed_endpoints=21386
    SIGNOFF PASS hsb_head: 30 passed; not applicable: frozen, rebuilt, levels, faults

This run also ran the kit's extra DRC rules, which the partition's configuration keeps.

The top's run (``signoff run signoff/hsb_top.toml -j 8 --out build/signoff/top_full``)::

    PASS  lvs          11 of 11 items passed, 640 s
            note: black boxes, not checked inside: hsb_head (passed in .../signoff/head_full/report.json)
    PASS  drc          3 of 3 items passed, 1052 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_row_cycles=116 synth_cells=7113 die_area_um2=1.1302e+07 ... power_mw=60.335
      period_ns=8.695 setup_slack_ns=0.10781 hold_slack_ns=0.007744 timed_endpoints=17287
    SIGNOFF PASS hsb_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``record`` check held its figures to those of top-full-6 in runs/signoff.csv, and
the ``levels`` check found the partition's run above.

Nothing was open at either level, so ``signoff run --release`` followed on the same build,
into folders of its own (``head_release`` with ``-j 6``, ``top_release`` with ``-j 8``)::

    PASS  drc          3 of 3 items passed, 379 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS hsb_head: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1068 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsb_top: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs printed the same figures as the runs before them. They took 8 and
18 minutes. The mutant notes of the partition's release run say that 90.0% of its mutants
are caught by the design's own bench alone, which is what binds at a release.

Project's own checks
--------------------

================================= ============================ ============================
Check                             slow                         fast
================================= ============================ ============================
Flat setup / hold (ns)            +0.054 / +0.138              +2.593 / +0.008
Tap arrival spread (ps)           28                           43
Insertion (ns)                    4.645                        2.045
``clk`` skew (ns)                 0.597 over 22,505 flops      0.324
``ring_clk`` skew (ns)            0.496 over 589 flops         0.215
Hold buffers, top / partition     1.53% / 1.47%                1.53% / 1.47%
================================= ============================ ============================

The other checks printed::

    FOURSTATE PASS: no control output unknown in 900 core cycles from reset
    PARTITION UTILIZATION PASS: 53.0% of the rows (24474 cells, 478151 um2 in 902493 um2), target 53% within one point
    SCAN HEAD PASS in both simulators
    SCAN TOP PASS in both simulators

Hand-off
--------

``make handoff`` ran on the same build with the two sign-off runs named release-1 and
``HANDOFF_VERDICTS=PASS``, in 5 minutes::

    MANIFEST: 34 files
    HANDOFF PASS: build/handoff, 34 files of commit 4757224

Its provenance lines name the stamps of the partition's ECO round and routed views and of
the top's fix stage, each ``4757224... clean``, and both sign-off runs with ``PASS``. The
folder holds both GDS, both LEFs, Liberty of both levels at three corners, both final
netlists, six SPEF files, the SDC of both levels by mode, four budget tables, the clock
target reports and flat timing at both corners, and the H-tree's branch table. Nothing in
it is committed.

H-tree rebuilt from the placed top
----------------------------------

``make htree`` ran on the release build's placed top (``base/3_place.odb``) while the
top was being routed. It found the four partitions' clock pins and placed the H-tree::

    H-tree: 238 sinks on the top's branch, 69 nets for the tree builder

Its ten buffers (``htree_root``, ``htree_trunk``, ``htree_branch0`` to ``3`` and
``htree_corner0`` to ``3``) stand at the same places, with the same cells and orientations,
as in the release's clock stage and in its final database. A short OpenROAD query listed
them from the three databases and ``diff`` found no difference. The query is not part of the
project.

The two branch tables differ where the clock stage goes on after the H-tree. The clock
stage puts 12 delay buffers into each branch to balance the partitions against the top's
groups of flops, and the ECO round and the fix stage add four more (three on head 2's). The rebuild
is estimated at placement with the H-tree's wire values, and the released table is timed on
sign-off's extraction.

============ ============================ ==============================================
Branch       Rebuild: buffers, wire (um)  Released (``clock/htree_branches.txt``):
                                          buffers, wire (um), delay slow / fast (ns)
============ ============================ ==============================================
``u_head0``  4, 3,328.3                   20, 3,719.7, 2.574 / 1.152
``u_head1``  4, 3,331.7                   20, 3,772.5, 2.560 / 1.143
``u_head2``  4, 4,525.3                   19, 4,946.1, 2.586 / 1.186
``u_head3``  4, 3,352.4                   20, 3,764.3, 2.559 / 1.144
Spread       4 ps slow, 4 ps fast         28 ps slow, 43 ps fast
============ ============================ ==============================================

The stage lengths of the rebuild are those of the released branches up to the branch
buffer: 724.2 um from the root, 736.2 to 1,921.8 um along the trunk, and 688.5 or 696.1 um
from the corner buffer to the pin.

Not run
-------

- The kit's extra DRC rules on the top. The release bar leaves them out above
  10,000 cells, and on top-route-6 one of their decks ran over 4 h 20 min without ending.
- ``make handoff`` was not run a second time, so the manifest's checksums of the made files
  have not been compared between two runs.
