Mangerite-CME plan
==================

Mangerite-CME is the color separation engine of an industrial inkjet
controller. It turns each 12-bit RGB pixel into six 8-bit ink levels (C, M, Y,
K, light C, light M) at one pixel per cycle of the pixel clock, 140 MHz in
speed grade 140 and 160 MHz in speed grade 160. A pixel
passes three per-channel input curves, a 9x9x9 3D lookup with tetrahedral
blend that gives hue, lightness and an ink-limit scale, a 33 by 17 split
lookup with bilinear blend that gives the six inks, and the ink limit. The
block is one flat hardened level, ``mangerite``, in IHP SG13G2, with eight
SRAM macros. The ports, registers and resets are given in the interface
description.

Arithmetic
----------

This section fixes every width and rounding point. The reference model
(``model/mangerite_model.py``) follows it bit for bit. All values are
unsigned unless a difference is named. ``>>`` is a shift right, that is a
floor division by a power of two, and rounding is half up, ``(v + 2^(k-1)) >>
k``. Each blend is rounded once, at the start of the next unit.

Input curves
~~~~~~~~~~~~

Each channel *x* (12 bits) has its own curve of ``CURVE_NODES`` = *N* nodes,
13 bits each (0 to 4096 in normal use). The node spacing is *S* = 4096 / (*N*
- 1) = 2^s, so *S* = 128 and *s* = 7 for 33 nodes (256 for 17, 64 for 65).
Curves index with *x* itself:

* segment *i* = *x* >> *s* (0 to *N* - 2), fraction *f* = *x* mod *S*
* *d* = node[*i* + 1] - node[*i*], signed 14 bits
* *V* = node[*i*] * *S* + *d* * *f*, unrounded
* *y* = min((*V* + *S*/2) >> *s*, 4095)

*V* is never negative. An identity curve (node[*i*] = *i* *S*) gives *y* =
*x* exactly. Input 4095 lies one code below the last node, so an inverting
curve with nodes 4096 - *i* *S* maps 4095 to 1. The rule that the all-ones
input lands on the last node holds for the two grids below, not for the
curves.

3D lookup
~~~~~~~~~

The grid has 9 nodes in each of R, G and B. Each curve output *y* is indexed
one bit wider:

* *u* = *y* + *y*\ [11] (0 to 4096)
* cell *c* = min(*u* >> 9, 7), fraction *p* = *u* - 512 *c* (0 to 512)

So 4095 lands in cell 7 with fraction 512, exactly on node 8. Each node holds
three 10-bit values, in this order within its 30 bits: hue in bits 9:0,
lightness in bits 19:10 and limit in bits 29:20.

Bank *k* = 2 (*g* mod 2) + (*r* mod 2) holds the nodes (*r*, *g*, *b*) with
that parity. The word at address (5 (*r* >> 1) + (*g* >> 1)) * 8 + *b0* holds
node (*r*, *g*, *b0*) in bits 29:0 and node (*r*, *g*, *b0* + 1) in bits
59:30, for *b0* from 0 to 7, so 200 of the 256 words are used. For a cell
with low corner (*r0*, *g0*, *b0*) each bank reads the one column (*r*, *g*)
of the cell that has its parity, so one read of each bank gives all eight
corners *C*\ (*dr*, *dg*, *db*).

The blend below takes its corners from three of the four columns: (0, 0) and
(1, 1) always, (1, 0) where *pr* >= *pg* and (0, 1) otherwise. The bank of the
fourth column is not read (``A_MEN`` low), and its capture flops do not load.
Its enable is formed in E4 from the rounded fractions with the same tie rule,
so it reaches the macro with the address. At equal fractions the skipped
column's weight is zero, so the rule for ties changes no output. One read of
a 256x64 bank takes 49.6 pJ and a cycle with ``A_MEN`` low 0.31 pJ, so the
skip saves about 6.9 mW at 140 Mpixel/s. Table writes and read-back keep their
own enables, and scan shift holds every ``A_MEN`` low. An assertion in the RTL
fails the simulation if the blend takes a corner from a bank that was not
read.

The tetrahedral blend of each of the three values takes the first case that
holds, with *pr*, *pg*, *pb* the fractions and *Cxyz* written for *C*\ (x, y,
z):

