Antennas in the GDS
===================

Release 1.3's top GDS breaks the kit's antenna rule on one net, where sign-off's
``antenna`` check and the kit's own deck pass it. A stricter copy of the kit's deck, which
counts a layer's metal only while a diode joins the net at or below that layer, shows
``u_link3/hold4352/A`` on ``head_hd_data[61]`` over the limit of 200 on Metal3. This
project's first measurement of it is 261.05, on the ECO round's GDS of run antenna-1,
which builds release 1.3's layout again up to its final fix stage.

Cause
-----

``head_hd_data[61]`` runs from head 3's ``hd_data[61]`` pin, on Metal2 at the partition's
south edge, along 131.5 um of Metal3 to the hold cell ``u_link3/hold4352`` ahead of link
FIFO 3. The global route stage had put ``diode_u_link3_hold4352_A`` beside the gate, but
legalization left it two rows below, and the route joined it to the gate only through a
Metal4 jumper (routed DEF of the ECO round)::

    - head_hd_data\[61\] ( diode_u_link3_hold4352_A A ) ( u_link3/hold4352 A ) ( u_head3 hd_data[61] )
      + ROUTED Metal2 ( 3226080 111720 ) ( * 120960 0 )
      ...
      NEW Metal4 ( 3360960 69300 ) ( * 76860 )
      NEW Metal3 ( 3226080 111720 ) ( 3357600 * )

Up to Metal3 the gate's net therefore holds the Metal2 and Metal3 wire from the partition's
pin with no diode. The partition's driver joins its pin only through the partition's own
route, which the abstract does not show: the abstract gives the output pin its driver's
diffusion area, and ``check_antennas`` then takes the net as protected on every layer.

Fix
---

- The final fix stage (``flow/hsb_top/late_diodes.tcl``) counts a diode as beside a gate
  that a partition drives only when it stands in the gate's row within 2 um. Every such
  gate without one, every partition input without a diode on its net, and every seed SRAM
  input gets a new ``sg13g2_antennanp`` at the gate or pin before the stage's legalization,
  and the stage routes their nets again. The global route stage's diodes are unchanged.
- ``make check-antenna-gds`` (``flow/check/README.rst``, section Antennas) runs the
  stricter deck on the GDS of both levels in ``make signoff``, and its bad cases run in CI.

Run antenna-1
-------------

The build folder was empty, and the machine held no earlier build. The partition was built
with ``make cts`` and ``make views-routed`` at 8 threads from the tree of 32429c4 (the top's
flow files were edited meanwhile, which no partition stage reads), and the top by ``make
signoff THREADS=8`` from commit 351cfa2 on. That run was stopped in the ECO round's last
step, the GDS stream, when the ECO's database showed that the first form of the late
diodes (a diode on the net of any name) would leave ``hold4352`` as it was. The stream
ended, and the ECO stage's stamp was then written by ``flow/common/stage.sh`` with the
stage's own inputs. ``make signoff THREADS=8`` at e1a3c6c then ran the final fix stage. Its
top-level make was stopped again after the fix stage so that the top's sign-off, which
waits for the partition's, and the GDS antenna checks could run beside one another; each
part below ran by its own ``make`` target at e1a3c6c.

The partition's figures equal repair-3's to the last digit (setup +0.087872 ns, hold
+0.026261 ns, 485,340 um2 of cells, 1,397,200 um of wire), so the partition of release 1.3
was built again exactly.

The final fix stage::

    Final fix: 72 antenna diodes beside the inputs of new cells
    Final fix: late diodes at 0 partition inputs, 271 gates that partitions drive, 44 SRAM inputs
    Final fix: 226 gates that partitions drive without a diode beside them
    Final fix: 566 cells new, moved or resized, 503 nets to route again
    Final fix: 0 nets over an antenna rule after 1 rounds of repair

Legalization found no free site in the gate's row within 2 um for 226 of the gates, so
their new diodes stand further off, as the global route stage's did.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-head SIGNOFF_JOBS=4`` (from the ``make signoff`` of e1a3c6c)::

    SIGNOFF PASS hsb_head: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff-top THREADS=8``, after the partition's run. ``record`` passes with the top's
