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

What was not run
~~~~~~~~~~~~~~~~

- ``signoff run --release`` and ``make handoff-repeat`` on this build.
- The hand-off and its check of stage commits. The stamps of this build name commits of a
  modified tree (32429c4 for the partition's stages, 351cfa2 and f9864cd for the top's),
  because flow and check files were being edited while they ran. ``make top-fix`` at the
  clean commit e0cb967 found every stage's inputs unchanged and noted that commit beside
  each stamp.
- No database of this build was compared byte for byte with repair-3's; the partition's
  sign-off figures are equal to the last digit.
