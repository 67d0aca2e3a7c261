Rectangular derivative
======================

The derivative ``rect`` lays out the function of release 1.3 (the frozen RTL
with ``eco1``) in the second host's 1.6:1 rectangle of 1,717.92 x 1,073.52 um
at grade 140. It is built by ``make rect-gds`` in ``build/mangerite-rect`` from
grade 140's synthesis of the patched copy and judged by the sign-off run
``mangerite-rect``. Three floorplans were tried. The third, the plan's sketch
with 100 um channels, was taken, and its clock tree was then built with
buffers at most 300 um apart. That layout ends in SIGNOFF PASS with every
goal of grade 140 met.

Region sizes
------------

The regions were sized from the placed area of each unit in release 1.3,
grade 140, revision A with ``eco1`` (``make unit-areas`` on
``build/mangerite-eco1/5_route.odb``). Combinational cells carry no unit name,
so each one is counted with the register or macro input that it feeds first.

============================== ====== ========= ======
Unit and stages                Cells  um2       Share
============================== ====== ========= ======
intake                         197    7,160     1.5%
curve nodes                    1,143  46,804    10.0%
curves E1 to E3                3,138  42,477    9.1%
3D address E4                  845    9,388     2.0%
3D capture E5                  444    19,790    4.2%
tetrahedral blend E6 to E8     7,186  88,350    18.9%
split address E9               696    7,871     1.7%
split capture E10              326    15,119    3.2%
bilinear blend E11 to E14      8,234  121,677   26.0%
ink limit E15                  4,838  48,230    10.3%
output E16                     479    10,199    2.2%
loader                         2,095  30,805    6.6%
reset                          7      299       0.1%
clock tree                     687    9,691     2.1%
ties                           549    3,984     0.9%
spare groups                   413    6,305     1.3%
total                          31,277 468,150
============================== ====== ========= ======

The sketch gave the south-west (intake, curves, loader and the split side,
E10 to E15) about 297,000 um2 of these cells in 369,000 um2 of rows, 80%,
while the north-east and the neck (3D address, tetrahedral blend, E9 and the
output registers) held about 115,000 um2 in 417,000 um2. Placement evened
this out itself: in the first floorplan the bilinear blend went mostly north
of the neck and the tetrahedral blend mostly south, the reverse of the
sketch. Both blends then cross the neck (323 and 187 nets), but every class
of path kept at least +0.35 ns at global route.

Floorplans tried
----------------

Each floorplan was judged after placement and after the clock tree with
``make rect-judge``, which routes the database globally with the route
stage's settings, and the neck with ``make rect-neck``. Slacks are at the
slow corner in ns after the global route; the placement figures use ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Stage
     - Overflow (tracks)
     - Wire (m)
     - Cells
     - E4
     - E9
     - E10 to E11
     - E6 to E8
     - E11 to E14
     - Ports in / out
   * - 1: the sketch, 80 um channels
     - placed
     - 44
     - 1.757
     - 30,046
     - +1.357
     - +1.241
     - +0.985
     - +0.956
     - +0.937
     - +1.606 / +2.237
   * - 1
     - clock tree
     - 71
     - 1.822
     - 30,876
     - +1.058
     - +0.751
     - +0.488
     - +0.906
     - +0.350
     - +1.399 / +2.231
   * - 2: unit regions
     - floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 3: 100 um channels
     - placed
     - 11
     - 1.801
     - 30,198
     - +0.412
     - +0.697
     - +0.597
     - +0.810
     - +0.596
     - +1.294 / +1.892
   * - 3
     - clock tree
     - 13
     - 1.868
     - 30,842
     - +0.875
     - +0.527
     - +0.572
     - +0.567
     - +0.572
     - +1.106 / +1.721
   * - 3, tree at 300 um
     - clock tree
     - 18
     - 1.855
     - 30,932
     - +0.974
     - +0.393
     - +0.485
     - +0.641
     - +0.485
     - +1.140 / +1.727

Floorplan 1 is the plan's sketch: the 3D column against the west and north
core edges, the split column against the east and south edges, 80 um
channels, the pixel pins on the west edge below the 3D column, the ink-out
pins on the east edge above the split column and ``px_clk`` below the neck.
It routed and passed every check of sign-off but the record on its last run
(setup +0.586 ns, hold +0.046 ns, 88.57 mW, 1.851 m of wire). On the way
there it showed three faults, each fixed at its cause:

- The first run failed ``electrical`` on fanout: ``clkbuf_leaf_4_px_clk``
  drove 11 pins against the library's 8. The four split capture gates lie in
  one column and shared that leaf, and the clock stage had hung the four
  split SRAM clocks on the same net. Where a gate's clock net is full, the
  SRAM clock chain now joins a copy of the net's driver placed beside it.
- The tree's skew at the slow corner rose from 0.12 ns as built to 0.52 ns
  after the clock stage mended long wires and slow edges, which buffered or
  sized some branches only (3D capture gate 0 reached 1.248 ns, gate 1
  0.736 ns). A bound on the distance between tree buffers took it to
  0.28 ns on floorplan 1; floorplan 3 uses the slew aim instead (below).
- Sign-off read -0.008 ns of hold at the fast corner on the loader's write
  data into 3D bank 3 (``u_loader.copy_data[16]`` to ``A_DIN[16]``, 4
  endpoints), where the flow's extraction had read -0.001 ns. The route
  stage's slew repair after hold repair had sped those long nets up. A hold
  fix after the slew fix now repairs a routed layout whose hold slack at the
  fast corner is under 0.03 ns, to 0.05 ns, and leaves others alone. No
  later layout needed it.

The overflow of floorplan 1 lay at channel A's mouth into the neck, at the
gap between the 3D pairs and in the 10 um west margin beside 3D bank 0,
where the nets of channel A turned (picture
``build/mangerite-rect/reports/judge_4_cts.png`` of that run).

