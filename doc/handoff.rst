Mangerite-CME hand-off notes
============================

Mangerite-CME comes to you as one flat hardened block, ``mangerite``, in IHP
SG13G2. Its outline is an L of 2,196.00 x 1,372.56 um, whose northeast notch
of 1,098.24 x 823.62 um is left free for the halftoner's line buffer, with
the inner corner at (1,097.76, 548.94). These notes are of release 1.6,
which adds the electromigration check of the supply grid (see Grid
electromigration) and settles the power sheet against sign-off (see Power)
on top of release 1.5's shift-mode timing models, power sheet and route
trial of the abstracts, all on the five shipped databases of release 1.4:
the rectangular derivative for a second host (see Rectangular derivative)
and the products of release 1.3. Those ship the metal change ``eco1`` (see
Metal revision) on the base layers of release 1.2. Release 1.2 comes in two
speed grades of the same RTL, pins, outline and macros:
grade 140 with ``px_clk`` at 7.14 ns (140 MHz) and grade 160 with ``px_clk``
at 6.25 ns (160 MHz). The latency is 16 ``px_clk`` cycles from the input
register to the output register in both grades (17 from transfer to
transfer), so one delay setting of the halftoner serves both. Each grade has
revision A, on today's pin plan, and revision B, an ECO of that grade's
routed revision A layout which moves only the 52 ink-out pins and keeps the
power grid as it is. All four sign-off runs (``mangerite-reva``,
``mangerite-revb``, ``mangerite-160-reva`` and ``mangerite-160-revb``)
ended in SIGNOFF PASS on the layouts of commit 392bb78
(``runs/speed-grade-160.rst``). Unless a row names another source, a figure
of grade 140 is of the revision A layout that ``mangerite-reva`` signed off,
and a figure of grade 160 of the one that ``mangerite-160-reva`` signed off.

Metal revision
--------------

Release 1.3 ships every product on its ``eco1`` database. The base layers
(every cell and its place, the clock tree, the SRAMs, the power grid, the
pins and the outline) are those of release 1.2, and only metal and via
layers differ:

=============== ========== ====================== ================================ ===========================
Product         Revision   Base database (1.2)    Shipped database (1.3)           Views
=============== ========== ====================== ================================ ===========================
grade 140       A          ``mangerite-reva``     ``mangerite-reva-eco1``          ``views/reva-eco1/``
grade 140       B          ``mangerite-revb``     ``mangerite-revb-eco1``          ``views/revb-eco1/``
grade 160       A          ``mangerite-160-reva`` ``mangerite-160-reva-eco1``      ``views/reva-160-eco1/``
grade 160       B          ``mangerite-160-revb`` ``mangerite-160-revb-eco1``      ``views/revb-160-eco1/``
=============== ========== ====================== ================================ ===========================

The change does two things. An ink whose rounded level is 1 is sent as 0,
each of the six inks on its own, and every other level is sent as before.
INFO bits 15:8 read the metal revision, REVISION, which is 0 on the base
layers and 1 after ``eco1``. Software should read INFO (0x0008) once after
``hresetn`` and take REVISION from bits 15:8: at 17 curve nodes INFO reads
0x0000_0011 on a release 1.2 part and 0x0000_0111 on a release 1.3 part.
Latency, handshake, marks, scan, resets, the pins and both pin orders are
unchanged, so the pin-order files and the halftoner's delay setting carry
over as they are. The block's ports keep their timing budgets, and the port
timing of each ``eco1`` database is given below with that of the base.
The ``eco1`` databases are built by ``make eco1`` (``GRADE=160`` for grade
160) from the routed base databases, and their views by ``make
views-reva-eco1`` and ``views-revb-eco1`` (``runs/eco1.rst``).

Views
-----

The small views of each revision are committed in ``views/<revision>/`` for
grade 140 and ``views/<revision>-160/`` for grade 160, and those of its
``eco1`` database in ``views/<revision>-eco1/`` and
``views/<revision>-160-eco1/``. The large ones stay in
``build/views/<revision>/`` (or ``-160``), and the committed
``MANIFEST.sha256`` holds their SHA-256 sums. Check a copy with ``sha256sum -c
MANIFEST.sha256`` in that folder.

================================== ====================== ==========================================
File                               Folder                 Contents
================================== ====================== ==========================================
``mangerite.lef``                  ``views/<revision>/``  abstract, the L as outline, notch free
``mangerite_slow_1p08V_125C.lib``  ``views/<revision>/``  timing model, slow corner
``mangerite_typ_1p20V_25C.lib``    ``views/<revision>/``  timing model, typical corner
``mangerite_fast_1p32V_m40C.lib``  ``views/<revision>/``  timing model, fast corner
``mangerite_shift_<corner>.lib``   ``views/<revision>/``  scan shift timing model of the corner, in
                                                          the shipped folders only
``constraints/``                   ``views/<revision>/``  block constraints of each mode, which
                                                          read on their own
``mangerite_<revision>.pins``      ``views/<revision>/``  pin order
``MANIFEST.sha256``                ``views/<revision>/``  SHA-256 of the large views
``mangerite.gds``                  ``build/views/<rev>/`` layout, with the macros merged
``mangerite.def``                  ``build/views/<rev>/`` routed layout
``mangerite.v``                    ``build/views/<rev>/`` final netlist
``mangerite_<corner>.spef``        ``build/views/<rev>/`` parasitics, one file for each corner
================================== ====================== ==========================================

``make views`` builds both revisions of a grade from their routed databases
(``GRADE=160`` for grade 160), and ``make views-reva`` or ``make views-revb``
builds one. The targets start no layout
stage, so the layout must be built first.
``views/README.rst`` describes each view and how it was written.

The abstract's ``SIZE`` is the bounding rectangle, and the L is given by two
``OVERLAP`` rectangles, the south band over the full width and the west column
above it. Every layer up to TopMetal2 is obstructed over the L, so you cannot
route over the block, and the notch is free on every layer. The GDS boundary
(189/4) is the L as well, and the GDS has no shape in the notch.

Each shipped abstract has been routed in a host of its own
(``views/reva-eco1``, ``views/revb-eco1``, ``views/reva-160-eco1``,
``views/revb-160-eco1`` and ``views/rect``). The host
leaves 80.64 um free round the block and reaches every signal pin from the
side of its interface: pixel in from the west, AHB-Lite, scan, resets and
clocks from the south, and ink out from the east through the notch
(revision A), from the north through the notch (revision B) or from the east
(``rect``). Routed on Metal1 to Metal5, every one of the 204 pins was reached
in each outline, the router's DRC report held no marker and no wire entered
the obstruction. Each net met its pin straight on, on the pin's own layer and
track. ``doc/trial-reva-eco1.png`` and ``doc/trial-revb-eco1.png`` show the
trial's wires on the ink-out pins at the notch's inner corner. To repeat the
trial, run ``make route-trial``, and see the integration record
(``runs/integration.rst``, section Route trial of the abstracts) for the
rules and figures.

Some inputs reach the antenna limit on a long run of one layer. In the
trial the router put a jump to Metal4 beside ``ink_out_ready`` (a run of
about 1,180 um on Metal3 in revision A) and beside three ``px_in_data`` pins
of ``rect`` with only 80 um of Metal3, so let your router repair antennas
with the LEF's figures. ``htrans[0]`` is unused inside the block and has no
gate area in the LEF.

Pins
----

Each signal pin is 0.2 um wide and 1 um deep, drawn against its edge
(abstract). The full order is in the revision's pin-order file,
``flow/mangerite/mangerite_reva.pins`` (copied to ``views/reva/``) or
``flow/mangerite/mangerite_revb.pins``. Each group runs in the order of its
file. Positions are pin centres in um from the
die origin.

