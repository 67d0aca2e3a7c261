Metal change eco1
=================

Release 1.3 changes the function of the four routed databases of release 1.2
by metal only. An ink whose rounded level is 1 is sent as 0, and INFO bits
15:8 read REVISION 1 (plan, section Ink limit; interface notes, sections Ink
levels and Address map). The frozen RTL, bench, cases and scripts are
unchanged. The change lives in ``eco/eco1/`` as patches that ``make
eco1-source`` applies to a copy of only the files that they touch, in
``build/eco1``, and the ECO stage ``flow/mangerite/eco1.tcl`` maps it onto
the spare gates that revision A has carried since release 1.0.

Measurement
-----------

``make eco1-measure`` (and ``GRADE=160``) timed the four base layouts in mode
``func`` on the parasitics of their own whole runs of release 1.2
(``build/signoff/mangerite-reva``, ``-revb``, ``-160-reva`` and
``-160-revb``), setup at the slow corner and hold at the fast one, and
listed the free spares. Its timing matched each run's own timing record
within 0.05 ps on the 128 endpoints of each session.

===================================== =========== =========== =========== ===========
Figure                                140, A      140, B      160, A      160, B
===================================== =========== =========== =========== ===========
E16 bit 0, worst setup (ns)           +4.618      +4.618      +3.596      +3.536
E16 bit 0, worst hold (ns)            +0.214      +0.214      +0.265      +0.265
E16 bit 0 from the E15 registers (ns) +4.718      +4.719      +3.599      +3.536
``hrdata[8]`` setup (ns)              +3.632      +3.632      +3.576      +3.576
``hrdata[8]`` hold (ns)               +0.211      +0.211      +0.209      +0.209
free spares                           all         all         all         all
nearest group to each ink (um)        28 to 56    28 to 56    14 to 114   14 to 114
nearest group to the loader           group 8     group 8     group 8     group 8
===================================== =========== =========== =========== ===========

Every layout has 42 spare groups of two inverters (inv_2), one NAND2, one
NOR2, one MUX2, two buffers and one scan flop, all free, with two tie-low
and one tie-high cell each. The E15 product registers of the six inks lie in
the east strip of the west column, between y 720 and 1,150 um, and the
output entries at the inner corner, 170 to 470 um south of them. Ten groups
lie within about 250 um of the registers, so they offer ten gates of each
two-input kind against the 42 that the six inks need at the least. The
worst hold of the E16 bits (+0.214 ns) is on the path from the second entry
to the head entry, which the change does not touch. The plan's +2.46 ns for
bit 8 is the worst AHB output (``hresp``); ``hrdata[8]`` itself has
+3.632 ns.

Mapping
-------