==== ======================== ======================= ====================== =======================
Case Condition                First term              Second term            Third term
==== ======================== ======================= ====================== =======================
1    *pr* >= *pg* >= *pb*     (C100 - C000) *pr*      (C110 - C100) *pg*     (C111 - C110) *pb*
2    *pr* >= *pb* > *pg*      (C100 - C000) *pr*      (C101 - C100) *pb*     (C111 - C101) *pg*
3    *pb* > *pr* >= *pg*      (C001 - C000) *pb*      (C101 - C001) *pr*     (C111 - C101) *pg*
4    *pg* > *pr* >= *pb*      (C010 - C000) *pg*      (C110 - C010) *pr*     (C111 - C110) *pb*
5    *pg* >= *pb* > *pr*      (C010 - C000) *pg*      (C011 - C010) *pb*     (C111 - C011) *pr*
6    *pb* > *pg* > *pr*       (C001 - C000) *pb*      (C011 - C001) *pg*     (C111 - C011) *pr*
==== ======================== ======================= ====================== =======================

*T* = 512 C000 + the three terms, unrounded (0 to 1023 * 512). Where
fractions are equal, neighbouring cases give the same *T*. The split unit
rounds hue *H*, lightness *L* and limit *Q* as (*T* + 256) >> 9.

Split lookup
~~~~~~~~~~~~

The table has 33 hue nodes by 17 lightness nodes, each with six 8-bit inks
(C in bits 7:0, then M, Y, K, light C and light M).

* *uh* = *H* + *H*\ [9], hue cell *hc* = min(*uh* >> 5, 31), fraction *hf* = *uh* - 32 *hc* (0 to 32)
* *ul* = *L* + *L*\ [9], lightness cell *lc* = min(*ul* >> 6, 15), fraction *lf* = *ul* - 64 *lc* (0 to 64)

Hue does not wrap, because the table holds node 32. Bank *k* = 2 (*l* mod 2) +
(*h* mod 2) holds node (*h*, *l*) at address 9 (*h* >> 1) + (*l* >> 1), so 153
of the 256 words are used. With *v*\ (*dh*, *dl*) for node (*hc* + *dh*, *lc*
+ *dl*), for each ink:

* row *Rdl* = 32 *v*\ (0, *dl*) + (*v*\ (1, *dl*) - *v*\ (0, *dl*)) *hf*, for *dl* = 0 and 1 (0 to 8160)
* *B* = 64 *R0* + (*R1* - *R0*) *lf*, unrounded (0 to 255 * 2048)

Ink limit
~~~~~~~~~

Each ink is scaled by (*Q* + 1) / 1024 and rounded once:

* ink = (*B* (*Q* + 1) + 2^20) >> 21

Limit 1023 passes every ink unchanged, since the result is then the rounded
*B* / 2048, and limit 0 gives 0.

The metal revision (INFO bits 15:8, see the interface notes) sets what the
block sends for a rounded ink of 1:

======== ==========================================================================
REVISION Ink sent
======== ==========================================================================
0        the rounded ink, 0 to 255 (the base layers of releases 1.0 to 1.2)
1        0 where the rounded ink is 1, else the rounded ink (metal change ``eco1``)
======== ==========================================================================

Each of the six inks is judged on its own, so a pixel may have one ink
suppressed and the others sent as rounded. A level of 1 in 255 lays isolated
single drops in highlights, which show as grain. In E16 the rounded ink is
*P*\ [8:1] + *P*\ [0] of the 9-bit E15 product *P*, which is 1 exactly when *P*
is 1 or 2. Only bit 0 of each ink changes, to (*P*\ [1] xor *P*\ [0]) and
(*P*\ [8:2] != 0), so latency, handshake and marks are the same in both
revisions.

Pipeline
--------

Stage E0 is the input register. With ``ink_out_ready`` high, a pixel reaches
the output register E16 exactly 16 cycles after E0, which the testbench
counts as 17 cycles from the input transfer to the output transfer. Both
speed grades have this latency, since the halftoner sets one fixed delay for
both. The limit of 18 cycles would accept one more stage, but every bench run
would then fail, so no stage is held in reserve and timing is found inside
the stages below.

===== ============ ===================================================================================
Stage Unit         Work in the cycle, ending in a register
===== ============ ===================================================================================
E0    pixel_flow   input register
E1    curve_unit   segment and fraction, node[*i*] and node[*i* + 1] selected from flops
E2    curve_unit   difference and product by the fraction
E3    curve_unit   *V*, unrounded
E4    lut3d_unit   rounding add, cell index, bank steer, row address, load mux, into the SRAM address pins
E5    lut3d_unit   SRAM read, data captured at the macro pins
E6    lut3d_unit   vertex unscramble by parity, fraction sort, tetrahedron vertex select
E7    lut3d_unit   vertex differences and products
E8    lut3d_unit   *T*, unrounded
E9    split_unit   rounding add, cell index, bank steer, row address, load mux, into the SRAM address pins
E10   split_unit   SRAM read, data captured at the macro pins
E11   split_unit   vertex unscramble, hue differences and products
E12   split_unit   rows *R0* and *R1*
E13   split_unit   row difference and product by *lf*
E14   split_unit   *B*, unrounded
E15   ink_limit    product with *Q* + 1
E16   ink_limit    rounding to 8 bits, output register
===== ============ ===================================================================================