.. list-table::
   :header-rows: 1

   * - Port group
     - Pins
     - Edge
     - Layer
     - Span of positions (um)
     - Pitch (um)
   * - ``px_rst_n``, ``px_in_valid``, ``px_in_ready``, ``px_in_mark``,
       ``px_in_data``
     - 41
     - west
     - Metal3
     - y 296.94 (``px_rst_n``) to 565.74 (``px_in_data[35]``)
     - 6.72
   * - ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``,
       ``hready``, ``haddr``, ``hwdata``, ``hrdata``, ``hreadyout``, ``hresp``
     - 92
     - south
     - Metal2
     - x 98.88 (``hclk``) to 710.40 (``hresp``)
     - 6.72
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18
     - south
     - Metal2
     - x 733.44 (``scan_en``) to 847.68 (``scan_out[7]``)
     - 6.72
   * - ``px_clk``
     - 1
     - south
     - Metal2
     - x 884.16
     -
   * - ``ink_out_data``, ``ink_out_mark``, ``ink_out_valid``,
       ``ink_out_ready``, revision A
     - 52
     - notch, east-facing inner edge (x 1,097.76)
     - Metal3
     - y 574.98 (``ink_out_data[0]``) to 724.92 (``ink_out_ready``), south
       to north
     - 2.94
   * - the same 52, revision B
     - 52
     - notch, north-facing inner edge (y 548.94)
     - Metal4
     - x 1,275.84 (``ink_out_data[0]``) to 1,104.48 (``ink_out_ready``), east
       to west
     - 3.36

Revision B moves only the 52 ink-out pins. They lie within 200 um east of the
inner corner, and revision A's order from south to north becomes the order
from east to west, because the halftoner turned its port a quarter turn with
its floorplan. That order is an assumption until the halftoner's floorplan is
approved, and the revision B pin-order file is the one place that states it.

The close views below show the same 300 um window at the inner corner for
both revisions, with the ink-out pins marked and labelled. ``make
notch-pictures`` draws them from each revision's merged GDS and DEF.

.. image:: notch-reva.png
   :width: 400
   :alt: revision A, ink-out pins on the east-facing inner edge

.. image:: notch-revb.png
   :width: 400
   :alt: revision B, ink-out pins on the north-facing inner edge

The router reports one marker at each ink-out pin, where the pin meets the
obstruction that the layout database makes for the notch. The DRC and the
sign-off routing checks find nothing at those places (``runs/router-markers.rst``).
The DRC sees only the block's own shapes, so the spacing between these pins
and what you place in the notch is yours to check.

Supply pins
-----------

The block's supply pins are its TopMetal2 straps, and it has no other. VDDARRAY
of the SRAMs is joined to VDD inside the block, and there are no rings. The
figures come from the abstract (``views/reva/mangerite.lef``) and from the
``ir`` check of sign-off run ``mangerite-reva``.

===== ========= ========= ========= ========== ======================== ===========
Net   Layer     Width     Pitch     Direction  Straps                   Pin shapes
===== ========= ========= ========= ========== ======================== ===========
VDD   TopMetal2 4.8 um    75.6 um   east-west  18 (7 south band, 11     43
                                               west column)
VSS   TopMetal2 4.8 um    75.6 um   east-west  18 (7 south band, 11     43
                                               west column)
===== ========= ========= ========= ========== ======================== ===========

VDD and VSS straps alternate 37.8 um apart. The lowest VSS strap is centred at
y 30.24 and the lowest VDD strap at y 68.04. The straps over the south band
reach both the west and the east edge. Those over the west column reach the
west edge and end at x 1,095.76, 2 um short of the notch. Each strap is a pin
shape, and so is a 2 um stub at each edge that it reaches, which gives the 43
shapes of each net.

Sign-off holds all 43 shapes of each net at the ideal supply, so every strap
is fed along its whole length, and the drop figures below assume that. Feed
every strap from the top, for example by continuing your TopMetal2 straps onto
the block's at the same height and width. A strap that is fed only at one
edge will see more drop than reported, which was not analysed.

Clock insertion delay
---------------------

Balance your tree against the mean register arrival of the grade that you
use. The port budgets count from that point too. The mean is the figure
``clock_arrival_<clock>_func_<corner>_ns`` of the grade's revision A sign-off
run, which times the slow corner with the extracted capacitance times 1.12
and the fast corner times 0.88. The range is the earliest and latest register
clock pin from the clock check (``build/mangerite[-160]/reports/clock_check_func.txt``,
``make check-clock``), which reads nominal RC at every corner with derates of
1. The two bases differ, so a mean can lie just outside the check's range.
Both are in mode ``func``, and mode ``shift`` gives the same figures. Revision
B keeps its grade's tree, and its means lie within 0.001 ns of these.

====== ================= =============== ================= =============== =================
Clock  Corner            Grade 140 mean  Grade 140 range   Grade 160 mean  Grade 160 range
                         (ns)            (ns)              (ns)            (ns)
====== ================= =============== ================= =============== =================
px_clk slow_1p08V_125C   1.736           1.522 to 1.755    1.674           1.445 to 1.792
px_clk typ_1p20V_25C     1.083           0.981 to 1.126    1.051           0.926 to 1.163
px_clk fast_1p32V_m40C   0.712           0.672 to 0.770    0.701           0.635 to 0.804
hclk   slow_1p08V_125C   0.591           0.574 to 0.584    0.570           0.556 to 0.565
hclk   typ_1p20V_25C     0.373           0.365 to 0.371    0.363           0.355 to 0.360
hclk   fast_1p32V_m40C   0.254           0.249 to 0.254    0.249           0.243 to 0.248
====== ================= =============== ================= =============== =================

Each grade has 3,004 ``px_clk`` registers, the 42 spare flops included, and 97
``hclk`` registers. Each SRAM's ``A_CLK`` arrives ahead of its capture flops
by design, at the slow corner 0.140 to 0.241 ns in grade 140 and 0.155 to
0.215 ns in grade 160, and at the fast corner 0.056 to 0.100 ns and 0.063 to
0.089 ns (clock check). The port registers lie within 0.115 ns (grade 140) and
0.126 ns (grade 160) of the ``px_clk`` mean and 0.005 ns of the ``hclk`` mean
at every corner (``clocks`` check of each revision A run). If you time the
block with its timing models, note that grade 160's tree arrives 0.062 ns
earlier on average than grade 140's at the slow corner, so a top that takes
both grades must balance each against its own figures.

Port timing
-----------

A budget is the input or output delay that the constraints leave to you
outside the block, counted from the mean clock arrival above. The minimum
delay of every port is 0, so you must hold each input until that arrival,
and the hold column is the block's margin beyond it. The figures come from
the port timing check (``build/<folder>/reports/port_timing.rpt``, ``make
port-timing`` and ``make port-timing-revb``, with ``GRADE=160`` for grade
160), which times the routed layout on its final extraction by the open
extractor at nominal RC, setup at the slow corner and hold at the fast
corner. Revision B's tables are on that extraction since release 1.5, and
before it read the ECO stage's own parasitics (``runs/integration.rst``). Each row gives the
worst port of its group, and each table is of the layout of its revision and
grade.

Revision A gives the pixel ports 40% of the ``px_clk`` period and the AHB
ports 50% of the ``hclk`` period, in both grades. Grade 140, revision A:

===================== ==== ========== ====================== ==================
Port group            Dir  Budget     Worst setup slack      Worst hold slack
                           (ns)       (ns)                   (ns)
===================== ==== ========== ====================== ==================
``px_in_valid``       in   2.856      1.914                  0.287
``px_in_data``        in   2.856      3.057 (``[34]``)       0.134 (``[11]``)
``px_in_mark``        in   2.856      2.281 (``[0]``)        0.158 (``[1]``)
``ink_out_ready``     in   2.856      2.274                  0.261
``px_in_ready``       out  2.856      3.265                  0.244
``ink_out_valid``     out  2.856      3.191                  0.259
``ink_out_data``      out  2.856      3.207 (``[7]``)        0.174 (``[41]``)
``ink_out_mark``      out  2.856      3.270 (``[1]``)        0.214 (``[0]``)
AHB inputs            in   5.000      2.854 (``hready``)     0.144 (``hresetn``)
AHB outputs           out  5.000      2.463 (``hresp``)      0.197 (``hrdata[31]``)
===================== ==== ========== ====================== ==================

Grade 160, revision A (40% of 6.25 ns):

===================== ==== ========== ====================== ==================
Port group            Dir  Budget     Worst setup slack      Worst hold slack
                           (ns)       (ns)                   (ns)