Only bit 0 of each ink changes, to ``bit0 & (P[8:2] != 0)`` where ``bit0``
is ``P[1] xor P[0]`` of the 9-bit E15 product *P*. The stage finds the xor
behind the second entry's bit-0 register through buffers, checks that it
reads the product bits 1 and 0 and that the head entry's bit 0 reads its
net too, and moves every load of that net to the new gate, so both entries
see the new bit. Each ink takes nine spare gates (a mux is an AND with its
low input on the group's tie-low, or an OR with its high input on the
group's tie-high)::

    n1 = nor(P2, P3)   n2 = nor(P4, P5)   n3 = nor(P6, P7)   i8 = inv(P8)
    a = nand(n1, n2)   c = nand(n3, i8)
    any = mux(a ? 1 : c)
    bit 0 = mux(any ? bit0 : 0)

INFO is the only register that drives bits 7:4, and at 17 curve nodes it
sets bit 4, so the net ahead of the ``hrdata[4]`` output buffer carries the
INFO select whenever ``ending_ok`` is low. One spare mux gives
``hrdata[8] = ending_ok ? read_data[8] : INFO select`` and drives the
``hrdata[8]`` output buffer; the old AND of ``ending_ok`` and
``read_data[8]`` is left with no load.

The gates are taken by distance, over all inks at once: the pair of gate and
free spare that lie closest together is taken first. The last mux of each
ink, the only gate that reads the small xor, is taken nearest the xor, then
the gates that read the registers nearest their registers, then each later
gate nearest the gates that feed it.

======================= ========= =========== ======== ============
Kind                    Spares    Half        Taken    After eco1
======================= ========= =========== ======== ============
inv_2                   84        42          6        6 used
nand2_2                 42        21          12       12 used
nor2_2                  42        21          18       18 used
mux2_2                  42        21          13       13 used
buf_2, buf_4, sdfrbpq_1 42 each   21 each     0        none used
======================= ========= =========== ======== ============

Every database takes 49 spares of those kinds from the same 19 groups (8,
14, 15, 17 to 28, 30, 39 to 41), though not the same spare for each gate in
both grades. The spare table of each, by gate and by group, is in
``build/<folder>/reports/eco1_spares.rpt``.

What failed first
~~~~~~~~~~~~~~~~~

The first mapping took each ink's gates in turn, nearest each gate's own
inputs, and let two muxes read the xor. On grade 140 revision A the later
inks found the near groups taken, the longest new net was 1,020 um, and
nine pins broke the transition limit: three xor outputs (xor2_1) and the six
mux inputs that they drove from far away. The stage stopped on the new
limit violators. The second mapping lets only one mux read the xor, takes
it first and nearest the xor, and takes gates over all inks at once; it left
no new violator in any database.

ECO stage
---------

``make eco1-reva eco1-revb`` (and ``GRADE=160``) runs the stage at 6
threads on each routed base database into ``build/mangerite-eco1``,
``-revb-eco1``, ``-160-eco1`` and ``-160-revb-eco1``. Revision B's change
starts from revision B's routed database. The stage routes the 144 touched
nets again (49 of them new) by incremental global routing and the detailed
router, with antennas mended by metal bridges alone, and stops on any added,
removed, moved or resized instance, any change of the supply wiring, any
antenna violation, any router marker beyond each ink-out pin's short
against the notch, any new limit violator, or a negative slack at the
E16 bit 0 or ``hrdata[8]``. Figures are the stage's own, at the RC corners
of its extraction:

================================ =========== =========== =========== ===========
Figure                           140, A      140, B      160, A      160, B
================================ =========== =========== =========== ===========
E16 bit 0 setup, before (ns)     +4.636      +4.636      +3.574      +3.518
E16 bit 0 setup, after (ns)      +3.336      +3.019      +1.049      +1.019
E16 bit 0 hold, after (ns)       +0.209      +0.213      +0.264      +0.264
``hrdata[8]`` setup, after (ns)  +2.231      +2.231      +2.461      +2.460
``hrdata[8]`` hold, after (ns)   +0.264      +0.264      +0.284      +0.281
block setup, before / after (ns) 0.477/0.469 0.475/0.465 0.110/0.110 0.110/0.110
instances added, moved, changed  0           0           0           0
supply wiring (shapes and vias)  35,806, 0   35,806, 0   35,806, 0   35,806, 0
                                 changed     changed     changed     changed
router markers                   52 pin      52 pin      52 pin      52 pin
                                 shorts      shorts      shorts      shorts
antenna violations               0           0           0           0
new limit violators              0           0           0           0
longest new net                  466.5 um    466.8 um    928.1 um    929.8 um
stage time                       11 s        13 s        14 s        12 s
================================ =========== =========== =========== ===========

The longest new nets of grade 160 (``eco1_ink0_c``, from a nand2_2) run to
groups far from the registers, because the grade's registers cluster more
tightly and the NOR2s of the near groups are taken first. They keep their
transition limits, and E16 bit 0 keeps more than 1 ns of setup at 6.25 ns.

Sign-off
--------

The four whole runs (``make signoff-eco1 SIGNOFF_ARGS=--record``, and
``GRADE=160``) ended in SIGNOFF PASS with 31 checks each, on the layouts that commit
2c1c36f builds. Each names its patched copy with ``-D
design_file=build/eco1/design.json`` (or ``design-160.json``). Frozen holds
ports, clock tree, placement, base layers, pins, pin order and outline
against the base routed DEF, and the four supply layers above Metal5. Equiv
compared each final netlist with the synthesis of the patched RTL, and rtl
with the patched RTL itself:

=============================== =============== =============== =============== ===============
Figure                          140, A          140, B          160, A          160, B
=============================== =============== =============== =============== ===============
run                             ``mangerite-    ``mangerite-    ``mangerite-    ``mangerite-
                                reva-eco1``     revb-eco1``     160-reva-eco1`` 160-revb-eco1``
setup WNS, slow (ns)            +0.563          +0.558          +0.120          +0.120
  base                          +0.568          +0.567          +0.120          +0.120
hold WNS, fast (ns)             +0.083          +0.083          +0.088          +0.088
power over the window (mW)      89.40           89.49           102.69          102.80
  base                          89.20           89.28           102.41          102.51
placed cells                    31,277          31,277          32,245          32,245
IR drop, worst rail             0.092%          0.092%          0.130%          0.133%
wire length (um)                2,108,501       2,117,637       2,157,651       2,168,076
cells added, removed, resized,  0, 0, 0, 0      0, 0, 0, 0      0, 0, 0, 0      0, 0, 0, 0
moved
nets routed again (frozen)      160             163             169             177
bench runs (ten), gatesim       pass            pass            pass            pass
equiv, rtl                      pass            pass            pass            pass
=============================== =============== =============== =============== ===============

Grade 140 keeps its release 1.1 goals in both revisions (at most 93.0 mW,
at most 31,500 placed cells, at least +0.3 ns of setup). The change costs
0.20 to 0.29 mW, from the 21,900 to 25,800 um of wire that it adds and routes
again. The rtl check left 429 of 11,263 compare points, in the curve
products, to 20,000 random cycles, as it does on the base runs, and the
mutants check kept the three loader survivors of the base.

A first pair of whole runs ran the two faults of the ``eco1`` own checks in
every run, before they were marked for ``--release``. Sign-off's copy of
the build for a fault leaves out files over 1 MB that no check reads, so
the equivalence proof in the fault's clean run had only part of its hints
and was still searching after 18 minutes, when the runs were stopped. The
faults now name the proof's large hints and run in the release runs only;
the whole runs above are the second pair.

Function and equivalence
------------------------

The patched bench passed its ten runs on the patched RTL in 11.1 s (the
sign-off bench of ``mangerite-reva-eco1``) and on every ``eco1`` netlist
(gatesim of the four runs). Every run prints the level-1 inks that it
suppressed in each ink, so a count of zero is seen; workload suppressed
635 and level1 660. On
each grade's base routed netlist the patched bench fails with exactly the
model's count of level-1 inks as its ink compare errors, and no other error
than the INFO read (``make check-eco1-base-bench``)::

    bench_counts: workload: ink       model errors compared sent 0
    bench_counts: workload: C           100    100      100      0
    ...
    bench_counts: workload: total       635    635      635      0
    bench_counts: workload: 1 other errors, 1 of them INFO compares
    bench_counts: stalls: total         127    127      127      0
    bench_counts: level1: total         660    660      660      0
    bench_counts: 3 passed, 0 failed

The same check, given the synthesized patched netlist, on which the bench
passes, fails (``expected BENCH FAIL``), which the fault
``eco1_bench_passes_on_base`` repeats in every release run.

The own equivalence proof of each routed ``eco1`` netlist against the
patched RTL (``make check-equivalence-reva-eco1`` and ``-revb-eco1``, both
grades) ended EQUIVALENT, with the hints of the patched synthesis. Against
the base RTL (``make check-equivalence-eco1-fault``) the proof of grade
140's revision A netlist failed, as it must::

    Found difference for PO: hrdata[8] (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour
    (13): hrdata[8], _1363_[0]:data, _1363_[8]:data, _1363_[16]:data and 9 more

that is ``hrdata[8]`` and the twelve bit-0 registers of the two entries. The
fault ``eco1_equivalence_base_ink_limit`` repeats this with only the ink
limit put back, in every release run.

Own checks
----------

``make own-checks-eco1`` (and ``GRADE=160``) ran the base's own checks on
the four ``eco1`` layouts, and all 52 passed (26 a grade): the stage repeat
at 6 threads (the DEF repeats), floorplan and placement of the routed
layout, the clock check (insertion, skew, each macro's lead at every corner,
clock slew, no delay cell at the SRAM address pins), TopMetal2 spacing, port
timing, scan flush through the eight chains, the LEF notch check, the block
constraints of the views against the project's, slew classes on the
sign-off extraction, tie wires, equivalence, four-state start-up of the
patched RTL (``make check-xprop-eco1``) and the base-netlist bench check.

=============================== =============== =============== =============== ===============
Figure                          140, A          140, B          160, A          160, B
=============================== =============== =============== =============== ===============
pixel ports, own budget (ns)    +1.898 at 40%   +1.184 at 50%   +1.455 at 40%   +0.776 at 50%
AHB outputs, worst (ns)         +2.383          +2.383          +2.586          +2.585
                                (``hrdata[8]``) (``hrdata[8]``) (``hrdata[8]``) (``hrdata[8]``)
AHB outputs, base (ns)          +2.463          +2.446          +2.703          +2.693
                                (``hresp``)     (``hresp``)     (``hreadyout``) (``hreadyout``)
port hold, worst (ns)           +0.134          +0.134          +0.128          +0.128
=============================== =============== =============== =============== ===============

These port figures read the ECO stage's own extraction. The section Review
findings H1 to H3 gives them again on the base's extraction (H2).

Extra-rule DRC
--------------

``make drc-extra-eco1`` (and ``GRADE=160``) ran the kit's extra rule decks
once on each ``eco1`` GDS, and all four passed with every marker database
empty (3 of 3 items each):

============= ========================== =========================== ==================
Database      GDS (SHA-256)              Output                      Result
============= ========================== =========================== ==================
140, A        ``4669e983...``            drc-extra-reva-eco1         PASS, 2,091 s
140, B        ``48240312...``            drc-extra-revb-eco1         PASS, 2,085 s
160, A        ``e97fa4ea...``            drc-extra-160-reva-eco1     PASS, 2,126 s
160, B        ``eea4e8ac...``            drc-extra-160-revb-eco1     PASS, 2,136 s
============= ========================== =========================== ==================

The runs took about 35 minutes each because two ran side by side with the
sign-off runs.

Clean clone
-----------

A clean clone of commit 2c1c36f ran ``make -j 2 signoff THREADS=6`` in 61
minutes. It rebuilt the four base layouts byte for byte and the four
``eco1`` layouts with the digests that the extra-rule DRC read (DEF
``0d1ff4af...``, ``c42f46c3...``, ``94353506...`` and ``ee2b41e4...`` for
140 A, 140 B, 160 A and 160 B). All eight whole runs ended in SIGNOFF PASS,
the four ``eco1`` runs with 32 checks each (the record within its bounds),
and all 92 own checks passed. Its ``make -j 2 release THREADS=6`` then
took 70 minutes, and the eight release runs ended in SIGNOFF PASS. The
``eco1`` runs had 33 checks each, with faults 11 of 11 on revision A (the
nine of the base and the two of ``eco1``, both caught) and 9 of 9 on
revision B, in both grades. The planted faults that patch
``rtl/lut3d_unit.sv`` reached the ``eco1`` bench and were caught.

Review findings H1 to H3
------------------------

The review of release 1.3 raised three findings on the ``eco1`` layouts
(design review, section Review of release 1.3). None of them changed a
database. ``make gds``, ``make eco revb-gds`` and ``make eco1-gds`` at
``THREADS=6`` in both grades rebuilt the four base and the four ``eco1``
layouts with the DEF and GDS digests of release 1.3, before and after the
change of the stage below, so no whole sign-off run was repeated.

H1: clock pin slew of grade 140, revision A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction gives a worst clock pin slew of 0.152 ns at the slow
corner on the ``eco1`` layout of grade 140, revision A, against 0.138 ns on
the base (``make slew-classes-reva-eco1``). ``make eco1-clock-coupling``
(``scripts/clock_coupling.py``) compares every clock net's wires in the base
and ``eco1`` DEF files, its capacitance in the slow SPEF of both whole runs
and its worst pin slew in their slew dumps, and lists the coupling that other
nets add. The worst pin is the same in both layouts, and its net kept its
wires::

    clock nets: 767, with other wires after the change: 1 (clknet_leaf_2__00522_)
    worst clock pin slew before: 0.1382 ns at clkbuf_leaf_7__00450_/A on clknet_0__00450_
    worst clock pin slew after:  0.1518 ns at clkbuf_leaf_7__00450_/A on clknet_0__00450_
    clock net              wires    slew ns   after    rise  cap fF   after  coupling added by net (fF)
    clknet_0__00450_       same      0.1382  0.1518 +0.0135   53.29   61.71  eco1_ink1_i8 11.84, ...
    clknet_leaf_2__00522_  changed   0.1171  0.1193 +0.0022    9.87   10.59  _16648_ 0.32, ...

``clknet_0__00450_`` is the root net below the clock gate of the output
head entry (``u_flow.u_gate_head``), and its Metal4 trunk runs north at x 1083.215 um from y 521.2 to 659.8 um. The
new net ``eco1_ink1_i8``, from ink 1's inverter in group 25 to its NAND in
group 24, runs on the next Metal4 track (x 1083.630 um) beside it for
90.7 um, from y 561.5 to 652.3 um. That adds 11.8 fF of coupling and raises
the net from 53.3 to 61.7 fF, and the slew of all eight leaf buffers that it
drives by 13 to 14 ps. The rise therefore comes from coupling to a new net,
not from the redrawn pin access, and it is kept: 0.152 ns lies within the
clock-path limit of 0.17 ns. The redrawn net ``clknet_leaf_2__00522_``
gained 2 ps, to 0.119 ns, and its largest new coupling is to ``_16648_``,
ink 4's rounded bit, which the stage routed again to its new mux. The stage
holds no clock wire and does not compare them, and the redraw stays.

======== ======== ============== ============================== ==========================================
Database Clock    Worst clock    Largest rise                   Coupling added to that net
         nets     pin slew (ns)
         redrawn
======== ======== ============== ============================== ==========================================
140, A   1        0.138 to 0.152 ``clknet_0__00450_``, +13.5 ps 11.8 fF, ``eco1_ink1_i8``
140, B   1        0.138 to 0.142 ``clknet_leaf_4__00450_``,     1.0 fF, ink 1's product bit 2, routed again
                                 +4.8 ps
160, A   0        0.149 to 0.149 ``clknet_leaf_46_px_clk``,     11.6 fF, ink 5's product bit 3, routed
                                 +12.8 ps                       again, and 8.9 fF, ``eco1_ink0_n1``
160, B   0        0.149 to 0.149 ``clknet_6_7__f_px_clk``,      11.1 fF, ``eco1_ink1_n1``
                                 +9.9 ps
======== ======== ============== ============================== ==========================================

Revision B's ``eco1`` stage redrew the same pin access of
``clknet_leaf_2__00522_`` in grade 140. On revision B the worst pin is
again ``clkbuf_leaf_7__00450_/A``, which rose by 4.2 ps from 2.0 fF of
coupling to ``eco1_ink1_any`` and 1.2 fF to ``eco1_ink4_a``, since the same
spares are wired there on other routes. The revision B ECO of release 1.0
(the ink-out pins, in both grades since release 1.2) redrew clock wires too.
The same script on the base runs of revision A and B lists three leaf nets in
grade 140 (``clknet_leaf_12_px_clk``, ``clknet_leaf_3_px_clk`` and
``clknet_leaf_6__00450_``) and one in grade 160 (``clknet_leaf_6__00451_``),
each a pin access or a short jog at the notch's inner corner, with at most
2.1 ps more slew. Revision B's released databases were not rebuilt for this.

H2: extraction of the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own clock check and port timing read ``final/mangerite.spef``. On a base
layout the clock check writes that file with the open extractor at nominal
RC, but the ``eco1`` stage wrote its own extraction there, so the ``eco1``
figures came from another extractor. The stage now writes its extraction to
``5_route.spef`` beside its database, as the base's route stage does, and
removes any final SPEF, so the clock check of each ``eco1`` layout extracts
it as for the base and the port timing reads the same file. The extraction
follows the writing of the database, DEF and netlist, and those kept their
digests. Revision B's base runs no clock check of its own, and its port
timing reads the extraction of its ECO stage, so its figures on the open
extraction were measured on a copy of its DEF in a scratch folder
(``flow/mangerite/clock_check.tcl`` and ``port_timing.tcl``). The ``eco1``
figures after the change are from ``make own-checks-eco1`` (and
``GRADE=160``), in which all 52 own checks passed. Figures at the slow corner
(``px_clk``), port slack against each revision's own budget:

================== ============ ============ ============ ============ ============ ============
Grade 140          A, base      A, eco1      A, eco1      B, base      B, eco1      B, eco1
                                before       after        (open)       before       after
================== ============ ============ ============ ============ ============ ============
insertion (ns)     1.755        1.729        1.756        1.755        1.723        1.756
skew (ns)          0.233        0.253        0.234        0.233        0.247        0.234
SRAM clock lead    0.140 to     0.137 to     0.140 to     0.140 to     0.137 to     0.140 to
(ns)               0.241        0.238        0.241        0.241        0.238        0.241
clock slew (ns)    0.129        0.141        0.141        0.129        0.134        0.133
pixel ports (ns)   +1.914       +1.898       +1.913       +1.200       +1.184       +1.199
AHB outputs (ns)   +2.463       +2.383       +2.389       +2.463       +2.383       +2.389
port hold (ns)     +0.134       +0.134       +0.134       +0.134       +0.134       +0.134
================== ============ ============ ============ ============ ============ ============

================== ============ ============ ============ ============ ============ ============
Grade 160          A, base      A, eco1      A, eco1      B, base      B, eco1      B, eco1
                                before       after        (open)       before       after
================== ============ ============ ============ ============ ============ ============
insertion (ns)     1.792        1.743        1.793        1.792        1.742        1.792
skew (ns)          0.347        0.337        0.348        0.348        0.338        0.348
SRAM clock lead    0.155 to     0.155 to     0.155 to     0.155 to     0.155 to     0.155 to
(ns)               0.215        0.215        0.215        0.215        0.215        0.215
clock slew (ns)    0.139        0.138        0.139        0.139        0.138        0.139
pixel ports (ns)   +1.455       +1.455       +1.455       +0.789       +0.776       +0.773
AHB outputs (ns)   +2.703       +2.586       +2.600       +2.703       +2.585       +2.601
port hold (ns)     +0.127       +0.128       +0.127       +0.127       +0.128       +0.127
================== ============ ============ ============ ============ ============ ============

On the same extraction the ``eco1`` tree's insertion, skew and SRAM leads
lie within 1 ps of the base's in every database, as they should for an
unchanged tree. What differs is the change itself: the worst AHB output is
now ``hrdata[8]`` (74 and 103 ps below the base's worst, ``hresp`` and
``hreadyout``), the own clock slew of grade 140, revision A carries the
coupling of H1 (0.141 against 0.129 ns), and grade 160, revision B's
``ink_out_ready`` input has 16 ps less slack (+0.773 ns at 50%). The base
figures of revision B on its ECO stage's extraction, as the README gives
them, are +1.184 and +0.791 ns. The hand-off notes give the new ``eco1``
port figures by group.

H3: pictures of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1-picture`` (and ``GRADE=160``) draws ``doc/eco1-140.png`` and
``doc/eco1-160.png`` with ``scripts/eco1_picture.py`` from the revision A
``eco1`` GDS and DEF of each grade. Each shows one window (x 660 to 1520 um,
y 280 to 1350 um) with the routed layout dimmed, the 48 ink gates labelled
by spare group with the ink and the gate names of Mapping, the 48 new ink
nets in their layers' colours, and the E15 product registers and the bit-0
registers of both entries. The ``hrdata[8]`` mux in group 8, near the
loader, lies outside the window, and the legend gives its place. Revision B
takes the same spares in each grade. The pictures are 171 and 184 kB and
repeat byte for byte.

.. image:: ../doc/eco1-140.png
   :width: 450
   :alt: eco1 gates and new nets of grade 140, revision A

.. image:: ../doc/eco1-160.png
   :width: 450
   :alt: eco1 gates and new nets of grade 160, revision A

Not checked
-----------

* The ``eco1`` databases were timed by sign-off and the own port timing, but
  no top-level run has read their views.
* The stage's spare choice minimizes distance, not wire length after
  routing, and was not compared with another mapping beyond the first one
  above.
* The mapping of INFO bit 8 holds at 17 curve nodes only (see Mapping).
* The detailed router redrew the pin access of one clock leaf net,
  ``clknet_leaf_2__00522_``, by about a micron in both grade 140 databases,
  while routing the touched nets. The tree's cells, places and sinks are
  unchanged (frozen ``clock_tree``), and the clock checks pass. The stage
  neither holds nor compares the clock wires, so a later change could
  redraw more of them unseen (H1).
* No rule keeps the new nets away from clock wires. Their coupling raises
  clock pin slews at the slow corner by up to 13.5 ps, to 0.152 ns at most
  (H1).
* Revision B's base port timing still reads its ECO stage's extraction, so
  its before figures on the open extraction (H2) come from a scratch run
  that no make target repeats.
* The trace of H1 reads the whole runs of release 1.3 and their slew dumps,
  which match the present layouts by their DEF digests. No whole sign-off
  run was repeated for H1 to H3, since no database changed.