Clocks and resets
-----------------

``px_clk`` (7.14 ns in grade 140, 6.25 ns in grade 160) and ``hclk``
(10.0 ns) are asynchronous. Every signal
that crosses between them passes a two-flop synchronizer (``sync_2ff``) or is
a held word that a synchronized handshake qualifies:

============================== ========= ========================================
Signal                         Direction Scheme
============================== ========= ========================================
CTRL.REQ                       to px     synchronizer
handshake request              to px     synchronizer
held address, data, mask       to px     qualified by the handshake request
handshake acknowledge          to h      synchronizer
read data                      to h      qualified by the acknowledge
grant, busy, pixel-side reset  to h      synchronizer
============================== ========= ========================================

The synchronizers have no reset, so that neither reset disturbs what they
pass. ``px_rst_n`` is asserted asynchronously and released by a two-flop
reset synchronizer. A second copy of it, synchronized on both edges and with
no asynchronous clear, is the synchronous reset of the flops that can write a
table or a curve node: the loader's SRAM enables, the load-mux selects, the
curve write enables, the grant and the loader's pixel-side access engine.
``scan_mode`` bypasses both copies. ``hresetn`` is used directly by the AHB
slave, since the system releases it on ``hclk``.

The minimum reset length of 16 cycles of each clock (interface description,
Resets) is set by the longest sequence that a reset must clear: a table
access in progress on the pixel side (at most 8 ``px_clk`` cycles), the
return of the request and acknowledge to idle through two synchronizers
(about 3 cycles of each clock), and the 3-cycle status synchronizers.

Clock gating
~~~~~~~~~~~~

Every pipeline stage register of a unit sits behind a ``clock_gate``
(``sg13g2_slgcp_1``) enabled by the previous stage's valid and the
registered stall. Each curve node has its own gate, enabled by its write
strobe, and each SRAM capture register one, enabled by a moving pixel or a
loader read. The test enable of every gate is ``scan_en``.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with 5% derate, from the
kit's Liberty views. The grades differ only in the ``px_clk`` period and the
figures that follow from it.

============================== ============ ============ ==========================================
Path                           Grade 140    Grade 160    Derivation
                               (ns)         (ns)
============================== ============ ============ ==========================================
px_clk period                  7.14         6.25         140 and 160 MHz
setup uncertainty              0.2142       0.1875       3% of the period
SRAM read into capture flop    about 1.0    about 0.15   period - uncertainty - 5.6 (clock to output at the tree's
                                                         0.15 to 0.17 ns slew, derated) - 0.3 (scan flop setup),
                                                         before wire and the macro's clock lead
pixel input and output (A)     2.856        2.5          40% of the period, from the mean clock arrival
pixel ports (B)                3.57         3.125        50%, so revision A keeps 10% of the period spare on every port path
AHB ports                      5.0          5.0          50% of the hclk period
crossing bound                 7.0          6.0          below the shorter of the two periods
insertion delay                2.7          2.7          at most, per domain
skew                           0.6          0.6          at most, per domain
macro clock lead               0 to 0.3     0 to 0.3     each ``A_CLK`` ahead of its capture flops, never behind, and
                                                         the chain set 0.08 ns inside both ends at the slow corner
============================== ============ ============ ==========================================

The read data path binds. Its slack holds only while each macro's clock
arrives no later than its capture flops, so the tree gives each macro its
clock up to 0.3 ns early. An early macro clock also eases hold at the macro
inputs (0.85 to 1.08 ns at the slow corner), which would otherwise need up to
two delay cells on about 1,000 input pins. The same lead slows the address
paths into the macro (E4 and E9) by as much as it speeds the read, so at
6.25 ns the lead is kept near grade 140's rather than anywhere in the window.
Hold delay at the macro inputs goes on the loader's side of the load mux,
since the nets behind the mux carry the pixel address too, and the smallest
delay cell adds at least 0.19 ns.

The SRAM address paths have no figure of their own from the first synthesis
any more. Timed on release 1.1's routed layouts at 6.25 ns, the worst 3D bank
address (E4) had -0.035 ns and the worst split bank address (E9) -0.130 ns,
one endpoint each. Grade 160's own layout and the lead it measures are given
with the other routed figures in the grade's record.

Transition limits
~~~~~~~~~~~~~~~~~

Every mode's constraints set a clock-path limit of 0.17 ns and a data limit
of 1.0 ns for the whole design. The SRAM inputs keep their own Liberty limits,
which are tighter and which the timer applies at each corner. All of them come
from the input-slew ranges of the kit's Liberty tables:

