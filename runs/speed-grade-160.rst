Release 1.2: the 160 MHz speed grade
====================================

Release 1.2 adds a second implementation of the released RTL, speed grade
160, with ``px_clk`` at 6.25 ns at the slow corner, beside speed grade 140 of
release 1.1 (7.14 ns). Both grades have the same function, outline, pins,
macros, latency (16 cycles register to register, 17 from transfer to
transfer) and test modes, in both revisions. ``make GRADE=160`` builds grade
160 from its own synthesis at 6.25 ns into ``build/mangerite-160`` and
``build/mangerite-160-revb``, and its sign-off configuration
``signoff/mangerite-160.toml`` includes the grade's locked limits and names
``design-160.json``, so that the bench, its figures and the power window run
at 160 Mpixel/s. The grade's period, setup uncertainty and crossing bound
stand in ``constraints/mangerite_grades.tcl``, which synthesis, layout,
sign-off (through the modes' ``GRADE`` variable) and the own checks all read.

The RTL did not change in release 1.2. Grade 160 closed by synthesis, sizing,
buffering and placement alone, so no logic was moved between stages, and no
grade 140 headroom was spent on RTL. Two shared flow changes were needed for
grade 160's clock tree and one for a finding of the release 1.1 review, and
grade 140 was built and signed off again with them.

Measurement at 6.25 ns
----------------------

Before any change, the routed layouts of release 1.1 (grade 140, commit
c4efadf, both revisions) were timed at 6.25 ns with grade 160's constraints,
on the parasitics of their whole sign-off runs. ``make endpoint-classes
GRADE=160`` with ``ENDPOINTS_RUN_reva`` and ``ENDPOINTS_RUN_revb`` naming
those runs lists every failing endpoint with the start of its worst path
(``flow/mangerite/endpoints.tcl``) and classes it by path and by the stage
of its endpoint (``scripts/endpoint_classes.py``). Setup is at the slow
corner with 0.1875 ns of uncertainty, hold at the fast corner:

=========== ================== ===== ===== ======== ========
Run         Class              Stage Count WNS (ns) TNS (ns)
=========== ================== ===== ===== ======== ========
A setup     SRAM address E4    E4    1     -0.035   -0.035
A setup     SRAM address E9    E9    1     -0.130   -0.130
A setup     blend and limit    E7    29    -0.255   -3.176
A setup     blend and limit    E11   28    -0.325   -3.785
A setup     blend and limit    E13   17    -0.211   -1.662
A setup     blend and limit    E15   22    -0.380   -4.498
A setup     curve              E2    3     -0.115   -0.215
A setup     table loader       \-    3     -0.139   -0.265
A hold      none                     0
B setup     SRAM address E4    E4    1     -0.035   -0.035
B setup     SRAM address E9    E9    1     -0.130   -0.130
B setup     blend and limit    E7    29    -0.255   -3.175
B setup     blend and limit    E11   28    -0.325   -3.780
B setup     blend and limit    E13   19    -0.219   -1.736
B setup     blend and limit    E15   22    -0.380   -4.498
B setup     curve              E2    3     -0.115   -0.215
B setup     table loader       \-    3     -0.139   -0.265
B hold      none                     0
=========== ================== ===== ===== ======== ========

Mode ``shift`` has no failing endpoint at either check, and no port, SRAM
read or scan path fails. The worst path of each SRAM and port class, failing
or not, was (revision A, setup at the slow corner):

========================== ======== ==================================================
Class                      WNS (ns) Endpoint
========================== ======== ==================================================
SRAM read, 3D banks        +0.374   ``u_lut3d.g_capture[2].word[0]``
SRAM read, split banks     +0.257   ``u_split.g_capture[2].word[33]``
SRAM address, 3D banks     -0.035   ``u_lut3d.u_bank1.u_sram/A_ADDR[6]``
SRAM address, split banks  -0.130   ``u_split.u_bank2.u_sram/A_ADDR[7]``
pixel inputs               +1.025   ``u_flow.px_in_ready`` (revision B +0.400)
pixel outputs              +2.418   ``ink_out_valid`` (revision B +1.615)
========================== ======== ==================================================

The split banks' address paths (E9) thus had their first routed figure,
-0.130 ns at 6.25 ns, worse than the 3D banks' (-0.035 ns). The worst 1.1
paths were those the plan named, the limit product by Q + 1 (E14 to E15,
-0.380 ns) and the hue products (E10 to E11, -0.325 ns), followed by the 3D
vertex products (E7) and the row products (E13). At hold nothing failed; the
worst was +0.051 ns at a split bank's ``A_BM``.

Closure of grade 160
--------------------

Grade 160 is synthesized against 6.25 ns with the same margin as grade 140
(0.40 ns of setup uncertainty and a late derate of 1.10 during mapping), so
the products of E7, E11, E13 and E15 are mapped for delay at the grade's
period. Synthesis gave 27,289 cells (grade 140: 26,348) and -0.306 ns by its
own estimate with that margin. The stages then reported, with the flow's own
parasitics:

====================== ================ =============== ======
Stage                  Setup WNS (ns)   Hold WNS (ns)   Cells
====================== ================ =============== ======
placement, ideal clock +0.178           \-              \-
tree built             -0.509           -0.718          31,949
setup and hold repair  +0.278           +0.101          31,980
global route           +0.085           -0.058          31,980
global route, repaired +0.208           +0.100          32,245
routed                 +0.260           +0.084          32,245
sign-off, revision A   +0.120           +0.088          32,245
====================== ================ =============== ======

With the layout closed by the flow, every class of the measurement met. The
table gives grade 160's worst slack of each class (``make endpoint-classes
GRADE=160 ENDPOINTS_SLACK_MAX=0.3`` on the whole runs ``mangerite-160-reva``
and ``mangerite-160-revb``, which lists every endpoint under +0.3 ns, with
the worst path of each SRAM class). Revision B gives the same figures within
1 ps.

