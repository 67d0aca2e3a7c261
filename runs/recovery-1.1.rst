Release 1.1: power and area recovery
=====================================

Release 1.0 (commit ec6798c) placed 33,626 cells and drew 99.23 mW over the
streaming window, 49.15 mW of it in the eight SRAMs. Release 1.1 keeps the
outline, the pins and the function of both revisions, and is judged by the
testbench that signed off release 1.0. Its three targets stand as goals in
``signoff/mangerite.toml``, so every whole run of both revisions judges them:

=========================================== =========== ============ ============
Target                                      Limit       Release 1.0  Release 1.1
=========================================== =========== ============ ============
power over the streaming window (typical)   93.0 mW     99.23 mW     89.74 mW
cells as placed, spares and ties included   31,500      33,626       31,254
setup at the slow corner, both revisions    +0.3 ns     +0.681 ns    +0.484 ns
=========================================== =========== ============ ============

The release 1.1 figures come from the whole runs ``mangerite-reva`` and
``mangerite-revb`` (``signoff run signoff/mangerite.toml --record``, without
and with ``-D variant=revb``) on the layouts of commit c4efadf at
``THREADS=4``. Both ended in SIGNOFF PASS (30 and 32 checks), and every own
check of both revisions passed. Revision B draws 89.83 mW and keeps +0.484 ns.
A clean clone of the release commit, 51754a4, rebuilt both layouts byte for
byte and passed ``make signoff THREADS=6`` (whole runs and own checks of both
revisions) and ``make release`` (faults 8 of 8 and 11 of 11).

3D bank left unread
-------------------

Each 3D bank was read on every moving pixel, but a tetrahedral blend takes
its corners from three of the cell's four (R, G) columns. The bank of the
fourth column is now left with ``A_MEN`` low, and its capture gate stays
closed (commit b78f9a2). The enable is formed in E4 from the rounded
fractions with the E6 select's tie rule, and reaches the macro with the
address. After placement, with ideal clocks, the E4 paths to ``A_MEN`` kept
+1.12 to +1.31 ns at the slow corner, and on the routed layout, with the
route stage's own extraction and the built tree, +1.06 to +1.22 ns, against
+1.00 to +1.32 ns for ``A_ADDR`` of the same banks. Both include the macro's
larger setup on ``A_MEN``.