=============================== =========================================== ==========
Table                           Input-slew points (ns)                      Top (ns)
=============================== =========================================== ==========
standard cells, every corner    0.0186, 0.0966, 0.174, 0.3294, 0.6408,      2.5074
                                1.263, 2.5074
standard-cell setup and hold    0.0186, 0.5164, 1.263, 2.5074               2.5074
SRAM inputs, slow corner        0.008 to 0.5952 in 7 points                 0.5952
SRAM inputs, typical corner     0.0056 to 0.476                             0.476
SRAM inputs, fast corner        0.004 to 0.38                               0.38
=============================== =========================================== ==========

================== ============================ ==============================================
Pin class          Limit (ns)                   Reason
================== ============================ ==============================================
clock paths        0.17                         third table point, rounded down
SRAM inputs        0.5952, 0.476, 0.38          Liberty maximum at the slow, typical and fast
                                                corners, the top of their tables
other data pins    1.0                          inside the 0.64 to 1.26 ns step of the cell
                                                tables at every corner
================== ============================ ==============================================

The clock-path limit keeps clock pins in the finest part of the tables. At
the typical corner it comes to about 0.13 ns, inside the sign-off bar of
150 ps on register clock pins.

The data limit is set by the error of linear interpolation in the cell
tables, which ``make slew-tables`` estimates at the middle of each step
against a parabola through the neighbouring points, over every table of the
cells that the routed netlist uses. Up to 1.0 ns a delay or transition lookup
errs by at most 13 ps on delay and 15.4 ps on transition (2.4% and 1.7% at
the 95th percentile), against 26 and 28 ps in the last step. The setup and
hold tables have only four points, so a constrained pin at 1.0 ns can read up
to 75 ps wrong at the slow corner (23 ps at the 95th percentile), against
33 ps at 0.59 ns. The limit accepts that error. Slower edges also cost
internal energy: at the typical corner an input edge of 1.2 ns takes a median
1.27 times the energy of one of 0.4 ns, about 2 fJ more against 17 fJ to
charge a 0.023 pF load, and typical slews are about 0.7 times the slow ones.

Release 1.0 held every data pin to 0.59 ns, the top of the SRAM tables at the
slow corner. That limit served the SRAM pins alone, which the Liberty limits
now cover, and it cost most of the routed netlist's 1,589 slew buffers.

The repair at global route keeps 30% of every limit in hand. On the release
1.0 layout the sign-off extraction read at most 1.39 times the global-route
slew on pins at 0.3 ns or more on nets of up to 400 um, and up to 1.67 times on
longer nets (``make slew-margin``, median 0.94 to 0.99 in every length bin).
A margin of 30% covers the first. The seven pins beyond it lie on nets over
400 um, which the routed slew fix takes up. A margin by net length is not
used, because the timer refuses a transition limit on a pin.

Spare cells
-----------

Revision A carries spare cells for later metal-only changes, in groups of
eight: two ``sg13g2_inv_2``, one ``sg13g2_buf_2``, one ``sg13g2_buf_4``, one
``sg13g2_nand2_2``, one ``sg13g2_nor2_2``, one ``sg13g2_mux2_2`` and one scan
flop ``sg13g2_sdfrbpq_1``. Buffers and inverters serve the most common fixes
(a long wire, a polarity), NAND and NOR build any small function, the
multiplexer a changed select, and the flop a changed state. The flop is of
the block's one flop type, with its scan inputs tied, so it stays out of the
chains until a change stitches it in.

Inputs are tied low and each flop's reset high, through tie cells that drive
seven inputs at most (the library's fanout limit is 8), so a group has three
tie cells. Outputs are unconnected. The flop's clock joins ``px_clk`` so that it
is a sink of the tree. The gates and ties are kept from every repair, the
flops are not, because the tree builder stops on a kept sink.

Groups are placed after global placement, first on a 200 um grid, each pulled
onto the nearest free point of the rows, then at every point of the rows that
still lies more than 140 um from a group. On a square grid the farthest point
lies 141 um from a corner, and legalization moves a group by a few microns,
so every point of the standard-cell area lies within 150 um of a group. The
placement check measures it (``make check-place``).

======================================== ========
Placed cells of revision A (routed)      Cells
======================================== ========
spare gates and flops (42 groups)        336
spare tie cells                          126
all other cells                          30,792
all placed cells                         31,254
======================================== ========

The 336 spares are 1.1% of the placed cells. The sign-off checks of
equivalence, structure and crossings pass with the spares in place, so none of
them is listed for sign-off.

Macro ties
----------

Each macro's BIST port is tied low and its ``A_DLY`` high. Synthesis drives
all constant pins from one tie cell of each value, and the placement repair
gave each pin a tie cell of its own, 1,008 in all. The floorplan step now
gives one tie cell to each run of adjacent constant pins of one value along a
macro's pin edge. A run ends at eight pins (the library's default fanout
limit) or at a span of 50 um, which takes the eight BIST pins of four data
bits (39.3 um). The tie is fixed beside the middle of its run, in the first
row past the two rows of capture flops, and its net is kept from every
repair, so no buffer lands on it. A 256x64 bank has 19 ties and a 256x48 bank
15, 136 in all.