========================== ========================= ========================= ===========================================
Class                      Release 1.1 at 6.25 ns    Grade 160, revision A     Cause and fix
                           (A, count / WNS)          (count / worst slack)
========================== ========================= ========================= ===========================================
blend and limit E15        22 / -0.380               0 / over +0.3             product mapped for 6.25 ns
blend and limit E11        28 / -0.325               0 / +0.233                product mapped for 6.25 ns
blend and limit E7         29 / -0.255               0 / +0.228                product mapped for 6.25 ns
blend and limit E13        17 / -0.211               0 / +0.263                product mapped for 6.25 ns
curve E2                   3 / -0.115                0 / over +0.3             product mapped for 6.25 ns
table loader               3 / -0.139                0 / +0.120                read-back mux mapped and repaired
SRAM address E4            1 / -0.035                0 / +0.440                repaired at the grade's period
SRAM address E9            1 / -0.130                0 / +0.488                repaired at the grade's period
========================== ========================= ========================= ===========================================

The first grade 160 layouts signed off in both revisions (+0.136 and
+0.168 ns of setup), but the own clock check failed them. The tree builder
sizes its buffers for the slew at the register pins, and it left a 1,856 um
trunk behind a buf_16 and level-2 buffers driving a single leaf about 700 um
away, whose inputs took 0.188 ns, and up to 0.248 ns once clock wires were
bounded to 800 um, against the clock-path limit of 0.17 ns. Sign-off's
electrical check does not hold the tree buffers' inputs to the clock-path
limit, so only the own check saw it. The clock stage now mends slow edges
inside the tree (``doc/plan.rst``, Clock tree edges): clock wires are bounded
to 800 um, and a tree input over 75% of the limit at the placement estimate
gets its driver one size up, or a buf_16 halfway where the driver is already
the strongest. On grade 160 that sized up seven drivers and buffered one
trunk, and the worst routed tree slew is 0.139 ns. Three attempts failed
before that one:

============================================ ================================ ===========================
Attempt                                      Worst tree input slew, routed    Result
============================================ ================================ ===========================
drivers sized up to buf_16 after routing     0.227 ns (the next level up)     failed
clock wires bounded to 500 um                \-                               skew 0.962 ns, failed
clock wires bounded to 800 um                0.248 ns                         failed
800 um, tree inputs mended before repair     0.139 ns                         passed
============================================ ================================ ===========================

The 800 um trial also left a hold delay cell on a split bank's ``A_ADDR``,
behind the load mux, which the clock check failed. The nets and cells between
the load mux and every SRAM address and enable pin are now held from both
hold repairs, so that hold delay goes on the loader's side of the mux.

