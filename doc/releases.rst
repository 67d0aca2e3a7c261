Mangerite-CME releases
======================

Each release is declared at a commit whose files a clean clone built and
judged. A digest is the SHA-256 of the routed DEF or the merged GDS, given by
its first eight digits, and every later release that rebuilt a layout byte
for byte repeats its digest. Clean-clone times are wall-clock minutes on the
project's 15-core build machine.

======= ======== ============================================================
Release Commit   Change
======= ======== ============================================================
1.0     ec6798c  both revisions signed off, revision B as a metal-only ECO
1.1     51754a4  3D bank skip, shared macro ties, transition limits by pin
                 class: 89.74 mW (from 99.23), 31,254 cells (from 33,626)
1.2     e9bc64b  speed grade 160 (6.25 ns) of both revisions, same RTL; cell
                 ties near their loads, mended clock tree edges, block
                 constraints that read on their own
1.3     2c1c36f  metal change ``eco1`` on the four 1.2 databases: level-1
                 inks sent as 0, INFO.REVISION = 1, 49 spare gates wired
1.4     73ffbc7  rectangular derivative ``rect`` at grade 140 with ``eco1`` in
                 its netlist; findings H1 to H3 of release 1.3 closed with
                 no database rebuilt (the clock slew rise traced to coupling
                 of a new net, ``eco1`` own checks extracted as the base's,
                 close views of the change)
1.5     5e46b73  shift-mode timing models, power sheet with the IR drop in
                 scan shift, route trial of the shipped abstracts, grade 160
                 setup goal, revision B's port timing on its final
                 extraction, short README; no database rebuilt
1.6     65b02d8  electromigration check of the supply grid, register power
                 settled by hand from the library, IR drop against
                 sign-off's explained, feed along the straps at the block's
                 own pins; no database rebuilt
======= ======== ============================================================

Digests and clean clones
------------------------

============ ==================== ==================== ================================================
Release      Layout               DEF / GDS            Clean clone
============ ==================== ==================== ================================================
1.0          grade 140, A         ``63182ec3`` / -     ``make signoff THREADS=6`` and ``make release``
                                                       at ec6798c, both revisions SIGNOFF PASS; times
                                                       not recorded
1.0          grade 140, B         ``4069fe33`` / -
1.1          grade 140, A         - / ``3a50cb9d``     ``make signoff THREADS=6`` and ``make release``
                                                       at 51754a4, layouts byte for byte with c4efadf,
                                                       faults 8 of 8 and 11 of 11; times not recorded
1.1          grade 140, B         - / ``de1c543d``
1.2          grade 140, A         ``83a6d203`` /       ``make -j 2 signoff THREADS=6`` at e9bc64b in
                                  ``d8a63ed4``         36 min, ``make -j 2 release THREADS=6`` in 31 min;
                                                       four whole and four release runs SIGNOFF PASS,
                                                       40 own checks passed
1.2          grade 140, B         ``b17b2bca`` /
                                  ``5f56e3de``
1.2          grade 160, A         ``3db647de`` /
                                  ``1d8e62e6``
1.2          grade 160, B         ``923679f3`` /
                                  ``3faf6c45``
1.3          grade 140, A eco1    ``0d1ff4af`` /       ``make -j 2 signoff THREADS=6`` at 2c1c36f in
                                  ``4669e983``         61 min, ``make -j 2 release THREADS=6`` in 70 min;
                                                       eight whole and eight release runs SIGNOFF PASS,
                                                       92 own checks passed, base layouts byte for byte
1.3          grade 140, B eco1    ``c42f46c3`` /
                                  ``48240312``
1.3          grade 160, A eco1    ``94353506`` /
                                  ``e97fa4ea``
1.3          grade 160, B eco1    ``ee2b41e4`` /
                                  ``eea4e8ac``
1.4          rect                 ``bbb3348e`` /       ``make -j 3 signoff THREADS=6`` at 73ffbc7 in
                                  ``95bfb0b5``         72 min, ``make -j 3 release THREADS=6`` in 78 min;
                                                       nine whole and nine release runs SIGNOFF PASS,
                                                       104 own checks passed, the eight layouts of 1.2
                                                       and 1.3 byte for byte
1.5          every layout         as in 1.2 to 1.4     ``make -j 3 signoff THREADS=6`` at 5e46b73 in
                                                       81 min, ``make -j 3 release THREADS=6`` in
                                                       74 min; nine whole and nine release runs
                                                       SIGNOFF PASS, 119 own checks passed, the nine
                                                       layouts byte for byte