Cell ties
---------

Synthesis also ties the reset pin of every flop without a reset, and a few
other constant inputs, to one tie cell of each value. The placement repair
split that cell into ties of eight loads with no regard to place, which left
reset tie nets of up to 890 um on the release 1.1 layout. The placement step
now cuts the constant pins of the standard cells into groups by location,
after global placement and the scan stitch. A group holds at most eight pins
whose box has a half perimeter of at most 80 um, so each pin lies within
40 um of a tie at the box's middle. A span of 50 um, as for the macro ties,
took 544 ties for the 3,023 reset pins against 412, which left grade 140 only
77 placed cells under its goal of 31,500. Reset pins are
grouped apart from other pins. Each group gets a tie cell of its own at its
middle, which is legalized with the other cells, and the ties and their nets
are kept from every repair. A tie whose middle lies in the output corner
region joins the region's group, because the legalizer keeps every other cell
out of the region. The spare groups keep their own ties. ``make tie-wires``
lists the routed tie nets by kind, with the longest of each.

Clock tree edges
----------------

The tree builder sizes its buffers for the slew at the register pins. Grade
160's first tree left a 1,856 um trunk behind a buf_16 and level-2 buffers
driving a single leaf about 700 um away, whose inputs took up to 0.248 ns
after routing against the clock-path limit of 0.17 ns. After the tree, clock
wires are bounded to 800 um, and each tree buffer input whose estimated slew
lies over 75% of the limit (0.1275 ns) gets its driver one size up, or a
buf_16 halfway to the slow inputs where the driver is already the strongest.
Routed slew rose by up to a third over the placement estimate, which the 75%
covers. A tighter wire bound of 500 um was tried and put the skew of grade
160 at 0.96 ns, because the repair buffers branches one at a time.

Size and curve node count
-------------------------

The curve node count moves the size most. Each value was synthesized and
placed on the same flow (runs/ has the records):

============ ================= ========================== =============== =============
CURVE_NODES  Cells, synthesis  Logic cells, no buffers    Cells, placed   Flops
                               or ties
============ ================= ========================== =============== =============
17           26,304            25,556                     29,776          3,055
33           28,245            27,465                     32,148          3,676
65           33,220            31,991                     not placed      4,921
============ ================= ========================== =============== =============

The placed count at 17 nodes lies nearest the planned 31,000 cells, so
``CURVE_NODES`` is 17. The clock tree and hold repair come on top of the
placed figures. At 17 nodes the node spacing is 256 codes and *s* is 8.

Floorplan
---------

The outline is an L: a 1.6:1 rectangle with its northeast 30% notched out for
the halftoner's line buffer. It was sized once from the first synthesis at 17
nodes and is frozen:

============================================ ===============
Item                                         Area (um2)
============================================ ===============
standard cells, synthesis                    376,678
scan flops over plain flops (3,055 flops)    44,518
eight SRAM macros                            656,122
total                                        1,077,318
core L at 53% utilization                    2,032,676
============================================ ===============

With core margins of 10.08 um (x) and 11.34 um (y) and the notch at half the
width and 0.6 of the height, the core L has that area for a die width of
2,196 um. The die is 2,196.00 x 1,372.56 um and the notch 1,098.24 x 823.62
um, all on the site and row grid, so the inner corner lies at (1,097.76,
548.94). The notch carries no rows, since the die and core are L-shaped
polygons.

============================ ===============================================================
Region                       Contents
============================ ===============================================================
west column, north           3D banks as two facing pairs against the west and north edges:
                             bank 0 (MX) and bank 1 (R0) around channel A, bank 2 (MX) and
                             bank 3 (R0) around channel B, 80 um channels, 60 um between
                             the pairs, bank 3 at the top
west column, east strip      tetrahedral blend and the path from the 3D unit to the split
                             address logic
south band, east             split banks 0 (MX) and 2 (MX) against the south edge, banks 1
                             and 3 (R0) above them across channel C (80 um), 100 um between
                             the pairs
inner corner                 output registers and skid buffer, within 120 um of the corner
inner edges near the corner  20 x 200 um bands kept free of cells for the revision B ECO
south band, west             intake, curves, 3D address logic, loader near the AHB pins
============================ ===============================================================