Floorplan 2 kept the registers of the split side (E11 to E15) in the
south-west and those of the curves and the 3D lookup in the north-east, in
regions sized from the table above, to put each blend at the mouths of its
channels. Placement stopped at once (GPL-0301): a region that holds cells is
closed to every other cell, so the combinational logic, the port buffers and
the clock tree would have had 2,935 um2 of rows for 249,186 um2 of cells.
Regions can only fence, not guide, so placement was left to find the blends'
places by wire length.

Floorplan 3 widened all four channels from 80 to 100 um, which cost the
south-west 38 um of height. Overflow fell from 71 to 13 tracks, the routed
setup slack of the flow rose from +0.624 to +0.795 ns and the cells fell
from 31,108 to 31,053. Its tree, built with buffers at most 500 um apart,
came out at 0.54 ns of skew, because the mends again hit some branches
only. The tree builder was then given the mend step's own slew aim
(0.1275 ns, 75% of the clock transition limit) in place of the distance, and
skew fell to 0.27 ns at the slow corner. That layout passed sign-off (setup
+0.681 ns, hold +0.027 ns, 87.70 mW). Floorplan 3 was taken.

The skew still hung on chance. Moving the ink-out pins 40 um north, to
clear the split column's halo, gave 0.55 ns again: the repair of long clock
wires put 3 buffers into 2 nets (0.13 to 0.34 ns) and two rounds of mends
took it to 0.55 ns, with 3D bank 0's capture flops latest. Built with
buffers at most 300 um apart, the tree needed no wire repair and one round of
sizing, and kept 0.20 ns on both pin placements (``clock: legalized`` of the
stage: 0.198 ns at an insertion of 2.258 ns). The pins stayed where the plan
puts them, and the tree at 300 um was taken. It costs about 90 clock
buffers and 0.5 ns of insertion, and the worst setup path moved to the 3D
address of bank 3 (below).

Neck
----

The nets that cross the neck were counted from the placed netlist of
floorplan 3 and compared with its tracks at the global route of the placed
database. A net crosses when it has pins both south and north of the neck,
or runs from one side into it; pins in a channel count at its mouth.

============================ =====
Kind                         Nets
============================ =====
clock                        18
reset                        2
scan                         40
stall and enables            13
curve results to 3D address  46
E8 result to E9              31
inks to the output registers 2
loader write and read-back   407
other                        664
total                        1,223
============================ =====

Of the others, 365 are nets inside the bilinear blend and 251 inside the
tetrahedral blend. 490 of the nets have pins on both sides of the narrowest
cut, at y 324. There Metal2 used 180 of its 271 adjusted tracks and Metal4
398 of 467, with one track over on each. Across the neck's length Metal3
used 297 of 560 and Metal5 301 of 630.

Closure
-------

Sign-off figures of the whole runs (``signoff run
signoff/mangerite-rect.toml``) on floorplan 1's last layout, floorplan 3
with the tree at the slew aim, and the layout taken:

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan 1
     - Floorplan 3
     - Taken (tree at 300 um)
   * - Verdict
     - FAIL (record only)
     - PASS
     - PASS, 30 checks
   * - Setup WNS, slow corner
     - +0.586 ns
     - +0.681 ns
     - +0.448 ns
   * - Hold WNS, fast corner
     - +0.046 ns
     - +0.027 ns
     - +0.059 ns
   * - Power over the streaming window
     - 88.57 mW
     - 87.70 mW
     - 88.66 mW
   * - Placed cells (flow)
     - 31,108
     - 31,053
     - 31,188
   * - Wire length
     - 1.851 m
     - 1.897 m
     - 1.885 m
   * - px_clk skew, slow corner (clock stage)
     - 0.276 ns
     - 0.274 ns
     - 0.198 ns

On the layout taken, the own clock check read an insertion of 2.232 ns and
a skew of 0.205 ns for ``px_clk`` at the slow corner (limits 2.7 and
0.6 ns), and every SRAM clock 0.125 to 0.169 ns ahead of its capture flops.
The worst setup path runs from the curve result ``value_e3[3]`` of channel 1
to the address of 3D bank 3, the top bank, whose channel B opens into the
north-east while the curves stand in the south-west:

::

   slack   startpoint                                  endpoint (setup.rpt, func, slow_1p08V_125C)
   0.4480  u_curve.g_channel[1].value_e3[3]$_DFF_P_    u_lut3d.u_bank3.u_sram
   0.5637  u_curve.g_channel[0].value_e3[1]$_DFF_P_    u_lut3d.u_bank2.u_sram
   0.6089  u_split.hue_fraction_e10[1]$_DFF_P_         u_split.g_ink[5].low_term_e11[0][8]$_DFF_P_

The worst paths of each class are in ``runs/worst-paths-rect.rst`` (``make
rect-worst-paths``), the layout in ``doc/layout-rect.png`` and the congestion
map of the first global route of the layout taken in
``doc/congestion-rect.png`` (``make rect-pictures``). All twelve own checks
passed (``make own-checks-rect``).

A clean clone of commit 73ffbc7 rebuilt the derivative with ``make -j 3
signoff THREADS=6`` to the same DEF (SHA-256 ``bbb3348e...``) and GDS
(``95bfb0b5...``) as the working tree had at 6 and at 8 threads, and its
whole run ended in SIGNOFF PASS with 31 checks and its twelve own checks
passed. The kit's extra-rule DRC passed on that GDS (``runs/drc-extra.rst``).

What was not run: floorplans other than these three, a timing-driven
placement, and any pin plan other than the one in the plan. The tree's
skew was seen to move with small changes of placement, and the bound of
300 um was tried on two placements only.