===================== ==== ========== ====================== ==================
``px_in_valid``       in   2.500      1.455                  0.284
``px_in_data``        in   2.500      2.824 (``[31]``)       0.144 (``[34]``)
``px_in_mark``        in   2.500      1.669 (``[1]``)        0.159 (``[1]``)
``ink_out_ready``     in   2.500      1.521                  0.436
``px_in_ready``       out  2.500      2.831                  0.218
``ink_out_valid``     out  2.500      2.718                  0.247
``ink_out_data``      out  2.500      2.630 (``[6]``)        0.170 (``[44]``)
``ink_out_mark``      out  2.500      2.684 (``[0]``)        0.241 (``[1]``)
AHB inputs            in   5.000      3.332 (``hready``)     0.127 (``hresetn``)
AHB outputs           out  5.000      2.703 (``hreadyout``)  0.199 (``hrdata[10]``)
===================== ==== ========== ====================== ==================

Revision B gives the pixel ports 50% and keeps the AHB ports at 50%. Grade
140, revision B:

===================== ==== ========== ====================== ==================
Port group            Dir  Budget     Worst setup slack      Worst hold slack
                           (ns)       (ns)                   (ns)
===================== ==== ========== ====================== ==================
``px_in_valid``       in   3.570      1.200                  0.287
``px_in_data``        in   3.570      2.343 (``[34]``)       0.134 (``[11]``)
``px_in_mark``        in   3.570      1.567 (``[0]``)        0.158 (``[1]``)
``ink_out_ready``     in   3.570      1.463                  0.293
``px_in_ready``       out  3.570      2.551                  0.244
``ink_out_valid``     out  3.570      2.295                  0.317
``ink_out_data``      out  3.570      2.384 (``[18]``)       0.236 (``[11]``)
``ink_out_mark``      out  3.570      2.442 (``[0]``)        0.270 (``[1]``)
AHB inputs            in   5.000      2.854 (``hready``)     0.144 (``hresetn``)
AHB outputs           out  5.000      2.463 (``hresp``)      0.197 (``hrdata[31]``)
===================== ==== ========== ====================== ==================

Grade 160, revision B (50% of 6.25 ns):

===================== ==== ========== ====================== ==================
Port group            Dir  Budget     Worst setup slack      Worst hold slack
                           (ns)       (ns)                   (ns)
===================== ==== ========== ====================== ==================
``px_in_valid``       in   3.125      0.830                  0.284
``px_in_data``        in   3.125      2.199 (``[31]``)       0.144 (``[34]``)
``px_in_mark``        in   3.125      1.044 (``[1]``)        0.159 (``[1]``)
``ink_out_ready``     in   3.125      0.789                  0.473
``px_in_ready``       out  3.125      2.206                  0.218
``ink_out_valid``     out  3.125      1.944                  0.295
``ink_out_data``      out  3.125      1.938 (``[13]``)       0.212 (``[31]``)
``ink_out_mark``      out  3.125      1.949 (``[0]``)        0.280 (``[1]``)
AHB inputs            in   5.000      3.332 (``hready``)     0.127 (``hresetn``)
AHB outputs           out  5.000      2.703 (``hreadyout``)  0.199 (``hrdata[10]``)
===================== ==== ========== ====================== ==================

