Mangerite-CME hand-off notes
============================

Mangerite-CME comes to you as one flat hardened block, ``mangerite``, in IHP
SG13G2. Its outline is an L of 2,196.00 x 1,372.56 um, whose northeast notch
of 1,098.24 x 823.62 um is left free for the halftoner's line buffer, with
the inner corner at (1,097.76, 548.94). These notes are of release 1.4,
which adds a rectangular derivative for a second host (see Rectangular
derivative) beside the products of release 1.3. Those ship the metal change
``eco1`` (see Metal revision) on the base layers of release 1.2. Release 1.2 comes in two speed grades of the same RTL, pins, outline and macros:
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
160), which times the routed layout with its own extraction at nominal RC,
setup at the slow corner and hold at the fast corner. Each row gives the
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
``px_in_valid``       in   3.570      1.184                  0.288
``px_in_data``        in   3.570      2.340 (``[34]``)       0.134 (``[11]``)
``px_in_mark``        in   3.570      1.557 (``[0]``)        0.157 (``[1]``)
``ink_out_ready``     in   3.570      1.468                  0.292
``px_in_ready``       out  3.570      2.549                  0.243
``ink_out_valid``     out  3.570      2.304                  0.312
``ink_out_data``      out  3.570      2.393 (``[31]``)       0.235 (``[12]``)
``ink_out_mark``      out  3.570      2.443 (``[1]``)        0.267 (``[0]``)
AHB inputs            in   5.000      2.824 (``hready``)     0.143 (``hresetn``)
AHB outputs           out  5.000      2.446 (``hresp``)      0.198 (``hrdata[31]``)
===================== ==== ========== ====================== ==================

Grade 160, revision B (50% of 6.25 ns):

===================== ==== ========== ====================== ==================
Port group            Dir  Budget     Worst setup slack      Worst hold slack
                           (ns)       (ns)                   (ns)
===================== ==== ========== ====================== ==================
``px_in_valid``       in   3.125      0.830                  0.283
``px_in_data``        in   3.125      2.198 (``[31]``)       0.144 (``[32]``)
``px_in_mark``        in   3.125      1.047 (``[1]``)        0.158 (``[1]``)
``ink_out_ready``     in   3.125      0.791                  0.470
``px_in_ready``       out  3.125      2.203                  0.218
``ink_out_valid``     out  3.125      1.943                  0.294
``ink_out_data``      out  3.125      1.944 (``[13]``)       0.211 (``[31]``)
``ink_out_mark``      out  3.125      1.944 (``[0]``)        0.278 (``[1]``)
AHB inputs            in   5.000      3.323 (``hready``)     0.128 (``hresetn``)
AHB outputs           out  5.000      2.693 (``hreadyout``)  0.199 (``hrdata[10]``)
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
The timing models are written in mode ``func``, so time shift at the top on
the flat netlist with the revision's shift block constraints
(``views/<revision>/constraints/mangerite_<revision>_shift_block.sdc``).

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

Power and IR drop
-----------------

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
the 43 pin shapes of each net (section Supply pins). The macro power agrees
with the macros' Liberty read energy times the pixel rate for seven reads and
one idle 3D bank a pixel, 42.09 mW at 140.06 Mpixel/s and 48.08 mW at
160 Mpixel/s (``runs/power-window.rst`` gives the read energies,
``runs/recovery-1.1.rst`` the skipped bank).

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

Besides the items below that hold for every database, the derivative's
abstract has not been read by a top-level router, its pin order is the
host's plan as stated and was not checked against a host floorplan, and no
grade 160 version of it was built.

What was not checked
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - IR drop with your own feed points
     - Sign-off feeds every TopMetal2 pin shape along its whole length with
       an ideal supply. The drop with the top's grid was not analysed, and
       only static drop was computed.
   * - Glitch power
     - The activity comes from a simulation without cell delays (power
       check of ``mangerite-reva``).
   * - Power of other traffic
     - Only the workload's own seed, clock phase and table set were run
       (``runs/power-window.rst``).
   * - The abstract in a top-level route
     - The LEF has not been read by a router in a top-level layout.
   * - Parasitics at the corners
     - The kit's flow has one set of extraction rules, at nominal RC, so the
       three SPEF files are extracted alike and differ only in node
       numbering. Sign-off took the slow and fast corners as the capacitance
       times 1.12 and 0.88, and the port timing check and clock check read
       nominal RC (``views/README.rst``, ``corners`` check of
       ``mangerite-reva``). Scale the capacitance likewise if you time the
       block flat.
   * - Scan and power in the timing models
     - The Liberty files are written in mode ``func`` with ``scan_en`` and
       ``scan_mode`` low, and have no leakage or internal power tables.
       Exceptions with ``-through`` or ``-to`` are skipped by the writer,
       which on revision A leaves out no port path.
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