new slack figures in ``runs/signoff.csv`` (setup +0.084392 ns, hold +0.061112 ns, from the
fix stage's own check of the same database)::

    PASS  antenna      1 of 1 items passed, 240 s
    PASS  drc          3 of 3 items passed, 1467 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsb_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks, each by its ``make`` target on those runs::

    FOURSTATE PASS: no control output unknown in 900 core cycles from reset
    SCAN HEAD PASS in both simulators
    SCAN TOP PASS in both simulators
    FLAT TIMING PASS: top slow, setup 0.142 ns (TNS 0.000), hold 0.132 ns (TNS 0.000), 0 unannotated drivers
    FLAT TIMING PASS: top fast, setup 2.535 ns (TNS 0.000), hold 0.031 ns (TNS 0.000), 0 unannotated drivers
    CLOCK TARGETS PASS: top slow
    CLOCK TARGETS PASS: top fast
    PARTITION UTILIZATION PASS: 53.2% of the rows (20018 cells, 446609 um2 in 839369 um2), target 53% within one point
    LINK BUDGET PASS: top slow, every link and chain input's minimum delay covers its measured clock skew
    LINK BUDGET PASS: top typ, every link and chain input's minimum delay covers its measured clock skew
    LINK BUDGET PASS: top fast, every link and chain input's minimum delay covers its measured clock skew
    Clock cells of both levels: 4 x 2.421 + 3.948 = 13.630 mW, target 20.066 mW
    CLOCK POWER PASS: top, 1340 clock cells and 3629 clock loads, table in build/flatcheck/power/top.tsv
    CLOCK WIRE PASS: head, 1640 clock nets, 254377.9 um of clock wire
    CLOCK WIRE PASS: top, 1418 clock nets, 211513.8 um of clock wire
    GDS ANTENNAS PASS: head 48 markers of Ant.b at most 220 accepted, on 10 gate shapes of hsb_head, worst Ant.b_Metal4 ratio 211.36 over limit 200 at (574.495, 215.500)

Against release 1.3 (repair-3), the top's setup at sign-off rose from +0.051 to +0.084 ns
and flat setup at the slow corner from +0.113 to +0.142 ns. Hold, the clock targets, IR
drop and power moved by at most a few picoseconds or tenths of a percent. The top holds
321 more cells (14,436, of which 2,747 are diodes) and 1,747 um2 more cell area.

GDS antenna check
~~~~~~~~~~~~~~~~~

``make check-antenna-gds-head`` (12 minutes), ``make check-antenna-gds-top`` on the final
fix stage's GDS (32 minutes), and the same on the ECO round's GDS, before the final fix
(``ANTENNA_WORK=build/antenna_eco ANTENNA_TOP_GDS=.../eco/6_final.gds``, 33 minutes)::

    GDS ANTENNAS PASS: head 48 markers of Ant.b at most 220 accepted, on 10 gate shapes of hsb_head, worst Ant.b_Metal4 ratio 211.36 over limit 200 at (574.495, 215.500)
    GDS ANTENNAS FAIL: top 10 markers in 5 categories of hsb_top (110 more accepted, 23 gate shapes in all), worst Ant.b_Metal3 ratio 261.05 over limit 200 at (3361.165, 78.580)
    GDS ANTENNAS PASS: top 96 markers of Ant.b at most 220 accepted, on 19 gate shapes of hsb_top, worst Ant.b_Metal4 ratio 211.36 over limit 200 at (1878.655, 336.460)

A marker is one gate shape at one rule, so a gate over the limit from Metal3 up gives five.
The report names one copy of the partition, so its markers count once at the top. The
gates over 200 at the top, mapped to the database's cells:

============================== ======================= ================ ==================
Gate                           Net                     Before the fix   After the fix
============================== ======================= ================ ==================
``u_link3/hold4352/A``         ``head_hd_data[61]``    261.05           under 200
seed SRAM input at             (inside the macro)      201.69           under 200
(1623.2, 2641.8)
``u_aligner/_289_/A``          ``u_aligner/net3353``   200.35           under 200
``place3346/A``                ``beat_row_start``      200.59           200.59
``u_broadcast2/in_data[118]``  ``beat_data[118]``      200.93           200.93
gate in head 3 at              a head 3 input          201.73           201.73
(3227.2, 285.4)
``hold5268/A``                 ``rast_data[49]``       under 200        200.68
============================== ======================= ================ ==================

The partition's five nets (202.88 to 211.36) are the same in both. Four are inputs of the
line-buffer SRAMs, whose gates lie 11.6 to 13.7 um inside the macro, and one is the hold
cell ``u_remap_path/u_line_buffer/u_odd/hold4068`` on ``write_data[98]``. They stay as
accepted markers. The partition was not routed again.

Fix stage at ee2ac08
~~~~~~~~~~~~~~~~~~~~

Commit ee2ac08 changed only the comment of ``late_diodes.tcl``, which the fix stage's
stamp hashes, so ``make top-fix THREADS=8`` ran the stage again on the same ECO result. Its
``6_final.odb`` and ``6_final.def`` are byte-identical to the signed-off ones, and its own
check gives the same slack (setup +0.084392 ns, hold +0.061112 ns). The GDS was streamed
again and differs in its bytes; it was not compared by content. The stage's stamp now
names ee2ac08 with a clean tree.

What run antenna-1 did not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff run --release`` and ``make handoff-repeat`` on this build (run release-1.4
  below made both).
- The hand-off and its check of stage commits. The stamps of this build name commits of a
  modified tree (32429c4 for the partition's stages, 351cfa2 and f9864cd for the top's),
  because flow and check files were being edited while they ran. ``make top-fix`` at the
  clean commit e0cb967 found every stage's inputs unchanged and noted that commit beside
  each stamp.
- No database of this build was compared byte for byte with repair-3's; the partition's
  sign-off figures are equal to the last digit.

Run release-1.4, from a clean checkout
--------------------------------------

Run antenna-1 was not one ``make signoff``, so run release-1.4 built commit b282343 (the
flow of antenna-1 and its documents) from a fresh clone with an empty build folder and 8
threads, with no other run on the machine::

    git clone <project> src && cd src
    make signoff THREADS=8

It started at 16:36 and ended at 21:54 (5 h 18 min) with ``EXIT 0``: no part failed. The
stage times are the stage stamps' and reports' modification times:

=========================================== ========= =====================================
Stage                                       Ended     Took
=========================================== ========= =====================================
Partition synthesis and floorplan           16:36     under 1 min
Partition placement, tree, global route     16:42     6 min
Partition detailed route                    17:12     30 min
Partition GDS                               17:14     2 min
Partition ECO round                         17:27     13 min
Partition routed views                      17:30     3 min
Partition sign-off (``-j 4``)               18:24     54 min, beside the top's flow
Top synthesis to global route               17:40     10 min
Top detailed route with its antenna rounds  19:34     1 h 54 min
Top GDS                                     19:36     2 min
Top ECO round                               20:34     58 min
Top final fix stage                         21:01     27 min
Top sign-off (``-j 8``)                     21:36     35 min, beside the GDS antenna check
Top GDS antenna check, scan shift of both   21:54     53 min, beside the top's sign-off
levels                                                and the checks below
Flat timing, clock targets, link budgets,   21:54     18 min
clock power, clock wire
=========================================== ========= =====================================

Every stage stamp names commit b282343 with a clean work tree. Each of these databases is
byte-identical (``md5sum``) to run antenna-1's, which was still on the machine: the
partition's ECO ``6_final.odb``, the top's ``5_route.odb``, and the top's ``6_final.odb``
and ``6_final.def`` of its route, its ECO round and its final fix stage. The final fix stage
printed the same lines as in antenna-1::

    Final fix: 72 antenna diodes beside the inputs of new cells
    Final fix: late diodes at 0 partition inputs, 271 gates that partitions drive, 44 SRAM inputs
    Final fix: 226 gates that partitions drive without a diode beside them
    Final fix: 566 cells new, moved or resized, 503 nets to route again

The clone's folder gave sign-off's ``lock`` check no locked files to compare with when the
partition's sign-off started, so ``head_full`` lists ``lock`` as not applicable. The locked
files were made visible to the clone before the top's sign-off, and the top's run and both
release runs include ``lock`` and pass it.

Sign-off
~~~~~~~~

``signoff run signoff/hsb_head.toml -j 4 --out build/signoff/head_full`` (from ``make
signoff``)::

    PASS  mutants      2 of 2 items passed, 3245 s
    PASS  drc          3 of 3 items passed, 3222 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_row_cycles=116 synth_cells=17209 die_area_um2=1.3648e+06 core_area_um2=1.3362e+06
      cell_area_um2=4.8534e+05 wire_length_um=1.3972e+06 power_mw=7.8774 period_ns=8.695
      setup_slack_ns=0.087872 hold_slack_ns=0.026261 timed_endpoints=21421 exceptions=16
      excepted_endpoints=592 max_delays_ns=8.695
    SIGNOFF PASS hsb_head: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/hsb_top.toml -j 8 --out build/signoff/top_full``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 175 s
    PASS  lvs          11 of 11 items passed, 1354 s
    PASS  mutants      2 of 2 items passed, 1405 s
    PASS  drc          3 of 3 items passed, 2109 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_row_cycles=116 synth_cells=7144 die_area_um2=1.0393e+07 core_area_um2=1.0344e+07
      cell_area_um2=3.4012e+05 wire_length_um=2.8962e+06 power_mw=39.047 period_ns=8.695
      setup_slack_ns=0.084392 hold_slack_ns=0.061112 timed_endpoints=17294 exceptions=12
      excepted_endpoints=386 max_delays_ns=8.695
    SIGNOFF PASS hsb_top: 31 passed; not applicable: frozen, rebuilt, faults

Every figure equals run antenna-1's, and ``record`` passes on both levels against
runs/signoff.csv as it stands at b282343.

Own checks
~~~~~~~~~~

From ``make signoff``::

    FOURSTATE PASS: no control output unknown in 900 core cycles from reset
    GDS ANTENNAS PASS: head 48 markers of Ant.b at most 220 accepted, on 10 gate shapes of hsb_head, worst Ant.b_Metal4 ratio 211.36 over limit 200 at (574.495, 215.500)
    GDS ANTENNAS PASS: top 96 markers of Ant.b at most 220 accepted, on 19 gate shapes of hsb_top, worst Ant.b_Metal4 ratio 211.36 over limit 200 at (1878.655, 336.460)
    SCAN HEAD PASS in both simulators
    SCAN TOP PASS in both simulators
    FLAT TIMING PASS: top slow, setup 0.142 ns (TNS 0.000), hold 0.132 ns (TNS 0.000), 0 unannotated drivers
    FLAT TIMING PASS: top fast, setup 2.535 ns (TNS 0.000), hold 0.031 ns (TNS 0.000), 0 unannotated drivers
    PASS tap_spread: top slow, 35 ps at the four partition clock pins, limit 100 ps
    PASS tap_spread: top fast, 60 ps at the four partition clock pins, limit 100 ps
    PASS insertion: top slow, 4.167 ns from the clk port at u_broadcast1/row_strobe$_DFF_PN0_/CLK (both levels), limit 5.1 ns
    PASS skew/clk: top slow, 0.770 ns over 22537 flops of both levels, limit 0.8 ns
    PASS skew/ring_clk: top slow, 0.516 ns over 614 flops of both levels, limit 0.8 ns
    PASS hold_buffers/top: top slow, 1.51% of cell area (320 hold buffers, 5216 of 345299 um2), limit under 10%; 22 delay cells under other names
    PASS hold_buffers/head: top slow, 3.08% of cell area (917 hold buffers, 14956 of 485328 um2), limit under 10%; 2 delay cells under other names
    PARTITION UTILIZATION PASS: 53.2% of the rows (20018 cells, 446609 um2 in 839369 um2), target 53% within one point
    LINK BUDGET PASS: top slow, every link and chain input's minimum delay covers its measured clock skew
    LINK BUDGET PASS: top typ, every link and chain input's minimum delay covers its measured clock skew
    LINK BUDGET PASS: top fast, every link and chain input's minimum delay covers its measured clock skew
    Clock cells of both levels: 4 x 2.421 + 3.948 = 13.630 mW, target 20.066 mW
    Top power_mw 39.047, target 52.579
    CLOCK WIRE PASS: head, 1640 clock nets, 254377.9 um of clock wire
    CLOCK WIRE PASS: top, 1418 clock nets, 211513.8 um of clock wire

Release runs
~~~~~~~~~~~~

On the same build and clone, the partition's run beside the top's flow (18:25 to 18:56)
and the top's beside the top's sign-off (21:02 to 21:45)::

    signoff run signoff/hsb_head.toml -j 4 --release --out build/signoff/head_release
      PASS  lock         3 of 3 items passed, 0 s
      PASS  drc          3 of 3 items passed, 1251 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  goals        1 of 1 items passed, 0 s
      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS hsb_head: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/hsb_top.toml -j 4 --release --out build/signoff/top_release
      PASS  lock         3 of 3 items passed, 0 s
      PASS  drc          3 of 3 items passed, 2159 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        2 of 2 items passed, 0 s
      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS hsb_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures of both release runs equal those of ``head_full`` and ``top_full``.

Hand-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

From the same clone at b282343, on the two release runs::

    make handoff-repeat HANDOFF_THREADS=4 HANDOFF_HEAD_OUT=build/signoff/head_release \
      HANDOFF_TOP_OUT=build/signoff/top_release HANDOFF_HEAD_RUN=release-1.4 HANDOFF_TOP_RUN=release-1.4
    HANDOFF PROVENANCE PASS: commit b282343db87a244b5445c1066e435fa973def559
    HANDOFF PASS: build/handoff, 34 files of commit b282343
    handoff 1 took 556 s
    handoff 2 took 588 s
    HANDOFF REPEAT PASS: 15 made files equal (0 apart from volatile lines), 19 copied files equal (0 apart from volatile lines)

It ran from 21:55 to 22:14, after ``make signoff`` and the release runs. The manifest
names each stamp with the commit that built it, for example ``stamp top:fix
build/flow/hsb_top/stamps/fix b282343db87a244b5445c1066e435fa973def559 clean``, and both
release runs with their verdict (PASS).

Not run or not checked, release-1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's extra DRC rules, which sign-off leaves out of a release of over 10,000 cells.
- ``lock`` in the partition's ``head_full`` run (not applicable there, as above). The
  partition's release run on the same build passes it.
- The GDS antenna check on the ECO round's GDS of this run. Its database is antenna-1's,
  whose GDS fails the check at 261.05 (above).
- The GDS files of the two runs were not compared. The stream writes a date into them.
- The H-tree branch table (``make htree-table``) was not made on this build.