1.6          every layout         as in 1.2 to 1.4     ``make -j 3 signoff THREADS=6`` at 65b02d8 in
                                                       100 min, ``make -j 3 release THREADS=6`` in
                                                       79 min; nine whole and nine release runs
                                                       SIGNOFF PASS, 124 own checks passed, the nine
                                                       layouts byte for byte
============ ==================== ==================== ================================================

The GDS digests of release 1.0 were not recorded at the release commit; the
extra-rule DRC read revision A's GDS ``e1c2801b`` at commit dc65656 and
revision B's ``e36483b3`` at 1f5311c (``runs/drc-extra.rst``). The DEF
digests of release 1.1 were not recorded. Release 1.2's base layouts were
first built at commit 392bb78, and every later release rebuilt them byte for
byte.

Release 1.6
-----------

Release 1.6 completes the power side of the hand-off and rebuilds no
database (``runs/grid-em.rst``, ``runs/power-figures.rst``). It adds:

* an electromigration check of the supply grid (``make check-em-<folder>``)
  in ``make signoff``, which judges every grid segment and via cut of VDD
  and VSS at the fast corner, in the functional window and in shift with
  0101, with both feeds, against the process specification's limits
  (worst 22.1%, on a Metal1 rail of grade 160)
* the internal power of one scan flop worked by hand from its Liberty
  tables (``make flop-power-hand``), which shows that the library supports
  the power sheet's register power and that sign-off's is about 6 mW high
* the cause of the IR difference against sign-off, whose solver joins each
  cell's rail under its supply pin, with one rail worked by hand; the sheet
  feeds its drop along the straps at the block's own supply pins, and its
  IR check also holds the functional drop to 3%
* the two sign-off figures pending with a ``tool:`` reason, and the
  hand-off's rows for what was not checked

Release 1.6 is declared at commit 65b02d8, whose files a clean clone built
and judged; later commits change only documents and records. The clean
clone's ``make -j 3 signoff THREADS=6 SIGNOFF_ARGS=--record`` took 100
minutes (5,979 s, with CI running beside it for its first 13 minutes). It
rebuilt all nine layouts byte for byte (the DEF and GDS digests of the table
above), all nine whole runs ended in SIGNOFF PASS (30 checks for
``mangerite-rect`` and each base revision A, 32 for each base revision B,
31 for each ``eco1`` run; the record check is not applicable in a run that
writes the record, and the rewritten ``runs/signoff.csv`` equals the
committed one), and all 124 own checks passed (16 of the derivative, 40 of
the base, 68 of ``eco1``), among them the five new electromigration checks,
whose reports equal the working tree's, and the IR checks, whose sessions
gave the working tree's power and drop in every cell. The clone's ``make -j 3 release THREADS=6`` then took 79 minutes (4,754 s),
and all nine release runs ended in SIGNOFF PASS with the record within its
bounds: ``mangerite-rect`` with faults 12 of 12 (32 checks), the base runs
with 9 of 9 (revision A, 32 checks) and 12 of 12 (revision B, 33 checks),
the ``eco1`` runs with 11 of 11 (revision A) and 9 of 9 (revision B), 33
checks each, in both grades. CI passed
at 65b02d8 in 776 s, beside the clean clone's sign-off.

Release 1.5
-----------

Release 1.5 serves the chip integrator and rebuilds no database
(``runs/integration.rst``). It adds:

* a scan shift timing model at each corner to the views of the five shipped
  databases, and a check that times every model, functional and shift,
  against the flat port timing of its mode and corner
* a power sheet of the five shipped databases (``make power-sheet``) with
  power by group and leakage at the three corners over the streaming window
  and in scan shift, and the static IR drop in shift, which an own check
  holds to 3% (worst 0.298% of 1.2 V, fed at the strap ends)
* a route trial of each shipped abstract in a host floorplan (``make
  route-trial``), which reaches all 204 signal pins of each outline with no
  marker and no wire in the obstruction
* a setup goal of +0.10 ns for grade 160, and base revision B's port timing
  on its final extraction
* the short README, with the release history moved here and the known
  weaknesses to the hand-off notes (section Open items)