With the release 1.0 flow unchanged, this change alone took the streaming
power from 99.23 to 90.31 mW (``signoff run --only power`` on that layout).
The 256x64 banks fell from 27.89 to 20.99 mW, 6.91 mW as the read energy
predicts. The bench, coverage (100% of lines, 98.2% of branches) and mutants
(30 of 30, 17 of 20 in control logic, the same three survivors) pass on the
new RTL, and the synthesized and routed netlists are equivalent to it
(``make equivalence``, and sign-off's ``equiv``).

Two release faults plant a wrong skip. Skipping a column that the blend
takes fails all nine bench runs, on the RTL assertion and, with the
assertion taken out by hand, on the output compare (9,120 errors in the
workload run). Breaking only the tie rule at equal R and G fractions fails
all nine on the assertion, and passes the bench without it, because the
skipped column's weight is then zero.

Macro ties
----------

Synthesis drives the constant macro pins from one tie cell of each value,
and the placement repair split them into one tie cell for each pin, 1,008
on the BIST ports and ``A_DLY``. The floorplan now ties each run of up to
eight adjacent constant pins of one value, within 50 um, to one cell placed
at the macro edge past the capture-flop rows (commit 0f061d6)::

    ties: 1008 constant pins (1000 low, 8 high) on 8 macros taken from 2 tie cells onto 136, in runs of at most 8 pins over 50.0 um

The macro ties fell from 1,008 to 136 (19 on each 256x64 bank, 15 on each
256x48 bank). The longest macro tie wire is 77.9 um, against 28.7 um before,
and the 136 nets hold 8,487 um of wire against 19,233 um for the 1,008 before
(``make tie-wires`` on both routed databases)::

    tie_wires: macro   136 nets,   8486.7 um in all, longest   77.9 um (macro_low_u_lut3d_u_bank2_u_sram_15, 8 loads)
    tie_wires: cells   380 nets,  36458.0 um in all, longest  890.0 um (net455, 8 loads)
    tie_wires: spare   126 nets,   2884.7 um in all, longest   57.8 um (spare_24_low_1, 7 loads)

The reset ties of flops without a reset (380, against 382) and the spare
groups' own ties (126) were left as they were. No buffer stands on a tie net.

Transition limits
-----------------

The 0.59 ns data limit of release 1.0 was the top of the SRAM input tables at
the slow corner, applied to every pin. The SRAM inputs now keep their
Liberty limits by corner, and the other data pins take 1.0 ns, derived from
the interpolation error of the cell tables (plan, section Transition limits,
and ``make slew-tables``). The margin of 30% held at global route was kept
after measuring the global-route slews against sign-off's on the release 1.0
layout (``make slew-margin``). Commit 3fef2d2 holds both.

Measured again on the release 1.1 layout, the ratio of sign-off to
global-route slew grows with net length. On pins at 0.3 ns or more it has a
median of 1.01 and a 95th percentile of 1.10 below 50 um, and 1.18 and 1.57
above 400 um, with a worst of 2.20. The 30% margin covers nets up to about
100 um, and the routed slew fix, which lists every pin over 85% of its limit
on the extracted layout, takes up the longer ones. A margin by net length
could not be set, because the timer refuses a transition limit on a pin.
Set from the worst ratio of each length bin (21% below 50 um, 30% to
100 um, 50% to 200 um and 55% above), it would have repaired 237 more nets
at global route (536 load pins), all of which meet their limits at
sign-off with the flat margin.

The worst slews on the sign-off extraction (``make slew-classes``, test
controls released, so the scan enable tree is included):

=============== ====== ============== ============== ===========
Pin class       Corner Release 1.0    Release 1.1    Limit (1.1)
=============== ====== ============== ============== ===========
clock pins      slow   0.157 ns       0.166 ns       0.17 ns
SRAM inputs     slow   0.321 ns       0.369 ns       0.5952 ns
SRAM inputs     typ    0.213 ns       0.228 ns       0.476 ns
SRAM inputs     fast   0.140 ns       0.143 ns       0.38 ns
other data      slow   0.577 ns       0.871 ns       1.0 ns
other data      typ    0.449 ns       0.515 ns       1.0 ns
other data      fast   0.375 ns       0.399 ns       1.0 ns
=============== ====== ============== ============== ===========

Release 1.0's data limit was 0.59 ns at every corner.

Setup repair and sizing
-----------------------

Release 1.0's routed netlist held 3,193 rebuffer and 715 remap cells from
setup repair. Most came from the repair at placement, which under ideal
clocks took every path from -0.62 to +0.64 ns, and from the repair behind
the clock tree. Its buffering step takes out the slew buffers of the design
repair and puts in more cells of its own, so the data limit drove both
counts. With the limits by pin class and the shared ties, and the repair
settings unchanged, the rebuffer cells fell to 2,092 and the remap cells to
411, and the synthesis cells sized up fell from 677 to 458 (317 sized down).

The worst setup path at the slow corner is now in the ink limit
(``u_split.limit_e14[2]`` to ``u_limit.g_ink[4].product_e15[8]``, +0.484 ns),
and the worst hold path ends at an SRAM byte mask at the fast corner
(+0.051 ns, ``runs/worst-paths-reva.rst``). The SRAM address paths bind
behind the clock tree (-2.65 ns before the tree's setup repair), where the
legalization after the placement repair lengthened the split banks' shared
address nets.

Four further changes to the setup repair were judged at the clock tree and
at global route, each on top of the flow above, and none was kept:

================================================ ========= ============ =========== ===================
Change                                           Cells     Area (um2)   Setup,      Result
                                                                        routed (ns)
================================================ ========= ============ =========== ===================
none (the flow above)                            31,254    468,625      +0.539      kept
repair by sizing and pin swaps only, no repair   31,284    475,928      +0.467      1.6% more area,
at placement, margins 0.3 and 0.6 ns                                                slack lost
slack given back for area behind the tree and    31,257    468,469      +0.417      no gain, slack lost
at global route
power recovery behind the tree, margin 0.45 ns   31,248    468,992      +0.491      changed nothing
placement repair ended at zero slack             31,344    471,356      +0.735      more cells and area
================================================ ========= ============ =========== ===================

On the release 1.0 layout the repair by sizing alone had removed 713 cells,
because it kept the rebuffer cells out. With the looser data limit the
slew buffers that it keeps in their place outweigh that. No further area or
power was recovered from setup repair.

Revision B
----------

The same ECO stage moved the 52 ink-out pins on the new revision A database.
With the 1.0 ns data limit the moved ports met their limits unbuffered, so
the ECO took no spare this time (release 1.0 took one). No instance was
added, removed or moved, the supply wiring is unchanged (35,806 shapes and
vias), and the ECO repeats exactly. The pixel ports meet the 50% budget with
+1.119 ns (``make port-timing-revb``).

Release 1.0 against release 1.1
-------------------------------

Release 1.0 figures are from the clean-clone run of ec6798c, release 1.1
figures from the whole runs above. Power is at the typical corner in mode
``func`` over the streaming window (``make power-by-group``), and cells are
counted by instance name on the routed DEF (``make cells-by-kind``).

=============================================== ============= =============
Figure                                          Release 1.0   Release 1.1
=============================================== ============= =============
power, total                                    99.23 mW      89.74 mW
power, 256x64 SRAMs (3D)                        27.89 mW      20.98 mW
power, 256x48 SRAMs (split)                     21.26 mW      21.26 mW
power, clock network                            7.44 mW       7.27 mW
power, sequential                               22.20 mW      22.25 mW
power, combinational                            20.43 mW      17.99 mW
power, leakage                                  0.008 mW      0.008 mW
synthesis logic (flops and clock gates too)     24,819        25,109
setup repair buffers (rebuffer)                 3,193         2,092
setup repair logic (remap)                      715           411
slew buffers                                    1,589         1,193
fanout buffers                                  439           523
port buffers                                    201           201
hold buffers                                    92            69
clock buffers                                   726           678
tie cells                                       1,390         516
spare cells (gates, flops and their ties)       462           462
placed cells                                    33,626        31,254
standard-cell area                              491,345 um2   468,625 um2
utilization of the core                         39.1%         38.3%
setup, func, slow / typical / fast              +0.681 /      +0.484 /
                                                +2.608 /      +2.561 /
                                                +3.154 ns     +3.120 ns
hold, func, slow / typical / fast               +0.186 /      +0.293 /
                                                +0.095 /      +0.154 /
                                                +0.046 ns     +0.051 ns
setup, shift, slow / hold, shift, fast          +6.154 /      +5.540 /
                                                +0.086 ns     +0.085 ns
px_clk insertion delay, slow                    1.774 ns      1.579 ns
px_clk skew                                     0.255 ns      0.225 ns
static IR drop, worst rail                      0.215%        0.120%
                                                (2.58 mV)     (1.44 mV)
wire length                                     2.150 m       2.096 m
=============================================== ============= =============

The tie cells count 1,390 by cell type on the routed DEF, and the 126 spare
ties are counted among the spare cells, which gives the 1,516 ties of the
netlist. The placed cells fell by 2,372: 874 ties, 1,101 rebuffer and 304
remap cells, 396 slew buffers, 48 clock buffers and 23 hold buffers, against
84 fanout buffers and 290 synthesis cells more, the latter for the bank skip
(four flops, the fraction compare and the per-bank enables and capture gates)
and a different mapping of the logic under the new constraints.

Power fell by 9.49 mW: 6.91 mW in the 3D SRAMs from the skipped read, 2.44 mW
of combinational power from fewer and weaker repair cells and the shorter
wires, and 0.17 mW of clock power, against 0.04 mW more in the flops.

What was not done
-----------------

* The shared macro ties sit at the library's default fanout limit of 8, and
  the design repair reports them as holding many pins. Only their kept
  status stops it from splitting them again. Sign-off's electrical check
  passes them.
* Sign-off's ``equiv`` check of the routed netlist rests 429 of its 11,263
  compare points (products in the input curves) on random simulation. The
  project's own equivalence check proved the routed revision A netlist equal
  to the RTL in full (``make equivalence NETLIST=build/mangerite/final/mangerite.v``).
* Each setting of the setup repair was run once, with one seed. Placement
  responds strongly to small changes, so the differences in the table above
  are single samples.
* The margin at global route does not follow net length, as above.
* The reset ties of flops without a reset, which the design repair makes,
  run up to 890 um. They were left as they were.