SRAM paths and the macro clock lead
-----------------------------------

Each SRAM clock hangs on its capture clock gate's net behind a chain of
buffers, kept 0.08 ns inside both ends of the 0 to 0.3 ns window at the
slow corner. In grade 160's first placement a chain stepped over the window
(split bank 1: 0.170 to 0.227 ns with three buffers, 0.076 to 0.134 ns with
four), so the clock stage now takes the last buffer out and tries a buffer of
the shorter chain as buf_4 or buf_8, then a buffer of the longer chain as
buf_1. Grade 140 never reaches that step, and its layout was byte-identical
(DEF ``93fc6bb1...``) before the later changes. The own clock check
(``make check-clock``) reports every macro's lead at every corner, on the
routed layout with its own extraction at nominal RC:

======= ========= ===================== =====================
Grade   Corner    Lead, 8 macros (ns)   Capture flops
======= ========= ===================== =====================
140     slow      0.140 to 0.241        64 (3D), 48 (split)
140     typical   0.091 to 0.155
140     fast      0.056 to 0.100
160     slow      0.155 to 0.215        64 (3D), 48 (split)
160     typical   0.101 to 0.137
160     fast      0.063 to 0.089
======= ========= ===================== =====================

Grade 160's SRAM paths are budgeted at both ends of the measured lead, from
the whole run ``mangerite-160-reva``. The leads of the eight macros spread
by 0.060 ns at the slow corner and 0.026 ns at the fast one, so a path's
slack at the other end of the range is its worst slack less that spread:

============================ ================ =====================================
Path                         Worst slack (ns) At the other end of the lead (ns)
============================ ================ =====================================
SRAM read, 3D banks          +0.394           at least +0.334 with the least lead
SRAM read, split banks       +0.344           at least +0.284 with the least lead
SRAM address E4              +0.440           at least +0.380 with the most lead
SRAM address E9              +0.488           at least +0.428 with the most lead
hold at the macro inputs     +0.088 (fast)    at least +0.062 with the least lead
============================ ================ =====================================

No delay cell lies between the load mux and any of the 72 address and enable
pins in either grade (clock check).

Revision B of grade 160
-----------------------

Revision B is built by the same ECO stage on grade 160's routed revision A
database (``make eco GRADE=160``). It moved the 52 ink-out pins and routed
their nets again with no buffer, no spare, and no instance added, removed,
moved or changed, so it adds no flop. The supply wiring stayed at 35,806
shapes and vias. The moved ports kept 34.1% of their slew limits, +0.378 ns
of setup and +0.185 ns of hold at the ECO's own timing, and the port timing
of the whole run ``mangerite-160-revb`` holds revision B's pixel ports
to the 50% budget (3.125 ns) with +0.361 ns on the inputs and +1.824 ns on
the outputs.

Clean clone
-----------

A clean clone of the release commit, e9bc64b, ran ``make -j 2 signoff
THREADS=6`` in 36 minutes and ``make -j 2 release THREADS=6`` in 31. It
rebuilt all four layouts byte for byte with the same figures. The four whole
runs ended in SIGNOFF PASS (31, 33, 31 and 33 checks) and the 40 own checks
passed. The four release runs ended in SIGNOFF PASS too, with faults 9 of 9
(revision A) and 12 of 12 (revision B) in each grade.

Grade 160 against grade 140
---------------------------

Both columns are revision A of release 1.2, from the whole runs
``mangerite-reva`` and ``mangerite-160-reva`` on the layouts of commit 392bb78. Power is
over each grade's own streaming window, at 140.06 and 160 Mpixel/s.