Release 1.5 is declared at commit 5e46b73, whose files a clean clone built
and judged; later commits change only documents and records. The clean
clone's ``make -j 3 signoff THREADS=6 SIGNOFF_ARGS=--record`` took 81
minutes (4,835 s). It rebuilt all nine layouts byte for byte (the DEF and
GDS digests of the table above), all nine whole runs ended in SIGNOFF PASS
(30 checks for ``mangerite-rect`` and each base revision A, 32 for each base
revision B, 31 for each ``eco1`` run; the record check is not applicable in
a run that writes the record, and the rewritten ``runs/signoff.csv`` equals
the committed one), and all 119 own checks passed (15 of the derivative, 40
of the base, 64 of ``eco1``), among them the new model checks, route trials
and IR drop checks in shift of the five shipped databases. Grade 160's four
runs passed their new setup goal with +0.120 ns. The clone's ``make
power-sheet`` then wrote a sheet byte for byte equal to the working tree's.
The clone's ``make -j 3 release THREADS=6`` then took 74 minutes (4,413 s,
after a first attempt that stopped on a full disk, see the integration
record), and all nine release runs ended in SIGNOFF PASS with the record
within its bounds: ``mangerite-rect`` with faults 12 of 12 (32 checks, the
new ``views_models_wrong_mode`` caught), the base runs with 9 of 9
(revision A, 32 checks) and 12 of 12 (revision B, 33 checks), the ``eco1``
runs with 11 of 11 (revision A) and 9 of 9 (revision B), 33 checks each, in
both grades. CI passed at 5e46b73 in 609 s.

Release 1.4
-----------

Release 1.4 adds the rectangular derivative ``rect`` for a second host: a new
layout of release 1.3's function (the frozen RTL with ``eco1`` in its
netlist) in a plain 1.6:1 rectangle of 1,717.92 x 1,073.52 um
(1,844,221 um2, 12.6% less die than the L), at grade 140, with pixel in on the
west edge, ink out on the east edge and AHB-Lite, scan and clocks on the south
edge (``doc/plan.rst``, section Rectangular derivative). It is built by
``make rect-gds`` from grade 140's synthesis of the patched copy, and its
floorplan, three candidates and the figures that chose among them are in
``runs/rect.rst``.

* The whole run ``mangerite-rect`` ended in SIGNOFF PASS (30 checks) in the
  working tree: +0.448 ns of setup, +0.059 ns of hold, 88.66 mW over the
  streaming window and 31,188 placed cells, so grade 140's release 1.1
  goals hold. Its bench is the patched bench, and its routed netlist is
  proved equal to the patched RTL by sign-off and by the own proof.
* All twelve own checks of the derivative passed (``make own-checks-rect``),
  among them the floorplan check against the derivative's own 60% (62.32% at
  the first placement) and the clock check at every corner (``px_clk``
  insertion 2.232 ns and skew 0.205 ns at the slow corner).
* The released databases are unchanged: the four base and the four ``eco1``
  layouts rebuild byte for byte in the working tree (digests above), and
  the review findings H1 to H3 of release 1.3 are closed without a
  database change (``runs/eco1.rst``).
* Release 1.4 is declared at commit 73ffbc7, whose files a clean clone
  built and judged; later commits change only documents and records. The
  clean clone's ``make -j 3 signoff THREADS=6`` took 72 minutes. It rebuilt
  the eight released layouts byte for byte (digests above) and the
  derivative as in the working tree (DEF ``bbb3348e...``, GDS
  ``95bfb0b5...``), all nine whole runs ended in SIGNOFF PASS (31 checks
  for ``mangerite-rect`` and each base revision A, 33 for each base
  revision B, 32 for each ``eco1`` run, the record within its bounds), and
  all 104 own checks passed (12 of the derivative, 40 of the base, 52 of
  ``eco1``). Its ``make -j 3 release THREADS=6`` then took 78 minutes,
  and all nine release runs ended in SIGNOFF PASS: ``mangerite-rect`` with
  faults 11 of 11 (32 checks), the base runs with 9 of 9 (revision A, 32
  checks) and 12 of 12 (revision B, 33 checks), the ``eco1`` runs with 11 of
  11 (revision A) and 9 of 9 (revision B), 33 checks each, in both grades.
* The kit's extra-rule DRC passed on the derivative's GDS
  (``runs/drc-extra.rst``).

The rectangular derivative's routed layout (``doc/layout-rect.png``) and the
congestion map of its first global route, after the clock tree
(``doc/congestion-rect.png``, ``make rect-pictures``):

.. image:: layout-rect.png
   :width: 600
   :alt: routed layout of the rectangular derivative

