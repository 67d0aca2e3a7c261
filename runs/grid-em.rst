Electromigration of the supply grid
===================================

The supply grid of every shipped database carries at most 22.1% of the
kit's electromigration limit in any segment or via, so no grid segment or
via was changed and no database was rebuilt. Sign-off has no electromigration check. The project's own check
``make check-em-<folder>`` judges every special-wire segment and every via
of VDD and VSS against the limits, and ``make signoff`` runs it for each
shipped database beside ``check-ir-shift-<folder>``.

Limits
------

The limits are the average currents for a life of 11 years at 105 C in the
SG13G2 Process Specification, section 2.15 (Maximum Current Densities).
The kit's technology LEF carries the same values, with the via values per
via. The check reads them from ``flow/grid_em.toml`` and fails where one
differs from the LEF's.

========================= ==================================================
Layer                     Average current limit
========================= ==================================================
Metal1                    1 mA per um of width over 0.36 um, 0.36 mA from
                          0.16 to 0.36 um
Metal2 to Metal5          2 mA per um of width over 0.3 um, 0.6 mA from 0.2
                          to 0.3 um
TopMetal1, TopMetal2      15 and 16 mA per um of width
Via1 to Via4              0.4 mA per cut
TopVia1, TopVia2          1.4 and 10 mA per cut
========================= ==================================================

Method
------

The currents come from the power sheet's static solve of each rail, in the
layout session of the fast corner (1.32 V, -40 C), which draws the most
current. Two windows are solved, the functional window and scan shift with
0101, each with both feeds of the sheet: the strap ends on the die edges,
and the block's supply pins, the TopMetal2 straps over their whole length.
That makes eight solves per database. The session writes each solved
rail's network (``write_pg_spice``) and the grid's shapes
(``grid_shapes.tcl``): every special wire, every via with its cuts and
pads, and the SRAMs' supply pins.

``scripts/grid_em.py`` solves each network again in ngspice and takes the
current of every resistor from the voltages at its ends. The solve must
give the layout tool's worst cell drop within 2%, and it gave it within
1 uV in all forty. The current report of the layout tool cannot serve,
because it lists one Metal1 piece per stretch between two via nodes and
leaves out stretches that end without a via (``tools/README.rst``).

Each resistor is then matched to the grid:

* A resistor between two layers belongs to the one via whose shapes hold
  either of its ends. The solver splits an array into two resistors, for
  example a 1x10 array into two halves of 4.11 ohm. A resistor's cuts are
  the LEF's resistance of one cut over the resistor's (20 ohm for Via1 to
  Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2), rounded, and the
  resistors of a via must hold exactly the cuts that its definition draws.
  The current of a resistor is spread evenly over its cuts, and each cut is
  judged.
* A resistor on one layer lies along one axis and inside a wire, a via pad
  or an SRAM supply pin of its layer. Its width is that of the widest such
  shape across the current, and the limit follows from the width.
* The links of 1 mOhm from a rail node to a cell's supply pin are the
  model's, not the grid's metal, and are counted but not judged.

The current into each SRAM is the net current through the vias that land
on its supply pins, counted downwards for VDD and upwards for VSS, so that
current that runs along a pin from one via to another counts once. It must
equal what the SRAM draws in the network within 2%.

The check fails on a share of a limit over 100%, on a layer or via layer of
the grid without a limit, on a layer of the rail's grid with no resistor
read, on a failed or disagreeing solve, on a resistor that matches no shape
or via, on a via whose counted cuts differ from its drawn cuts, and on a
line that it cannot parse.

Results
-------

The run is ``make check-em-reva-eco1 check-em-revb-eco1 check-em-rect``
and the same with ``GRADE=160`` on the sessions of the power sheet, with
the scripts of the release 1.6 commit (``doc/releases.rst``). The tables
below were written by ``python3 scripts/grid_em.py --tables`` from the
check's reports in ``build/power-sheet/<folder>/em.json``.

=============== ========== ====== ========================= ============= ==========
Database        Worst      Layer  Place (um)                Case          Derating
                share (%)                                                 allowed
