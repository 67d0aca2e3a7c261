Mangerite-CME hand-off notes
============================

Mangerite-CME comes to you as one flat hardened block, ``mangerite``, in IHP
SG13G2. Its outline is an L of 2,196.00 x 1,372.56 um, whose northeast notch
of 1,098.24 x 823.62 um is left free for the halftoner's line buffer, with
the inner corner at (1,097.76, 548.94). These notes are of release 1.1
(``runs/recovery-1.1.rst``). Revision A is signed off. Sign-off run
``mangerite-reva`` ended in SIGNOFF PASS on its routed layout. Revision B is an ECO of that routed layout which
moves only the 52 ink-out pins and keeps the power grid as it is. Its
sign-off run ``mangerite-revb`` ended in SIGNOFF PASS as well
(``runs/revb-eco.rst``). Unless a row names another source, every figure
below is of the revision A layout that ``mangerite-reva`` signed off (DEF
SHA-256 ``7bb6c8b8...``, GDS ``3a50cb9d...``).

Views
-----

The small views of each revision are committed in ``views/<revision>/``. The
large ones stay in ``build/views/<revision>/``, and the committed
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

``make views`` builds both revisions from their routed databases, and ``make
views-reva`` or ``make views-revb`` builds one. The targets start no layout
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

Balance your tree against the mean register arrival. The port budgets count
from that point too. The mean is the figure ``clock_arrival_<clock>_func_<corner>_ns``
of sign-off run ``mangerite-reva``, which times the slow corner with the
extracted capacitance times 1.12 and the fast corner times 0.88. The range
is the earliest and latest register clock pin from the clock check
(``build/mangerite/reports/clock_check_func.txt``, ``make check-clock``),
which reads nominal RC at every corner with derates of 1. The two bases
differ, so the slow-corner mean of ``hclk`` lies just above the check's
range. Both are in
mode ``func``, and mode ``shift`` gives the same figures in both sources.

====== ================= ===================== ===================== ==========
Clock  Corner            Mean arrival (ns),    Register range (ns),  Registers
                         sign-off              clock check
====== ================= ===================== ===================== ==========
px_clk slow_1p08V_125C   1.579                 1.407 to 1.608        3,004
px_clk typ_1p20V_25C     0.998                 0.909 to 1.052        3,004
px_clk fast_1p32V_m40C   0.667                 0.624 to 0.728        3,004
hclk   slow_1p08V_125C   0.552                 0.538 to 0.544        97
hclk   typ_1p20V_25C     0.351                 0.343 to 0.349        97
hclk   fast_1p32V_m40C   0.241                 0.236 to 0.241        97
====== ================= ===================== ===================== ==========

The ``px_clk`` registers include the 42 spare flops. Each SRAM's ``A_CLK``
arrives ahead of its capture flops by design, 0.124 to 0.202 ns at the slow
corner and 0.047 to 0.083 ns at the fast one (clock check). The port
registers lie within 0.115 ns of the ``px_clk`` mean and 0.005 ns of the
``hclk`` mean at every corner (``clocks`` check of ``mangerite-reva``).

Port timing
-----------

A budget is the input or output delay that the constraints leave to you
outside the block, counted from the mean clock arrival above. The minimum
delay of every port is 0, so you must hold each input until that arrival,
and the hold column is the block's margin beyond it. The figures come from
the port timing check (``build/mangerite/reports/port_timing.rpt``, ``make
port-timing``), which times the routed layout with its own extraction at
nominal RC, setup at the slow corner and hold at the fast corner. Each row
gives the worst port of its group.

Revision A gives the pixel ports 40% of the ``px_clk`` period and the AHB
ports 50% of the ``hclk`` period. The table is of the revision A layout.

===================== ==== ========== ==================== ==================
Port group            Dir  Budget     Worst setup slack    Worst hold slack
                           (ns)       (ns)                 (ns)