.. image:: congestion-rect.png
   :width: 500
   :alt: congestion map of the rectangular derivative at global route

Release 1.3
-----------

Release 1.3 shipped the metal change ``eco1`` on the released base layers
of release 1.2, in both speed grades and both revisions. An ink whose
rounded level is 1 is sent as 0, and INFO bits 15:8 read REVISION 1
(``doc/interface.rst``, section Ink levels). The change is a scripted ECO
on each routed base database that wires 49 of the spare gates into the
logic, with no cell added, removed, resized or moved (``runs/eco1.rst``).
Its layouts and their digests are unchanged in release 1.4 (grade 140: A DEF
``0d1ff4af...``, GDS ``4669e983...``; B DEF ``c42f46c3...``, GDS
``48240312...``; grade 160: A DEF ``94353506...``, GDS ``e97fa4ea...``; B
DEF ``ee2b41e4...``, GDS ``eea4e8ac...``), as are the base layouts (grade
140: A DEF ``83a6d203...``, GDS ``d8a63ed4...``; B DEF ``b17b2bca...``, GDS
``5f56e3de...``; grade 160: A DEF ``3db647de...``, GDS ``1d8e62e6...``; B
DEF ``923679f3...``, GDS ``3faf6c45...``).

The close views of the ``eco1`` gates and their new nets are in
``doc/eco1-140.png`` and ``doc/eco1-160.png`` (``make eco1-picture``).

Earlier releases
----------------

The pictures show grade 140's revision A (``doc/layout.png``) and grade
160's (``doc/layout-160.png``); ``doc/layout-revb.png`` and
``doc/layout-revb-160.png`` show revision B, whose ink-out pins lie on the
notch's north-facing edge.

.. image:: layout-160.png
   :width: 600
   :alt: routed layout of grade 160, revision A

The close views of the notch's inner corner show the ink-out pins of
revision A on the east-facing edge and of revision B on the north-facing
edge (``make notch-pictures``, grade 140 here, ``doc/notch-*-160.png`` for
grade 160):

.. image:: notch-reva.png
   :width: 300
   :alt: revision A, ink-out pins at the notch's inner corner

.. image:: notch-revb.png
   :width: 300
   :alt: revision B, ink-out pins at the notch's inner corner

What the releases up to 1.4 closed:

* specification, reference model, RTL at full size (17 curve nodes) and a
  self-checking testbench whose nine runs pass on the RTL and on the
  synthesized and routed netlists of both grades; coverage (100% of lines,
  98% of branches) and mutants (30 of 30 over all modules, 17 of 20 in
  control logic)
* equivalence of the synthesized and routed netlists with the RTL, clock
  domain crossings and netlist structure, for both revisions of both grades
* grade 140's closure (release 1.0 and 1.1) and grade 160's at 6.25 ns:
  power and IR drop over a steady streaming window, transition limits by pin
  class, macro ties shared by runs of pins and cell ties placed near their
  loads (longest reset tie 131 um, from 890 um), 42 spare groups within
  150 um of every point of the standard-cell area, the router's pin markers
  explained and counted exactly, the worst paths recorded
* revision B of each grade as a scripted ECO: the 52 ink-out pins moved and
  their nets routed again, no cell added, removed, resized or moved, the
  supply wiring unchanged, the ECO repeated exactly, the pixel ports held to
  50%
* hand-off views of both revisions of both grades (GDS, DEF, netlist, SPEF
  and timing models at three corners, block constraints that read on their
  own, a LEF abstract with the notch free, pin orders), rebuilt by ``make
  views`` and held by the sign-off's rebuilt check, and the hand-off notes
  by grade (``doc/handoff.rst``)
* DRC with the kit's extra rules on the four base GDS files
  (``runs/drc-extra.rst``) and the four ``eco1`` GDS files
  (``runs/eco1.rst``)
* the findings F1 to F4 of the release 1.1 review (``doc/design_review.rst``)
* the metal change ``eco1`` on all four databases: the measurement of the
  base layouts, the specification of both revisions, the patches and the
  patched copy with its design descriptions, the ECO stage (metal only, at
  most half of each spare kind used, repeated exactly), the patched bench
  with its directed run and its failure on the base netlists, equivalence,
  sign-off, own checks, views and hand-off notes (``runs/eco1.rst``)
* the findings G1 and G2 of the release 1.2 review: the malformed record
  tables mended and every document parsed in CI, the equivalence folders
  named by their step