The ``eco1`` databases keep the budgets of their revision. Their worst
setup and hold slack by group, in ns (``make port-timing-reva-eco1`` and
``port-timing-revb-eco1``, with ``GRADE=160`` for grade 160, on the clock
check's extraction as for the base), differ from the base's above by at most
0.04 ns, except ``hrdata[8]``, which now carries INFO bit 8 through a spare
mux and is the worst AHB output:

================= ============= ============= ============= =============
Port group        140 eco1, A   140 eco1, B   160 eco1, A   160 eco1, B
================= ============= ============= ============= =============
``px_in_valid``   1.913 / 0.287 1.199 / 0.287 1.455 / 0.284 0.830 / 0.284
``px_in_data``    3.057 / 0.134 2.343 / 0.134 2.824 / 0.144 2.199 / 0.144
``px_in_mark``    2.281 / 0.158 1.567 / 0.158 1.669 / 0.159 1.044 / 0.159
``ink_out_ready`` 2.271 / 0.261 1.442 / 0.301 1.511 / 0.440 0.773 / 0.479
``px_in_ready``   3.265 / 0.244 2.551 / 0.244 2.831 / 0.218 2.206 / 0.218
``ink_out_valid`` 3.183 / 0.261 2.290 / 0.319 2.712 / 0.249 1.925 / 0.301
``ink_out_data``  3.205 / 0.175 2.383 / 0.236 2.629 / 0.170 1.929 / 0.221
``ink_out_mark``  3.269 / 0.215 2.441 / 0.270 2.670 / 0.245 1.912 / 0.283
AHB inputs        2.854 / 0.144 2.854 / 0.144 3.332 / 0.127 3.332 / 0.127
AHB outputs       2.389 / 0.197 2.389 / 0.197 2.600 / 0.199 2.601 / 0.199
================= ============= ============= ============= =============

Each revision A layout was also timed with the revision B budget, and kept
at least 1.200 ns (grade 140) and 0.830 ns (grade 160) on every pixel port, so
each keeps 10% of its period spare at its own budget. The check's figures
come from its own extraction. Timed on the parasitics of the whole runs, with
clock gate enables counted as endpoints, grade 160's revision B keeps
+0.361 ns on its pixel inputs (at a clock gate's enable behind
``ink_out_ready``) and +1.824 ns on its pixel outputs (``runs/speed-grade-160.rst``).

The report leaves out ``htrans[0]``, which reaches no register, and the
ports below, which the slack items of ``mangerite-reva`` time. ``px_rst_n``
has a budget of 40% of the period in both revisions (2.856 ns in grade 140,
2.5 ns in grade 160) and is bounded to one ``px_clk`` period with no hold
check, because it is asserted asynchronously and released through the reset
synchronizer. The scan ports take 40%
of their chain's clock in mode ``func`` and 50% of the 20 ns shift period in
mode ``shift``.

Scan
----

Every flop of the logic is a scan flop on one of eight chains, stitched by
location after placement. Seven chains run on ``px_clk`` and one on ``hclk``,
so no chain mixes clocks and none needs a lockup latch. The lengths come from
``build/mangerite/scan_chains.txt`` and are the same in both grades.

===== ======== ======= ================ =================
Chain Clock    Flops   Scan input       Scan output
===== ======== ======= ================ =================
0     px_clk   424     ``scan_in[0]``   ``scan_out[0]``
1     px_clk   423     ``scan_in[1]``   ``scan_out[1]``
2     px_clk   423     ``scan_in[2]``   ``scan_out[2]``
3     px_clk   423     ``scan_in[3]``   ``scan_out[3]``
4     px_clk   423     ``scan_in[4]``   ``scan_out[4]``
5     px_clk   423     ``scan_in[5]``   ``scan_out[5]``
6     px_clk   423     ``scan_in[6]``   ``scan_out[6]``
7     hclk     97      ``scan_in[7]``   ``scan_out[7]``
===== ======== ======= ================ =================

The 3,059 flops on the chains are every flop of the logic. The 42 spare
flops have their scan inputs tied and stay off the chains.

============= ========================================= =========================================
Control       Mode ``func``                             Mode ``shift``
============= ========================================= =========================================
``scan_en``   held low                                  held high: every clock gate is enabled and
                                                        every SRAM's ``A_MEN`` is held low
``scan_mode`` held low                                  held high: the reset synchronizer is
                                                        bypassed, so the tester drives
                                                        ``px_rst_n`` directly
clocks        ``px_clk`` 7.14 ns (grade 140) or 6.25 ns both 20 ns (50 MHz), each from its own
              (grade 160), ``hclk`` 10.0 ns             tester channel
============= ========================================= =========================================

In mode ``shift``, sign-off run ``mangerite-reva`` gives a setup slack of
+5.445 ns at the slow corner, from ``px_rst_n``, and a hold slack of +0.082 ns
at the fast corner, from ``px_in_data[11]``, and ``mangerite-160-reva``
+6.262 ns and +0.092 ns (from ``scan_in[5]`` into a scan data input), with
the minimum input delay of 0.
Time each mode at the top with its own model and block constraints. In
functional mode read ``mangerite_<corner>.lib`` with
``constraints/mangerite_<revision>_func_block.sdc``, and in shift mode
``mangerite_shift_<corner>.lib`` with
``constraints/mangerite_<revision>_shift_block.sdc``. The shift models are
in the five shipped folders only (``views/reva-eco1``, ``revb-eco1``,
``reva-160-eco1``, ``revb-160-eco1`` and ``rect``), and each was written
from the shift constraints and the same SPEF as the functional model of its
corner. A shift model has the ``scan_in`` setup and hold checks, the
``scan_out`` clock-to-output arcs and the clock tree delays of shift mode,
which equal the functional ones. Note that it does not leave out the arcs
of the functional ports: the kit's scan flops keep the checks of their data
input while ``scan_en`` is high, and sign-off's shift mode times them as
well. It adds a hold check on ``px_rst_n``, which shift mode times as a
plain input. The models carry no clock uncertainty and no drive of the clock
ports, and their clock-to-output arcs no derate, so apply the block
constraints' uncertainties, drive and derates at the top. In functional
mode, budget ``px_rst_n`` from the block constraints, whose bound the model
cannot carry (``views/README.rst``, section Timing models). The base
folders have functional models only.

SRAM pins
---------

The eight SRAMs are kit macros behind the wrappers ``rtl/sram_lut3d_bank.sv``
(256x64, ``u_lut3d.u_bank0`` to ``u_bank3``) and ``rtl/sram_split_bank.sv``
(256x48, ``u_split.u_bank0`` to ``u_bank3``). Both tie the same pins:

======================================= ======= =====================================================
Pins                                    Tied to Reason
======================================= ======= =====================================================
``A_BIST_EN``                           0       selects the functional port (``A_ADDR``, ``A_DIN``,
                                                ``A_BM``, ``A_MEN``, ``A_WEN``, ``A_REN``), because
                                                the block has no memory BIST
``A_BIST_CLK``, ``A_BIST_MEN``,         0       the BIST port is not used, and tied inputs never
``A_BIST_WEN``, ``A_BIST_REN``,                 float
``A_BIST_ADDR``, ``A_BIST_DIN``,
``A_BIST_BM``
``A_DLY``                               1       the kit's datasheet recommends tying this delay
                                                setting of the internal timing to 1
======================================= ======= =====================================================

No BIST pin reaches a port, so the memories can be tested only through the
table access over AHB, with writes and read-back (interface description,
section Table access). In mode ``shift`` every ``A_MEN`` is held low, so
shifting never reads or writes a memory.

Power
-----

The block draws its power through the TopMetal2 straps of section Supply
pins. The figures in this section come in two kinds. Sign-off judges power
and static IR drop over the streaming window of the workload run at the
typical corner, and its figures for revision A of each grade stand below
under Sign-off window. The power sheet of the project, made by ``make
power-sheet``, adds for each shipped database the same window and two scan
shift windows at all three corners, with the static IR drop of each rail.
The sheet's drop in shift is the project's own figure and is not a
sign-off figure, since sign-off judges one activity. It is held to the 3%
limit, with the sheet's worst functional drop, by the own checks ``make
check-ir-shift-reva-eco1``, ``check-ir-shift-revb-eco1`` (each also with
``GRADE=160``) and ``check-ir-shift-rect``, and the grid's currents are
held to the kit's electromigration limits by ``make check-em-<folder>``
(section Grid electromigration). ``make signoff`` runs both. Every figure of
the sheet below is from the run ``make THREADS=4 power-sheet`` with the
scripts of commit bf5ebd0 on the shipped databases, whose outputs are in
``build/power-sheet/<folder>/``. The sheet of release 1.6, with its changed
feed along the straps, gave every figure of these tables again.

Sign-off window
~~~~~~~~~~~~~~~

Power and IR drop are judged over a window of steady streaming at full rate
in the workload run of the testbench, 9,950 ``px_clk`` cycles in which every
pixel reads the four split SRAMs and three of the four 3D SRAMs: from
324,138 to 395,181 ns in grade 140 and from 288,347 to 350,534 ns in grade
160, whose bench runs at 6.25 ns. The figures are from the revision A
sign-off runs at the typical corner (1.20 V, 25 C) in mode ``func``
(``report.json``, with the averages from ``ir/VDD.log`` and ``ir/VSS.log``).

=========================== ============================ ============================
Figure                      Grade 140                    Grade 160
=========================== ============================ ============================
total power                 89.20 mW                     102.41 mW
internal / switching        69.56 / 19.63 mW             79.71 / 22.69 mW
leakage                     0.007 mW                     0.008 mW
clock network               6.90 mW                      7.91 mW
sequential / combinational  22.19 / 17.87 mW             25.13 / 21.13 mW
SRAM macros                 42.24 mW                     48.25 mW
energy over the window      6,337.0 nJ in 71,043 ns      6,368.7 nJ in 62,188 ns
IR drop, VDD                0.91 mV worst (0.076%),      1.03 mV worst (0.086%),
                            0.343 mV average             0.381 mV average
IR drop, VSS                1.10 mV worst (0.091%),      1.56 mV worst (0.130%),
                            0.339 mV average             0.383 mV average
=========================== ============================ ============================

The drop limit is 3% per rail. The drop is static, with ideal supplies at
the 43 pin shapes of each net (section Supply pins). Note that two of these
figures rest on sign-off's own calculation, which differs from the
library's and from the power sheet (``runs/power-figures.rst``). Its
sequential power is about 6 mW high, because it adds each scan flop pin's
unconditioned internal power table on top of the state-dependent ones. Its
IR drop is low on rails that run under wide cells, because its solver
joins the rail under the whole width of each cell's supply pin. Use the
power sheet's figures for both. The macro power agrees
with the macros' Liberty read energy times the pixel rate for seven reads and
one idle 3D bank a pixel, 42.09 mW at 140.06 Mpixel/s and 48.08 mW at
160 Mpixel/s (``runs/power-window.rst`` gives the read energies,
``runs/recovery-1.1.rst`` the skipped bank).

Windows
~~~~~~~

=============== ================================================================
Window          Activity
=============== ================================================================
functional      the patched workload bench on the routed netlist, from 324,138
                to 395,181 ns in grade 140 and from 288,347 to 350,534 ns in
                grade 160, the window that sign-off judges
shift, random   both clocks at 20 ns (50 MHz, rising together), ``scan_en`` and
                ``scan_mode`` high, every functional input idle, 424 cycles of
                random fill through all eight chains after 424 cycles that
                fill them
shift, 0101     the same, with 0101 on every scan input, so that every scan
                flop toggles on every cycle, which is the worst toggle rate
=============== ================================================================

Plan your shift budget on the 0101 window, which is the worse of the two at
every corner. The shift figures contain no capture cycle, and the SRAMs hold
no data in the simulation, so their read data counts as idle.

Groups
~~~~~~

The columns are the groups of the layout tool's power report: macros (the
eight SRAMs), registers, clock tree (clock buffers and clock gates) and
combinational logic. Power is in mW and leakage in uW. The IR drop is in mV
for two feeds. *Ends* holds only the strap ends on the die edges at the
supply, as a top level that meets the block at its edges does. *Straps*
holds the block's supply pins, the TopMetal2 straps over their whole
length, at the supply, as a top level that feeds every strap does and as
sign-off holds them. The 3% limit is judged on both feeds, in percent of
the nominal 1.2 V.