===================== ==== ========== ==================== ==================
``px_in_valid``       in   2.856      1.853                0.283
``px_in_data``        in   2.856      3.062 (``[28]``)     0.134 (``[11]``)
``px_in_mark``        in   2.856      2.240 (``[0]``)      0.163 (``[1]``)
``ink_out_ready``     in   2.856      2.308                0.262
``px_in_ready``       out  2.856      3.268                0.243
``ink_out_valid``     out  2.856      3.139                0.274
``ink_out_data``      out  2.856      3.229 (``[1]``)      0.175 (``[40]``)
``ink_out_mark``      out  2.856      3.264 (``[0]``)      0.234 (``[1]``)
AHB inputs            in   5.000      2.583 (``hready``)   0.145 (``hresetn``)
AHB outputs           out  5.000      2.310 (``hresp``)    0.197 (``hrdata[31]``)
===================== ==== ========== ==================== ==================

Revision B gives the pixel ports 50% and keeps the AHB ports at 50%. The
table is of the revision B layout, from its own port timing report
(``make port-timing-revb``, ``build/mangerite-revb/reports/port_timing.rpt``).
The revision A layout timed with the revision B constraints kept at least
1.139 ns (``px_in_valid``) on every pixel port, so it kept at least 10% of
the period spare at its own budget.

===================== ==== ========== ==================== ==================
Port group            Dir  Budget     Worst setup slack    Worst hold slack
                           (ns)       (ns)                 (ns)
===================== ==== ========== ==================== ==================
``px_in_valid``       in   3.570      1.119                0.284
``px_in_data``        in   3.570      2.347 (``[28]``)     0.134 (``[11]``)
``px_in_mark``        in   3.570      1.510 (``[0]``)      0.162 (``[1]``)
``ink_out_ready``     in   3.570      1.467                0.307
``px_in_ready``       out  3.570      2.553                0.242
``ink_out_valid``     out  3.570      2.270                0.322
``ink_out_data``      out  3.570      2.364 (``[15]``)     0.224 (``[10]``)
``ink_out_mark``      out  3.570      2.368 (``[0]``)      0.261 (``[1]``)
AHB inputs            in   5.000      2.556 (``hready``)   0.144 (``hresetn``)
AHB outputs           out  5.000      2.286 (``hresp``)    0.198 (``hrdata[31]``)
===================== ==== ========== ==================== ==================

The report leaves out ``htrans[0]``, which reaches no register, and the
ports below, which the slack items of ``mangerite-reva`` time. ``px_rst_n``
has a budget of 2.856 ns in both revisions and is bounded to one ``px_clk`` period with no hold
check, because it is asserted asynchronously and released through the reset
synchronizer (recovery slack 1.771 ns, slow corner). The scan ports take 40%
of their chain's clock in mode ``func`` and 50% of the 20 ns shift period in
mode ``shift``.

Scan
----

Every flop of the logic is a scan flop on one of eight chains, stitched by
location after placement. Seven chains run on ``px_clk`` and one on ``hclk``,
so no chain mixes clocks and none needs a lockup latch. The lengths come from
``build/mangerite/scan_chains.txt``.

===== ======== ======= ================ =================
Chain Clock    Flops   Scan input       Scan output
===== ======== ======= ================ =================
0     px_clk   423     ``scan_in[0]``   ``scan_out[0]``
1     px_clk   423     ``scan_in[1]``   ``scan_out[1]``
2     px_clk   423     ``scan_in[2]``   ``scan_out[2]``
3     px_clk   423     ``scan_in[3]``   ``scan_out[3]``
4     px_clk   422     ``scan_in[4]``   ``scan_out[4]``
5     px_clk   422     ``scan_in[5]``   ``scan_out[5]``
6     px_clk   422     ``scan_in[6]``   ``scan_out[6]``
7     hclk     97      ``scan_in[7]``   ``scan_out[7]``
===== ======== ======= ================ =================

The 3,055 flops on the chains are every flop of the logic. The 42 spare
flops have their scan inputs tied and stay off the chains.

============= ========================================= =========================================
Control       Mode ``func``                             Mode ``shift``
============= ========================================= =========================================
``scan_en``   held low                                  held high: every clock gate is enabled and
                                                        every SRAM's ``A_MEN`` is held low