* the rectangular derivative of release 1.4: its specification, floorplan
  by data flow with the region sizes from release 1.3's unit areas, the
  neck's nets counted against its tracks, three floorplans judged at
  placement and global route (``runs/rect.rst``), the flow through GDS from
  committed files, sign-off, own checks, views and hand-off notes
* the findings H1 to H3 of the release 1.3 review (``doc/design_review.rst``)

RTL freeze
----------

The RTL was frozen at commit 6ac5f81 for release 1.0. From there on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit, and revision B changes no RTL. Release 1.1 changed the RTL once,
at commit b78f9a2, to leave the unused 3D bank unread, for the power over the
streaming window. Release 1.2 changed no RTL, so that commit is the RTL of
both grades and both revisions. Release 1.3 changes the function by metal
only: the frozen RTL stays as it is, and ``eco/eco1/rtl.patch`` is applied
to a copy for the ``eco1`` runs and their equivalence proofs. Releases 1.4
and 1.5 change no RTL.

The block is one flat level, so its sign-off timing is its flat timing.

Figures of release 1.4
----------------------

The run column names the sign-off run (``signoff run signoff/mangerite.toml``
for grade 140 and ``signoff/mangerite-160.toml`` for grade 160, without and
with ``-D variant=revb``, and with ``-D variant=reva-eco1`` or ``revb-eco1``
and ``-D design_file`` for the ``eco1`` databases) or the own check that made
the figure. Revision B keeps its grade's tree and cells, and differs from
revision A by the ink-out nets; its figures are within 1 ps and 0.1 mW of
revision A's except where a cell gives both. The base columns are the four
whole runs of release 1.2 on the layouts of commit 392bb78, which the
release 1.3 commit rebuilds byte for byte, and the ``eco1`` columns the four
``eco1`` whole runs (``runs/eco1.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Grade 140 (A / B)
     - Grade 140 eco1 (A / B)
     - Rectangular derivative (rect)
     - Grade 160 (A / B)
     - Grade 160 eco1 (A / B)
     - Run
   * - px_clk setup, slow corner
     - WNS >= 0 at 7.14 and 6.25 ns
     - +0.568 / +0.567 ns
     - +0.563 / +0.558 ns
     - +0.448 ns
     - +0.120 / +0.120 ns
     - +0.120 / +0.120 ns
     - sign-off
   * - setup margin, grade 140
     - at least +0.3 ns
     - +0.568 / +0.567 ns
     - +0.563 / +0.558 ns
     - +0.448 ns
     - \-
     - \-
     - sign-off goal
   * - hold, every corner
     - WNS >= 0
     - +0.082 / +0.083 ns
     - +0.083 / +0.083 ns
     - +0.059 ns
     - +0.088 / +0.088 ns
     - +0.088 / +0.088 ns
     - sign-off
   * - scan shift, every corner
     - 20 ns
     - setup +5.44, hold +0.082 ns
     - setup +5.45, hold +0.083 ns
     - setup +5.72, hold +0.081 ns
     - setup +6.26, hold +0.092 ns
     - setup +6.26, hold +0.092 ns
     - sign-off
   * - throughput
     - 140 and 160 Mpixel/s
     - 140.06 Mpixel/s
     - 140.06 Mpixel/s
     - 140.06 Mpixel/s
     - 160.00 Mpixel/s
     - 160.00 Mpixel/s
     - sign-off
   * - latency, input to output reg
     - at most 18 cycles
     - 16 (17 transfer to transfer)
     - 16 (17)
     - 16 (17)
     - 16 (17)
     - 16 (17)
     - sign-off
   * - insertion delay
     - at most 2.7 ns
     - 1.755 ns px_clk (slow)
     - 1.756 / 1.756 ns
     - 2.232 ns
     - 1.792 ns px_clk (slow)
     - 1.793 / 1.792 ns
     - own clock check
   * - skew
     - at most 0.6 ns
     - 0.233 ns
     - 0.234 / 0.234 ns
     - 0.205 ns
     - 0.347 ns
     - 0.348 / 0.348 ns
     - own clock check
   * - SRAM clock lead
     - 0 to 0.3 ns
     - 0.140 to 0.241 ns (slow)
     - 0.140 to 0.241 ns
     - 0.125 to 0.169 ns
     - 0.155 to 0.215 ns (slow)
     - 0.155 to 0.215 ns
     - own clock check
   * - transition, clock paths
     - 0.17 ns
     - 0.138 ns (slow)
     - 0.152 / 0.142 ns
     - 0.146 ns
     - 0.149 ns (slow)
     - 0.149 / 0.149 ns
     - make slew-classes
   * - transition, SRAM inputs
     - 0.5952, 0.476, 0.38 ns by corner
     - 0.331, 0.205, 0.130 ns
     - 0.331, 0.205, 0.130 ns
     - 0.350, 0.214, 0.135 ns
     - 0.287, 0.178, 0.112 ns
     - 0.287, 0.178, 0.112 ns
     - make slew-classes, sign-off electrical
   * - transition, other data
     - 1.0 ns
     - 0.810 / 0.827 ns (slow)
     - 0.816 / 0.845 ns
     - 0.799 ns
     - 0.920 ns (slow)
     - 0.920 / 0.921 ns
     - make slew-classes, sign-off electrical
   * - pixel ports
     - 40% (A), 50% (B and rect)
     - +1.914 ns at 40%, +1.184 ns at 50%
     - +1.913 ns at 40%, +1.199 ns at 50%
     - +1.326 ns at 50%
     - +1.455 ns at 40%, +0.791 ns at 50%
     - +1.455 ns at 40%, +0.773 ns at 50%
     - port timing
   * - AHB ports
     - 50% of the period
     - +2.46 / +2.45 ns
     - +2.39 / +2.39 ns (``hrdata[8]``)
     - +2.28 ns
     - +2.70 / +2.69 ns
     - +2.60 / +2.60 ns (``hrdata[8]``)
     - port timing
   * - power, streaming window
     - at most 93.0 mW (grade 140)
     - 89.20 / 89.28 mW
     - 89.40 / 89.49 mW
     - 88.66 mW
     - 102.41 / 102.51 mW
     - 102.69 / 102.80 mW
     - sign-off goal (grade 140)
   * - static IR drop
     - at most 3% per rail
     - 0.091% (1.10 mV)
     - 0.092 / 0.092%
     - 0.099% (1.19 mV)
     - 0.130 / 0.132%
     - 0.130 / 0.133%
     - sign-off
   * - die area
     - at most 3,020,000 um2 (L), 1,850,000 um2 (rect)
     - 3,014,142 um2
     - same outline
     - 1,844,221 um2
     - same outline
     - same outline
     - sign-off goal
   * - cells, placed
     - at most 31,500 (grade 140)
     - 31,277, of which 462 spare cells and 549 other ties
     - 31,277
     - 31,188
     - 32,245 (limit 62,000)
     - 32,245
     - sign-off goal, size
   * - ECO cells added or moved
     - at most 1,500 (B), none (eco1)
     - 0 added, 0 moved
     - 0 added, removed, resized or moved
     - \-
     - 0 added, 0 moved
     - 0 added, removed, resized or moved
     - sign-off frozen
   * - ECO supply wiring
     - unchanged
     - 35,806, none changed
     - 35,806, none changed
     - \-
     - 35,806, none changed
     - 35,806, none changed
     - ECO stage, sign-off frozen
   * - eco1 spares used
     - at most half of each kind
     - \-
     - 18 of 42 NOR2, 12 NAND2, 13 MUX2, 6 of 84 inverters
     - none, eco1 is in the netlist (51 groups kept)
     - \-
     - the same
     - ECO stage
   * - eco1 function
     - patched bench, equivalence
     - \-
     - pass; the bench fails on the base
     - pass
     - \-
     - pass; the bench fails on the base
     - sign-off, own checks
   * - DRC, LVS
     - no violation
     - 0, clean (extra rules too)
     - 0, clean (extra rules too)
     - 0, clean (extra rules: EXTRA)
     - 0, clean (extra rules too)
     - 0, clean (extra rules too)
     - sign-off, extra DRC


The transition limits are the project's own, set by pin class in release 1.1
(plan, section Transition limits). The SRAM input and other data slews are
the worst of the sign-off extraction with the test controls released. The
insertion, skew and lead come from the own clock check at nominal RC, on
each layout's final extraction by the open extractor, the ``eco1`` layouts'
too since the finding H2 of the release 1.3 review (``runs/eco1.rst``). The
rectangular derivative's figures come from its whole run ``mangerite-rect``
(``signoff run signoff/mangerite-rect.toml``) and its own checks, and its
ports have revision B's budgets, with ``px_rst_n`` and the scan ports at 40%
(``runs/rect.rst``). Grade 160 has no power or cell goal: its cost against
grade 140 is given by kind in ``runs/speed-grade-160.rst``.