Each SRAM's pins lie on its bottom edge in R0, so the lower bank of each pair
is mirrored to face its pins into the channel, and each capture flop is
placed beside its ``A_DOUT`` pin before global placement. Macros have a 10 um
halo, and soft placement blockages cover the channels and gaps between them,
so that the placer leaves room for the macro nets where they leave the
channels. Pixel inputs and ``px_rst_n`` are on the west edge between y 297 and
566, AHB, scan and clock pins on the south edge west of x 960, ``px_clk`` at x
884 under the L's centroid, and revision A's ink-out pins on the east-facing
inner edge between y 575 and 725.

Power grid
~~~~~~~~~~

Standard cells are fed by Metal1 rails. Metal5 straps (1.8 um at a 75.6 um
pitch) run east-west over the rows, and a macro grid of Metal5 straps (2 um
at 20 um) crosses every SRAM's Metal4 VDD, VDDARRAY and VSS pins. TopMetal1
straps (4 um) run north-south and TopMetal2 straps (4.8 um) east-west, both
at 75.6 um. VDDARRAY joins VDD. The block's supply pins are its TopMetal2
straps. Since no TopMetal2 line is wider than 5 um, the kit's 5 um spacing
rule for wide parallel TopMetal2 lines does not bind, and the grid has no
rings. Each rail meets a TopMetal1 strap through a stack of 1x10 cut arrays
on Via1 to Via4 and a 1x4 array on TopVia1, and TopVia2 joins the top
straps with 2x2 arrays. At the fast corner the most loaded rail segment,
beside a stack, carries about a fifth of the kit's average current limit,
and every other segment and cut far less (``runs/grid-em.rst``).

Rectangular derivative
----------------------

Release 1.4 adds a rectangular derivative of the block, ``rect``, for a
second host chip, a lower-cost printer controller. That host keeps the
halftoner's line buffer outside the block, so it takes Mangerite-CME as a
plain rectangle in a slot of 1,720 x 1,075 um, with its own pin plan. The
function is that of release 1.3, the frozen RTL with the metal change
``eco1`` (level-1 suppression, REVISION 1). A new layout takes that change
in its netlist rather than on spare cells, so the derivative is built from
grade 140's synthesis of the patched copy and is judged by the patched bench
and proved against the patched RTL. It is made at grade 140 only (``px_clk``
7.14 ns, ``hclk`` 10.0 ns, scan shift 20 ns), with grade 140's
uncertainties, derates and transition limits by pin class, and it keeps
grade 140's release 1.1 goals (at most 93.0 mW over the streaming window, at
most 31,500 placed cells, at least +0.3 ns of setup at the slow corner). Its
sign-off run is ``mangerite-rect``. The L of both grades stays as released.

Coordinates in this section are die coordinates in um.

Outline
~~~~~~~

The die is the largest rectangle of 1.6:1, the L's own aspect, that fits
the slot on the site and row grid. At 3.78 um a row, 284 rows (1,073.52 um)
are the most that fit within 1,075 um. The width is the first multiple of
the 0.48 um site at or above 1.6 times that height (1,717.63 um), which is
3,579 sites or 1,717.92 um, within the slot's 1,720 um. The die is
therefore 1,717.92 x 1,073.52 um (1.6003:1), 1,844,221 um2 against the limit
of 1,850,000 um2, and 12.6% less than the L's 2,109,609 um2. It has no notch
and no cut-out.

The core margins are the L's, 10.08 um (21 sites) and 11.34 um (3 rows), so
the core runs from (10.08, 11.34) to (1,707.84, 1,062.18). It is 1,697.76 x
1,050.84 um, 3,537 sites by 278 rows, and 1,784,074 um2.

Utilization
~~~~~~~~~~~

By the rule of the Floorplan section, the cells and macros of the first
synthesis take 1,077,318 um2 (376,678 um2 of standard cells, 44,518 um2 for
the scan flops over plain flops and 656,122 um2 of macros). Over the
derivative's core that is 1,077,318 / 1,784,074 = 60.4%.

The requirements' starting utilization of 53% sized the L, which stays
frozen. At 53% the same cells and macros would need a core of 2,032,676 um2,
which no die in the slot gives. The derivative's 60% is set by the host's
slot and is a target of the derivative alone. The floorplan check therefore
holds each outline to its own utilization within the same tolerance of 3
percentage points: the L to 53% and the rectangle to 60%.

Pins and port budgets
~~~~~~~~~~~~~~~~~~~~~

The host's plan puts pixel in (``px_in_*``) and ``px_rst_n`` on the west
edge, ink out (``ink_out_*``) on the east edge, and AHB-Lite, scan,
``px_clk``, ``hclk`` and ``hresetn`` on the south edge. Each edge keeps
revision A's order at a pitch of 3.36 um (interface description, section Pin
places of the rectangular derivative). The pixel-in pins lie south of the 3D
column and the ink-out pins north of the split column, so that neither bus
has to pass a macro. ``px_clk`` lies at x 949.92, below the neck, so that
the farthest sink is about 1.9 mm of route from the pin, against about
2.1 mm in the L.

