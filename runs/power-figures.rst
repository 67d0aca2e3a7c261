Power figures against sign-off
==============================

Release 1.5's power sheet put the registers of every shipped database about
27% below sign-off's figure for the same activity and parasitics, and its
static IR drop fed along the straps at 0.9 to 1.8 times sign-off's, rail by
rail. This record settles both differences. The register power was worked
by hand for one scan flop from its Liberty model, and the IR drop was traced
along the worst rail with the same cell powers on both sides. Neither
finding changed a database or the sheet's figures. The sheet's power and
drop come from the layout tool, and the two sign-off figures are listed as
pending with a reason that starts with ``tool:`` (``signoff/pending``).

Register power
--------------

The sheet takes its power from the layout tool's power report, and sign-off
from OpenROAD's open timer. In grade 140's revision A, functional window,
typical corner, the registers' internal power was 13.33 mW in the layout
tool and 19.34 mW in the open timer. The macros, clock tree and
combinational logic agree within 1.5%.

The flop ``u_curve.g_channel[0].fraction_e1[0]$_DFF_P_``
(``sg13g2_sdfrbpq_1``) shows the difference: 6.45 uW of internal power in
the layout tool and 8.88 uW in sign-off's ``power/instances.tsv``. Its model
in the kit's typical library has 19 internal power groups. Each input pin
(CLK, D, SCD, SCE) has groups conditioned on the cell state with ``when``
and one group without a condition, and Q has groups for ``SCE`` and
``!SCE`` and one without a condition, all related to CLK. Every
unconditioned table is a point-by-point copy of one conditioned table of the
same pin. The CLK groups with a condition cover the states in which Q holds,
and no CLK group is conditioned on a state in which Q toggles.

``make flop-power-hand`` works the flop's internal power from these tables
(``scripts/flop_power_hand.py``). Its inputs are the flop's pin activities,
slews and Q load as each calculation held them, read in a layout-tool
session of the sheet's inputs and in an open-timer session of sign-off's
inputs (``tests/cases/flop_power/sdfrbpq_1_inputs.json``). Both agree within
2% in every slew that meets a toggling pin. The pin activities are these
(densities in transitions per second):

======= ========= =========
Pin     Density   Duty
======= ========= =========
CLK     2.801e8   0.5
D       6.771e7   0.487
SCD     6.747e7   0.500
SCE     0         0
RESET_B 0         1
Q       6.771e7   0.487
======= ========= =========

An input pin's power is its density times the mean of its rise and fall
energy, and Q's power is Q's density times the mean energy of its tables at
CLK's slew and Q's load. The state probabilities take the pins as
independent. With SCE low and RESET_B high, the states that can hold are
``D RESET_B !SCE Q`` (0.2368), ``!D RESET_B !SCE !Q`` (0.2635), D's
``!CLK RESET_B !SCE`` (0.5) and Q's ``!SCE`` (1). No conditioned CLK group
holds with probability 0.4996. Each reading below is worked on sign-off's
inputs, in uW:

================================= ======= ========= ======= ========
Term                              Energy  Rate      Default Added in
                                  (pJ)    (1/s)     fill    full
================================= ======= ========= ======= ========
Q, CLK, ``!SCE``                  0.01091 6.771e7   0.7383  0.7383
Q, CLK, unconditioned             0.02147 6.771e7   0       0.4846
CLK, ``D RESET_B !SCE Q``         0.01084 2.801e8   0.7190  0.7190
CLK, ``!D RESET_B !SCE !Q``       0.01054 2.801e8   0.7777  0.7777
CLK, unconditioned                0.01071 2.801e8   1.4995  3.0012
D, ``!CLK RESET_B !SCE``          0.02029 6.771e7   0.6870  0.6870
D, unconditioned                  0.02029 6.771e7   0.6870  1.3740
SCD, unconditioned                0.01992 6.747e7   1.3442  1.3442
Total                                               6.4528  8.8799
================================= ======= ========= ======= ========

*Default fill* weighs each conditioned group by its state's probability and
the unconditioned group by the probability that no condition of its pin
holds. *Added in full* adds the unconditioned group of an input pin on top
of the conditioned ones, and gives Q's unconditioned group a third of Q's
transitions (a weight of 0.5 against Q's two conditioned groups, scaled to
sum to one). The script also works four other readings (the unconditioned
group alone, the conditioned groups alone, weights scaled to sum to one, and
every unconditioned group added in full), and none comes within 5% of
either tool's figure:

================ ============ ============ ============ ============
Reading          Sign-off's   Open timer's Layout       Layout
                 inputs       figure       inputs       tool's figure
================ ============ ============ ============ ============
default fill     6.4528       8.8801       6.4511       6.4515
added in full    8.8799       8.8801       8.8774       6.4515
================ ============ ============ ============ ============

The layout tool uses the default fill and the open timer adds the
unconditioned group on top. The library supports the default fill. A group
with a ``when`` condition gives the energy of one transition while the cell
is in that state, and the group without a condition is the fallback for the
states that no condition covers. Each unconditioned table is a copy of one
state's table, so it is the energy of a single transition, and adding it on
top charges a clock edge with D and Q high 0.01084 plus 0.01071 pJ, about
twice what the library gives for that state. On Q, the ``SCE`` and
``!SCE`` groups cover every state, yet the open timer charges a third of
Q's transitions with the scan table although SCE never rises in the
functional window. The flop's 2.43 uW difference is 1.50 uW from CLK's
unconditioned table, 0.69 uW from D's and 0.24 uW from Q's.

The same two readings, applied to all 3,101 scan registers
(``sg13g2_sdfrbpq_1`` and ``_2``, which are the whole register group of
both reports) with the pin activities, slews and loads that each tool held,
give these internal powers in mW. This was a scratch run outside the flow:

================ ============== ==============
Reading          Sign-off's     Layout
                 inputs         inputs
================ ============== ==============
tool's figure    19.3417        13.3295
default fill     13.3319        13.3286
added in full    19.3412        19.3358
================ ============== ==============

Every register agrees within 0.02% with its tool's reading. The reading
explains the whole 6.0 mW difference, so sign-off's register power is high
by about 6 mW, and with the library's reading it would be about 16.3 mW
where it reports 22.28 mW. The sheet therefore keeps the layout tool's power
step. Its functional groups against sign-off's, typical corner:

=============== ============= ====== ===== ====== ==============
Database        Registers     Macros Clock Comb.  Total
                (sheet /                          (sheet /
                sign-off, mW)                     sign-off, mW)
=============== ============= ====== ===== ====== ==============
140 eco1, A     16.30 / 22.28 +0.0%  +1.3% +0.6%  83.63 / 89.40
140 eco1, B     16.31 / 22.28 +0.0%  +1.3% +0.6%  83.71 / 89.49
160 eco1, A     18.44 / 25.24 +0.0%  +1.3% +0.4%  96.08 / 102.69
160 eco1, B     18.45 / 25.25 +0.0%  +1.3% +0.4%  96.19 / 102.80
rect            16.21 / 22.24 +0.0%  +1.2% +0.2%  82.75 / 88.66
=============== ============= ====== ===== ====== ==============

The macros, clock tree and combinational logic agree within 1.3%, and the
registers and the total differ by sign-off's reading alone. Sign-off's
figures are from ``report.json`` of each database's whole run.

The sheet's figures did not change in this release. Release 1.5's sheet
and this release's sheet give the same power in every group, database,
corner and window (``doc/handoff.rst``, section Power, from the run named
there), because the power step and its inputs are the same. The shift power
that the integrator budgets (36.3 to 37.5 mW with 0101 at the typical
corner) is therefore not low, and sign-off's figures of the functional
window are about 6 mW high.

Not checked: other corners than typical and the shift windows were not
worked by hand. The pins are taken as independent in both tools and in the
hand calculation, while the simulation has Q toggling on 48.3% of the
clock cycles against 50.0% for D unequal to Q under independence. In a
scratch copy of sign-off's session with the clocks defined, the open timer
gave 9.01 uW for the flop, which was not analysed further. The script was
seen to stop on a condition that it cannot parse, an unknown table
template, an unknown group attribute, a pin without activity and an output
without load, each on a scratch input outside the project.

Static IR drop
--------------

With every instance set to sign-off's own cell power (``set_pdnsim_inst_power``
on all 101,030 instances, 89.40 mW in both), the layout tool's solve still
gave 1.739 mV on VDD where sign-off gave 0.912 mV, in grade 140's
revision A at the typical corner. One change at a time, in scratch sessions:

==================================================== ========== ==========
Change                                               Layout     OpenROAD's
                                                     tool (mV)  solver (mV)
==================================================== ========== ==========
as sign-off runs it (pin shapes as sources)          1.739      0.912
the sheet's sources, a square every strap width      1.739      0.912
the final DEF instead of the routed database          1.739      0.912
each cell's supply pin made a 0.2 um point           1.739      1.745
==================================================== ========== ==========

The feed, the resistances (both set the kit's, Metal1 0.135 ohm a square,
Via1 to Via4 20 ohm a cut) and the database move nothing. The cell
attachment moves everything. OpenROAD's solver, which sign-off runs, joins
the rail under the whole width of each cell's supply pin, so the rail has no
resistance under a wide cell. The layout tool ties each cell to one node and
keeps the rail's resistance. With point pins, OpenROAD's solver gives the
layout tool's figure within 0.01 mV on VDD and 0.02 mV on VSS (1.422
against 1.441 mV).

The worst node of VDD is worked below. The total current is 74.505 mA on
both sides, and the current that each TopMetal2 strap feeds agrees within
1%. The node ``rebuffer3380`` is fed from the strap at y 294.84 through the
TopMetal1 strap at x 822.78, the via stack at (822.78, 340.20) and the
Metal1 rail at y 340.20, which ends at x 882.72 against the SRAM
``u_split.u_bank1``. The layout tool's network (``write_pg_spice``) was
solved again in ngspice, which gave the same 1.739 mV. Each via level is
two halves in parallel, and the table follows one:

==================================== ======== ========= ====== ==========
Stretch                              R (ohm)  Current   Drop   Cumulative
                                              (mA)      (mV)   (mV)
==================================== ======== ========= ====== ==========
TopVia2, 2x2, strap to TopMetal1     0.554    0.229     0.127  0.127
TopMetal1 strap, y 294.84 to 340.20  0.238    0.243 to  0.034  0.161
                                              0.035
TopVia1 (2 cuts) and Metal5          2.035    0.035     0.072  0.233
Via4, Via3, Via2 (5 cuts each)       4.09 to  0.035 to  0.432  0.665
                                     4.14     0.032
Via1 (5 cuts)                        4.109    0.032     0.132  0.797
Metal1 rail, 60 um, 35 cells         18.4     0.0775    0.942  1.739
==================================== ======== ========= ====== ==========

Sign-off gives 0.779 mV at the foot of the stack, 0.02 mV from the layout
tool, and 0.907 mV at the stub's end. By hand, the 35 cells on the stub draw
77.49 uA, and the rail, fed from the stack alone, rises 0.939 mV to its far
end with each cell drawing at its middle (0.877 mV if every cell draws at
its west edge, 1.015 mV at its east edge). The layout tool gives 0.942 mV
and sign-off 0.128 mV. Sign-off's voltages are flat under each of the three
16.8 um flops on the stub. The worst VSS node lies on a stub of the same
kind (rail y 903.42 from x 804.96), which was not worked by hand.

Sign-off's figure is therefore low on rails that carry current under wide
cells, and the sheet's is the physical one. The sheet's drop fed along the
straps now holds the block's own supply pins, the TopMetal2 straps over
their whole length, at the supply, instead of squares a strap width apart
on the same straps. This is how the parent feeds the block. Both feeds give
the same drop to 1 uV in every cell, so the sheet's figures did not change:

=============== ========== ========== ========== ========== ==========
Database        VDD sheet  VDD sheet  VSS sheet  VSS sheet  Sign-off
                squares    pins       squares    pins       VDD / VSS
=============== ========== ========== ========== ========== ==========
140 eco1, A     1.624      1.624      1.395      1.395      0.912 /
                                                            1.102
=============== ========== ========== ========== ========== ==========

The other databases' drops with the pin feed, from the sheet's run of this
release, equal release 1.5's in every cell of the tables in
``doc/handoff.rst`` (section Power). The check
``make check-ir-shift-<folder>`` now also holds the worst functional drop
of the sheet, on either feed, to the 3% limit.

Not checked: VSS was compared on its worst node, mean and place and not
traced hop by hop. The layout tool models a 1x10 via array as two halves of
4.11 ohm, about 3% over 20 ohm a cut for five cuts, which was noted and
not traced.