=============== ========== ====== ========================= ============= ==========
140 eco1, A     18.2       Metal1 rail at 1088.52, 510.30   func/ends/VSS 5.50
140 eco1, B     18.6       Metal1 rail at 1088.52, 510.30   func/ends/VSS 5.37
160 eco1, A     22.0       Metal1 rail at 1353.66, 536.76   func/straps/  4.54
                                                            VDD
160 eco1, B     22.1       Metal1 rail at 1353.66, 536.76   func/straps/  4.53
                                                            VDD
rect            17.0       Metal1 rail at 65.52, 219.24     func/ends/VDD 5.87
=============== ========== ====== ========================= ============= ==========

A case names the window (``func`` or ``shift_alternating``), the feed and
the rail. For each database the first table gives the worst resistor of
each layer and via layer, the second the five worst places (the worst
resistor of each wire shape or via), and the third the current into each
SRAM, the largest of the eight cases, with its worst via.

reva-eco1 (``build/power-sheet/reva-eco1/em.json``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ============ ============= ========== ========= ============= ===============
Layer     Current (uA) Width or cuts Limit (mA) Share (%) Case          At (um)
========= ============ ============= ========== ========= ============= ===============
Metal1    80.0         0.44 um       0.440      18.2      func/ends/VSS 1088.52, 510.30
Metal2    3.1          0.29 um       0.600      0.5       func/ends/VSS 1087.38, 510.30
Metal3    0.2          0.20 um       0.600      0.0       func/ends/VSS 1087.38, 510.30
Metal4    33.7         2.81 um       5.620      0.6       func/ends/VDD 1900.39, 264.74
Metal5    238.8        2.00 um       4.000      6.0       func/ends/VDD 2104.76, 125.34
TopMetal1 608.9        4.00 um       60.000     1.0       func/ends/VSS 2145.78, 324.16
TopMetal2 4350.8       4.80 um       76.800     5.7       func/ends/VDD 2187.39, 68.04
TopVia1   66.4         2 of 4 cuts   1.400      4.7       func/ends/VSS 2145.78, 315.68
TopVia2   188.6        4 of 4 cuts   10.000     1.9       func/ends/VDD 2183.58, 68.04
Via1      10.5         5 of 10 cuts  0.400      2.6       func/ends/VSS 2145.78, 147.42
Via2      10.3         5 of 10 cuts  0.400      2.6       func/ends/VSS 2145.78, 147.42
Via3      10.3         5 of 10 cuts  0.400      2.6       func/ends/VSS 2145.78, 147.42
Via4      10.3         5 of 10 cuts  0.400      2.6       func/ends/VSS 2145.78, 147.42
========= ============ ============= ========== ========= ============= ===============

===== ====== =============== ============ ========= =============
Place Layer  At (um)         Current (uA) Share (%) Case
===== ====== =============== ============ ========= =============
1     Metal1 1088.52, 510.30 80.0         18.2      func/ends/VSS
2     Metal1 825.00, 340.20  78.9         17.9      func/ends/VDD
3     Metal1 1013.64, 661.50 78.0         17.7      func/ends/VSS
4     Metal1 1804.08, 196.56 74.1         16.9      func/ends/VDD
5     Metal1 859.50, 903.42  71.8         16.3      func/ends/VSS
===== ====== =============== ============ ========= =============

====================== ============ =============== ==================== ===== ==== =========
SRAM                   Current (mA) Case            Worst via (uA a cut) Layer Cuts Share (%)
====================== ============ =============== ==================== ===== ==== =========
u_lut3d.u_bank0.u_sram 5.399        func/straps/VDD 1.52                 Via4  7    0.38
u_lut3d.u_bank1.u_sram 5.231        func/ends/VSS   1.04                 Via4  24   0.26
u_lut3d.u_bank2.u_sram 5.161        func/ends/VSS   1.52                 Via4  7    0.38
u_lut3d.u_bank3.u_sram 5.198        func/ends/VSS   0.99                 Via4  24   0.25
u_split.u_bank0.u_sram 5.295        func/ends/VSS   1.95                 Via4  7    0.49
u_split.u_bank1.u_sram 5.295        func/ends/VSS   1.20                 Via4  24   0.30
u_split.u_bank2.u_sram 5.295        func/ends/VSS   2.30                 Via4  7    0.57
u_split.u_bank3.u_sram 5.295        func/ends/VSS   1.58                 Via4  24   0.39
====================== ============ =============== ==================== ===== ==== =========

revb-eco1 (``build/power-sheet/revb-eco1/em.json``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ============ ============= ========== ========= ============= ===============
Layer     Current (uA) Width or cuts Limit (mA) Share (%) Case          At (um)
========= ============ ============= ========== ========= ============= ===============
Metal1    81.9         0.44 um       0.440      18.6      func/ends/VSS 1088.52, 510.30
Metal2    3.2          0.29 um       0.600      0.5       func/ends/VSS 1087.38, 510.30
Metal3    0.2          0.20 um       0.600      0.0       func/ends/VSS 1087.38, 510.30
Metal4    33.7         2.81 um       5.620      0.6       func/ends/VDD 1900.39, 264.74
Metal5    238.9        2.00 um       4.000      6.0       func/ends/VDD 2104.76, 125.34
TopMetal1 609.1        4.00 um       60.000     1.0       func/ends/VSS 2145.78, 324.16
TopMetal2 4353.7       4.80 um       76.800     5.7       func/ends/VDD 2187.39, 68.04
TopVia1   66.4         2 of 4 cuts   1.400      4.7       func/ends/VSS 2145.78, 315.68
TopVia2   188.7        4 of 4 cuts   10.000     1.9       func/ends/VDD 2183.58, 68.04
Via1      10.5         5 of 10 cuts  0.400      2.6       func/ends/VSS 2145.78, 147.42
Via2      10.3         5 of 10 cuts  0.400      2.6       func/ends/VSS 2145.78, 147.42
Via3      10.3         5 of 10 cuts  0.400      2.6       func/ends/VSS 2145.78, 147.42
Via4      10.3         5 of 10 cuts  0.400      2.6       func/ends/VSS 2145.78, 147.42
========= ============ ============= ========== ========= ============= ===============

===== ====== =============== ============ ========= =============
Place Layer  At (um)         Current (uA) Share (%) Case
===== ====== =============== ============ ========= =============
1     Metal1 1088.52, 510.30 81.9         18.6      func/ends/VSS
2     Metal1 825.00, 340.20  78.9         17.9      func/ends/VDD
3     Metal1 1013.64, 661.50 78.6         17.9      func/ends/VSS
4     Metal1 1804.08, 196.56 74.2         16.9      func/ends/VDD
5     Metal1 859.50, 903.42  71.8         16.3      func/ends/VSS
===== ====== =============== ============ ========= =============

====================== ============ =============== ==================== ===== ==== =========
SRAM                   Current (mA) Case            Worst via (uA a cut) Layer Cuts Share (%)
====================== ============ =============== ==================== ===== ==== =========
u_lut3d.u_bank0.u_sram 5.399        func/straps/VDD 1.52                 Via4  7    0.38
u_lut3d.u_bank1.u_sram 5.231        func/ends/VSS   1.04                 Via4  24   0.26
u_lut3d.u_bank2.u_sram 5.161        func/ends/VSS   1.52                 Via4  7    0.38
u_lut3d.u_bank3.u_sram 5.198        func/ends/VSS   0.99                 Via4  24   0.25
u_split.u_bank0.u_sram 5.295        func/ends/VSS   1.95                 Via4  7    0.49
u_split.u_bank1.u_sram 5.295        func/ends/VSS   1.20                 Via4  24   0.30
u_split.u_bank2.u_sram 5.295        func/ends/VSS   2.30                 Via4  7    0.57
u_split.u_bank3.u_sram 5.295        func/ends/VSS   1.58                 Via4  24   0.39
====================== ============ =============== ==================== ===== ==== =========

reva-160-eco1 (``build/power-sheet/reva-160-eco1/em.json``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ============ ============= ========== ========= =============== ===============
Layer     Current (uA) Width or cuts Limit (mA) Share (%) Case            At (um)
========= ============ ============= ========== ========= =============== ===============
Metal1    97.0         0.44 um       0.440      22.0      func/straps/VDD 1353.66, 536.76
Metal2    3.3          0.29 um       0.600      0.6       func/ends/VSS   1843.38, 502.74
Metal3    0.2          0.20 um       0.600      0.0       func/ends/VSS   1843.38, 502.74
Metal4    37.1         2.81 um       5.620      0.7       func/ends/VDD   1900.39, 264.74
Metal5    270.8        2.00 um       4.000      6.8       func/ends/VDD   2104.76, 125.34
TopMetal1 686.8        4.00 um       60.000     1.1       func/ends/VSS   2145.78, 324.16
TopMetal2 4929.5       4.80 um       76.800     6.4       func/ends/VDD   2187.39, 68.04
TopVia1   75.4         2 of 4 cuts   1.400      5.4       func/ends/VSS   2145.78, 315.68
TopVia2   214.6        4 of 4 cuts   10.000     2.1       func/ends/VDD   2183.58, 68.04
Via1      13.2         5 of 10 cuts  0.400      3.3       func/straps/VSS 1162.98, 510.30
Via2      13.1         5 of 10 cuts  0.400      3.3       func/straps/VSS 1162.98, 510.30
Via3      13.1         5 of 10 cuts  0.400      3.3       func/straps/VSS 1162.98, 510.30
Via4      13.1         5 of 10 cuts  0.400      3.3       func/straps/VSS 1162.98, 510.30
========= ============ ============= ========== ========= =============== ===============

===== ====== =============== ============ ========= ===============
Place Layer  At (um)         Current (uA) Share (%) Case
===== ====== =============== ============ ========= ===============
1     Metal1 1353.66, 536.76 97.0         22.0      func/straps/VDD
2     Metal1 1088.52, 510.30 87.7         19.9      func/ends/VSS
3     Metal1 1841.82, 502.74 78.4         17.8      func/ends/VSS
4     Metal1 1804.08, 196.56 77.6         17.6      func/ends/VDD
5     Metal1 635.16, 480.06  75.3         17.1      func/ends/VSS
===== ====== =============== ============ ========= ===============

====================== ============ =============== ==================== ===== ==== =========
SRAM                   Current (mA) Case            Worst via (uA a cut) Layer Cuts Share (%)
====================== ============ =============== ==================== ===== ==== =========
u_lut3d.u_bank0.u_sram 6.168        func/ends/VSS   1.68                 Via4  7    0.42
u_lut3d.u_bank1.u_sram 5.975        func/straps/VDD 1.17                 Via4  24   0.29
u_lut3d.u_bank2.u_sram 5.895        func/straps/VDD 1.69                 Via4  7    0.42
u_lut3d.u_bank3.u_sram 5.938        func/ends/VSS   1.13                 Via4  24   0.28
u_split.u_bank0.u_sram 6.047        func/ends/VDD   2.23                 Via4  7    0.56
u_split.u_bank1.u_sram 6.047        func/ends/VDD   1.36                 Via4  24   0.34
u_split.u_bank2.u_sram 6.047        func/straps/VDD 2.62                 Via4  7    0.65
u_split.u_bank3.u_sram 6.047        func/straps/VDD 1.80                 Via4  24   0.45
====================== ============ =============== ==================== ===== ==== =========

revb-160-eco1 (``build/power-sheet/revb-160-eco1/em.json``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ============ ============= ========== ========= =============== ===============
Layer     Current (uA) Width or cuts Limit (mA) Share (%) Case            At (um)
========= ============ ============= ========== ========= =============== ===============
Metal1    97.1         0.44 um       0.440      22.1      func/straps/VDD 1353.66, 536.76
Metal2    3.4          0.29 um       0.600      0.6       func/ends/VSS   1087.38, 510.30
Metal3    0.2          0.20 um       0.600      0.0       func/ends/VSS   1087.38, 510.30
Metal4    37.0         2.81 um       5.620      0.7       func/ends/VDD   1900.39, 264.74
Metal5    271.0        2.00 um       4.000      6.8       func/ends/VDD   2104.76, 125.34
TopMetal1 687.0        4.00 um       60.000     1.1       func/ends/VSS   2145.78, 324.16
TopMetal2 4933.1       4.80 um       76.800     6.4       func/ends/VDD   2187.39, 68.04
TopVia1   75.5         2 of 4 cuts   1.400      5.4       func/ends/VSS   2145.78, 315.68
TopVia2   214.8        4 of 4 cuts   10.000     2.1       func/ends/VDD   2183.58, 68.04
Via1      13.6         5 of 10 cuts  0.400      3.4       func/straps/VSS 1162.98, 510.30
Via2      13.4         5 of 10 cuts  0.400      3.4       func/straps/VSS 1162.98, 510.30
Via3      13.4         5 of 10 cuts  0.400      3.4       func/straps/VSS 1162.98, 510.30
Via4      13.4         5 of 10 cuts  0.400      3.4       func/straps/VSS 1162.98, 510.30
========= ============ ============= ========== ========= =============== ===============

===== ====== =============== ============ ========= ===============
Place Layer  At (um)         Current (uA) Share (%) Case
===== ====== =============== ============ ========= ===============
1     Metal1 1353.66, 536.76 97.1         22.1      func/straps/VDD
2     Metal1 1088.52, 510.30 92.5         21.0      func/ends/VSS
3     Metal1 1841.82, 502.74 78.5         17.8      func/ends/VSS
4     Metal1 1804.08, 196.56 77.6         17.6      func/ends/VDD
5     Metal1 635.16, 480.06  75.3         17.1      func/ends/VSS
===== ====== =============== ============ ========= ===============

====================== ============ =============== ==================== ===== ==== =========
SRAM                   Current (mA) Case            Worst via (uA a cut) Layer Cuts Share (%)
====================== ============ =============== ==================== ===== ==== =========
u_lut3d.u_bank0.u_sram 6.168        func/ends/VSS   1.68                 Via4  7    0.42
u_lut3d.u_bank1.u_sram 5.975        func/ends/VDD   1.17                 Via4  24   0.29
u_lut3d.u_bank2.u_sram 5.895        func/straps/VDD 1.69                 Via4  7    0.42
u_lut3d.u_bank3.u_sram 5.938        func/ends/VSS   1.13                 Via4  24   0.28
u_split.u_bank0.u_sram 6.047        func/ends/VDD   2.23                 Via4  7    0.56
u_split.u_bank1.u_sram 6.047        func/ends/VDD   1.36                 Via4  24   0.34
u_split.u_bank2.u_sram 6.047        func/straps/VDD 2.62                 Via4  7    0.65
u_split.u_bank3.u_sram 6.047        func/straps/VDD 1.80                 Via4  24   0.45
====================== ============ =============== ==================== ===== ==== =========

rect (``build/power-sheet/rect/em.json``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ============ ============= ========== ========= =============== ===============
Layer     Current (uA) Width or cuts Limit (mA) Share (%) Case            At (um)
========= ============ ============= ========== ========= =============== ===============
Metal1    74.9         0.44 um       0.440      17.0      func/ends/VDD   65.52, 219.24
Metal2    2.6          0.29 um       0.600      0.4       func/straps/VDD 66.78, 219.24
Metal3    0.2          0.20 um       0.600      0.0       func/straps/VDD 66.78, 219.24
Metal4    28.4         2.81 um       5.620      0.5       func/ends/VDD   1396.57, 283.64
Metal5    185.3        2.00 um       4.000      4.6       func/ends/VDD   1577.92, 125.34
TopMetal1 623.7        4.00 um       60.000     1.0       func/ends/VDD   1654.38, 142.69
TopMetal2 3420.5       4.80 um       76.800     4.5       func/ends/VDD   1683.75, 68.04
TopVia1   67.8         2 of 4 cuts   1.400      4.8       func/ends/VDD   1654.38, 125.34
TopVia2   192.2        4 of 4 cuts   10.000     1.9       func/ends/VDD   1654.38, 68.04
Via1      9.6          5 of 10 cuts  0.400      2.4       func/straps/VSS 1162.98, 215.46
Via2      9.5          5 of 10 cuts  0.400      2.4       func/straps/VSS 1162.98, 215.46
Via3      9.4          5 of 10 cuts  0.400      2.4       func/straps/VSS 1162.98, 215.46
Via4      9.4          5 of 10 cuts  0.400      2.4       func/straps/VSS 1162.98, 215.46
========= ============ ============= ========== ========= =============== ===============

===== ====== =============== ============ ========= ===============
Place Layer  At (um)         Current (uA) Share (%) Case
===== ====== =============== ============ ========= ===============
1     Metal1 65.52, 219.24   74.9         17.0      func/ends/VDD
2     Metal1 858.54, 374.22  72.7         16.5      func/ends/VSS
3     Metal1 1689.18, 548.10 65.3         14.8      func/ends/VSS
4     Metal1 1054.26, 438.48 62.6         14.2      func/ends/VDD
5     Metal1 1050.66, 241.92 61.5         14.0      func/straps/VDD
===== ====== =============== ============ ========= ===============

====================== ============ =============== ==================== ===== ==== =========
SRAM                   Current (mA) Case            Worst via (uA a cut) Layer Cuts Share (%)
====================== ============ =============== ==================== ===== ==== =========
u_lut3d.u_bank0.u_sram 5.398        func/ends/VSS   1.41                 Via4  7    0.35
u_lut3d.u_bank1.u_sram 5.231        func/ends/VSS   1.00                 Via4  24   0.25
u_lut3d.u_bank2.u_sram 5.162        func/ends/VDD   1.32                 Via4  7    0.33
u_lut3d.u_bank3.u_sram 5.198        func/ends/VSS   0.94                 Via4  24   0.24
u_split.u_bank0.u_sram 5.295        func/ends/VSS   2.16                 Via4  7    0.54
u_split.u_bank1.u_sram 5.295        func/ends/VSS   1.54                 Via4  24   0.39
u_split.u_bank2.u_sram 5.296        func/ends/VDD   1.93                 Via4  7    0.48
u_split.u_bank3.u_sram 5.293        func/straps/VDD 1.49                 Via4  24   0.37
====================== ============ =============== ==================== ===== ==== =========


The worst place of every database is a Metal1 rail segment beside a via
stack, in the functional window at the fast corner. Where a rail ends
against an SRAM or the core's edge, the stub beyond the last stack is fed
from that stack alone, and such stubs carry the largest rail currents. The
VDD stub at y 340.20 east of x 822.78 in grade 140's revision A, the second
worst place there, is the rail worked in ``runs/power-figures.rst``. Above
Metal1 the grid carries at most 6.8% of its limits (Metal5 in grade 160),
and no via layer more than 4.8%. The current into each SRAM is 5.2 to
6.2 mA in the functional window at the fast corner, spread over 312 or 408
vias at under 0.7% of the per-cut limit.

Derating to 125 C
-----------------

The limits are ratings at 105 C, and the slow timing corner is 125 C. The
worst share of all five databases, 22.1% (grade 160, revision B), would still pass with the
limits derated to that share of their 105 C value, a factor of
4.53. The kit gives no derating. With Black's equation, a current
exponent of 2 and an activation energy of 0.7 to 0.9 eV, which are assumed
values and not the kit's, the same life at 125 C would allow 0.58 to 0.50
times the 105 C current, well inside that margin.

The check seen to fail
----------------------

``make check-em-fault`` judges grade 140's revision A against a copy of the
limits with a tenth of the kit's Metal1 rating and must fail on Metal1. It
did, on the run above:

.. code-block:: text

   grid_em: reva-eco1 worst Metal1: 80.0 uA on 0.44 um (wire), limit 0.044 mA, 181.9%,
     func/ends/VSS at (1088.52, 510.30)
   grid_em: FAIL 1303 resistors in 5 or more places over their limit, worst 181.9% on
     Metal1 at (1088.52, 510.30) in func/ends/VSS
   check-em-fault: the check failed under a tenth of the Metal1 limit, as it must

The lines are folded here. While the script was written, it stopped on a
line of the network that it could not parse (the deck's ``.OP``), on via
resistors that matched no via (the solver puts one end on the centre line
of the strap above), and on an SRAM whose via currents did not add up to its
draw (current that runs along a pin from one via to another), and each time
the script's reading of the network was corrected. Its other failures, a
layer without a limit, a layer with no resistor read and a failed solve,
were not seen.

What was not checked
--------------------

* Signal and clock nets. They carry alternating current, for which the
  process specification gives no limit.
* The current inside the SRAMs and the standard cells, including the cells'
  own supply rails beyond the special wires.
* The spread of current among the cuts of one resistor, taken as even, and
  the current crowding at via edges.
* Corners other than fast, windows other than the functional window and
  shift with 0101, and the capture cycles of a test pattern. The fast
  corner draws the most current in every window of the power sheet.
* Peak and RMS current. The limits are for average current, and the power
  is averaged over each window.