``scan_mode`` held low                                  held high: the reset synchronizer is
                                                        bypassed, so the tester drives
                                                        ``px_rst_n`` directly
clocks        ``px_clk`` 7.14 ns, ``hclk`` 10.0 ns      both 20 ns (50 MHz), each from its own
                                                        tester channel
============= ========================================= =========================================

In mode ``shift``, sign-off run ``mangerite-reva`` gives a setup slack of
+6.154 ns at the slow corner, from ``px_rst_n``, and a hold slack of +0.086 ns
at the fast corner, from ``scan_in[3]`` into a scan data input with the
minimum input delay of 0.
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
in the workload run of the testbench, from 324,138 to 395,181 ns (9,950
``px_clk`` cycles), where every pixel reads the four split SRAMs and three of
the four 3D SRAMs. The figures are
from sign-off run ``mangerite-reva`` at the typical corner (1.20 V, 25 C) in
mode ``func`` (``build/signoff/mangerite-reva/report.json``, with the
averages from its ``ir/VDD.log`` and ``ir/VSS.log``).

=========================== =============================================
Figure                      Value
=========================== =============================================
total power                 89.74 mW
internal / switching        69.87 / 19.87 mW
leakage                     0.008 mW
clock network               7.27 mW
sequential / combinational  22.25 / 17.99 mW
SRAM macros                 42.24 mW
energy over the window      6,375.7 nJ in 71,043 ns
IR drop, VDD                1.29 mV worst (0.107%), 0.346 mV average
IR drop, VSS                1.44 mV worst (0.120%), 0.344 mV average
=========================== =============================================

The drop limit is 3% per rail. The drop is static, with ideal supplies at
the 43 pin shapes of each net (section Supply pins). The worst VDD point is
at (882.5, 340.2) and the worst VSS point at (1,052.6, 661.7), near the inner
corner. The macro power agrees with the macros' Liberty read energy times
140.06 Mpixel/s for seven reads and one idle 3D bank a pixel, 42.09 mW
(``runs/power-window.rst`` gives the read energies, ``runs/recovery-1.1.rst``
the skipped bank).

Worst paths
-----------

These are the worst paths of sign-off run ``mangerite-reva``. The ten worst
endpoints of each mode and check are listed in ``runs/worst-paths-reva.rst``.

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Slack (ns)
     - From
     - To
     - Class
   * - ``func``, setup, slow
     - +0.484
     - ``u_split.limit_e14[2]``
     - ``u_limit.g_ink[4].product_e15[8]``
     - ink limit
   * - ``func``, hold, fast
     - +0.051
     - ``u_loader.copy_index[2]``
     - ``u_split.u_bank1.u_sram/A_BM[38]``
     - SRAM byte mask
   * - ``shift``, setup, slow
     - +5.540
     - ``px_rst_n``
     - ``u_loader.split_men[1]``
     - scan
   * - ``shift``, hold, fast
     - +0.085
     - ``px_in_data[11]``
     - ``u_flow.pixel[11]``
     - scan

Eight of the ten worst setup paths in mode ``func`` start at bit
``limit_e14[2]`` of the split lookup and end in the ink limit's products, at
+0.48 to +0.57 ns. All ten worst hold paths end at SRAM data and mask inputs
of the split banks, where the loader's write data and index meet the macro's
hold time of about 0.36 ns. These paths are internal, so nothing at the top
changes them.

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

The 336 spare gates and flops are 1.1% of the 31,254 placed cells. The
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
release 1.1 the moved ports meet their limits unbuffered, and no spare is
used.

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
       tables. At the slow corner and zero input slew
       (``views/reva/mangerite_slow_1p08V_125C.lib``, rising) they give 1.35
       and 1.62 ns for ``px_clk`` and 0.50 and 0.51 ns for ``hclk``, below
       the clock check's range. The models leave out the constraints' input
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
       GDS found nothing (``runs/drc-extra.rst``).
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