The port budgets are revision B's, so revision B's functional constraints
serve the derivative as they are:

============================================ ===== ====================== ===========
Ports                                        Mode  Budget                 Delay (ns)
============================================ ===== ====================== ===========
``px_in_*``, ``ink_out_*``                   func  50% of ``px_clk``      3.57
AHB-Lite, ``hresetn`` included               func  50% of ``hclk``        5.0
``px_rst_n``, scan ports of chains 0 to 6    func  40% of ``px_clk``      2.856
scan ports of chain 7                        func  40% of ``hclk``        4.0
every port                                   shift 50% of 20 ns           10.0
============================================ ===== ====================== ===========

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data flows west to east: intake and curves from the west pins, the 3D
lookup, the split lookup, the ink limit and the output registers at the east
pins. The floorplan keeps the L's topology, with the notch's area turned
into core. The 3D banks stand in a column against the west and north core
edges, and the split banks in a column against the east and south core
edges. Each column holds two facing pairs as in the L, the lower bank of
each pair mirrored (MX) so that its pins face up into the channel and the
upper bank in R0. Revision B's ECO bands along the L's inner edges have no
counterpart, since the derivative has one pin plan.

Every bank's lower edge lies on a row boundary. A bank is 118.78 um tall,
which is not a whole number of rows, so each 100 um channel opens to
100.46 um and each 60 um gap between the pairs to 62.66 um. A column is
therefore 4 x 118.78 + 2 x 100.46 + 62.66 = 738.70 um tall. The 3D column
ends 2.18 um below the core's north edge, as near as the row grid allows.
The channels are wider than the L's 80 um, because at 80 um global routing
left 71 tracks over at channel A's mouth and in the west margin beside 3D
bank 0, and at 100 um it left 13 (the derivative's run record).

============== =================== ====== ======================================
Bank           Lower left corner   Orient Column
============== =================== ====== ======================================
3D bank 0      (10.08, 321.30)     MX     3D, x 10.08 to 794.56, y 321.30 to
3D bank 1      (10.08, 540.54)     R0     1,060.00
3D bank 2      (10.08, 721.98)     MX
3D bank 3      (10.08, 941.22)     R0
split bank 0   (1,111.20, 11.34)   MX     split, x 1,111.20 to 1,707.68,
split bank 1   (1,111.20, 230.58)  R0     y 11.34 to 750.04
split bank 2   (1,111.20, 412.02)  MX
split bank 3   (1,111.20, 631.26)  R0
============== =================== ====== ======================================

A channel is closed at its other end by the core edge, so every macro net
enters and leaves by the channel's mouth.

======= ===================== ================= ==================================
Channel Between               y                 Mouth
======= ===================== ================= ==================================
A       3D banks 0 and 1      440.08 to 540.54  east, into the neck
B       3D banks 2 and 3      840.76 to 941.22  east, into the north-east
C       split banks 0 and 1   130.12 to 230.58  west, into the south-west
D       split banks 2 and 3   530.80 to 631.26  west, into the neck
======= ===================== ================= ==================================

Macros keep the L's 10 um halo, rows are cut under the macros and their
halos, and a soft blockage covers each channel and each gap between the
pairs. Global placement then stays out of them, while capture flops, ties
and repair buffers can still be legalized there. As in the L, each capture
flop is placed beside its ``A_DOUT`` pin before global placement.

The two columns overlap from y 321.30 to 750.04, and the neck lies between
them. The core's width less both columns is 1,697.76 - 784.48 - 596.48 =
316.80 um, and the split column's snap to the site grid leaves 0.16 um of it
at the east edge, so the macros are 316.64 um apart. Inside the halos the
neck's rows run from x 804.56 to 1,101.20, 296.64 um wide, between y 311.30
and 760.04. Over a macro only Metal5 carries signals, and it runs east-west,
so every north-south net between the south-west and the north-east passes
the neck, as the L's passed its 350 um east strip.

The rows outside the columns, their channels and their halos form three
regions. Their areas, and the placed area of release 1.3's units that the
sketch gave each of them (grade 140, revision A with ``eco1``, counted by
``make unit-areas``), are:

================ ================================ ========== ===========================================
Region           Place                            Rows (um2) Units of the sketch (um2 placed in 1.3)
================ ================================ ========== ===========================================
south-west       x 10.08 to 1,101.20,             327,292    intake, curves and their nodes, loader,
                 y 11.34 to 311.30                           bilinear blend, ink limit: 297,452 (91%)
neck             x 804.56 to 1,101.20,            133,114    3D address (E4), split address (E9):
                 y 311.30 to 760.04                          17,259 (13%)
north-east       x 804.56 to 1,707.84,            272,917    tetrahedral blend, output registers:
                 y 760.04 to 1,062.18                        98,549 (36%)
================ ================================ ========== ===========================================

The capture flops (34,909 um2) stand in the channels, and the clock tree,
ties and spares (19,980 um2) anywhere. Release 1.3's 468,150 um2 of placed
cells fill 63.8% of the three regions' 733,323 um2, against about 46% in
the L. The sketch's south-west is therefore full beyond any density that
routes, and placement moves the bilinear blend north of the neck and the
tetrahedral blend south of it. Regions that would hold each blend at its
channels' mouths can't be made, since a region that holds cells is closed to
every other cell, the blends' logic, port buffers and clock tree among them
(the derivative's run record). Only the output registers are held in a box:
the flops of ``u_flow`` named ``ink_out_*`` and ``second_*`` stand against
the east core edge in a box 120 um wide that spans the ink-out pins with
40 um to spare, cut off below at split bank 3's halo (y 760.04 to 956.44).

The nets that cross the neck are counted from the placed netlist by kind
(``make rect-neck``) and compared with its tracks by layer at the global
route of the placed database. Besides the curve results north (42 bits),
the E8 result south to E9 (33 bits), the inks to the output registers, the
loader's write and read-back nets and the clock, reset, scan and stall nets,
the neck carries the blends' own nets, since each blend sits on both sides
of it. At the narrowest cut the vertical layers used 578 of 738 adjusted
tracks for 1,223 crossing nets.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the L's structure, widths and pitches (section Power grid):
Metal1 rails, Metal5 straps east-west over the rows and over every macro,
TopMetal1 straps north-south and TopMetal2 straps east-west, VDDARRAY joined
to VDD, and no rings. The TopMetal2 straps are the block's supply pins. Over
the rectangle each of them runs from the west edge to the east edge. No
TopMetal2 line is wider than 5 um, so the kit's spacing rule for wide
parallel TopMetal2 lines is met by construction, and the project's own
script still measures it on the GDS.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries the L's groups of eight spare cells with their ties
(section Spare cells), 42 groups or more, with every point of the
standard-cell area within 150 um of a group. The columns, their channels and
their halos take 56% of the core, so the groups start on a 140 um grid
rather than the L's 200 um, and every point that still lies more than 140 um
from a group gets one of its own. The layout has 51 groups, 561 spare and
tie cells, and every point of the standard-cell area lies within 133.6 um of
a group (placement check). No spare is used at release, since the netlist
carries the ``eco1`` logic, so the derivative has 51 free gates of each
two-input kind (NOR2, NAND2, MUX2), against the 24 NOR2 and 29 MUX2 that the
L's databases keep after ``eco1``. No group carries more two-input gates
than the L's, since the 51 free of each kind already exceed what the L
offered before ``eco1`` (42), and the cell goal keeps 312 cells of headroom
(31,188 placed against 31,500).

Testbench
---------

The testbench (``tb/mangerite_tb.sv``) checks every output against the
reference model's cases in ``tests/cases``, which ``model/gen_cases.py``
generates. Each run is selected by ``+test``:

============ ==================================================================
Run          Contents
============ ==================================================================
workload     the cases streamed five times over with ready high, prints the
             throughput, latency and the steady streaming window for power
stalls       random stalls and bubbles, a halftoner that waits for valid (two
             seeds)
tables       full load and read-back of every curve node and table word
reload       table reload at a line boundary, a first-in-line pixel in the
             cycle the request is seen
ahb          every AHB error case, REQ cleared with a table access in the next
             transfer, quick REQ toggling
reset_px     pixel reset alone, mid-traffic and in each phase of a table write
reset_h      fabric reset alone, with a write in the first cycle after it
reset_both   both resets together
============ ==================================================================

All nine runs pass on the RTL in about 12 s, and on the synthesized and
routed netlists from three random starts and from all ones.

The bench of the metal change ``eco1`` is the same bench with the patch
``eco/eco1/tb.patch``, which ``make eco1-source`` applies to a copy in
``build/eco1``. It reads the cases that the patched model writes into the
copy, expects INFO 0x111, and adds a tenth run, ``level1``, that drives
rounded inks of 0, 1 and 2 from both sides of each rounding boundary in every
ink, once with ready high and once with stalls. Every run prints the level-1
inks that it compared, suppressed and miscompared in each ink. On a base
netlist the patched bench fails with one ink compare error for each level-1
ink that the model counts (``make check-eco1-base-bench``: 635 in workload,
127 in stalls, 660 in level1).