============================== ===================== =====================
Figure                         Grade 140             Grade 160
============================== ===================== =====================
px_clk period                  7.14 ns               6.25 ns
placed cells                   31,277                32,245
cell area                      468,150 um2           475,520 um2
power over the window          89.20 mW              102.41 mW
power, clock network           6.90 mW               7.91 mW
power, sequential              22.19 mW              25.13 mW
power, combinational           17.87 mW              21.13 mW
power, macros                  42.24 mW              48.25 mW
setup WNS, slow                +0.568 ns             +0.120 ns
setup WNS, typical             +2.582 ns             +2.102 ns
setup WNS, fast                +3.168 ns             +2.649 ns
hold WNS, slow                 +0.312 ns             +0.312 ns
hold WNS, typical              +0.172 ns             +0.171 ns
hold WNS, fast                 +0.082 ns             +0.088 ns
TNS, setup and hold            0 at every corner     0 at every corner
px_clk insertion, slow         1.755 ns              1.792 ns
px_clk skew, slow              0.233 ns              0.347 ns
macro clock lead, slow         0.140 to 0.241 ns     0.155 to 0.215 ns
IR drop, worst rail            0.091% (1.10 mV)      0.130% (1.56 mV)
wire length                    2,086,644 um          2,131,865 um
============================== ===================== =====================

The power scales with the rate: 89.20 mW times 160 / 140.06 is 101.90 mW,
and grade 160 draws 0.51 mW more, in its larger logic. The macros take
exactly the rate's share (42.24 to 48.25 mW).

Placed cells by kind (``make cells-by-kind``):

===================== ============= ============= =====================================================
Kind                  Grade 140     Grade 160     Why grade 160 differs
===================== ============= ============= =====================================================
synthesis logic       24,980        26,029        products and adders mapped for 6.25 ns
setup repair buffers  2,112         1,909         fewer, since synthesis met more of the period
setup repair logic    559           527      
slew buffers          1,180         1,256         more and larger drivers on the faster logic's nets
fanout buffers        477           561      
clock buffers         687           671      
hold buffers          70            77            shorter clock-to-output paths at the fast corner
port buffers          201           201      
tie cells             549           552      
spare cells           462           462
placed cells          31,277        32,245
===================== ============= ============= =====================================================

Grade 140 in release 1.2
------------------------

The RTL is release 1.1's, so grade 140's synthesis netlist is byte-identical
(``e8b09b44...``). Its layout changed with the cell ties and the mended tree
edges, which are shared with grade 160. With the grade plumbing and the SRAM
chain step alone, its routed DEF was byte-identical to release 1.1's.

============================== ================ ================
Figure                         Release 1.1      Release 1.2
============================== ================ ================
power over the window          89.74 mW         89.20 mW
placed cells                   31,254           31,277
setup WNS, slow                +0.484 ns        +0.568 ns
hold WNS, fast                 +0.051 ns        +0.082 ns
longest reset tie net          890.0 um         131.4 um 
============================== ================ ================

Reset ties
----------

Synthesis ties the reset pin of every flop without a reset to one tie cell,
and the placement repair split it into ties of eight loads with no regard to
place. The placement stage now cuts the 3,023 reset pins into groups of at
most eight within 80 um (half perimeter) after global placement, each with a
tie at its middle, kept from the repairs. The routed tie nets by kind
(``make tie-wires``):

========= =========================== =========================== ===========================
Kind      Release 1.1, grade 140      Grade 140                   Grade 160
========= =========================== =========================== ===========================
macro     136 nets, longest 77.9 um   136 nets, longest 75.7 um   136 nets, longest 78.8 um
reset     379 nets, longest 890.0 um  412 nets, longest 131.4 um  415 nets, longest 131.7 um
other     1 net, 207.9 um (8 loads)   1 net, 16.6 um (1 load)     1 net, 4.0 um (1 load)
spare     126 nets, longest 57.8 um   126 nets, longest 57.7 um   126 nets, longest 51.6 um
========= =========================== =========================== ===========================

A span of 50 um was built first. It took 544 ties, kept the longest reset tie
at 91.8 um, and left grade 140 at 31,423 placed cells, 77 under its goal, so
80 um was taken.

Not done
--------

* No RTL change was made, so the steps that item 3 asks after each RTL
  change (bench, coverage, mutants, the project's equivalence check and
  sign-off's equiv) ran only as part of the whole runs, on the unchanged RTL.
* No logic was moved, so the trade of grade 140's headroom for grade 160 was
  not needed, and none of the RTL options (Q + 1 a stage earlier, a copy of
  the limit register) was tried.
* The 50 um reset tie span was not carried to sign-off.
* The block constraints of the views are timed without the clock
  reconvergence credit, which sign-off gives output ports (up to 103.5 ps at
  the slow corner, ``views/README.rst``).