The sheet's register power is 27% below sign-off's for the same activity
and parasitics (16.3 against 22.3 mW in grade 140's functional window).
The sheet's figure is the library's. The internal power of one scan flop,
worked by hand from its Liberty tables (``make flop-power-hand``), gives the
sheet's 6.45 uW, where sign-off's timer gives 8.88 uW by adding each pin's
table without a state condition on top of the state-dependent tables. The
same reading explains the whole register difference of every database
(``runs/power-figures.rst``). Budget the functional window and scan shift
on the sheet's figures. Sign-off's are about 6 mW higher in the functional
window.

Grade 140, revision A, eco1 (``build/power-sheet/reva-eco1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========
Window        Corner  Macros Registers Clock Comb. Total  Leak. (uW) VDD ends VSS ends VDD straps VSS straps
============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========
functional    slow    35.85  13.92     5.48  14.30 69.54  35.5       5.17     5.22     1.46       1.24
shift, random slow    2.79   7.94      2.50  7.21  20.45  36.0       1.84     1.75     0.68       0.55
shift, 0101   slow    5.05   12.69     2.51  9.59  29.83  36.1       2.78     2.54     1.25       0.91
functional    typical 42.24  16.30     7.00  18.08 83.63  7.4        5.65     5.70     1.62       1.40
shift, random typical 3.75   9.35      3.19  9.10  25.39  7.4        2.05     1.97     0.75       0.60
shift, 0101   typical 6.88   14.84     3.20  12.07 36.99  7.5        3.08     2.82     1.38       1.00
functional    fast    55.65  20.09     8.80  22.66 107.21 16.7       6.48     6.57     1.81       1.58
shift, random fast    6.45   11.53     4.02  11.39 33.40  16.7       2.36     2.30     0.84       0.68
shift, 0101   fast    11.88  18.37     4.03  15.05 49.33  16.8       3.56     3.31     1.55       1.12
============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========

The worst drop in shift is 3.56 mV on VDD (0.297% of 1.2 V), in the 0101 window at the fast corner, fed at the strap ends.

Grade 140, revision B, eco1 (``build/power-sheet/revb-eco1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========
Window        Corner  Macros Registers Clock Comb. Total  Leak. (uW) VDD ends VSS ends VDD straps VSS straps
============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========
functional    slow    35.85  13.92     5.48  14.36 69.61  35.5       5.17     5.23     1.46       1.24
shift, random slow    2.79   7.94      2.50  7.24  20.48  36.0       1.84     1.76     0.68       0.55
shift, 0101   slow    5.05   12.69     2.51  9.64  29.89  36.1       2.78     2.54     1.25       0.91
functional    typical 42.24  16.31     7.00  18.17 83.71  7.4        5.65     5.72     1.62       1.40
shift, random typical 3.75   9.35      3.19  9.13  25.43  7.4        2.05     1.98     0.75       0.60
shift, 0101   typical 6.88   14.84     3.20  12.14 37.05  7.5        3.08     2.83     1.38       1.00
functional    fast    55.65  20.10     8.80  22.76 107.32 16.7       6.49     6.60     1.81       1.58
shift, random fast    6.45   11.54     4.02  11.43 33.44  16.7       2.36     2.30     0.84       0.68
shift, 0101   fast    11.88  18.37     4.03  15.13 49.41  16.8       3.57     3.32     1.55       1.12
============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========

The worst drop in shift is 3.57 mV on VDD (0.298% of 1.2 V), in the 0101 window at the fast corner, fed at the strap ends.

Grade 160, revision A, eco1 (``build/power-sheet/reva-160-eco1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========
Window        Corner  Macros Registers Clock Comb. Total  Leak. (uW) VDD ends VSS ends VDD straps VSS straps
============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========
functional    slow    40.95  15.73     6.29  16.88 79.85  36.2       5.89     6.03     1.21       1.30
shift, random slow    2.81   7.90      2.52  7.36  20.59  36.7       1.65     1.71     0.55       0.53
shift, 0101   slow    4.98   12.64     2.52  10.05 30.19  36.8       2.46     2.67     0.96       0.92
functional    typical 48.26  18.44     8.02  21.36 96.08  7.5        6.45     6.60     1.29       1.46
shift, random typical 3.78   9.30      3.21  9.29  25.58  7.6        1.84     1.91     0.61       0.59
shift, 0101   typical 6.79   14.78     3.22  12.66 37.45  7.6        2.73     2.97     1.07       1.03
functional    fast    63.58  22.71     10.10 26.76 123.15 16.9       7.44     7.61     1.46       1.65
shift, random fast    6.51   11.47     4.05  11.63 33.65  17.0       2.15     2.22     0.69       0.66
shift, 0101   fast    11.78  18.29     4.05  15.79 49.92  17.0       3.17     3.46     1.20       1.15
============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========

The worst drop in shift is 3.46 mV on VSS (0.289% of 1.2 V), in the 0101 window at the fast corner, fed at the strap ends.

Grade 160, revision B, eco1 (``build/power-sheet/revb-160-eco1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========
Window        Corner  Macros Registers Clock Comb. Total  Leak. (uW) VDD ends VSS ends VDD straps VSS straps
============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========
functional    slow    40.95  15.73     6.29  16.96 79.94  36.2       5.92     6.06     1.21       1.32
shift, random slow    2.81   7.90      2.52  7.39  20.62  36.7       1.66     1.72     0.55       0.53
shift, 0101   slow    4.98   12.65     2.52  10.11 30.25  36.8       2.47     2.68     0.96       0.92
functional    typical 48.26  18.45     8.03  21.46 96.19  7.5        6.48     6.63     1.31       1.48
shift, random typical 3.78   9.30      3.21  9.33  25.62  7.6        1.85     1.91     0.61       0.59
shift, 0101   typical 6.79   14.78     3.22  12.73 37.52  7.6        2.73     2.98     1.07       1.03
functional    fast    63.58  22.72     10.10 26.89 123.28 16.9       7.48     7.65     1.48       1.68
shift, random fast    6.51   11.47     4.05  11.67 33.70  17.0       2.16     2.22     0.69       0.66
shift, 0101   fast    11.78  18.30     4.06  15.88 50.01  17.0       3.18     3.47     1.20       1.15
============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========

The worst drop in shift is 3.47 mV on VSS (0.290% of 1.2 V), in the 0101 window at the fast corner, fed at the strap ends.

Rectangular derivative (``build/power-sheet/rect``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========
Window        Corner  Macros Registers Clock Comb. Total  Leak. (uW) VDD ends VSS ends VDD straps VSS straps
============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========
functional    slow    35.85  13.83     5.99  13.14 68.81  35.7       3.68     3.72     1.06       1.11
shift, random slow    2.60   7.92      2.73  6.66  19.91  36.2       1.29     1.32     0.46       0.47
shift, 0101   slow    4.93   12.69     2.73  8.90  29.25  36.3       1.92     2.00     0.84       0.82
functional    typical 42.24  16.21     7.65  16.65 82.75  7.4        4.01     4.07     1.15       1.23
shift, random typical 3.49   9.32      3.49  8.42  24.72  7.5        1.43     1.46     0.51       0.52
shift, 0101   typical 6.73   14.83     3.49  11.24 36.29  7.5        2.12     2.23     0.94       0.91
functional    fast    55.66  19.95     9.64  20.91 106.15 16.8       4.63     4.70     1.31       1.40
shift, random fast    5.99   11.49     4.40  10.56 32.44  16.8       1.66     1.70     0.58       0.58
shift, 0101   fast    11.71  18.35     4.40  14.05 48.52  16.9       2.48     2.60     1.07       1.02
============= ======= ====== ========= ===== ===== ====== ========== ======== ======== ========== ==========

The worst drop in shift is 2.60 mV on VSS (0.217% of 1.2 V), in the 0101 window at the fast corner, fed at the strap ends.

Summary
~~~~~~~

=============== ============== ============== ============== ============================
Database        Shift, random  Shift, 0101    Shift, 0101    Worst static drop in shift
                (typical, mW)  (typical, mW)  (fast, mW)     (ends, % of 1.2 V)
=============== ============== ============== ============== ============================
140 eco1, A     25.39          36.99          49.33          0.297 (VDD, 0101, fast)
140 eco1, B     25.43          37.05          49.41          0.298 (VDD, 0101, fast)
160 eco1, A     25.58          37.45          49.92          0.289 (VSS, 0101, fast)
160 eco1, B     25.62          37.52          50.01          0.290 (VSS, 0101, fast)
rect            24.72          36.29          48.52          0.217 (VSS, 0101, fast)
=============== ============== ============== ============== ============================

The worst drop in shift is a tenth of the limit with the block fed at its
edges alone, so the shift pattern sets no supply rule beyond section Supply
pins. The sheet's functional drop, fed along the straps, is 0.122 to
0.135% against sign-off's 0.092 to 0.133%. The sheet's figure is the
physical one: on the worst rail of grade 140's revision A, a hand
calculation gives 0.939 mV along the stub where the sheet gives 0.942 mV and
sign-off 0.128 mV (``runs/power-figures.rst``). Dynamic drop and the
capture cycles of a test pattern were not analysed.

Grid electromigration
~~~~~~~~~~~~~~~~~~~~~

Every special-wire segment and every via of VDD and VSS was judged against
the average current limits of the SG13G2 Process Specification (section
2.15, Maximum Current Densities), which are ratings for 11 years at 105 C.
The currents are those of the sheet's static solve at the fast corner, for
the functional window and for shift with 0101, with both feeds. The method
and the tables by layer, place and SRAM are in ``runs/grid-em.rst``.

=============== ================ ====================================
Database        Worst share of   Where
                its limit
=============== ================ ====================================
140 eco1, A     18.2%            Metal1 rail, functional window
140 eco1, B     18.6%            Metal1 rail, functional window
160 eco1, A     22.0%            Metal1 rail, functional window
160 eco1, B     22.1%            Metal1 rail, functional window
rect            17.0%            Metal1 rail, functional window
=============== ================ ====================================

The upper grid and the vias carry under 7% of their limits, and each SRAM
draws 5.2 to 6.2 mA through 312 or 408 vias at under 1% of the per-cut
limit. The kit gives no derating to 125 C, the slow timing corner. The
worst share would still pass with the limits derated by a factor of 4.5.
Signal and clock nets are not judged (section What was not checked).

Worst paths
-----------

These are the worst paths of the revision A sign-off runs. The ten worst
endpoints of each mode and check are listed in ``runs/worst-paths-reva.rst``
(grade 140) and ``runs/worst-paths-reva-160.rst`` (grade 160).

.. list-table::
   :header-rows: 1

   * - Grade
     - Mode, check, corner
     - Slack (ns)
     - From
     - To
     - Class
   * - 140
     - ``func``, setup, slow
     - +0.568
     - ``u_split.g_ink[4].row_e12[1][0]``
     - ``u_split.g_ink[4].row_term_e13[18]``
     - blend
   * - 140
     - ``func``, hold, fast
     - +0.082
     - ``px_in_data[11]``
     - ``u_flow.pixel[11]``
     - port
   * - 160
     - ``func``, setup, slow
     - +0.120
     - ``u_loader.copy_index[2]``
     - ``u_loader.access_data[11]``
     - control
   * - 160
     - ``func``, hold, fast
     - +0.088
     - ``u_loader.copy_data[31]``
     - ``u_split.u_bank1.u_sram/A_DIN[31]``
     - SRAM input

In grade 160 the worst setup paths run from the loader's table index to its
read-back register, through the read mux over the tables, and the blend
products follow at +0.23 ns. The hold paths that come closest end at SRAM
data inputs, where the loader's write data meets the macro's hold time, and
at the pixel input register. These paths are internal, except the pixel
input, whose hold the minimum input delay of 0 sets.

Spare cells
-----------

Revision A carries spare cells for later metal-only changes, in 42 groups of
eight (plan, section Spare cells):

============================= ===== ==================================================
Cell                          Count Use
============================= ===== ==================================================
``sg13g2_inv_2``              84    a polarity
``sg13g2_buf_2``              42    a long wire
``sg13g2_buf_4``              42    a long wire
``sg13g2_nand2_2``            42    a small function, with the NOR
``sg13g2_nor2_2``             42    a small function, with the NAND
``sg13g2_mux2_2``             42    a changed select
``sg13g2_sdfrbpq_1``          42    a changed state, clocked by ``px_clk``
tie cells                     126   hold the spare inputs (84 low, 42 high)
============================= ===== ==================================================

The 336 spare gates and flops are 1.1% of the 31,277 placed cells of grade
140 and 1.0% of the 32,245 of grade 160. The
groups are spread over the standard-cell area so that every point of it lies
within 150 um of a group (``make check-place``). The instances are named
``spare_<group>_<cell>_<index>`` (for example ``spare_24_buf_4_0``), and
their places are in ``mangerite.def``. Every input is tied low and each
flop's reset high, outputs are unconnected, and each flop's clock is already
a sink of the ``px_clk`` tree.

To use a spare in a metal-only change, take the nearest group, move the
inputs that you need from their tie nets onto the new nets, and route the
output to its loads. The base layers stay as they are, so only metal and via
masks change. A spare flop must also be stitched into a chain if it is to be
scanned. The changed netlist then needs a new equivalence check against the
RTL, changed too where the function changes, and a new sign-off run. The
revision B ECO of release 1.0 worked this way: it hooked the spare buffer
``spare_24_buf_4_0`` into ``ink_out_data[17]`` (``runs/revb-eco.rst``). In
releases 1.1 and 1.2 the moved ports meet their limits unbuffered in both
grades, and no spare is used.

The metal change ``eco1`` of release 1.3 takes 49 spare gates in each
database, from 19 groups: 18 NOR2, 12 NAND2, 13 MUX2 and 6 inverters, which
leaves at least 24 of each two-input kind and 78 inverters free, and every
buffer and flop. The spares taken, by gate and by group, are listed in
``build/<folder>/reports/eco1_spares.rpt`` of each ``eco1`` build.

Rectangular derivative
----------------------

Release 1.4 adds ``mangerite-rect``, a rectangular derivative for a host
that keeps the halftoner's line buffer outside the block. It has the
function of the ``eco1`` databases (INFO reads 0x0000_0111 after reset), at
grade 140 only, in a plain rectangle of 1,717.92 x 1,073.52 um with its
origin at the lower left corner. Nothing is cut out of it, and every layer
up to TopMetal2 is obstructed over the whole outline in its abstract, so
you cannot route over the block. Its views are in ``views/rect/``, made by
``make views-rect`` from the layout that ``make rect-gds`` builds, and the
figures below come from the sign-off run ``mangerite-rect`` and the own
checks (``make own-checks-rect``) of that layout.

Pins and order
~~~~~~~~~~~~~~

Pixel in and ``px_rst_n`` lie on the west edge, ink out on the east edge,
and AHB-Lite, scan, ``px_clk``, ``hclk`` and ``hresetn`` on the south edge,
3.36 um apart (Metal3 on the west and east edges, Metal2 on the south
edge). The pin order file ``views/rect/mangerite_rect.pins`` is the one
place that states each pin's position, and the interface description gives
the order of each bus along its edge (section Pin places of the rectangular
derivative). Each pin is drawn against its edge as in the L.

Supply pins and feed
~~~~~~~~~~~~~~~~~~~~

The supply pins are the TopMetal2 straps, 4.8 um wide at a pitch of 75.6 um
for each net, VDD and VSS alternating 37.8 um apart, as in the L. Every
strap runs from the west edge to the east edge, and with a stub at each edge
each net has 42 pin shapes. VDDARRAY joins VDD inside the block. Sign-off
holds every shape at the ideal supply and read a static drop of 0.10%
(1.19 mV), so feed every strap along its length from your TopMetal2 grid,
as for the L.

Clocks
~~~~~~

============ ================ ============ ==================== ============
Clock        Corner           Mean (ns)    Range (ns)           Skew (ns)
============ ================ ============ ==================== ============
``px_clk``   slow_1p08V_125C  2.242        2.026 to 2.232       0.205
``px_clk``   typ_1p20V_25C    1.375        1.274 to 1.407       0.133
``px_clk``   fast_1p32V_m40C  0.893        0.846 to 0.944       0.098
``hclk``     slow_1p08V_125C  0.501        0.485 to 0.490       0.004
``hclk``     typ_1p20V_25C    0.314        0.307 to 0.310       0.003
``hclk``     fast_1p32V_m40C  0.208        0.205 to 0.208       0.003
============ ================ ============ ==================== ============

The mean is sign-off's ``clock_arrival`` figure, and the range and skew come
from the clock check, as for the L. ``px_clk`` arrives about 0.5 ns later
than in grade 140's L, because its tree is built with buffers at most 300 um
apart (``runs/rect.rst``). Balance your tree against these figures. Each
SRAM's ``A_CLK`` arrives 0.125 to 0.169 ns ahead of its capture flops at the
slow corner and 0.052 to 0.070 ns at the fast corner. The block has 3,013
``px_clk`` registers, the spare flops included, and 97 ``hclk`` registers.

Port timing
~~~~~~~~~~~

Setup slack at the slow corner and hold slack at the fast corner, in ns, at
the derivative's budgets (port timing check, ``px_clk`` at 7.14 ns):

=========================== ============ ============ ============
Ports                       Budget       Setup slack  Hold slack
=========================== ============ ============ ============
``px_in_*`` inputs          50% (3.570)  +1.467       +0.198
``px_in_ready``             50% (3.570)  +2.700       +0.188
``ink_out_*`` outputs       50% (3.570)  +2.452       +0.191
``ink_out_ready``           50% (3.570)  +1.326       +0.264
AHB-Lite inputs             50% (5.000)  +3.309       +0.136
AHB-Lite outputs            50% (5.000)  +2.280       +0.229
``px_rst_n``                40% (2.856)  +3.618       false path
scan ports, chains 0 to 6   40% (2.856)  +1.836       +0.192
scan ports, chain 7         40% (4.000)  +4.714       +0.155
=========================== ============ ============ ============

Scan
~~~~

The eight chains are stitched by location as in the L: chains 0 to 6 on
``px_clk`` with 424 flops in chain 0 and 423 in each of the others, and
chain 7 on ``hclk`` with 97 flops, each from ``scan_in[k]`` to
``scan_out[k]``. The modes are those of the L.

Not checked for the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the items below that hold for every database, the derivative's pin
order is the host's plan as stated and was not checked against a host
floorplan, and no grade 160 version of it was built. Its abstract passed the
route trial (see Views).

What was not checked
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - IR drop with your own feed points
     - Sign-off feeds every TopMetal2 pin shape along its whole length with
       an ideal supply. The power sheet also feeds the strap ends on the die
       edges alone (see Power), but the drop with the top's grid was not
       analysed, and only static drop was computed.
   * - Glitch power
     - The activity comes from a simulation without cell delays (power
       check of ``mangerite-reva``).
   * - Dynamic IR drop
     - Only the static drop was computed, from power averaged over each
       window. No cycle-by-cycle current, decoupling or package model was
       analysed, and the flow has no tool for it.
   * - Electromigration of signal and clock nets
     - These nets carry alternating current, for which the SG13G2 Process
       Specification (section 2.15, Maximum Current Densities) gives no
       limit, so only the supply grid is judged (section Power).
   * - Stuck-at test coverage
     - No ATPG tool is installed, so there is no pattern set and no fault
       coverage figure. The eight chains were shown to shift end to end in
       simulation and by the chain check, but capture was not tested.
   * - Power of other traffic
     - Only the workload's own seed, clock phase and table set were run
       (``runs/power-window.rst``).
   * - The abstract in a top-level route
     - The route trial reached every signal pin of each shipped abstract
       straight on from outside the block, with no marker. Approaches that
       turn or change layer beside the inner edges, the supply straps, and a
       host with cells or with the line buffer in the notch were not tried.
   * - Parasitics at the corners
     - The kit's flow has one set of extraction rules, at nominal RC, so the
       three SPEF files are extracted alike and differ only in node
       numbering. Sign-off took the slow and fast corners as the capacitance
       times 1.12 and 0.88, and the port timing check and clock check read
       nominal RC (``views/README.rst``, ``corners`` check of
       ``mangerite-reva``). Scale the capacitance likewise if you time the
       block flat.
   * - Power in the timing models, and the base folders' shift mode
     - The Liberty files have no leakage or internal power tables. The
       shipped folders have a shift model at each corner; the base folders
       have functional models only, written with ``scan_en`` and
       ``scan_mode`` low. Exceptions with ``-through`` or ``-to`` are
       skipped by the writer, which on revision A leaves out no port path.
       The shift models were not tried in a top-level timing run.
   * - The timing models' area
     - The ``area`` attribute is not the area of the L, so plan with the LEF.
   * - The timing models' clock tree delays
     - The models carry ``min_clock_tree_path`` and ``max_clock_tree_path``
       tables. At the slow corner and the least input slew (rising) they
       give 1.36 and 1.64 ns for ``px_clk`` and 0.52 and 0.52 ns for
       ``hclk`` in grade 140 (``views/reva/mangerite_slow_1p08V_125C.lib``),
       and 1.16 and 1.65 ns and 0.50 and 0.51 ns in grade 160
       (``views/reva-160/``), below or at the low end of the clock check's
       range. The models leave out the constraints' input
       driver, which may explain the difference, but the two were not
       compared in detail.
   * - Fast corner of the SRAMs
     - The kit's fast SRAM views are characterized at -55 C, not at the
       block's -40 C.
   * - Density rules
     - Sign-off did not check density (``drc`` check of
       ``mangerite-reva``).
   * - The kit's extra DRC rules
     - The sign-off runs left them out, as their configuration states for a
       block of over 10,000 cells. A DRC run with them on each revision's
       GDS of both grades found nothing (``runs/drc-extra.rst``).
   * - Inside the SRAMs
     - DRC and LVS treat the kit's macros as black boxes.
   * - Antenna rules in the top's context
     - The block passes its own antenna check. The LEF gives each pin's
       antenna figures for your router, but your wires onto the pins were not
       checked.
   * - Spacing into the notch
     - Nothing is drawn in the notch, so the spacing between the ink-out pins
       and your shapes there is left to you.
   * - Capture with ``scan_mode`` high
     - The constraints have the modes ``func`` and ``shift`` only, so a
       capture cycle with ``scan_mode`` high and ``scan_en`` low is not timed
       as a mode of its own.
   * - Equivalence in test mode
     - The netlist was proved equal to the synthesized netlist and the RTL
       with ``scan_en`` low only. Against the RTL, 429 of 11,251 compare
       points rest on 20,000 random cycles rather than a proof (``equiv``
       and ``rtl`` checks of ``mangerite-reva``).
   * - Revision B
     - Its pin order is an assumption until the halftoner's floorplan is
       approved. Its clock check was not run on its own layout, since the
       ECO keeps the clock tree, which the ``clock_tree`` item of its frozen
       check confirms (``runs/revb-eco.rst``).

Open items
----------

These are the known weaknesses of the shipped databases and of the
project's checks, as the releases found them. None of them is a missed
limit. An item that a later release resolved keeps its text and says so.

* Grade 160 keeps +0.120 ns of setup at the slow corner, in the table
  loader's read-back path, and +0.23 ns in the blend products. It has no
  setup goal of its own, so a loss of a tenth of a nanosecond in a later
  change would go unnoticed until sign-off fails it. Release 1.5 resolved
  this with a goal of +0.10 ns (finding J4).
* Three mutants of the loader survive (17 of 20 caught in control logic, 14
  needed): the handshake request without its reset, and two changes to the
  capture of the address phase and of the write data that show only if a
  master breaks AHB-Lite's rule of holding address and data through wait
  states. No bench run that keeps to the specification can tell them apart.
* From a random start state the simulator may see no falling edge of the
  synchronized pixel reset, so the bench pulses ``px_rst_n`` twice at start-up
  and judges only after the second pulse.
* The static IR drop is fed at every TopMetal2 strap, which is optimistic for
  a block whose straps the top level feeds. Glitch power is not counted.
  Release 1.5's power sheet also feeds the strap ends alone, which gives 2.2
  to 5.1 times the drop (at most 0.64% in the functional window and
  0.298% in shift), still within the limit.
* Hold is thinnest at the pixel input register in grade 140 (+0.082 ns) and
  at the SRAM data inputs in grade 160 (+0.088 ns), at the fast corner
  (``runs/worst-paths-reva.rst``, ``runs/worst-paths-reva-160.rst``).
* Sign-off's electrical check does not hold the clock tree buffers' inputs to
  the clock-path limit of 0.17 ns, and grade 160's first layouts passed it
  with 0.188 ns there. Only the own clock check holds the whole tree to the
  limit. The tree stage mends slow edges against the placement estimate with
  75% of the limit, and adds buffers to single branches, which raised grade
  160's skew to 0.347 ns (0.281 ns before).
* The layout tool's delay calculation read up to a third less slew than the
  sign-off on long nets, so the routed slew fix takes its list from the open
  timer. The repair at global route keeps a flat 30% of each slew limit, not
  a margin by net length, because the timer refuses a transition limit on a
  pin.
* The shared macro ties and the cell ties each drive up to eight pins, the
  library's default fanout limit, and only their kept status stops the
  design repair from splitting them again. A cell tie's group spans up to
  80 um, and its routed net up to 131.7 um.
* The block constraints of the views carry each clock's mean register arrival
  as a number, so a timer that reads them gives no clock reconvergence credit
  to the output ports, which sign-off gives through its reference pin. They
  are pessimistic on outputs by up to 103.5 ps at the slow corner, and the
  check of the views compares both with that credit off (``views/README.rst``).
* No area or power was recovered from setup repair beyond what the looser
  data limit of release 1.1 gave (``runs/recovery-1.1.rst``).
* Sign-off's equivalence check compares the netlists with ``scan_en`` low
  and leaves the scan outputs out. The chains are judged by the own scan
  flush of each routed netlist. (In release 1.1 it also left 429 compare
  points to random simulation; all four runs of release 1.2 proved every
  register.)
* The router reports one marker where each ink-out pin touches the notch
  edge. They are the router's model of the L's inner edges, shown by the DRC,
  LVS and sign-off routing results at those places, and the route stage and
  the ECO count them exactly (``runs/router-markers.rst``).
* The hand-off timing models are of functional mode only, without power
  tables, and the SPEF of every corner comes from the one nominal set of
  extraction rules. The abstract was not tried in a top-level route
  (``doc/handoff.rst`` lists what was not checked). Release 1.5 added shift
  models to the five shipped folders (finding J2) and routed each shipped
  abstract in a host (finding J3). The base folders keep functional models
  only, and the models still have no power tables.
* The ECO stage compares only the special wiring of the supply nets. A
  regular wire that the router might add to a supply net is not part of
  that comparison, and rests on the sign-off's grid and LVS checks.
* The ``eco1`` stage maps INFO bit 8 onto the logic of bit 4, which only
  INFO drives and which CURVE_NODES = 17 sets. At another node count the
  mapping would be wrong; the equivalence proof of each ``eco1`` netlist
  would then fail. The old gate of ``hrdata[8]`` stays in place with no load.
* The ``eco1`` gates of grade 160 reach up to 930 um (``eco1_ink0_c``),
  since ten spare groups lie near the E15 registers against 43 two-input
  gates needed. The change leaves 24 NOR2 free of 42 in every database, so a
  later change that keeps half of each kind free can take only three more.
* The patched bench reads its cases from ``build/eco1``, so it runs only from
  the project's root with ``build`` as the build folder.
* In the simulator's four-state runs the frozen bench's ``ahb`` run reports
  five unknown ``hrdata`` values on the RTL, from split words that were never
  written (the kit's SRAM model holds X). The sign-off bench, in two states,
  does not see them, and the base-netlist check of ``eco1`` leaves that run
  out.
* The derivative's clock skew moved with small changes of placement under
  the tree stage's repairs (0.27 to 0.55 ns at the slow corner on floorplan
  3), until its tree was built with buffers at most 300 um apart; that bound
  was tried on two placements only, and it raises ``px_clk`` insertion to
  2.23 ns (1.76 ns in the L), 0.47 ns under the limit.
* The derivative's worst setup path is the 3D address of bank 3
  (+0.448 ns), whose channel opens into the north-east while the curves
  that feed it stand in the south-west. Placement put the bilinear blend
  north of the neck and the tetrahedral blend south of it, against the
  sketch, because the south-west cannot hold the split side with the curves
  and the loader; regions to force the sketch fence out every other cell in
  this flow and could not be used (``runs/rect.rst``).
* The derivative's hold is +0.059 ns at the fast corner, and its flow's
  extraction read up to 7 ps more hold slack than sign-off on one layout;
  the routed hold fix starts only under 0.03 ns.
* The derivative's pin order is the host's plan as the plan states it; no
  host floorplan was checked against it, and its abstract was not read by a
  top-level router. Release 1.5's route trial reached every pin of its
  abstract from the host plan's sides (finding J3); the pin order itself
  still rests on the host's plan.
* The eco1 stage's new net ``eco1_ink1_i8`` couples 11.8 fF onto the clock
  root net ``clknet_0__00450_`` of grade 140, which raised the worst clock
  pin slew there from 0.138 to 0.152 ns (limit 0.17 ns). It was kept, and
  revision B's own ECO redrew three clock leaf nets of grade 140 and one of
  grade 160 near the notch by at most 2.1 ps, in databases that were not
  rebuilt (``runs/eco1.rst``).
* No locked limit was found to misstate the requirements.
* Base revision B's own port timing read its ECO stage's parasitics until
  release 1.5, which extracts its final layout as revision A's (finding J5).
  The groups moved by at most 30 ps.

Release 1.5 found these:

* The timing models are checked within 5 ps better and 20 ps worse than
  the flat port timing. The 20 ps bound was set after the largest case was
  seen: the shift models of grade 140 time the hold of one ``hrdata`` bit
  (``hrdata[4]`` in the L, ``hrdata[8]`` in ``rect``) 6.7 to 16.6 ps worse
  than flat timing, from an early clock-to-output that the model writer gives
  with ``scan_en`` held high and flat timing does not find. The cause inside
  the writer was not found.
* The functional models' ``px_rst_n`` setup arc is a plain cycle check,
  0.6 to 1.9 ns more than the constraints' bound that ignores the clock
  latency, and the model check prints it without comparing it. Budget
  ``px_rst_n`` from the block constraints.
* The shift models keep the arcs of the functional ports, because the kit's
  scan flops keep the checks of their data input while ``scan_en`` is high.
  A shift model therefore does not leave out the functional arcs.
* The power sheet's register power is about 27% (6.0 to 6.8 mW) below
  sign-off's for the same activity and parasitics, and one scan flop shows
  6.45 against 8.88 uW of internal power in the two tools. Which one is
  right was not found. Its IR drops fed along the straps are 0.9 to 1.8
  times sign-off's rail by rail, for a reason not found. Release 1.6
  resolved both: the library supports the sheet's register power, and
  sign-off's solver joins the rail under each cell's supply pin
  (``runs/power-figures.rst``). Sign-off's two figures stay listed as
  pending with a ``tool:`` reason.
* The shift power covers shift only: no capture cycle, no glitch, the
  SRAMs' read data idle (448 nets unknown), clock pins at the constraints'
  activity, one fill seed and one phase of the two clocks.
* The route trial meets every pin straight on, on the pin's own layer and
  track. Nets that turn or change layer beside the notch's inner edges, the
  supply straps, and a host with cells were not tried. On the buried-pin
  copy the router's own reports still called the design routed with no
  wiring fault, so only the trial's own checks fail it.

Release 1.6 found these:

* Sign-off's power adds each pin's unconditioned internal power table of
  the scan flops on top of the state-dependent ones, so its sequential and
  total power of the functional window are about 6 mW high in every
  database. Its static IR drop is low on rails under wide cells (0.912
  against 1.739 mV on the worst VDD rail of grade 140's revision A with the
  same cell powers). Both stay pending with a ``tool:`` reason
  (``signoff/pending``), and the power sheet's figures stand in.
* The electromigration check spreads each resistor's current evenly over
  the cuts that the resistor stands for, and the solver splits an array
  into two such resistors. Crowding at the edge of an array is not seen.
* The electromigration check takes the width of the widest grid shape that
  holds a resistor. A Metal2 or Metal3 pad of a rail's via stack is 0.29 or
  0.20 um wide, at or near the narrowest width that the specification rates,
  and carries at most 3.1 uA.
* The layout tool's own current report leaves out rail stretches that end
  without a via, so the check solves the tool's network again in ngspice.
  The solve gave the tool's worst cell drop within 1 uV in all forty cases,
  but the branch currents themselves have no second source.
* The hand calculation of register power covers one scan flop at the
  typical corner in the functional window, and both it and the tools take
  the flop's pins as independent.

